#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "mutants"
CONTEXT = ROOT / "tb" / "formal" / "mutant_context.sv"
MACROS = sorted((ROOT / "tb" / "sram").glob("RM_*.sv"))

RESET = "reset_hold core_reset (.clk($(clk)), .rst_n($(rst_n)));"
STORE_ORDER = ("store_read_order order (.clk($(clk)), .rst_n($(rst_n)), .decoder_request($(decoder_request)), "
               ".decoder_grant($(decoder_grant)), .decoder_read_valid($(decoder_read_valid)));")
RESET_DRIVER = (["rst_n"], "reset_driver reset (.clk($(clk)), .rst_n($(rst_n)));")

# A property check proves a context assumption on the unmutated design. A miter
# compares a module with its mutant, with the same assumption built into the
# inputs that drive both, and checks the drivers against the assumption.
# Context lines name ports and registers as $(name).
CHECKS = {
    "reset": {
        "kind": "property",
        "top": "clock_reset",
        "cut": ["clock_gate", "clock_mux"],
        "context": [
            "reset_hold pad_reset (.clk($(clk_core)), .rst_n($(rst_n)));",
            "always @* assume (!$(test_mode));",
            "reset_hold #(.ASSUME(1'b0)) core_reset (.clk($(clk_core)), .rst_n($(core_rst_n)));",
        ],
    },
    "word-order": {
        "kind": "property",
        "top": "tile_encoder",
        "cut": ["line_encoder"],
        "context": [
            RESET,
            "start_before_word order (.clk($(clk)), .rst_n($(rst_n)), "
            ".start($(u_line_encoder.start)), .word_valid($(u_line_encoder.word_valid)));",
        ],
    },
    "retry-use": {
        "kind": "miter",
        "top": "tile_encoder",
        "cut": ["line_encoder"],
        "split": {"u_line_encoder.line_retry": "u_line_encoder.line_decided"},
        "drive": [RESET_DRIVER],
    },
    "read-order": {
        "kind": "property",
        "top": "tile_store",
        "context": [
            RESET,
            STORE_ORDER.replace("store_read_order order", "store_read_order #(.ASSUME(1'b0)) order"),
        ],
    },
    "decode-tag": {
        "kind": "property",
        "top": "tile_decoder",
        "context": [
            RESET,
            STORE_ORDER,
            "decode_read_tag #(.ASSUME(1'b0)) tag (.state($(state_q)), "
            ".decoder_read_valid($(decoder_read_valid)), .chunk_read($(chunk_read_q)[3]));",
        ],
    },
    "5": {
        "kind": "miter",
        "top": "line_encoder",
        "own_power_up": ["word_index_q"],
        "qualify": {"line_retry": "line_decided"},
        "settle": {
            "start": "start",
            "equal": {
                1: ["word_index_q"],
                2: ["runs_q", "spread_q[0]", "spread_q[1]", "spread_q[2]", "count_q[0]", "count_q[1]", "count_q[2]"],
                3: ["sum_runs_q", "sum_quotient_q", "sum_k_q[0]", "sum_k_q[1]", "sum_k_q[2]",
                    "sum_width_q[0]", "sum_width_q[1]", "sum_width_q[2]"],
            },
            "quiet": ["last_word_q", "sum_valid_q"],
            "loaded": ["word_index_q"],

            # run_start_q has no reset and is read only while a run line is sent
            "guarded": {"run_start_q": "$(line_mode_q) != 2'd1 || $(emit_state_q) == 2'd0"},

            # front_code has no entry 3, and the formal model reads a free value there on each side
            "reachable": ["$(emit_state_q) == 2'd0 || $(code_index_q) != 2'd3"],
            "induction": 5,
        },
        "drive": [
            RESET_DRIVER,
            (["word_valid"], "wire word_request = $anyseq; assign $(word_valid) = word_request && since_start != 2'd0;"),
        ],
        "context": [
            RESET.replace("reset_hold core_reset", "reset_hold #(.ASSUME(1'b0)) core_reset"),
            "start_before_word order (.clk($(clk)), .rst_n($(rst_n)), .start($(start)), "
            ".word_valid($(word_valid)), .started(started));",
        ],
    },
    "14": {
        "kind": "miter",
        "top": "display_list",
        "own_power_up": ["render_list_valid"],
        "drive": [RESET_DRIVER],
        "context": [RESET.replace("reset_hold core_reset", "reset_hold #(.ASSUME(1'b0)) core_reset")],
    },
    "92": {
        "kind": "miter",
        "top": "tile_decoder",
        "drive": [
            RESET_DRIVER,
            (["decoder_grant", "decoder_read_valid"],
             "store_driver store (.clk($(clk)), .rst_n($(rst_n)), .decoder_request($(decoder_request)), "
             ".decoder_grant($(decoder_grant)), .decoder_read_valid($(decoder_read_valid)));"),
        ],
        "context": [
            RESET.replace("reset_hold core_reset", "reset_hold #(.ASSUME(1'b0)) core_reset"),
            STORE_ORDER.replace("store_read_order order", "store_read_order #(.ASSUME(1'b0)) order"),
            "decode_read_tag tag (.state($(state_q)), .decoder_read_valid($(decoder_read_valid)), "
            ".chunk_read($(chunk_read_q)[3]));",
        ],
    },
}

