#!/usr/bin/env python3
"""Cell count and area of a synthesized level, from Yosys's stat report."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("stat")
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--first", help="written only once, at the first synthesis")
args = parser.parse_args()

text = Path(args.stat).read_text()
cells = re.findall(r"^\s+(\d+)\s+(?:\S+\s+)?cells$", text, re.M) or re.findall(r"Number of cells:\s+(\d+)", text)
area = re.findall(r"Chip area for (?:top )?module '\\?" + re.escape(args.design) + r"':\s+([\d.]+)", text)
if not cells or not area:
    sys.exit(f"cell_count: no cell count or area for {args.design} in {args.stat}")
count = int(cells[-1])

kinds = {}
for number, name in re.findall(r"^\s+(\d+)\s+(?:[\d.]+\s+)?([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram\w+|fmb_tile)$", text, re.M):
    kinds[name] = kinds.get(name, 0) + int(number)
flops = sum(n for name, n in kinds.items() if re.match(r"S?DF", name))
gates = sum(n for name, n in kinds.items() if name.startswith("ICG"))

report = (f"design {args.design}\ncells {count}\narea_um2 {float(area[-1]):.1f}\n"
          f"flops {flops}\nclock_gates {gates}\n")
Path(args.out).write_text(report)
if args.first and not Path(args.first).exists():
    Path(args.first).write_text(report)
print(report, end="")
