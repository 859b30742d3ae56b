#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy as np
import pandas as pd

parser = argparse.ArgumentParser(description="Map of the static drop of both supply nets")
parser.add_argument("report", help="the sign-off run's folder of the level (with ir/ and layout/)")
parser.add_argument("lef", help="LEF of the macros to outline")
parser.add_argument("png")
parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent of the supply")
parser.add_argument("--bin", type=float, default=2.0, help="map resolution in um")
args = parser.parse_args()

NETS = ("VDD", "VSS")
SCALE = 1.0  # pixels per um


def fail(text):
    sys.exit(f"ir_map: {text}")


# DIE AND MACROS
try:
    with open(f"{args.report}/layout/final.def") as handle:
        design = handle.read()
    with open(args.lef) as handle:
        lef = handle.read()
except OSError as error:
    fail(str(error))

dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [(float(x) / dbu, float(y) / dbu) for x, y in
       re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", design).group(1))]
if len(die) == 2:
    (x0, y0), (x1, y1) = die
    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
sizes = {name: (float(width), float(height)) for name, width, height in
         re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)}
macros = {}
components = re.search(r"\nCOMPONENTS.*?\nEND COMPONENTS", design, re.S).group(0)
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros[name] = (float(x) / dbu, float(y) / dbu, float(x) / dbu + width, float(y) / dbu + height)
if not macros:
    fail("no macro of the LEF is placed in the DEF")

width_um = max(x for x, _ in die)
height_um = max(y for _, y in die)

# DROP PER NET
# The solver writes one node per cell terminal, and one for each macro.
drops = {}
supply = {}
for net in NETS:
    try:
        with open(f"{args.report}/ir/{net}.log") as handle:
            log = handle.read()
        table = pd.read_csv(f"{args.report}/ir/{net}.voltage.csv")
    except (OSError, ValueError) as error:
        fail(str(error))
    match = re.search(r"Supply voltage\s*:\s*(\S+)", log)
    if not match or table.empty:
        fail(f"no solution for {net} in {args.report}/ir")
    table.columns = ["instance", "terminal", "layer", "x", "y", "voltage"]
    level = float(match.group(1))
    supply[net] = level
    table["drop"] = (level - table.voltage).abs()
    drops[net] = table

nominal = max(supply.values())
limit_volts = args.limit / 100 * nominal
top = max(float(table["drop"].max()) for table in drops.values())

# REPORT
for net, table in drops.items():
    worst = table.loc[table["drop"].idxmax()]
    print(f"{net}: worst {worst['drop'] * 1e3:.1f} mV ({worst['drop'] / nominal * 100:.2f}%) "
          f"at {worst.instance} ({worst.x:.2f}, {worst.y:.2f}); "
          f"{(table['drop'] > limit_volts).sum()} of {len(table)} nodes above {args.limit}%")
    cells = table[~table.instance.isin(list(macros))]
    for name in sorted(macros):
        row = table[table.instance == name]
        x0, y0, x1, y1 = macros[name]
        beside = cells[(cells.x > x0 - 20) & (cells.x < x1 + 20) & (cells.y > y0 - 20) & (cells.y < y1 + 20)]
        own = f"{row['drop'].max() * 1e3:.1f} mV" if len(row) else "no node"
        near = f"{beside['drop'].max() * 1e3:.1f} mV" if len(beside) else "no cells"
        print(f"  {name}: {own} at its node, cells within 20 um {near}")

# IMAGE
columns = int(np.ceil(width_um * SCALE))
rows = int(np.ceil(height_um * SCALE))
gap = 12
bar = 16
panels = []


def colour(values):
    # dark blue through green and yellow to red
    stops = np.array([[20, 20, 90], [30, 110, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], float)
    position = np.clip(values, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def outline(image, box, value):
    x0, y0, x1, y1 = [int(round(v * SCALE)) for v in box]
    x1, y1 = min(x1, image.shape[1] - 1), min(y1, image.shape[0] - 1)
    image[rows - 1 - y1:rows - y0, [x0, x1]] = value
    image[[rows - 1 - y0, rows - 1 - y1], x0:x1 + 1] = value


inside = np.zeros((rows, columns), bool)
ys = (rows - 0.5 - np.arange(rows)) / SCALE
xs = (np.arange(columns) + 0.5) / SCALE
grid_x, grid_y = np.meshgrid(xs, ys)
for i in range(len(die)):
    (xa, ya), (xb, yb) = die[i], die[(i + 1) % len(die)]
    if ya != yb:
        crossing = ((ya > grid_y) != (yb > grid_y)) & (grid_x < xa + (grid_y - ya) * (xb - xa) / (yb - ya))
        inside ^= crossing

for net in NETS:
    table = drops[net]
    step = args.bin
    cells_x = int(np.ceil(width_um / step))
    cells_y = int(np.ceil(height_um / step))
    worst = np.full((cells_y, cells_x), np.nan)
    ix = np.clip((table.x / step).astype(int), 0, cells_x - 1)
    iy = np.clip((table.y / step).astype(int), 0, cells_y - 1)
    flat = np.full(cells_y * cells_x, -1.0)
    np.maximum.at(flat, iy * cells_x + ix, table["drop"].to_numpy())
    worst = np.where(flat.reshape(cells_y, cells_x) < 0, np.nan, flat.reshape(cells_y, cells_x))

    image = np.full((rows, columns, 3), 0, np.uint8)
    image[inside] = (60, 60, 60)
    pixel_x = np.clip((grid_x / step).astype(int), 0, cells_x - 1)
    pixel_y = np.clip((grid_y / step).astype(int), 0, cells_y - 1)
    value = worst[pixel_y, pixel_x]
    known = ~np.isnan(value) & inside
    image[known] = colour(value[known] / top)

    # a macro is one node, so its whole outline takes that node's colour, darkened
    for name, box in macros.items():
        row = table[table.instance == name]
        x0, y0, x1, y1 = [int(round(v * SCALE)) for v in box]
        if len(row):
            shade = (colour(np.array([row["drop"].max() / top]))[0] * 0.6).astype(np.uint8)
            image[rows - y1:rows - y0, x0:x1] = shade
        outline(image, box, 255)
    over = known & (value > limit_volts)
    edge = over & ~(np.roll(over, 1, 0) & np.roll(over, -1, 0) & np.roll(over, 1, 1) & np.roll(over, -1, 1))
    image[edge] = 255
    panels.append(image)

# colour bar from no drop (bottom) to the worst (top), a white tick at the limit
scale = np.zeros((rows, bar, 3), np.uint8)
scale[:] = colour(np.linspace(1, 0, rows))[:, None, :]
tick = rows - 1 - int(round(limit_volts / top * (rows - 1)))
if 0 <= tick < rows:
    scale[max(tick - 1, 0):tick + 2, :] = 255
spacer = np.zeros((rows, gap, 3), np.uint8)
picture = np.concatenate([panels[0], spacer, panels[1], spacer, scale], axis=1)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + line.tobytes() for line in picture)
with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", picture.shape[1], rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"map: {args.png}, VDD left, VSS right, colour from 0 to {top * 1e3:.1f} mV, "
      f"white tick and contour at {args.limit}% ({limit_volts * 1e3:.1f} mV), {args.bin} um bins")
