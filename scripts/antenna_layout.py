#!/usr/bin/env python3
"""Antenna check on the GDS, with the macros' own metal and gates in it.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) takes a net with
any diffusion over 0.16 um2 as protected on every layer, so a gate whose driver is joined only
on a higher metal passes. This script writes a stricter copy of it into the build folder, in
which a driver's or a diode's diffusion counts on a layer only when the metal up to that layer
joins it to the gate, and every net is held to the deck's ratio without a diode (rule Ant.b,
200, and Ant.d for the vias). Nothing of the kit is copied into the repository: the copy is
made from the installed deck at each run, and the run stops when any of its edits does not
find its text.

usage: antenna_layout.py GDS TOPCELL WORKDIR [THREADS]

It runs KLayout in batch mode, reads the report database and prints the items of every rule.
Exit 0 only when the deck ran to its end and its report holds no item; 1 on any item; 2 on a
missing or unreadable report, a KLayout failure, a time-out, or an edit that did not apply.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

TIMEOUT_S = 3 * 3600

# (text, replacement, number of lines that must hold it): the deck's edits, each made once on
# the first match of a line
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message, code=2):
    print(f"antenna-layout: FAIL: {message}")
    sys.exit(code)


def strict_deck(kit_deck, deck_dir):
    text = open(kit_deck).read().splitlines(keepends=True)
    counts = [0] * len(EDITS)
    script_dir_lines = 0
    out = []
    for line in text:
        for i, (old, replacement, _) in enumerate(EDITS):
            if old in line:
                counts[i] += 1
                line = line.replace(old, replacement, 1)
        if re.match(r"^ *script_dir = ", line):
            line = f"  script_dir = '{deck_dir}'\n"
            script_dir_lines += 1
        out.append(line)
    for (old, _, expected), count in zip(EDITS, counts):
        if count != expected:
            fail(f"the edit of '{old}' matched {count} lines of {kit_deck}, not {expected}")
    if script_dir_lines != 1:
        fail(f"{script_dir_lines} script_dir lines in {kit_deck}, not 1")
    return "".join(out)


def read_report(report):
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"cannot read {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{report} has no categories or items section")
    names = [c.findtext("name") for c in categories.iter("category")]
    found = {}
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            fail(f"an item of {report} has no category")
        values = [v.text or "" for v in item.iter("value")]
        found.setdefault(category, []).append(values)
    return names, found


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    # KLayout takes the deck's relative paths from elsewhere than the current folder
    gds, top, work = sys.argv[1:4]
    gds, work = os.path.abspath(gds), os.path.abspath(work)
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    if not os.path.isfile(gds):
        fail(f"no layout {gds}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no deck {kit_deck}")
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict_antenna.drc")
    with open(deck, "w") as f:
        f.write(strict_deck(kit_deck, deck_dir))
    report = os.path.join(work, "antenna_layout.lyrdb")
    log = os.path.join(work, "antenna_layout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    print("antenna-layout: " + " ".join(command))
    try:
        with open(log, "w") as f:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not finish within {TIMEOUT_S} s")
    except OSError as error:
        fail(f"cannot run KLayout: {error}")
    if result.returncode != 0:
        fail(f"KLayout ended with {result.returncode} (log {log})")
    log_text = open(log).read()
    if "Ant.f" not in log_text and "Ant_f" not in log_text:
        fail(f"the deck did not reach rule Ant.f (log {log})")
    names, found = read_report(report)
    if not any(name and name.startswith("Ant.b") for name in names):
        fail(f"{report} has no Ant.b category")
    total = 0
    for category in sorted(found):
        items = found[category]
        total += len(items)
        print(f"antenna-layout: {category}: {len(items)} items")
        for values in items[:20]:
            print("    " + " | ".join(values))
    print(f"antenna-layout: {len(names)} rules, {total} items in {report}")
    if total:
        fail(f"{total} items over the deck's ratios", 1)
    print("antenna-layout: PASS")


if __name__ == "__main__":
    main()
