#!/usr/bin/env python3
import os
import re
import sys

# Exit status: 0 when every instance of both netlists has a kind, 2 when a
# netlist is missing, holds no module of its name, or has an instance that
# fits no kind.
if len(sys.argv) != 3:
    sys.exit("usage: cell_count.py TOP_NETLIST SLICE_NETLIST")
top_path, slice_path = sys.argv[1:]

SLICE = "qpc_slice"

# KINDS
# The cell type decides first, then the name that the layout's commands
# give an instance, then the names that synthesis gives.
BY_CELL = (
    ("fill", r"FILLER"),
    ("taps and end caps", r"TAPCELL"),
    ("tie cells", r"TIE(HI|LO)"),
    ("clock gates", r"ICG"),
    ("SRAMs", r"fakeram"),
    ("slices", SLICE + r"$"),
)
BY_NAME = (
    ("port buffers", r"(input|output)\d+$|input_port\d*$"),
    ("clock tree buffers", r"clkbuf_|clkload\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("timing repeaters and remapped logic", r"(rebuffer|split|remap|clone)\d+$"),
    ("electrical buffers (slew, cap, length)", r"(load_slew|max_cap|max_length|wire|fanout)\d+$"),
    ("crossing repeaters", r"crossing\d+$"),
    ("logic from synthesis", r"_\d+_$|u_|.*[$.]"),
)
ORDER = ("logic from synthesis", "clock gates", "hold buffers", "timing repeaters and remapped logic",
         "electrical buffers (slew, cap, length)", "crossing repeaters", "port buffers", "clock tree buffers", "tie cells",
         "taps and end caps", "fill", "SRAMs", "slices")
PLACED_EXTRA = ("fill", "taps and end caps")

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def stop(message):
    print(f"FAIL cell_count: {message}")
    sys.exit(2)


def kind_of(cell, name):
    for kind, pattern in BY_CELL:
        if re.match(pattern, cell):
            return kind
    for kind, pattern in BY_NAME:
        if re.match(pattern, name):
            return kind
    return None


def count(path):
    design = os.path.basename(path).split(".")[0]
    counts = {}
    unknown = []
    inside = found = False
    try:
        handle = open(path)
    except OSError as error:
        stop(str(error))
    with handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == design
                found = found or inside
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            kind = kind_of(cell, name)
            if kind is None:
                unknown.append(f"{name} ({cell})")
                continue
            counts[kind] = counts.get(kind, 0) + 1
    if not found:
        stop(f"{path}: no module {design}")
    if unknown:
        stop(f"{path}: {len(unknown)} instances of no known kind, first {' '.join(unknown[:5])}")
    return counts


def table(title, counts):
    print(title)
    print(f"{'kind':<40} {'cells':>9}")
    for kind in ORDER:
        if kind in counts:
            print(f"{kind:<40} {counts[kind]:9,d}")
    total = sum(counts.values())
    without = total - sum(counts.get(kind, 0) for kind in PLACED_EXTRA)
    print(f"{'all instances':<40} {total:9,d}")
    print(f"{'without fill and taps':<40} {without:9,d}")
    print()
    return total, without


top = count(top_path)
part = count(slice_path)
table(f"{top_path}", top)
table(f"{slice_path}", part)

# WHOLE BLOCK
# Every slice copy plus the top's own cells. Slices and SRAMs are counted
# as instances, as the layout places them.
copies = top.get("slices", 0)
if copies == 0:
    stop(f"{top_path}: no instance of {SLICE}")
print(f"whole block: {copies} slices and the top")
print(f"{'':<40} {'all':>9} {'no fill':>9} {'no fill, taps':>14}")
rows = []
for label, counts, factor in (("top", top, 1), (f"slices ({copies} x)", part, copies)):
    own = {kind: value for kind, value in counts.items() if kind != "slices"}
    total = sum(own.values())
    no_fill = total - own.get("fill", 0)
    no_taps = no_fill - own.get("taps and end caps", 0)
    rows.append((label, factor * total, factor * no_fill, factor * no_taps))
rows.append(("block", *[sum(row[index] for row in rows) for index in (1, 2, 3)]))
for label, total, no_fill, no_taps in rows:
    print(f"{label:<40} {total:9,d} {no_fill:9,d} {no_taps:14,d}")
print("PASS cell_count: every instance has a kind")
