#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder of the flow's stage reports")
parser.add_argument("--signoff-report", required=True)
parser.add_argument("--final-def", required=True)
parser.add_argument("--max-skew", type=float, required=True, help="ps, over all registers")
parser.add_argument("--max-port-offset", type=float, required=True, help="ps, a port register from the mean")
parser.add_argument("--max-insertion-error", type=float, required=True, help="ps, final mean against sign-off")
options = parser.parse_args()

stages = ["4_cts", "5_1_groute", "6_final"]
corners = ["SS", "FF"]
columns = ["corner", "registers", "min", "mean", "max", "skew", "port_regs", "port_offset", "sram_offset", "slew"]


def fail(text):
    print(f"FAIL clock_tree: {text}")
    sys.exit(1)


# CLOCK REPORTS
# The first table of each report has one row a corner, in ps. It must have
# every column and every corner, and end at the first blank line.
def read_clock_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(str(error))
    if lines[0].split() != columns:
        fail(f"{path}: the header is not '{' '.join(columns)}'")
    rows = {}
    for line in lines[1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != len(columns):
            fail(f"{path}: unparsed line '{line}'")
        try:
            rows[fields[0]] = {name: float(value) for name, value in zip(columns[1:8], fields[1:8])}
        except ValueError:
            fail(f"{path}: unparsed line '{line}'")
    missing = [corner for corner in corners if corner not in rows]
    if missing:
        fail(f"{path}: no row for {' '.join(missing)}")
    return rows


reports = {stage: read_clock_report(f"{options.reports}/{stage}_clock.clock") for stage in stages}

# SIGN-OFF INSERTION
try:
    with open(options.signoff_report) as handle:
        signoff = json.load(handle)
    with open(options.final_def, "rb") as handle:
        def_hash = hashlib.sha256(handle.read()).hexdigest()
except (OSError, ValueError) as error:
    fail(str(error))
if def_hash not in signoff.get("inputs", {}).values():
    fail(f"{options.signoff_report} was not run on {options.final_def}")

failed = 0


def verdict(name, good, text):
    global failed
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} {name}: {text}")


# SKEW
for stage in stages:
    for corner in corners:
        row = reports[stage][corner]
        verdict(f"clock_skew {stage} {corner}", row["skew"] <= options.max_skew,
                f"{row['skew']:.1f} ps over {row['registers']:.0f} registers (at most {options.max_skew:g})")
        verdict(f"clock_port_offset {stage} {corner}", row["port_offset"] <= options.max_port_offset,
                f"{row['port_offset']:.1f} ps from the mean over {row['port_regs']:.0f} port registers "
                f"(at most {options.max_port_offset:g})")

# INSERTION DELAY
# The top balances its hub registers against the slice's latency, which
# comes from the final stage, so that figure must agree with sign-off.
for corner in corners:
    key = f"clock_arrival_clk_func_{corner}_ns"
    if key not in signoff.get("figures", {}):
        fail(f"no {key} in the figures of {options.signoff_report}")
    signoff_ps = 1000.0 * signoff["figures"][key]
    row = reports["6_final"][corner]
    error = row["mean"] - signoff_ps
    verdict(f"clock_insertion {corner}", abs(error) <= options.max_insertion_error,
            f"mean {row['mean']:.1f} ps ({row['min']:.1f} to {row['max']:.1f}) after 6_final against "
            f"{signoff_ps:.1f} ps at sign-off, {error:+.1f} ps (within {options.max_insertion_error:g})")

sys.exit(failed > 0)
