# GDS view against the DEF: top cell, outline and SRAMs
# Run as: klayout -zz -r scripts/check_views.py -rd gds=... -rd def_file=... -rd top=...
import re
import sys
from collections import Counter

import pya

failures = 0


def result(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures += 1


# die and SRAM instances of the DEF
die = None
srams = Counter()
with open(def_file) as lines:
    for line in lines:
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
        if match:
            die = tuple(int(value) for value in match.groups())
        match = re.match(r"\s*- \S+ (RM_IHPSG13_\w+) ", line)
        if match:
            srams[match.group(1)] += 1
if die is None:
    sys.exit(f"FAIL no DIEAREA in {def_file}")

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [top], f"top cells {' '.join(tops)}")
cell = layout.cell(top)
if cell is None:
    sys.exit(f"FAIL no cell {top} in {gds}")

# The DEF and the GDS both count in nanometres.
box = cell.bbox()
result((box.left, box.bottom, box.right, box.top) == die, f"outline {box}, DEF die {die}")

placed = Counter()
for instance in cell.each_inst():
    placed[instance.cell.name] += instance.size()
for master, count in sorted(srams.items()):
    sram = layout.cell(master)
    drawn = sram is not None and not sram.is_empty() and sram.child_cells() > 0
    result(drawn and placed[master] == count,
           f"{master}: {placed[master]} placed in the GDS, {count} in the DEF, layout {'drawn' if drawn else 'missing'}")
result(len(srams) > 0, f"{sum(srams.values())} SRAMs in the DEF")

sys.exit(1 if failures else 0)
