#!/usr/bin/env python3
# Wire capacitance fit
#
# Fits a capacitance per unit length for each routing layer to the extracted nets of a routed
# chip, by least squares over every net longer than 20 um: the DEF gives each net's wire
# length on each layer, the SPEF its total capacitance. The figures go into set_parasitics in
# flow/common.tcl.
#
#   python3 scripts/fit_wire_cap.py build/flow/final.def build/flow/detail_route.spef [--clock]

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"fit_wire_cap: FAIL: {message}")
    sys.exit(2)


def read_lengths(path):
    lengths = {}
    in_nets = False
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = lengths.setdefault(words[1].replace("\\", ""), collections.Counter())
                continue
            if net is None or not ("ROUTED" in words or "NEW" in words):
                continue
            layer = words[words.index("ROUTED" if "ROUTED" in words else "NEW") + 1]
            previous = None
            for x, y in POINT.findall(line):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                net[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
    if not in_nets:
        fail(f"{path} has no NETS section")
    return lengths


def read_caps(path):
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                scale = {"PF": 1000.0, "FF": 1.0}
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * unit
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
    if unit is None or not caps:
        fail(f"{path} has no *C_UNIT or no *D_NET")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--clock", action="store_true", help="fit the clock tree's nets only")
    args = parser.parse_args()

    print(f"fit_wire_cap: reading {args.def_file}")
    lengths = read_lengths(args.def_file)
    print(f"fit_wire_cap: reading {args.spef_file}")
    caps = read_caps(args.spef_file)

    # collect nets over 20 um
    rows = []
    targets = []
    for name, cap in caps.items():
        net = lengths.get(name)
        if net is None or args.clock != name.startswith("clknet"):
            continue
        row = [net[layer] / 1000.0 for layer in LAYERS]
        if sum(row) < 20.0:
            continue
        rows.append(row)
        targets.append(cap)
    if len(rows) < 100:
        fail(f"only {len(rows)} nets found in both files")
    rows = numpy.array(rows)
    targets = numpy.array(targets)

    # fit and report
    coefficients, _, _, _ = numpy.linalg.lstsq(rows, targets, rcond=None)
    residual = numpy.sqrt(numpy.mean(((targets - rows @ coefficients) / targets) ** 2))
    totals = rows.sum(axis=0)
    print(f"fit_wire_cap: {len(rows)} {'clock' if args.clock else 'signal'} nets, relative rms residual {residual:.3f}")
    for layer, value, total in zip(LAYERS, coefficients, totals):
        print(f"{layer:8s} {value:.5f} fF/um over {total:,.0f} um")
    print(f"weighted {coefficients @ totals / totals.sum():.5f} fF/um")


if __name__ == "__main__":
    main()
