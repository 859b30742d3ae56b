#!/usr/bin/env python3
"""Print the nets whose global route passes within a margin of a router violation."""
import re
import sys
from collections import defaultdict

BIN = 10000  # dbu, index grid for the violation windows


def fail(text):
    sys.exit(f"nets_near: {text}")


def windows(report, margin, dbu):
    boxes = []
    with open(report) as handle:
        for line in handle:
            if "bbox" not in line:
                continue
            match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", line)
            if not match:
                fail(f"unparsed line in {report}: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            boxes.append((round((x0 - margin) * dbu), round((y0 - margin) * dbu),
                          round((x1 + margin) * dbu), round((y1 + margin) * dbu)))
    index = defaultdict(list)
    for box in boxes:
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                index[(bx, by)].append(box)
    return boxes, index


def touches(index, x0, y0, x1, y1):
    for bx in range(x0 // BIN, x1 // BIN + 1):
        for by in range(y0 // BIN, y1 // BIN + 1):
            for box in index.get((bx, by), ()):
                if x0 <= box[2] and x1 >= box[0] and y0 <= box[3] and y1 >= box[1]:
                    return True
    return False


def main():
    if len(sys.argv) != 5:
        fail("usage: nets_near.py SEGMENTS REPORT MARGIN_UM DBU")
    segments, report, margin, dbu = sys.argv[1], sys.argv[2], float(sys.argv[3]), int(sys.argv[4])
    boxes, index = windows(report, margin, dbu)
    if not boxes:
        return
    names = set()
    net = None
    hit = False
    with open(segments) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                if net is None:
                    fail(f"segment list without a net in {segments}")
                hit = False
            elif fields == [")"]:
                if hit:
                    names.add(net)
                net = None
            elif len(fields) == 1:
                net = fields[0]
            elif len(fields) == 6 and net is not None:
                if hit:
                    continue
                x0, y0, x1, y1 = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])
                if touches(index, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
                    hit = True
            else:
                fail(f"unparsed line in {segments}: {line.strip()}")
    for name in sorted(names):
        print(name)


if __name__ == "__main__":
    main()
