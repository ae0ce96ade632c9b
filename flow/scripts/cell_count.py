#!/usr/bin/env python3
# ============================================================================
# cell_count.py
# Cell counts by class from the synthesis statistics
# ============================================================================
import re
import sys

CLASSES = [
    ("flops",       r"^(DFF|SDF|DHL|DLL)"),
    ("clock_gates", r"^ICG"),
    ("buffers",     r"^(BUF|HB)"),
    ("inverters",   r"^(INV|CKINV)"),
    ("ties",        r"^TIE"),
    ("logic",       r""),
]
CELL = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$")

text = open(sys.argv[1], encoding="utf-8").read()

# A netlist with kept modules ends in a section with counts over the whole
# hierarchy. Its cell list follows the line of the total cell count.
if "=== design hierarchy ===" in text:
    text = text.split("=== design hierarchy ===")[1]
lines = text.splitlines()
start = next(i for i, line in enumerate(lines) if re.search(r"\scells$", line))

counts = {name: 0 for name, _ in CLASSES}
blocks = {}
for line in lines[start + 1:]:
    match = CELL.match(line)
    if not match:
        break
    number, cell = int(match.group(1)), match.group(2)
    if "_ASAP7_75t_" not in cell:
        # Kept modules are already counted in their cells
        if "$" not in cell and cell != "submodules":
            blocks[cell] = blocks.get(cell, 0) + number
        continue
    for name, pattern in CLASSES:
        if re.match(pattern, cell):
            counts[name] += number
            break

if sum(counts.values()) == 0:
    sys.exit(f"cell_count.py: no cells found in {sys.argv[1]}")

for name, _ in CLASSES:
    print(f"{name:<12} {counts[name]:>8}")
print(f"{'cells':<12} {sum(counts.values()):>8}")
for cell in sorted(blocks):
    print(f"{cell:<20} {blocks[cell]:>8}")
