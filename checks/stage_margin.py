#!/usr/bin/env python3
import hashlib
import json
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: stage_margin.py REPORTS_DIR SIGNOFF_REPORT FINAL_DEF MAX_MARGIN_PS")
reports, signoff_report, final_def, max_margin = sys.argv[1:4] + [float(sys.argv[4])]

stages = {"place": "3_place", "cts": "4_cts", "groute": "5_1_groute"}


def fail(text):
    print(f"FAIL stage_margin: {text}")
    sys.exit(1)


# SIGN-OFF FIGURE
# The report must be of the layout that the stage reports led to, which
# the hash of the final DEF in its inputs shows.
try:
    with open(signoff_report) as handle:
        report = json.load(handle)
    with open(final_def, "rb") as handle:
        def_hash = hashlib.sha256(handle.read()).hexdigest()
except (OSError, ValueError) as error:
    fail(str(error))
inputs = report.get("inputs", {})
if def_hash not in inputs.values():
    fail(f"{signoff_report} was not run on {final_def}")
if "setup_slack_ns" not in report.get("figures", {}):
    fail(f"no setup_slack_ns in the figures of {signoff_report}")
signoff_ps = 1000.0 * report["figures"]["setup_slack_ns"]

# STAGE FIGURES
# A .slack file holds 'worst slack max', 'worst slack min' and 'tns max'
# lines, in ps. Any other line means the format moved.
line_format = re.compile(r"^(worst slack max|worst slack min|tns max) (-?[0-9.]+)$")
failed = 0
for name, stage in stages.items():
    path = f"{reports}/{stage}.slack"
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line:
                    continue
                match = line_format.match(line)
                if not match:
                    fail(f"{path}: unparsed line '{line}'")
                figures[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(str(error))
    if "worst slack max" not in figures:
        fail(f"{path}: no 'worst slack max' line")

    stage_ps = figures["worst slack max"]
    below = signoff_ps - stage_ps
    verdict = "PASS" if 0.0 <= below <= max_margin else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} stage_margin_{name}: {stage_ps:+.1f} ps after {stage}, {below:+.1f} ps below "
          f"the sign-off figure of {signoff_ps:+.1f} ps (0 to {max_margin:g} ps)")
sys.exit(failed > 0)
