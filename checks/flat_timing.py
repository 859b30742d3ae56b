#!/usr/bin/env python3
import os
import sys

# Exit status: 0 when every session passes, 1 when a session times a
# driver without parasitics or the reader of a SPEF complained, 2 when a
# result is missing or does not parse.
if len(sys.argv) < 3:
    sys.exit("usage: flat_timing.py FOLDER SESSION...")
folder, sessions = sys.argv[1], sys.argv[2:]

NUMBERS = ("slices", "unannotated", "unloaded", "partial", "spef_messages", "setup_wns", "setup_tns", "hold_wns",
           "hold_tns")
PATHS = ("setup_path", "hold_path")
# Flat and view timing must agree within 15 ps at every endpoint that both
# sessions report. The view folds the slice's clock insertion (about 170 ps
# at SS from its clock pin to its registers, run 113) into its arcs, where
# the flat session derates each tree cell, so 5% OCV on that path can move
# a slack by up to 8.5 ps. The view's tables, indexed by slew and load,
# lump the slice's last wire into the boundary stage, and up to 5% of a
# 100 ps stage adds 5 ps more.
BOUND_PS = 15.0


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

def listed(session, suffix):
    path = os.path.join(folder, session + suffix)
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        stop(str(error))


# AGREEMENT BY ENDPOINT
# Worst slack at each of the worst endpoints of both sessions, compared
# where an endpoint is in both lists. An endpoint can stand in several path
# groups, so its least slack is taken.
def endpoints(session, side):
    table = {}
    for number, line in enumerate(listed(session, f".{side}_ends"), 1):
        fields = line.split()
        try:
            slack = float(fields[1])
        except (IndexError, ValueError):
            stop(f"{session}.{side}_ends:{number}: line does not parse")
        table[fields[0]] = min(slack, table.get(fields[0], slack))
    return table


print()
print(f"by endpoint, flat minus views, bound {BOUND_PS:.0f} ps")
print(f"{'corner':<6} {'mode':<5} {'check':<5} {'common':>6} {'over':>5} {'worst diff':>10}  endpoint")
agreement = []
for (corner, mode), views in pairs.items():
    for side in ("setup", "hold"):
        flat_ends = endpoints(f"{corner}_{mode}_flat", side)
        view_ends = endpoints(f"{corner}_{mode}_views", side)
        common = sorted(set(flat_ends) & set(view_ends))
        if not common:
            stop(f"{corner} {mode} {side}: no endpoint in both sessions")
        diffs = {end: flat_ends[end] - view_ends[end] for end in common}
        worst = max(common, key=lambda end: abs(diffs[end]))
        over = sum(abs(diff) > BOUND_PS for diff in diffs.values())
        print(f"{corner:<6} {mode:<5} {side:<5} {len(common):6d} {over:5d} {diffs[worst]:+10.1f}  {worst}")
        wns_diff = views["flat"][f"{side}_wns"] - views["views"][f"{side}_wns"]
        if abs(wns_diff) > BOUND_PS:
            agreement.append(f"{corner} {mode} {side}: worst slack differs by {wns_diff:+.1f} ps")
        if over:
            agreement.append(f"{corner} {mode} {side}: {over} endpoints differ by more than {BOUND_PS:.0f} ps, "
                             f"worst {worst} by {diffs[worst]:+.1f} ps")

# ANNOTATION
faults = []
print()
print(f"{'session':<15} {'no parasitics':>13} {'no load':>8} {'partial':>8} {'SPEF messages':>14}")
for session, result in results.items():
    counts = [int(result[key]) for key in ("unannotated", "unloaded", "partial", "spef_messages")]
    print(f"{session:<15} {counts[0]:13d} {counts[1]:8d} {counts[2]:8d} {counts[3]:14d}")
    drivers = listed(session, ".unannotated")
    missing = [line.split()[2] for line in drivers if line.split()[0] != "unloaded"]
    if missing:
        faults.append(f"{session}: {len(missing)} drivers without parasitics, first {' '.join(missing[:5])}")
    messages = listed(session, ".spef_messages")
    if messages:
        faults.append(f"{session}: {len(messages)} messages while reading SPEF, first: {messages[0]}")

faults += agreement
for fault in faults:
    print(f"FAIL flat_timing: {fault}")
if faults:
    sys.exit(1)
print(f"PASS flat_timing: {len(sessions)} sessions")
