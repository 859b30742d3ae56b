#!/usr/bin/env python3
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: slvt_share.py NETLIST LIMIT_PERCENT [BLOCK ...]")
netlist, limit = sys.argv[1], float(sys.argv[2])
blocks = set(sys.argv[3:])

# CELL COUNT
# Standard cells only: fill and tap cells carry no logic, and the SRAMs
# and the hardened blocks named on the command line have no flavour.
physical = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
counts = {"L": 0, "SL": 0, "R": 0}
macros = 0
try:
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            cell = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if flavour is None:
                if cell.startswith("fakeram") or cell in blocks:
                    macros += 1
                    continue
                sys.exit(f"FAIL slvt_share: {netlist}: cell {cell} has no known flavour")
            if not physical.match(cell):
                counts[flavour.group(1)] += 1
except OSError as error:
    sys.exit(f"FAIL slvt_share: {error}")

total = sum(counts.values())
if total == 0:
    sys.exit(f"FAIL slvt_share: no standard cells in {netlist}")

share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= limit else "FAIL"
print(f"{verdict} slvt_share: {share:.1f}% SLVT ({counts['SL']} of {total} cells, "
      f"LVT {counts['L']}, RVT {counts['R']}, {macros} macros), limit {limit:g}%")
sys.exit(verdict != "PASS")
