#!/usr/bin/env python3
import argparse
import os
import re
import sys

NUMBER = r"(-?\d+\.\d+)"
GRAMMAR = [
    ("header", re.compile(r"flat mode (\w+) corner (\w+) parasitics (spef|none)$")),
    ("annotation", re.compile(r"annotation unannotated (\d+) partial (\d+) spef_warnings (\d+)$")),
    ("slack_none", re.compile(r"slack (setup|hold) (\S+) none$")),
    ("slack", re.compile(rf"slack (setup|hold) (\S+) {NUMBER} tns {NUMBER} violations (\d+)$")),
    ("path", re.compile(rf"path (setup|hold) (\S+) (\d+) {NUMBER} (\S+) (\S+)$")),
    ("total", re.compile(rf"total (setup|hold) wns {NUMBER} tns {NUMBER} violations (\d+)$")),
    ("unclocked", re.compile(r"unclocked (\S+) (\d+)$")),
    ("insertion_none", re.compile(r"insertion core_clk (\S+) none$")),
    ("insertion", re.compile(rf"insertion core_clk (\S+) min {NUMBER} max {NUMBER} sinks (\d+)$")),
    ("skew", re.compile(rf"skew core_clk early {NUMBER} late {NUMBER}$")),
    ("port_arrival", re.compile(rf"port_arrival (\S+) (?:{NUMBER}|none)$")),
    ("end", re.compile(r"end$")),
]
REQUIRED_GROUPS = ["core_clk", "dma_clk"]


def session_status(folder, name):
    status_file = os.path.join(folder, name + ".status")
    if not os.path.isfile(status_file):
        return "no session status (the session never ran)"
    text = open(status_file).read().strip()
    if not text.isdigit():
        return f"unreadable session status '{text}'"
    code = int(text)
    if code == 0:
        return None
    if code == 124:
        cause = "timed out"
    elif code > 128:
        cause = f"crashed (signal {code - 128})"
    else:
        cause = f"failed (exit {code})"
    log_file = os.path.join(folder, name + ".log")
    errors = []
    if os.path.isfile(log_file):
        errors = [line.strip() for line in open(log_file, errors="replace") if line.startswith("Error")]
    return f"session {cause}" + (f": {errors[-1]}" if errors else "")


def parse(path):
    records = []
    problems = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        for kind, pattern in GRAMMAR:
            match = pattern.match(line)
            if match:
                records.append((kind, match.groups()))
                break
        else:
            problems.append(f"unparsed line {number}: '{line}'")
    return records, problems