# Killed mutants on the same harnesses, which must give a counterexample
SELF_TESTS = {"5-killed": "5", "5-unloaded": "5", "14-killed": "14", "92-killed": "92"}


def log(message):
    print(f"mutant_equiv: {message}", flush=True)


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return design["files"]


def wire(name):
    return "p_" + re.sub(r"\W", "_", name)


def escaped(name):
    return "\\" + name + " " if re.search(r"\W", name) else name


def macro_stubs(path):
    stubs = []
    for model in MACROS:
        header = re.search(r"module\s+\w+.*?\);", model.read_text(), re.S)
        stubs.append(header.group(0) + "\nendmodule\n")

    # Take the standard cells of the RTL as empty modules, from the kit's own declarations
    cells = sorted({c for f in (ROOT / "rtl").glob("*.sv") for c in re.findall(r"\b(sg13g2_\w+)\s+u_", f.read_text())})
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    text = kit.read_text() if kit.exists() else ""
    for cell in cells:
        found = re.search(rf"^module {cell} \(.*?\);\s*((?:\s*(?:input|output)[^;]*;)+)", text, re.S | re.M)
        if found:
            stubs.append(found.group(0) + "\nendmodule\n")
    path.write_text("\n".join(stubs))


def ports(json_path, module):
    data = json.loads(json_path.read_text())["modules"][module]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in data.items()}


