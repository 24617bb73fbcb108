#!/usr/bin/env python3
"""A bad input for make views-top-check: copies of the top's views without the second, earliest
clock-to-output arc of each output (sdf_cond "EARLIEST"), as write_timing_model alone writes them.
Hold through such a view is optimistic by up to the spread of each output's arrivals."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
arcs = re.findall(r"\n\s*timing\(\) \{\n\s*sdf_cond : \"EARLIEST\";.*?\n      \}(?=\n)", text, re.S)
if not arcs:
    sys.exit(f"views case: no earliest arc in {source}")
for arc in arcs:
    text = text.replace(arc, "", 1)
if "EARLIEST" in text:
    sys.exit(f"views case: an earliest arc is left in {target}")
with open(target, "w") as handle:
    handle.write(text)
print(f"views case: {len(arcs)} earliest arcs taken out of {source}")
