#!/usr/bin/env bash
# Line encoder equivalence check

exec bash "$(dirname "$0")/frozen_equiv.sh" line_encoder "$@"