def elaborate(work, side, rtl, check):
    """Read one side, cut the macros and cut modules, and expose its registers."""
    top = check["top"]
    cut = check.get("cut", [])
    files = " ".join(str(rtl / Path(f).name) for f in design_files())
    boxes = " ".join(f"--blackboxed-module {name}" for name in cut)
    cut_types = " ".join(f"{side}/t:{name}" for name in cut + [m.stem for m in MACROS])
    script = f"""
read_verilog -sv -lib {work}/macros.sv
read_slang --top {top} -j 1 --single-unit --ignore-assertions --ignore-timing {boxes} -I{rtl} {files}
hierarchy -top {top}
proc
flatten
memory_map
opt_clean
rename {top} {side}
write_json {work}/{side}_ports.json
expose -evert {cut_types}
write_json {work}/{side}_cut.json
expose -dff {"-cut " if side == "gate" else ""}{side}/w:* {side}/w:$* %d
opt_clean
write_json {work}/{side}.json
write_rtlil -selected {work}/{side}.il
"""
    (work / f"{side}.ys").write_text(script)
    with open(work / f"{side}_yosys.log", "w") as out:
        status = subprocess.run(["yosys", "-q", "-s", str(work / f"{side}.ys")], stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise RuntimeError(f"yosys failed on {side}, see {work}/{side}_yosys.log")
    original = ports(work / f"{side}_ports.json", side)
    after_cut = ports(work / f"{side}_cut.json", side)
    exposed = ports(work / f"{side}.json", side)
    pins = {n: p for n, p in after_cut.items() if n not in original}
    if side == "gate":
        registers = {n[:-2]: p for n, p in exposed.items() if n not in after_cut and n.endswith(".i") and p[0] == "input"}
    else:
        registers = {n: p for n, p in exposed.items() if n not in after_cut}
    return original, pins, registers


def substitute(line, names):
    def replace(match):
        name = match.group(1)
        if name not in names:
            raise KeyError(f"context names unknown port {name}")
        return names[name]
    return re.sub(r"\$\(([^)]+)\)", replace, line)


def write_property(work, check, original, pins, registers):
    signals = {**original, **pins, **registers}
    inputs = {n: p for n, p in signals.items() if p[0] == "input"}
    outputs = {n: p for n, p in signals.items() if p[0] == "output"}
    lines = ["module miter ("]
    lines.append(",\n".join(f"  input [{w - 1}:0] {wire(n)}" for n, (_, w) in inputs.items()))
    lines.append(");")
    for name, (_, width) in outputs.items():
        lines.append(f"  wire [{width - 1}:0] {wire(name)};")
    connections = ",\n".join(f"    .{escaped(n)}({wire(n)})" for n in signals)
    lines.append(f"  gold gold (\n{connections}\n  );")
    names = {n: wire(n) for n in signals}
    for line in check["context"]:
        lines.append("  " + substitute(line, names))
    lines.append("endmodule")
    (work / "harness.sv").write_text("\n".join(lines) + "\n")
    return len(outputs)


def write_miter(work, check, original, pins, gold_registers, gate_registers, helper=None):
    signals = {**original, **pins}
    drivers = check.get("drive", [])
    driven = [port for ports, _ in drivers for port in ports]
    split = check.get("split", {})
    qualify = check.get("qualify", {})
    own = check.get("own_power_up", [])
    settle = check.get("settle")
    settling = []
    if settle:
        settling = [name for names in settle["equal"].values() for name in names] + list(settle["guarded"])
    inputs = {n: p for n, p in signals.items() if p[0] == "input"}
    outputs = {n: p for n, p in signals.items() if p[0] == "output"}
    gold_value = {n: f"gold_r_{wire(n)}" for n in gold_registers}
    gold_value.update({n: f"gold_{wire(n)}" for n in outputs})
    shared = [n for n in gate_registers if n in gold_value and n not in own]
    unmatched = [n for n in gate_registers if n not in shared]

    declared = []
    for name, (_, width) in inputs.items():
        if name in split:
            declared.append(f"  input [{width - 1}:0] gold_{wire(name)}")
        elif name not in driven:
            declared.append(f"  input [{width - 1}:0] {wire(name)}")
    lines = ["module miter (", ",\n".join(declared), ");"]
    for name in driven:
        lines.append(f"  wire [{inputs[name][1] - 1}:0] {wire(name)};")
    for name in split:
        lines.append(f"  wire [{inputs[name][1] - 1}:0] gate_{wire(name)};")
    lines.append("  reg first = 1'b1;")
    lines.append(f"  always @(posedge {wire('clk')}) first <= 1'b0;")

    for side in ("gold", "gate"):
        for name, (_, width) in outputs.items():
            lines.append(f"  wire [{width - 1}:0] {side}_{wire(name)};")
        registers = gold_registers if side == "gold" else {n: p for n, p in gate_registers.items() if n not in outputs}
        for name, (_, width) in registers.items():
            lines.append(f"  wire [{width - 1}:0] {side}_r_{wire(name)};")
        connections = []
        for name in signals:
            if name in outputs or name in split:
                connections.append(f"    .{escaped(name)}({side}_{wire(name)})")
            else:
                connections.append(f"    .{escaped(name)}({wire(name)})")
        connections += [f"    .{escaped(n)}({side}_r_{wire(n)})" for n in registers]

        # Start the mutant from the module's power-up state, except the mutated registers
        if side == "gate":
            for name in gate_registers:
                own_value = f"gate_{wire(name)}" if name in outputs else f"gate_r_{wire(name)}"
                source = f"first ? {gold_value[name]} : {own_value}" if name in shared else own_value

                # Feed a settled miter the module's registers in every cycle, so that the
                # lemma compares next states and the mutant's copies are no longer state
                if settle and name in shared:
                    source = own_value if name in settling else gold_value[name]
                connections.append(f"    .{escaped(name + '.i')}({source})")
        lines.append(f"  {side} {side} (\n" + ",\n".join(connections) + "\n  );")

    names = {n: (f"gold_{wire(n)}" if n in outputs or n in split else wire(n)) for n in signals}
    names.update({n: f"gold_r_{wire(n)}" for n in gold_registers})

    # Give a split input one value wherever its qualifier is high
    for name, qualifier in split.items():
        lines.append(f"  assign gate_{wire(name)} = {names[qualifier]} ? gold_{wire(name)} : $anyseq;")

    for line in [line for _, line in drivers] + check.get("context", []):
        lines.append("  " + substitute(line, names))

    # Count the cycles since the first start after a reset, for the settling lemma
    if settle:
        start = wire(settle["start"])
        lines.append("  wire started;")
        lines.append("  reg [1:0] since_start;")
        lines.append(f"  always @(posedge {wire('clk')} or negedge {wire('rst_n')}) begin")
        lines.append(f"    if (!{wire('rst_n')}) since_start <= 2'd0;")
        lines.append(f"    else if ({start}) since_start <= 2'd1;")
        lines.append("    else if (since_start != 2'd0 && since_start != 2'd3) since_start <= since_start + 2'd1;")
        lines.append("  end")
        kind = "assert" if helper == "prove" else "assume"
        lines.append("  always @* begin")
        for cycles, names_settled in settle["equal"].items():
            for name in names_settled:
                lines.append(f"    {kind} (since_start < 2'd{cycles} || {gold_value[name]} == gate_r_{wire(name)});")
        for name in settle["quiet"]:
            lines.append(f"    {kind} (since_start == 2'd3 || !{gold_value[name]});")
        for name in settle["loaded"]:
            lines.append(f"    {kind} (since_start != 2'd1 || ({gold_value[name]} == 0 && gate_r_{wire(name)} == 0));")
        lines.append(f"    {kind} ((since_start != 2'd0) == started);")
        for condition in settle["reachable"]:
            lines.append(f"    {kind} ({substitute(condition, gold_value)});")
        for name, condition in settle["guarded"].items():
            lines.append(f"    {kind} ({substitute(condition, gold_value)} || {gold_value[name]} == gate_r_{wire(name)});")

        # Compare the next state of every register that the mutant reads from the module
        for name in shared:
            if name not in settling:
                gate_value = f"gate_{wire(name)}" if name in outputs else f"gate_r_{wire(name)}"
                lines.append(f"    {kind} (first || {gold_value[name]} == {gate_value});")
        lines.append("  end")

    # Compare every output and every pin of a cut instance out of reset
    reset = wire("rst_n")
    if helper != "prove":
        lines.append(f"  always @* if ({reset}) begin")
        for name in outputs:
            compare = f"gold_{wire(name)} == gate_{wire(name)}"
            if name in qualify:
                compare = f"!gold_{wire(qualify[name])} || {compare}"
            lines.append(f"    assert ({compare});")
        lines.append("  end")
    lines.append("endmodule")
    (work / ("helper.sv" if helper == "prove" else "harness.sv")).write_text("\n".join(lines) + "\n")
    return len(outputs), len([n for n in shared if n not in settling]), unmatched


def run_sby(work, sides, timeout):
    reads = "\n".join(f"read_rtlil {side}.il" for side in sides)
    files = "\n".join([f"{work}/{side}.il" for side in sides] + [str(CONTEXT), f"{work}/harness.sv"])
    (work / "proof.sby").write_text(f"""[options]
mode prove
timeout {timeout}

[engines]
abc pdr

[script]
{reads}
read_verilog -sv -formal mutant_context.sv
read_verilog -sv -formal harness.sv
prep -top miter

[files]
{files}
""")
    with open(work / "sby.log", "w") as out:
        subprocess.run(["sby", "-f", "-d", str(work / "proof"), str(work / "proof.sby")],
                       stdout=out, stderr=subprocess.STDOUT)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    return status


def run_abc(work, timeout, harness="harness", search=True, induction=0):
    """Write the miter as an AIG the way sby prepares it, then prove it with ABC."""
    script = f"""
read_rtlil {work}/gold.il
read_rtlil {work}/gate.il
read_verilog -sv -formal {CONTEXT}
read_verilog -sv -formal {work}/{harness}.sv
prep -top miter
flatten
memory_nordff
async2sync
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset {work}/{harness}.aig
"""
    (work / f"{harness}.ys").write_text(script)
    with open(work / f"{harness}_yosys.log", "w") as out:
        status = subprocess.run(["yosys", "-q", "-s", str(work / f"{harness}.ys")], stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise RuntimeError(f"yosys failed on the miter, see {work}/{harness}_yosys.log")

    # Prove by k-induction, with its base case as a BMC of the same depth
    if induction:
        command = (f"read_aiger {work}/{harness}.aig; fold; strash; orpos; print_stats; "
                   f"bmc3 -F {induction}; ind -F {induction} -T {timeout}")
        (work / f"{harness}_ind.cmd").write_text(f"yosys-abc -c '{command}'\n")
        with open(work / f"{harness}_ind.log", "w") as out:
            try:
                subprocess.run(["yosys-abc", "-c", command], stdout=out, stderr=subprocess.STDOUT, timeout=timeout + 60)
            except subprocess.TimeoutExpired:
                pass
        text = (work / f"{harness}_ind.log").read_text()
        if "was asserted in frame" in text:
            return "FAIL"
        base = re.search(r"No output asserted in (\d+) frames", text)
        if base and int(base.group(1)) >= induction and "Networks are equivalent" in text:
            return "PASS"

    # Look for a counterexample within 24 frames
    if search or induction:
        command = f"read_aiger {work}/{harness}.aig; fold; strash; orpos; bmc3 -F 24 -T 60"
        (work / f"{harness}_bmc.cmd").write_text(f"yosys-abc -c '{command}'\n")
        with open(work / f"{harness}_bmc.log", "w") as out:
            subprocess.run(["yosys-abc", "-c", command], stdout=out, stderr=subprocess.STDOUT, timeout=180)
        if "was asserted in frame" in (work / f"{harness}_bmc.log").read_text():
            return "FAIL"
    if induction:
        return "UNKNOWN"

    # Merge the equal signals of both sides under the constraints, then prove the rest
    command = f"read_aiger {work}/{harness}.aig; print_stats; scorr -c; fold; strash; orpos; print_stats; dprove -T {timeout}"
    (work / f"{harness}_abc.cmd").write_text(f"yosys-abc -c '{command}'\n")
    with open(work / f"{harness}_abc.log", "w") as out:
        try:
            subprocess.run(["yosys-abc", "-c", command], stdout=out, stderr=subprocess.STDOUT, timeout=timeout + 60)
        except subprocess.TimeoutExpired:
            return "TIMEOUT"
    text = (work / f"{harness}_abc.log").read_text()

    # With every register merged, or with the constraints alone deciding the outputs, ABC
    # ends with a combinational check
    if "Networks are equivalent" in text or re.search(r"^UNSATISFIABLE", text, re.M):
        return "PASS"
    if "Networks are not equivalent" in text or re.search(r"Running CEC\.\s*SATISFIABLE", text):
        return "FAIL"
    return "UNKNOWN"


def prove(name, check, patch, build, timeout):
    work = build / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    macro_stubs(work / "macros.sv")
    started = time.time()

    gold = elaborate(work, "gold", ROOT / "rtl", check)
    if check["kind"] == "property":
        outputs = write_property(work, check, gold[0], gold[1], gold[2])
        log(f"{name}: {check['top']}, {outputs} signals in view, proving the context")
        status = run_sby(work, ["gold"], timeout)
    else:
        rtl = work / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        if patch:
            applied = subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(patch)],
                                     capture_output=True, text=True)
            if applied.returncode != 0:
                raise RuntimeError(f"{patch.name} does not apply: {applied.stdout}{applied.stderr}")
        gate = elaborate(work, "gate", rtl, check)
        if gate[0] != gold[0] or gate[1] != gold[1]:
            raise RuntimeError("the mutant's ports differ from the module's")
        outputs, shared, own = write_miter(work, check, gold[0], gold[1], gold[2], gate[2])
        settle = check.get("settle")
        start = "from one power-up state"
        if settle:
            start = f"read from the module in every cycle, {len(gate[2]) - shared - len(own)} settling registers of its own"
        log(f"{name}: {check['top']} against {patch.name if patch else 'itself'}, {outputs} outputs compared, "
            f"{shared} registers {start}, own power-up in {', '.join(own) or 'none'}")
        status = "PASS"
        if settle:
            # Prove the lemma first, because the outputs follow from it at once
            write_miter(work, check, gold[0], gold[1], gold[2], gate[2], helper="prove")
            status = run_abc(work, timeout, "helper", induction=settle["induction"])
            log(f"{name}: settling lemma {status.lower()}")
        if status == "PASS":
            status = run_abc(work, timeout, search=not settle)

    seconds = time.time() - started
    if status == "FAIL" and check["kind"] == "miter":
        logs = [work / f"{h}_{t}.log" for h in ("helper", "harness") for t in ("ind", "bmc", "abc")]
        found = [l for f in logs if f.exists() for l in re.findall(r".*was asserted in frame.*", f.read_text())]
        log(f"{name}: {found[0].strip() if found else 'counterexample'}, see {work}")
    elif status == "FAIL":
        failed = [l.strip() for l in (work / "proof" / "logfile.txt").read_text().splitlines() if "failed assertion" in l.lower()]
        for line in failed[:4]:
            log(f"{name}:   {line}")
    return status, seconds