def judge(records, mode, corner, args):
    problems = []
    result = {"slack": {}, "paths": {}, "insertion": {}, "skew": None, "unclocked": {}, "ports": {}}
    kinds = [kind for kind, _ in records]

    if not records or records[0][0] != "header":
        problems.append("missing section: header")
    else:
        file_mode, file_corner, parasitics = records[0][1]
        if (file_mode, file_corner) != (mode, corner):
            problems.append(f"results are for {file_mode} {file_corner}")
        if parasitics == "none" and not args.no_spef:
            problems.append("results come from a session without parasitics (NO_SPEF)")
        if parasitics == "spef" and args.no_spef:
            problems.append("results come from a session with parasitics, but NO_SPEF was asked for")
    if "end" not in kinds or kinds[-1] != "end":
        problems.append("missing section: end (results cut short)")

    annotations = [fields for kind, fields in records if kind == "annotation"]
    if not args.no_spef:
        if not annotations:
            problems.append("missing section: annotation")
        for unannotated, partial, warnings in annotations:
            if int(unannotated) or int(partial):
                problems.append(f"parasitics: {unannotated} loaded drivers unannotated, {partial} partially annotated")
            if int(warnings):
                problems.append(f"parasitics: {warnings} SPEF warnings (nets or pins that the netlist lacks)")

    totals = {}
    for kind, fields in records:
        if kind == "slack":
            check, group, worst, tns, violations = fields
            result["slack"][(check, group)] = (float(worst), float(tns), int(violations))
        elif kind == "slack_none":
            result["slack"][fields] = None
        elif kind == "path":
            check, group, rank, slack, start, end = fields
            result["paths"].setdefault((check, group), []).append((int(rank), float(slack), start, end))
        elif kind == "total":
            check, wns, tns, violations = fields
            totals[check] = (float(wns), float(tns), int(violations))
        elif kind == "insertion":
            part, low, high, sinks = fields
            result["insertion"][part] = (float(low), float(high), int(sinks))
        elif kind == "insertion_none":
            result["insertion"][fields[0]] = None
        elif kind == "unclocked":
            result["unclocked"][fields[0]] = int(fields[1])
        elif kind == "skew":
            result["skew"] = (float(fields[0]), float(fields[1]))
        elif kind == "port_arrival":
            result["ports"][fields[0]] = None if fields[1] is None else float(fields[1])

    # slack
    for check in ("setup", "hold"):
        for group in REQUIRED_GROUPS:
            if (check, group) not in result["slack"]:
                problems.append(f"missing section: {check} slack of {group}")
            elif result["slack"][(check, group)] is None:
                problems.append(f"{check} of {group}: no path was timed")
        if check not in totals:
            problems.append(f"missing section: {check} total")
        elif totals[check][2] or totals[check][1] < 0 or totals[check][0] < 0:
            wns, tns, violations = totals[check]
            problems.append(f"{check} over the whole design: WNS {wns:.2f} ps, TNS {tns:.2f} ps, {violations} violating endpoints")
    for (check, group), figures in result["slack"].items():
        paths = result["paths"].get((check, group), [])
        if figures is None:
            if paths:
                problems.append(f"{check} {group}: paths listed for a group without paths")
            continue
        worst, tns, violations = figures
        if worst < 0 or tns < 0 or violations:
            problems.append(f"{check} {group}: worst slack {worst:.2f} ps, TNS {tns:.2f} ps, {violations} violating endpoints")
        ranks = [rank for rank, _, _, _ in paths]
        if not 1 <= len(paths) <= 5 or ranks != list(range(1, len(paths) + 1)):
            problems.append(f"missing section: worst paths of {check} {group}")
        elif abs(paths[0][1] - worst) > 0.01:
            problems.append(f"{check} {group}: first path ({paths[0][1]:.2f}) is not the worst slack ({worst:.2f})")

    # clocks at the registers
    for clock in REQUIRED_GROUPS:
        if clock not in result["unclocked"]:
            problems.append(f"missing section: unclocked registers of {clock}")
        elif result["unclocked"][clock]:
            problems.append(f"{result['unclocked'][clock]} registers of {clock} have no propagated clock (untimed)")

    # core_clk insertion and skew
    for part in args.lanes + ["top", "all"]:
        if part not in result["insertion"]:
            problems.append(f"missing section: core_clk insertion of {part}")
        elif result["insertion"][part] is None:
            problems.append(f"core_clk insertion of {part}: no clocked core_clk register")
        else:
            high = result["insertion"][part][1]
            if high > args.max_insertion:
                problems.append(f"core_clk insertion of {part}: {high:.2f} ps, above {args.max_insertion:g} ps")
    for part in result["insertion"]:
        if part not in args.lanes + ["top", "all"]:
            problems.append(f"core_clk insertion of an unknown part {part}")
    if result["skew"] is None:
        problems.append("missing section: core_clk skew")
    elif max(result["skew"]) > args.max_skew:
        problems.append(f"core_clk skew: {max(result['skew']):.2f} ps, above {args.max_skew:g} ps")

    # port arrival from the clock pin, func at slow only
    if (mode, corner) == ("func", "slow"):
        for port in args.ports:
            if port not in result["ports"]:
                problems.append(f"missing section: arrival at port {port}")
            elif result["ports"][port] is None:
                problems.append(f"arrival at port {port}: no path was timed")
            elif result["ports"][port] > args.max_port_arrival:
                problems.append(f"arrival at port {port}: {result['ports'][port]:.2f} ps after the clock edge at the pin, "
                                f"above {args.max_port_arrival:g} ps")
    return result, problems


