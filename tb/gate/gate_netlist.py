#!/usr/bin/env python3
# Gate netlist helper

import argparse
import re
import sys

INSTANCE = re.compile(r"^ *([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) *\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
DECLARATIONS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
ASSIGN = re.compile(r"^ *assign +(.+?) *= *(.+?) *;", re.M)


def net_name(text):
    return re.sub(r"\s+", "", text)


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.pins = {}
        self.raw = {}
        self.spans = {}
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            cell = match.group(1)
            if cell in DECLARATIONS:
                continue
            name = instance_name(match.group(2))
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name] = pins
            self.raw[name] = {pin: net.strip() + " " for pin, net in PIN.findall(match.group(3))}
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        for match in ASSIGN.finditer(self.text):
            self.driver[net_name(match.group(1))] = ("assign", net_name(match.group(2)))

    def scan_flops(self):
        return [name for name, pins in self.pins.items() if "SCD" in pins and "SCE" in pins]

    # follow a net back through buffers and inverters
    def source(self, net):
        inversions = 0
        for _ in range(200):
            if net not in self.driver:
                return net, None, inversions
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            cell = self.cells[name]
            if cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                net = self.pins[name]["A"]
            elif cell.startswith("sg13g2_inv"):
                net = self.pins[name]["A"]
                inversions += 1
            else:
                return net, (name, pin), inversions
        raise RuntimeError("buffer loop at net " + net)

    def rewrite_pin(self, text, name, pin, new_net):
        start, end = self.spans[name]
        block = text[start:end]
        pattern = re.compile(r"(\." + pin + r"\()([^()]*)(\))")
        if not pattern.search(block):
            raise RuntimeError("pin %s missing on %s" % (pin, name))
        block = pattern.sub(lambda m: m.group(1) + new_net + m.group(3), block, count=1)
        return text[:start] + block + text[end:]


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise RuntimeError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


def head_pad(chain):
    return "u_pad_spi_io_%d" % chain if chain < 4 else "u_pad_flash_io_%d" % (chain - 4)


