#!/usr/bin/env python3
import argparse
import os
import re
import sys

LEVELS = {"lane": ("scan-sim-lane", "LANE_NETLIST", "kvs_lane.v"),
          "top": ("scan-sim-top", "TOP_NETLIST", "kvs_top.v")}


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_case(path):
    case = {"expect": []}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            value = words[1].strip() if len(words) > 1 else ""
            if words[0] == "expect":
                case["expect"].append(value)
            else:
                case[words[0]] = value
    for key in ("level", "chain", "edit"):
        if key not in case:
            fail(f"{path}: no {key}")
    if not case["expect"]:
        fail(f"{path}: no expect")
    if case["level"] not in LEVELS:
        fail(f"{path}: level must be one of {' '.join(LEVELS)}")
    return case


def chain_members(order_path, chain):
    members = {}
    with open(order_path) as handle:
        for line in handle:
            index, position, name = line.split()
            if int(index) == chain:
                members[int(position)] = name
    if not members:
        fail(f"{order_path}: chain {chain} has no flops")
    return members


def instance_span(text, name):
    bare = name.lstrip("\\")
    pattern = re.compile(r"(?<=\s)\\?" + re.escape(bare) + r"\s+\(")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"instance {name} found {len(found)} times")
    end = text.index(");", found[0].end())
    return found[0].start(), end + 2


def connection(text, span, pin):
    pattern = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
    found = list(pattern.finditer(text, span[0], span[1]))
    if len(found) != 1:
        fail(f"pin {pin} found {len(found)} times in {text[span[0]:span[0] + 60]!r}")
    return found[0]


def reconnect(text, name, pin, net):
    span = instance_span(text, name)
    found = connection(text, span, pin)
    return text[:found.start(1)] + net + text[found.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--netlist", required=True, help="netlist of the level that the case breaks")
    parser.add_argument("--good", required=True, help="trace folder of the unchanged level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = read_case(args.case)
    target, variable, file_name = LEVELS[case["level"]]
    chain = int(case["chain"])
    edit = case["edit"].split()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "expect.txt"), "w") as handle:
        handle.write("\n".join(case["expect"]) + "\n")

    # chain table edits
    if edit[0] in ("length", "invert"):
        rows = []
        with open(os.path.join(args.good, "chains.txt")) as handle:
            for line in handle:
                index, flops, parity = (int(w) for w in line.split())
                if index == chain:
                    if edit[0] == "length":
                        flops += int(edit[1])
                    else:
                        parity ^= 1
                rows.append(f"{index} {flops} {parity}")
        table = os.path.join(args.out, "chains.txt")
        with open(table, "w") as handle:
            handle.write("\n".join(rows) + "\n")
        print(f"{target} SCAN_CHAIN_TABLE={table}")
        return

    # netlist edits on one flop of the chain
    if not os.path.isfile(args.netlist):
        fail(f"{args.netlist} is missing")
    with open(args.netlist) as handle:
        text = handle.read()
    members = chain_members(os.path.join(args.good, "order.txt"), chain)
    position = int(case.get("flop", "0"))
    if position not in members:
        fail(f"chain {chain} has no flop {position}")
    name = members[position]
    if edit[0] == "skip":
        if position + 1 not in members:
            fail(f"flop {position} is the last of chain {chain}")
        span = instance_span(text, name)
        skipped_net = connection(text, span, "SI").group(1)
        text = reconnect(text, members[position + 1], "SI", skipped_net)
    elif edit[0] == "tie":
        text = reconnect(text, name, edit[1], f"1'b{edit[2]}")
    elif edit[0] == "connect":
        text = reconnect(text, name, edit[1], edit[2])
    else:
        fail(f"{args.case}: unknown edit {edit[0]}")
    netlist = os.path.join(args.out, file_name)
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"{target} {variable}={netlist}")


if __name__ == "__main__":
    main()
