"""Registers that a gate-level four-state run leaves unknown at the end of reset, and whether reset
fixes their next state in two-state logic.

Gate-level four-state simulation is pessimistic: where a cell network reconverges on an unknown
input, the models give X although every 0/1 value of that input gives the same output. A register
whose reset reaches its next state only through such a network stays X in the simulation although
the circuit resets it. This script reads a VCD of one lane instance of the gate-level run, taken
while reset is still asserted, and the lane's netlist. It takes every register that synthesis named
as a synchronous-reset flop with reset priority and an active-low reset ($_SDFF_PN*, $_SDFFE_PN*),
finds those whose output is X at the given time, and for each one asks Yosys's SAT solver whether
its D input is constant once the cone's known inputs (registers, ports and macro outputs that are 0
or 1 in the VCD at that time) take their simulated values and its unknown inputs are left free.

The check passes only if every such register is proven constant. A register whose D can take both
values, a missing input, a parse failure or a solver error fails it.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CELL = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
RESET_PRIORITY = re.compile(r"\$_SDFFE?_PN[01]")


class ProofError(Exception):
    pass


def strip(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_vcd(path, scope, time_ps):
    """Values of the nets directly under scope at time_ps: {net: '0'|'1'|'x'|'z'}."""
    wanted = scope.split(".")
    codes = {}
    stack = []
    values = {}
    current = {}
    with open(path) as handle:
        in_header = True
        time = 0
        reached = False
        for line in handle:
            line = line.strip()
            if in_header:
                if line.startswith("$scope"):
                    stack.append(line.split()[2])
                elif line.startswith("$upscope"):
                    stack.pop()
                elif line.startswith("$var"):
                    parts = line.split()
                    if stack == wanted:
                        width = int(parts[2])
                        name = strip(parts[4])
                        codes.setdefault(parts[3], []).append((name, width))
                elif line.startswith("$enddefinitions"):
                    in_header = False
                continue
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time = int(line[1:])
                if time > time_ps:
                    reached = True
                    break
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:]
            else:
                raise ProofError(f"unparsed VCD line: {line}")
            if code in codes:
                current[code] = value.lower()
    if not codes:
        raise ProofError(f"no net of scope {scope} in {path}")
    if not reached:
        raise ProofError(f"{path} ends before {time_ps} ps")
    for code, names in codes.items():
        value = current.get(code)
        if value is None:
            continue
        for name, width in names:
            if width == 1:
                values[name] = value[-1]
            else:
                pad = value[0] if value[0] in "xz" else "0"
                value = value.rjust(width, pad)
                for bit in range(width):
                    values[f"{name}[{width - 1 - bit}]"] = value[bit]
    return values


def read_netlist(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise ProofError(f"no module {module} in {path}")
    cells = {}
    drivers = {}
    for cell in CELL.finditer(match.group(1)):
        master, name, connections = cell.group(1), strip(cell.group(2)), cell.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: strip(net) for pin, net in PIN.findall(connections) if net and not net.startswith("{")}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not cells:
        raise ProofError(f"no cells in module {module}")
    return cells, drivers


def cone_leaves(start, cells, drivers):
    """Inputs of the combinational cone that drives start: register and macro outputs, ports."""
    leaves = set()
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            leaves.add(net)
            continue
        name, pin = driver
        master, pins = cells[name]
        if SEQUENTIAL.match(master) or master.startswith("fake") or pin not in ("Y", "CON", "SN"):
            leaves.add(net)
            continue
        stack.extend(other for other_pin, other in pins.items() if other_pin not in OUTPUT_PINS)
    return leaves


def combinational_models(sources, out):
    """The kit's cell models for Yosys: combinational cells as they are, sequential cells and
    macros as black boxes, whose outputs the solver leaves free."""
    modules = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^(module|primitive)\s+(\w+)(.*?)^end(module|primitive)", text, re.S | re.M):
            kind, name, body = match.group(1), match.group(2), match.group(3)
            if kind == "primitive":
                continue
            for flavor in ("R", "L", "SL"):
                renamed = re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavor}", name)
                if SEQUENTIAL.match(name):
                    header = body.split(";", 1)[0]
                    declarations = "".join(f"  {d} {n};\n" for d, n in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M))
                    modules.append(f"(* blackbox *)\nmodule {renamed}{header};\n{declarations}endmodule\n")
                else:
                    stripped = re.sub(r"specify.*?endspecify", "", body, flags=re.S)
                    modules.append(f"module {renamed}{stripped}endmodule\n")
    if not modules:
        raise ProofError("no cell models read")
    with open(out, "w") as handle:
        handle.write("\n".join(modules))
        handle.write("(* blackbox *) module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, "
                     "input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule\n")
        handle.write("(* blackbox *) module fakeram_256x128(output [127:0] rd_out, input [7:0] addr_in, "
                     "input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule\n")


def yosys_name(net):
    return "\\" + net if re.search(r"[^A-Za-z0-9_]", net) else net


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the lane instance in the VCD, dot-separated")
    parser.add_argument("--time", type=int, required=True, help="ps, while reset is asserted")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="kvs_lane")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        for path in [args.vcd, args.netlist] + args.cells:
            if not os.path.isfile(path):
                raise ProofError(f"missing input {path}")
        values = read_vcd(args.vcd, args.scope, args.time)
        cells, drivers = read_netlist(args.netlist, args.module)
        registers = sorted(name for name, (master, pins) in cells.items()
                           if RESET_PRIORITY.search(name) and SEQUENTIAL.match(master) and "D" in pins)
        if not registers:
            raise ProofError("no register with a reset of priority in the netlist")
        unknown = []
        for name in registers:
            master, pins = cells[name]
            output = pins.get("QN", pins.get("Q"))
            if output is None or output not in values:
                raise ProofError(f"{name}: output net not in the VCD")
            if values[output] not in "01":
                unknown.append(name)
        print(f"reset proof: {len(registers)} registers with a reset of priority, "
              f"{len(unknown)} unknown at {args.time} ps")
        if not unknown:
            print("RESET PROOF PASS: every register with a reset of priority is known at the end of reset")
            return 0

        os.makedirs(args.work, exist_ok=True)
        models = os.path.join(args.work, "cells.v")
        combinational_models(args.cells, models)
        script = [f"read_verilog {models}", f"read_verilog {args.netlist}", f"hierarchy -top {args.module}", "flatten"]
        for name in unknown:
            data = cells[name][1]["D"]
            leaves = cone_leaves(data, cells, drivers)
            known = sorted(leaf for leaf in leaves if values.get(leaf, "x") in "01")
            sets = " ".join(f"-set {yosys_name(leaf)} 1'{values[leaf]}" for leaf in known)
            print(f"reset proof: {name}: D {data}, cone inputs {len(leaves)}, known {len(known)}")
            for value in "01":
                script.append(f"log REGISTER {name} VALUE {value}")
                script.append(f"sat -ignore_unknown_cells -prove {yosys_name(data)} 1'{value} {sets}")
        script_path = os.path.join(args.work, "proof.ys")
        with open(script_path, "w") as handle:
            handle.write("\n".join(script) + "\n")
        log_path = os.path.join(args.work, "proof.log")
        result = subprocess.run(["yosys", "-q", "-l", log_path, script_path], capture_output=True, text=True)
        if result.returncode != 0:
            raise ProofError(f"yosys stopped ({result.returncode}): {result.stderr.strip()[-300:]}")
        with open(log_path) as handle:
            log = handle.read()
        verdicts = {}
        for block in re.split(r"^REGISTER ", log, flags=re.M)[1:]:
            head = re.match(r"(\S+) VALUE ([01])", block)
            if not head:
                raise ProofError("unparsed proof log")
            if "SAT proof finished - no model found: SUCCESS!" in block:
                verdicts.setdefault(head.group(1), []).append(head.group(2))
            elif "SAT proof finished - model found: FAIL!" not in block:
                raise ProofError(f"{head.group(1)}: the solver gave no verdict")
        failed = 0
        for name in unknown:
            proven = verdicts.get(name, [])
            if len(proven) == 1:
                print(f"  {name}: next state constant {proven[0]} under reset (two-state proof)")
            else:
                failed += 1
                print(f"  {name}: next state NOT constant under reset")
        if failed:
            print(f"RESET PROOF FAIL: {failed} of {len(unknown)} unknown registers are not reset in two-state logic")
            return 1
        print(f"RESET PROOF PASS: the {len(unknown)} unknown registers are reset in two-state logic; "
              "their X in the four-state run is the models' pessimism")
        return 0
    except (ProofError, OSError) as error:
        print(f"RESET PROOF FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
