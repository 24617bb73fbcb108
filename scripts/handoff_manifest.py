#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")
MANIFEST = "MANIFEST.tsv"
COLUMNS = ("level", "view", "file", "stage", "run", "commit", "estimate", "sha256", "note")

LEVELS = {
    "kvs_lane": {
        "layout": ("final", "make final-lane"),
        "views": ("abstract", "make abstract-lane LANE_VIEW_SOURCE=final"),
        "gds": "the memories are empty cells, since the kit has no layout for them",
        "netlist": "",
        "timing": "rests on the memories' typical-only Liberty, read at every corner",
        "parasitics": "",
    },
    "kvs_top": {
        "layout": ("eco", "make eco-top"),
        "views": ("views", "make views-top"),
        "gds": "the lanes' GDS inside; the register files are empty cells, since the kit has no layout for them",
        "netlist": "; the lanes are kvs_lane instances",
        "timing": "rests on the lanes' Liberty views and the register files' typical-only Liberty",
        "parasitics": "rests on the lanes' abstracts, so the top's wires see none of the lanes' own",
    },
}


def expected(level):
    """Return the level's rows without commit and checksum, in manifest order."""
    settings = LEVELS[level]
    layout_stage, layout_run = settings["layout"]
    views_stage, views_run = settings["views"]
    rows = [
        ("GDS", f"{level}.gds", layout_stage, layout_run, "", settings["gds"]),
        ("LEF", f"{level}.lef", views_stage, views_run, "",
         "abstract of the final layout, occupied layers blocked"),
    ]
    for corner in CORNERS:
        rows.append((f"Liberty {corner}", f"{level}_{corner}.lib", views_stage, views_run,
                     settings["timing"], f"timing model at the {corner} corner"))
    rows += [
        ("netlist, routed", f"{level}_routed.v", "handoff", "make handoff", "",
         "every instance of the layout, taps, fillers and decaps included, with supply pins"
         + settings["netlist"]),
        ("netlist, simulation", f"{level}.v", layout_stage, layout_run, "",
         "physical-only cells left out by the final report's write_verilog" + settings["netlist"]),
        ("SPEF", f"{level}.spef", layout_stage, layout_run, settings["parasitics"],
         "the kit has one extraction rule set, so this one SPEF serves every corner"),
    ]
    for mode in MODES:
        rows.append((f"SDC {mode}", f"{level}_{mode}.sdc", "handoff", "make handoff", "",
                     f"constraints/{level}/{mode}.sdc written out by OpenROAD on the final layout, "
                     "port delays against -reference_pin"))
    rows += [
        ("cell-list report", f"{level}_cells.txt", "checks", "make checks-final", "",
         "final netlist, clock tree and hold buffers included"),
        ("Vt-mix report", f"{level}_vt.txt", "checks", "make checks-final", "",
         "final netlist, SLVT share of the level's own instances"),
    ]
    return [(view, os.path.join(level, name), stage, run, reason, note)
            for view, name, stage, run, reason, note in rows]


def fail(problems):
    for problem in problems:
        print(f"FAIL: hand-off: {problem}", file=sys.stderr)
    sys.exit(1)


def commit_of(project):
    try:
        head = subprocess.run(["git", "-C", project, "rev-parse", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", project, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail([f"no git commit for {project}: {error}"])
    return head + ("-dirty" if changes else "")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", help="the hand-off folder; the manifest is written into it")
    parser.add_argument("--target", default="handoff", help="the make target named in the manifest's first line")
    parser.add_argument("--project", default=".", help="the checkout whose commit the files are made from")
    parser.add_argument("--list", action="store_true", help="print the expected files and stop")
    args = parser.parse_args()

    rows = [(level,) + row for level in LEVELS for row in expected(level)]
    if args.list:
        print("\n".join(row[2] for row in rows))
        return
    if not args.handoff:
        parser.error("--handoff is required")

    manifest = os.path.join(args.handoff, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)

    # every expected file present and not empty, and nothing else
    problems = []
    for row in rows:
        path = os.path.join(args.handoff, row[2])
        if not os.path.isfile(path):
            problems.append(f"{row[2]} ({row[0]} {row[1]}) is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{row[2]} ({row[0]} {row[1]}) is empty")
    names = {row[2] for row in rows}
    for folder, _, files in os.walk(args.handoff):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), args.handoff)
            if relative not in names and relative != MANIFEST:
                problems.append(f"{relative} is not a hand-off file")
    if problems:
        fail(problems)

    commit = commit_of(args.project)
    lines = [f"# generated by 'make {args.target}' (scripts/handoff_manifest.py); do not edit",
             "\t".join(COLUMNS)]
    for level, view, name, stage, run, reason, note in rows:
        estimate = "yes" if reason else "no"
        if reason:
            note = f"{reason}; {note}"
        checksum = sha256_of(os.path.join(args.handoff, name))
        lines.append("\t".join((level, view, name, stage, run, commit, estimate, checksum, note)))
    with open(manifest + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(manifest + ".partial", manifest)
    estimates = sum(1 for row in rows if row[5])
    print(f"hand-off: {len(rows)} files ({estimates} estimates) at commit {commit}, manifest {manifest}")


if __name__ == "__main__":
    main()
