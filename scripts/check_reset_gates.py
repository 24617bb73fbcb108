#!/usr/bin/env python3
"""Every register whose active-low reset has priority has its reset gate in the synthesized netlist.

Synthesis (flow/common/synth.tcl) maps each such register, which Yosys names with $_SDFF_PN0_,
$_SDFF_PN1_ or $_SDFFE_PN<0|1><P|N>_, to a plain flip-flop behind one library gate from
flow/common/reset_gates.v: an AND2x2 for a reset to 0, a NAND2x1 for a reset to 1. This check reads
the netlist that synthesis writes and requires, for each such register, that the net on its D pin is
driven by that gate and that Yosys's source attribute of the gate names reset_gates.v. A netlist
without any such register, a register without its gate, or a file that cannot be read fails.
"""

import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CELL = re.compile(rf"((?:\(\*[^*]*\*\)\s*)*)^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SRC = re.compile(r'src\s*=\s*"([^"]*)"')
RESET_PRIORITY = re.compile(r"\$_SDFFE?_PN([01])[PN]?_$")
GATES = {"0": "AND2x2_ASAP7_75t_L", "1": "NAND2x1_ASAP7_75t_L"}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def strip(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def fail(message):
    print(f"FAIL reset gates: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True, help="the design's top module, which the netlist must hold")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M)
    if not modules:
        fail(f"no module in {args.netlist}")
    if args.top not in {strip(name) for name, _ in modules}:
        fail(f"no module {args.top} in {args.netlist}")

    # names are module-qualified, since a hierarchical netlist repeats net names across modules
    cells = {}
    drivers = {}
    for module, body in modules:
        module = strip(module)
        for cell in CELL.finditer(body):
            attributes, master, name, connections = cell.group(1), cell.group(2), strip(cell.group(3)), cell.group(4)
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: strip(net) for pin, net in PIN.findall(connections) if net}
            sources = SRC.findall(attributes)
            cells[(module, name)] = (master, pins, sources)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[(module, net)] = (module, name)

    registers = sorted((key, RESET_PRIORITY.search(key[1]).group(1)) for key in cells if RESET_PRIORITY.search(key[1]))
    if not registers:
        fail(f"no register with a reset of priority in {args.netlist}")
    missing = []
    for key, value in registers:
        module, name = key
        name = f"{module}/{name}"
        master, pins, _ = cells[key]
        net = pins.get("D")
        if net is None:
            missing.append(f"{name}: no D pin ({master})")
            continue
        driver = drivers.get((module, net))
        if driver is None:
            missing.append(f"{name}: D net {net} has no driving cell")
            continue
        gate_master, _, sources = cells[driver]
        if gate_master != GATES[value]:
            missing.append(f"{name}: D driven by {driver[1]} ({gate_master}), not {GATES[value]}")
        elif not any("reset_gates.v" in source for source in sources):
            missing.append(f"{name}: D driven by {driver[1]} ({gate_master}) from outside reset_gates.v")
    for line in missing:
        print(f"reset gates: {line}")
    if missing:
        fail(f"{len(missing)} of {len(registers)} registers with a reset of priority lack their reset gate")
    zero = sum(1 for _, value in registers if value == "0")
    print(f"PASS reset gates: {len(registers)} registers with a reset of priority under {args.top}, "
          f"{zero} behind an AND2 and {len(registers) - zero} behind a NAND2")


if __name__ == "__main__":
    main()