def verilog_reference(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def command_check(arguments):
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    problems = 0
    print("gate_netlist: %d instances, %d scan flops in %s" % (len(netlist.cells), len(netlist.scan_flops()), arguments.netlist))

    # every scan flop must be listed exactly once
    listed = [name for number in sorted(chains) for name in chains[number]]
    missing = [name for name in listed if name not in netlist.pins]
    unlisted = set(netlist.scan_flops()) - set(listed)
    if sorted(chains) != list(range(8)):
        print("gate_netlist: chain file holds chains %s, expected 0 to 7" % sorted(chains))
        problems += 1
    if len(set(listed)) != len(listed):
        print("gate_netlist: %d flops listed twice" % (len(listed) - len(set(listed))))
        problems += 1
    for name in missing[:5]:
        print("gate_netlist: %s is in the chain file but not in the netlist" % name)
    for name in sorted(unlisted)[:5]:
        print("gate_netlist: scan flop %s is in no chain" % name)
    if missing or unlisted:
        print("gate_netlist: %d listed flops missing, %d scan flops unlisted" % (len(missing), len(unlisted)))
        problems += 1
        if missing:
            return 1

    # trace each link from the head pad to the output pad
    for number in sorted(chains):
        flops = chains[number]
        broken = []
        head_net = netlist.pins[head_pad(number)]["p2c"]
        previous = head_net
        for position, name in enumerate(flops):
            source, driver, inversions = netlist.source(netlist.pins[name]["SCD"])
            expected = netlist.source(previous)[0]
            if source != expected or inversions % 2:
                broken.append(position)
            previous = netlist.pins[name]["Q"]
        tail_pad = "u_pad_disp_rgb_%d" % number
        tail_source, tail_driver, tail_inversions = netlist.source(netlist.pins[tail_pad]["c2p"])
        tail_ok = tail_driver == (flops[-1], "Q") and tail_inversions % 2 == 0
        if broken or not tail_ok:
            problems += 1
        first = ", first at flop %d" % broken[0] if broken else ""
        print("gate_netlist: chain %d links %d flops from %s to %s, %d broken links%s, tail %s" % (
            number, len(flops), head_pad(number), tail_pad, len(broken), first, "ok" if tail_ok else "wrong"))

    # write the pin probes for the bench
    with open(arguments.probes, "w") as handle:
        handle.write("localparam integer FLOPS = %d;\n" % len(listed))
        handle.write("localparam integer LONGEST = %d;\n\n" % max(len(chains[n]) for n in chains))
        handle.write("initial begin\n")
        first = 0
        for number in range(8):
            handle.write("  chain_first[%d] = %d;\n" % (number, first))
            handle.write("  chain_length[%d] = %d;\n" % (number, len(chains.get(number, []))))
            first += len(chains.get(number, []))
        handle.write("end\n\n")
        handle.write("function automatic string flop_name(input integer index);\n")
        handle.write("  case (index)\n")
        for index, name in enumerate(listed):
            handle.write("    %d: flop_name = \"%s\";\n" % (index, name))
        handle.write("    default: flop_name = \"?\";\n  endcase\nendfunction\n\n")
        for pin in ("CLK", "RESET_B", "SCE"):
            handle.write("task read_%s_pins(output [FLOPS-1:0] level);\n" % pin.lower())
            handle.write("  begin\n")
            for index, name in enumerate(listed):
                handle.write("    level[%d] = dut.%s.%s;\n" % (index, verilog_reference(name), pin))
            handle.write("  end\nendtask\n\n")
    print("gate_netlist: wrote %s" % arguments.probes)
    return 1 if problems else 0


def command_swap(arguments):
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    first = chains[arguments.chain][arguments.first]
    second = chains[arguments.chain][arguments.second]
    first_net = netlist.raw[first]["SCD"]
    second_net = netlist.raw[second]["SCD"]
    text = netlist.text
    # rewrite the later block first so the earlier span stays valid
    for name, net in sorted([(first, second_net), (second, first_net)], key=lambda item: -netlist.spans[item[0]][0]):
        text = netlist.rewrite_pin(text, name, "SCD", net)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("gate_netlist: swapped the scan inputs of chain %d flops %d (%s) and %d (%s) into %s" % (
        arguments.chain, arguments.first, first, arguments.second, second, arguments.output))
    return 0


def command_tie(arguments):
    netlist = Netlist(arguments.netlist)
    pad = "u_pad_" + arguments.port
    source, driver, inversions = netlist.source(netlist.pins[pad]["c2p"])
    if driver is None or "RESET_B" not in netlist.pins[driver[0]]:
        print("gate_netlist: %s is not driven by a flop with a reset" % arguments.port)
        return 1
    flop = driver[0]
    text = netlist.rewrite_pin(netlist.text, flop, "RESET_B", "1'b1")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("gate_netlist: tied RESET_B of %s (drives %s) high into %s" % (flop, arguments.port, arguments.output))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("netlist")
    check.add_argument("chains")
    check.add_argument("probes")
    swap = commands.add_parser("swap")
    swap.add_argument("netlist")
    swap.add_argument("chains")
    swap.add_argument("output")
    swap.add_argument("--chain", type=int, default=2)
    swap.add_argument("--first", type=int, default=300)
    swap.add_argument("--second", type=int, default=700)
    tie = commands.add_parser("tie")
    tie.add_argument("netlist")
    tie.add_argument("output")
    tie.add_argument("--port", default="flash_cs_n")
    arguments = parser.parse_args()
    handlers = {"check": command_check, "swap": command_swap, "tie": command_tie}
    try:
        return handlers[arguments.command](arguments)
    except (OSError, KeyError, RuntimeError) as error:
        print("gate_netlist: error: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
