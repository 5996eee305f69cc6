"""GRANULITE-TCR hand-off interface arcs"""

import os
import re
import sys

TOLERANCE = 0.005
REFERENCE = "spi_cs_n"
EDGES = {"rise": "rising", "fall": "falling"}
NUMBER = r"-?\d+(?:\.\d+)?"

lib_file, arc_file, report_file, sdc_file = sys.argv[1:5]
failures = []


def fail(text):
    failures.append(text)
    print(f"handoff: FAIL, {text}")


# split the arc file into clocks and path reports
clock_sources = {}
waveforms = {}
blocks = {}
header = None
with open(arc_file) as handle:
    for line in handle:
        if line.startswith("handoff clock "):
            name, sources = (line.split() + [""])[2:4]
            clock_sources[name] = sources
        elif line.startswith("handoff arc "):
            header = tuple(line.split()[2:])
            blocks[header] = []
        elif header is not None:
            blocks[header].append(line.rstrip("\n"))
        else:
            match = re.match(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", line)
            if match:
                waveforms[match[1]] = tuple(float(value) for value in match.group(2, 3, 4))


def parse_path(lines, port):
    if any("No paths found" in line for line in lines):
        return None
    path = {"clocks": [], "latencies": []}
    for line in lines:
        match = re.match(rf"^\s*({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)", line)
        if match:
            path["clocks"].append((match[3].rstrip("'"), match[4], float(match[2])))
            continue
        match = re.match(rf"^\s*({NUMBER})\s+{NUMBER}\s+clock network delay", line)
        if match:
            path["latencies"].append(float(match[1]))
            continue
        match = re.match(rf"^\s*({NUMBER})\s+data arrival time", line)
        if match:
            path.setdefault("arrival", float(match[1]))
            continue
        match = re.match(rf"^\s*({NUMBER})\s+{NUMBER}\s+(?:[v^]\s+)?(input external delay|output external delay|clock uncertainty)", line)
        if match:
            path[match[2]] = float(match[1])
            continue
        match = re.match(rf"^\s*({NUMBER})\s+slack", line)
        if match:
            path["slack"] = float(match[1])
            continue
        match = re.match(rf"^(.*)\s[v^]\s+{re.escape(port)} \(", line)
        if match:
            path["port time"] = float(re.findall(NUMBER, match[1])[-1])
            continue
        # take the load and slew at the pad pin that drives the port
        match = re.match(rf"^\s*({NUMBER})\s+({NUMBER})\s+{NUMBER}\s+{NUMBER}\s+[v^]\s+(\S+)/pad \(", line)
        if match:
            path["capacitance"], path["slew"] = float(match[1]), float(match[2])
    if len(path["clocks"]) != 2 or len(path["latencies"]) != 2 or not {"slack", "arrival", "port time"} <= set(path):
        fail(f"the path report of {port} does not parse")
        return None
    path.setdefault("clock uncertainty", 0.0)
    return path


def edge_at(clock, time):
    period, rise, fall = waveforms[clock]
    for edge, offset in (("rise", rise), ("fall", fall)):
        phase = (time - offset) % period
        if min(phase, period - phase) < 0.005:
            return edge
    return None


# Refer each value to the edge of the root clock at its input port, without the clock
# uncertainty, so that the arc gives the slack of the path against that edge.
def input_value(kind, path):
    capture = path["clocks"][1]
    uncertainty = path["clock uncertainty"]
    if kind == "setup":
        value = capture[2] - path["port time"] - path["slack"] + uncertainty
    else:
        value = path["port time"] - capture[2] - path["slack"] - uncertainty
    return reference_edge(capture[0], capture[2]) + (value,)


def output_value(path):
    launch = path["clocks"][0]
    return reference_edge(launch[0], launch[2]) + (path["arrival"] - launch[2],)


# bound the difference that the derates make to a value, from the path without them
def derate_share(path):
    launch = path["clocks"][0][2]
    delay = path["arrival"] - launch - path.get("input external delay", 0.0)
    return derate * (abs(delay) + abs(path["latencies"][1])) + TOLERANCE


# find the input port that each clock comes from
with open(lib_file) as handle:
    lib_text = handle.read()
with open(sdc_file) as handle:
    sdc_text = handle.read().replace("\\\n", " ")
masters = {}
for line in sdc_text.splitlines():
    name = re.search(r"-name (\S+)", line)
    if name is None or not re.match(r"\s*create_(generated_)?clock\s", line):
        continue
    master = re.search(r"-master_clock (\S+)", line)
    source = re.search(r"-source \[get_ports (\S+)\]", line)
    if master:
        masters[name[1]] = master[1]
    elif source:
        masters[name[1]] = next((clock for clock, port in clock_sources.items() if port == source[1]), None)
factors = re.findall(rf"set_timing_derate -\w+ ({NUMBER})", sdc_text)
derate = max((abs(float(factor) - 1.0) for factor in factors), default=0.0)
input_ports = set(re.findall(r'pin\("([^"]+)"\) \{\s*direction : input;', lib_text))


def root_clock(clock):
    seen = []
    while clock in masters and clock not in seen:
        seen.append(clock)
        clock = masters[clock]
    return clock


def reference_edge(clock, time):
    root = root_clock(clock)
    port = clock_sources.get(root, "")
    if port not in input_ports:
        fail(f"clock {clock} comes from no input port to relate the arcs to")
        return None, None
    edge = edge_at(root, time)
    if edge is None:
        fail(f"{time} ns is no edge of {root}")
    return port, edge


def interpolate(points, load):
    points = sorted(points)
    for (load_low, value_low), (load_high, value_high) in zip(points, points[1:]):
        if load_low <= load <= load_high:
            return value_low + (value_high - value_low) * (load - load_low) / (load_high - load_low)
    return None


# collect the arcs of each port
index = re.search(r'lu_table_template\(template_1\) \{[^}]*index_1\("([^"]*)"\)', lib_text)[1]
loads = [value.strip() for value in index.split(",")]
ports = sorted({header[0] for header in blocks})
groups = {}
comparisons = []
references = []
for port in ports:
    reference = port == REFERENCE
    for kind in ("setup", "hold"):
        for edge in ("rise", "fall"):
            if (port, kind, edge, "constraint") not in blocks:
                continue
            path = parse_path(blocks[(port, kind, edge, "constraint")], port)
            derated = parse_path(blocks[(port, kind, edge, "report")], port)
            if path is None or derated is None:
                continue
            clock, clock_edge, value = input_value(kind, path)
            if reference:
                references.append((port, kind, edge, value))
                continue
            groups.setdefault((port, kind, clock, clock_edge), {})[edge] = value
            comparisons.append((port, kind, edge, "max" if kind == "setup" else "min", value, value,
                                input_value(kind, derated)[2], derate_share(path)))
    for kind in ("data", "enable", "disable"):
        for edge in ("rise", "fall"):
            if (port, kind, edge, "constraint", "max") not in blocks:
                continue
            late = {}
            for load in ["constraint"] + loads:
                path = parse_path(blocks[(port, kind, edge, load, "max")], port)
                if path is not None:
                    late[load] = (path, output_value(path))
            if set(late) != {"constraint"} | set(loads):
                continue
            clock, clock_edge = late["constraint"][1][:2]
            if any(entry[1][:2] != (clock, clock_edge) for entry in late.values()):
                fail(f"{port} {kind} {edge} paths refer to more than one clock edge")
            table = {load: (late[load][1][2], late[load][0]["slew"]) for load in loads}
            groups.setdefault((port, kind, clock, clock_edge), {})[edge] = table
            path, (_, _, value) = late["constraint"]
            looked_up = interpolate([(float(load), entry[0]) for load, entry in table.items()], path["capacitance"])
            for delay in ("max", "min"):
                path = parse_path(blocks[(port, kind, edge, "constraint", delay)], port)
                derated = parse_path(blocks[(port, kind, edge, "report", delay)], port)
                if path is None or derated is None:
                    fail(f"{port} {kind} {edge} has no {delay} path")
                    continue
                comparisons.append((port, kind, edge, delay, output_value(path)[2],
                                    looked_up if delay == "max" else None,
                                    output_value(derated)[2], derate_share(path)))


def table_text(name, values):
    numbers = ",".join(f"{value:.5f}" for value in values)
    return (f"        {name}(template_1) {{\n"
            f"          index_1(\"{index}\");\n"
            f"          values(\"{numbers}\");\n"
            f"        }}\n")


def group_text(kind, related, clock_edge, tables):
    lines = ["      timing() {\n", f"        related_pin : \"{related}\";\n"]
    if kind in ("setup", "hold"):
        lines.append(f"        timing_type : {kind}_{EDGES[clock_edge]};\n")
        for edge in ("rise", "fall"):
            if edge in tables:
                lines.append(f"        {edge}_constraint(scalar) {{\n"
                             f"          values(\"{tables[edge]:.5f}\");\n"
                             f"        }}\n")
    else:
        if kind == "data":
            lines.append(f"        timing_type : {EDGES[clock_edge]}_edge;\n")
        else:
            sense = "positive_unate" if clock_edge == "rise" else "negative_unate"
            lines.append(f"        timing_sense : {sense};\n")
            lines.append(f"        timing_type : three_state_{kind};\n")
        for edge in ("rise", "fall"):
            if edge in tables:
                lines.append(table_text(f"cell_{edge}", [tables[edge][load][0] for load in loads]))
                lines.append(table_text(f"{edge}_transition", [tables[edge][load][1] for load in loads]))
    lines.append("      }\n")
    return "".join(lines)


# insert the groups at the end of each pin
for port in ports:
    if port == REFERENCE:
        continue
    start = lib_text.find(f'pin("{port}") {{')
    if start < 0:
        fail(f"{lib_file} has no pin {port}")
        continue
    depth = 0
    for position in range(lib_text.index("{", start), len(lib_text)):
        depth += {"{": 1, "}": -1}.get(lib_text[position], 0)
        if depth == 0:
            break
    body = lib_text[start:position]
    if "timing()" in body:
        fail(f"{port} already has arcs from the writer")
        continue
    text = ""
    for (group_port, kind, clock, clock_edge), tables in sorted(groups.items()):
        if group_port != port:
            continue
        if clock is not None:
            text += group_text(kind, clock, clock_edge, tables)
    lib_text = lib_text[:position - 4] + text + lib_text[position - 4:]

# check that every port carries the arcs it needs
for port in ports:
    if port == REFERENCE:
        continue
    start = lib_text.find(f'pin("{port}") {{')
    end = lib_text.find('\n    pin("', start + 1)
    body = lib_text[start:end if end > 0 else len(lib_text)]
    types = set(re.findall(r"timing_type : (\w+);", body))
    needed = []
    if any(header[:2] == (port, "setup") for header in blocks):
        needed += ["setup", "hold"]
    for kind, name in (("data", "edge"), ("enable", "three_state_enable"), ("disable", "three_state_disable")):
        if any(header[:2] == (port, kind) for header in blocks):
            needed.append(name)
    for name in needed:
        if not any(name in found for found in types):
            fail(f"{port} has no {name} arc in {lib_file}")
    print(f"handoff: {port} carries {', '.join(sorted(types)) or 'no arcs'}")

# compare the convention with the writer's own arcs on the reference input
for port, kind, edge, value in references:
    start = lib_text.find(f'pin("{port}") {{')
    end = lib_text.find('\n    pin("', start + 1)
    match = re.search(rf"timing_type : {kind}_\w+;\s*{edge}_constraint\(scalar\) \{{\s*values\(\"({NUMBER})\"\)",
                      lib_text[start:end])
    if match:
        difference = value - float(match[1])
        print(f"handoff: {port} {kind} {edge} {value:.5f} ns against the writer's {float(match[1]):.5f} ns")
        if abs(difference) > TOLERANCE:
            fail(f"{port} {kind} {edge} differs from the writer's arc by {difference:.5f} ns")

# Compare each arc with its path. The table at the constraint load must give the path's value,
# and the derated path of the timing report may differ by no more than the derates' share.
rows = []
worst_table = 0.0
worst_derate = 0.0
for port, kind, edge, delay, value, looked_up, derated, share in comparisons:
    table = "" if looked_up is None else f"{looked_up:.5f}"
    rows.append(f"{port:<12} {kind:<8} {edge:<5} {delay:<4} {value:>9.5f} {table:>9} {derated:>9.5f} {derated - value:>9.5f} {share:>7.3f}")
    if looked_up is not None:
        worst_table = max(worst_table, abs(looked_up - value))
        if abs(looked_up - value) > TOLERANCE:
            fail(f"{port} {kind} {edge} table is {looked_up - value:.5f} ns off its path at the constraint load")
    worst_derate = max(worst_derate, abs(derated - value) / share)
    if abs(derated - value) > share:
        fail(f"{port} {kind} {edge} {delay} is {derated - value:.5f} ns off the timing report, over {share:.3f} ns")
with open(report_file, "a") as handle:
    handle.write("\nInterface arcs added to the Liberty model, in ns. Paths without derates give the arc,\n"
                 "the table is read at the constraint load, and the derated path is the one of this report.\n")
    handle.write(f"{'port':<12} {'arc':<8} {'edge':<5} {'path':<4} {'arc':>9} {'table':>9} {'derated':>9} {'diff':>9} {'bound':>7}\n")
    handle.write("\n".join(rows) + "\n")
print(f"handoff: {len(comparisons)} interface values against their paths, tables within {worst_table:.5f} ns, "
      f"derated paths within {worst_derate:.0%} of their bound")

# write the slacks of the paths without derates for the board check
slacks = {}
for header, lines in blocks.items():
    if header[3] != "constraint":
        continue
    path = parse_path(lines, header[0])
    if path is None:
        continue
    if header[1] in ("setup", "hold"):
        check = "input_" + ("max" if header[1] == "setup" else "min")
    else:
        check = "output_" + header[4]
    key = (header[0], check, header[2])
    slacks[key] = min(slacks.get(key, path["slack"]), path["slack"])
with open(os.path.splitext(arc_file)[0] + ".slacks", "w") as handle:
    for (port, check, edge), slack in sorted(slacks.items()):
        handle.write(f"{port} {check} {edge} {slack:.5f}\n")

if failures:
    print(f"handoff: FAIL, {len(failures)} interface checks failed, {lib_file} left without the arcs")
    sys.exit(1)
with open(lib_file, "w") as handle:
    handle.write(lib_text)
print(f"handoff: added {len(groups)} timing groups to {lib_file}")
