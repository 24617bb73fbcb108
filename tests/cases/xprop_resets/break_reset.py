"""Writes a copy of a lane netlist in which one register's D is its own output, so that reset no
longer reaches it: the reset proof must fail on it."""

import re
import sys

source, register, out = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(\\" + re.escape(register) + r"\S*\s*\()(.*?)(\);)", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"break_reset: no register {register} in {source}")
connections = match.group(2)
output = re.search(r"\.QN\(([^()]*)\)", connections)
if not output:
    sys.exit(f"break_reset: {register} has no QN")
broken = re.sub(r"\.D\([^()]*\)", lambda _: ".D(" + output.group(1) + ")", connections, count=1)
if broken == connections:
    sys.exit(f"break_reset: {register} has no D")
with open(out, "w") as handle:
    handle.write(text[:match.start(2)] + broken + text[match.end(2):])
print(f"break_reset: {register}: D joined to its output {output.group(1).strip()}")