def cell(value):
    return "-" if value is None else f"{value:.2f}"


def print_table(title, header, rows, text_columns):
    print(title)
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        fields = [value.ljust(width) if i < text_columns else value.rjust(width)
                  for i, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(fields))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder with MODE_CORNER.txt, .status and .log")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lanes", nargs="+", required=True)
    parser.add_argument("--max-insertion", type=float, required=True, help="core_clk insertion limit in ps")
    parser.add_argument("--max-skew", type=float, required=True, help="core_clk skew limit in ps")
    parser.add_argument("--ports", nargs="+", required=True, help="output ports judged from the clock edge at the pin")
    parser.add_argument("--max-port-arrival", type=float, required=True, help="their latest arrival in ps (func, slow)")
    parser.add_argument("--no-spef", action="store_true", help="development run without parasitics")
    args = parser.parse_args()

    if args.no_spef:
        print("*" * 72)
        print("NO_SPEF: these sessions read no parasitics. The figures are without wires")
        print("and are no sign-off result, so this run never passes.")
        print("*" * 72)

    failures = []
    slack_rows = []
    clock_rows = []
    failing_paths = []
    port_rows = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            problem = session_status(args.results, name)
            results_file = os.path.join(args.results, name + ".txt")
            if problem:
                failures.append((mode, corner, problem))
            if not os.path.isfile(results_file):
                failures.append((mode, corner, f"missing results file {results_file}"))
                continue
            records, problems = parse(results_file)
            result, judged = judge(records, mode, corner, args)
            failures += [(mode, corner, text) for text in problems + judged]

            for (check, group), figures in sorted(result["slack"].items(), key=lambda item: (item[0][0] != "setup", item[0][1])):
                if figures is None:
                    slack_rows.append((mode, corner, check, group, "-", "-", "-"))
                    continue
                worst, tns, violations = figures
                slack_rows.append((mode, corner, check, group, cell(worst), cell(tns), str(violations)))
                if worst < 0:
                    for rank, slack, start, end in result["paths"].get((check, group), []):
                        failing_paths.append(f"{mode} {corner} {check} {group} #{rank} {slack:.2f} ps: {start} -> {end}")
            insertion = result["insertion"]
            maxima = [cell(insertion[part][1]) if insertion.get(part) else "-" for part in args.lanes + ["top"]]
            earliest = cell(insertion["all"][0]) if insertion.get("all") else "-"
            skew = cell(max(result["skew"])) if result["skew"] else "-"
            unclocked = str(sum(result["unclocked"].values())) if result["unclocked"] else "-"
            clock_rows.append((mode, corner, *maxima, earliest, skew, unclocked))
            if (mode, corner) == ("func", "slow"):
                port_rows += [(port, cell(result["ports"].get(port))) for port in args.ports]

    print_table("Flat setup and hold slack (ps)",
                ("mode", "corner", "check", "group", "WNS", "TNS", "violations"), slack_rows, 4)
    print()
    print_table(f"core_clk insertion, latest register of each part, and skew (ps; limits "
                f"{args.max_insertion:g} and {args.max_skew:g})",
                ("mode", "corner", *args.lanes, "top", "earliest", "skew", "unclocked"), clock_rows, 2)

    if port_rows:
        print()
        print_table(f"Latest arrival at the output ports from the clock edge at the pin, func, slow (ps; limit "
                    f"{args.max_port_arrival:g})", ("port", "arrival"), port_rows, 1)

    if failing_paths:
        print()
        print("Worst failing paths")
        for line in failing_paths:
            print(f"  {line}")
    print()
    for mode, corner, text in failures:
        print(f"FAIL {mode} {corner}: {text}")
    if failures:
        print(f"flat timing: FAIL ({len(failures)} problems)")
        return 1
    if args.no_spef:
        print("flat timing: FAIL (NO_SPEF development run, no sign-off result)")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
