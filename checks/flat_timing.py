#!/usr/bin/env python3
import os
import sys

# Exit status: 0 when every session's result was read, 2 when one is
# missing or does not parse. Slack itself is reported, not judged.
if len(sys.argv) < 3:
    sys.exit("usage: flat_timing.py FOLDER SESSION...")
folder, sessions = sys.argv[1], sys.argv[2:]

NUMBERS = ("slices", "unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns")
PATHS = ("setup_path", "hold_path")


def stop(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(2)


def read_result(session):
    path = os.path.join(folder, session + ".txt")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop(str(error))
    result = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        try:
            if key in NUMBERS and len(fields) == 2:
                result[key] = float(fields[1])
            elif key in PATHS and len(fields) == 4:
                result[key] = (float(fields[1]), fields[2], fields[3])
            elif key in ("corner", "mode", "view", "clocks") and len(fields) == 2:
                result[key] = fields[1]
            else:
                stop(f"{path}:{number}: line does not parse")
        except ValueError:
            stop(f"{path}:{number}: a slack is no number")
    absent = [key for key in NUMBERS + PATHS + ("corner", "mode", "view") if key not in result]
    if absent:
        stop(f"{path}: no {' '.join(absent)}")
    return result


results = {session: read_result(session) for session in sessions}
pairs = {}
for session, result in results.items():
    pairs.setdefault((result["corner"], result["mode"]), {})[result["view"]] = result

for (corner, mode), views in pairs.items():
    if set(views) != {"flat", "views"}:
        stop(f"{corner} {mode}: needs a flat and a views session, has {' '.join(sorted(views))}")
    if views["flat"]["slices"] == 0:
        stop(f"{corner} {mode}: the flat session found no slice")

clocks = sorted({result.get("clocks", "?") for result in results.values()})
print(f"flat_timing: flat hierarchy against the top with the slices' timing views, same top SPEF, clocks {' '.join(clocks)}")
print("slack in ps; diff is flat minus views")
header = f"{'corner':<6} {'mode':<5} {'check':<5} {'flat WNS':>9} {'views WNS':>9} {'diff':>8} {'flat TNS':>11} {'views TNS':>11}  worst flat path"
print(header)
for (corner, mode), views in pairs.items():
    flat, top = views["flat"], views["views"]
    for side in ("setup", "hold"):
        slack, start, end = flat[f"{side}_path"]
        print(f"{corner:<6} {mode:<5} {side:<5} {flat[side + '_wns']:9.1f} {top[side + '_wns']:9.1f} "
              f"{flat[side + '_wns'] - top[side + '_wns']:+8.1f} {flat[side + '_tns']:11.1f} {top[side + '_tns']:11.1f}  "
              f"{start} -> {end}")
for (corner, mode), views in pairs.items():
    print(f"drivers without parasitics, {corner} {mode}: flat {views['flat']['unannotated']:.0f}, "
          f"views {views['views']['unannotated']:.0f}")
print(f"PASS flat_timing: {len(sessions)} sessions read")