def main():
    parser = argparse.ArgumentParser(description="prove surviving mutants equivalent, and killed ones not")
    parser.add_argument("names", nargs="*", help="checks to run (default: all, self-tests last)")
    parser.add_argument("--build", default=os.environ.get("MUTANT_BUILD", str(ROOT / "build" / "mutant_equiv")))
    parser.add_argument("--timeout", type=int, default=240, help="seconds per proof")
    args = parser.parse_args()

    names = args.names or list(CHECKS) + list(SELF_TESTS)
    for tool in ("yosys", "sby", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            log(f"missing tool {tool}")
            return 2
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    results = []
    for name in names:
        if name in SELF_TESTS:
            check, expected = CHECKS[SELF_TESTS[name]], "FAIL"
        elif name in CHECKS:
            check, expected = CHECKS[name], "PASS"
        else:
            log(f"unknown check {name}")
            return 2
        patch = CASES / f"{name}.patch"
        patch = patch if patch.exists() else None
        if check["kind"] == "miter" and name not in ("retry-use",) and patch is None:
            log(f"{name}: missing {CASES / (name + '.patch')}")
            return 2
        try:
            status, seconds = prove(name, check, patch, build, args.timeout)
        except (RuntimeError, KeyError) as error:
            status, seconds = "ERROR", 0.0
            log(f"{name}: {error}")
        verdict = "ok" if status == expected else "WRONG"
        word = {"PASS": "proved", "FAIL": "counterexample"}.get(status, status.lower())
        log(f"{name}: {word} in {seconds:.1f} s, expected {'proof' if expected == 'PASS' else 'counterexample'}: {verdict}")
        results.append((name, status, expected, seconds))

    total = sum(r[3] for r in results)
    wrong = [r[0] for r in results if r[1] != r[2]]
    if wrong:
        log(f"FAIL: {', '.join(wrong)} ({total:.1f} s in all)")
        return 1
    log(f"PASS: {len(results)} checks in {total:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
