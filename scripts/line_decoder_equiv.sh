#!/usr/bin/env bash
# Line decoder equivalence check

exec bash "$(dirname "$0")/frozen_equiv.sh" line_decoder "$@"
