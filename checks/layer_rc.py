#!/usr/bin/env python3
import argparse
import os
import sys

import numpy

# Exit status: 0 target met, 1 target missed, 2 an input is missing, does
# not parse or does not belong to the same design.
INPUT_ERROR = 2


def stop(message):
    print(f"FAIL layer_rc: {message}")
    sys.exit(INPUT_ERROR)


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        stop(str(error))


# SPEF
# Only the header, the name map and the total of each net are needed. The
# totals hold wire capacitance alone, since neither file counts pin loads.
def read_spef(path):
    units = {"PF": 1000.0, "FF": 1.0}
    design, scale, names, totals = None, None, {}, {}
    in_map = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "*DESIGN":
            design = line.split(None, 1)[1].strip().strip('"')
        elif key == "*DESIGN_FLOW":
            if "PIN_CAP" in line and "PIN_CAP NONE" not in line:
                stop(f"{path}:{number}: the net totals count pin loads")
        elif key == "*C_UNIT":
            if len(fields) != 3 or fields[2] not in units:
                stop(f"{path}:{number}: capacitance unit '{line.strip()}' not understood")
            scale = float(fields[1]) * units[fields[2]]
        elif key == "*NAME_MAP":
            in_map = True
        elif in_map and key.startswith("*") and key[1:].isdigit():
            if len(fields) != 2:
                stop(f"{path}:{number}: name map line does not parse")
            names[key] = plain(fields[1])
        elif key == "*D_NET":
            in_map = False
            if len(fields) != 3:
                stop(f"{path}:{number}: net line does not parse")
            try:
                totals[plain(names.get(fields[1], fields[1]))] = float(fields[2])
            except ValueError:
                stop(f"{path}:{number}: net total '{fields[2]}' is no number")
        elif key.startswith("*") and key not in ("*CONN", "*CAP", "*RES", "*END", "*P", "*I", "*N"):
            in_map = False
    if design is None or scale is None:
        stop(f"{path}: no *DESIGN or *C_UNIT line")
    if not totals:
        stop(f"{path}: no nets")
    return design, {net: value * scale for net, value in totals.items()}


# ROUTED LENGTHS
# One line a net: tool, net, total, pins, vias, then um on each layer.
def read_routed(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("tool net total_wl"):
        stop(f"{path}: no header line")
    header = lines[0].split()
    layers = [name[:-3] for name in header[5:] if name.endswith("_wl")]
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 + len(layers):
            stop(f"{path}:{number}: {len(fields)} fields, not {5 + len(layers)}")
        try:
            lengths[plain(fields[1])] = [float(value) for value in fields[5:]]
        except ValueError:
            stop(f"{path}:{number}: a length is no number")
    if not lengths:
        stop(f"{path}: no nets")
    return layers, lengths


# GLOBAL-ROUTE SEGMENTS
# A net's name, then '(', one segment a line (x y layer x y layer, in
# database units) and ')'. A segment between two layers is a via.
def read_segments(path, layers, dbu):
    lengths, net = {}, None
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or fields == ["("]:
            continue
        if fields == [")"]:
            net = None
        elif len(fields) == 1 and net is None:
            net = plain(fields[0])
            lengths[net] = [0.0] * len(layers)
        elif len(fields) == 6 and net is not None:
            if fields[2] != fields[5]:
                continue
            if fields[2] not in layers:
                stop(f"{path}:{number}: layer {fields[2]} is not in the routed lengths")
            try:
                run = abs(int(fields[0]) - int(fields[3])) + abs(int(fields[1]) - int(fields[4]))
            except ValueError:
                stop(f"{path}:{number}: a coordinate is no integer")
            lengths[net][layers.index(fields[2])] += run / dbu
        else:
            stop(f"{path}:{number}: segment line does not parse")
    if not lengths:
        stop(f"{path}: no nets")
    return lengths


def read_pairs(path):
    pairs = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 2:
            stop(f"{path}:{number}: line does not parse")
        pairs[fields[0]] = fields[1]
    return pairs


parser = argparse.ArgumentParser(description="Global-route capacitance against extraction, by layer and by net.")
parser.add_argument("folder", help="folder with the estimate.* and routed.* files of flow/common/layer_rc.tcl")
parser.add_argument("extracted", help="extracted SPEF of the routed database")
parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
parser.add_argument("--layer-percent", type=float, default=5.0)
parser.add_argument("--net-percent", type=float, default=15.0)
parser.add_argument("--net-share", type=float, default=90.0, help="percent of long nets that must be within --net-percent")
parser.add_argument("--long-net", type=float, default=20.0, help="um of routed wire above which a net counts as long")
parser.add_argument("--judged-share", type=float, default=1.0, help="percent of the capacitance a layer needs to be judged")
options = parser.parse_args()


def inside(name):
    path = os.path.join(options.folder, name)
    if not os.path.isfile(path):
        stop(f"missing {path}")
    return path


# INPUTS
estimate_db = read_pairs(inside("estimate.design"))
routed_db = read_pairs(inside("routed.design"))
kit_rc = {layer: float(value) for layer, value in read_pairs(inside("estimate.layers")).items()}
estimate_design, estimate = read_spef(inside("estimate.spef"))
extracted_design, extracted = read_spef(options.extracted)
layers, routed = read_routed(inside("routed.lengths"))
groute = read_segments(inside("estimate.segments"), layers, options.dbu)

design = routed_db["design"]
for source, name in (("global-route database", estimate_db["design"]), ("estimate SPEF", estimate_design),
                     ("extracted SPEF", extracted_design)):
    if name != design:
        stop(f"the {source} is of {name}, the routed database of {design}")

wired = [net for net, lengths in routed.items() if sum(lengths) > 0]
unextracted = [net for net in wired if net not in extracted]
if len(unextracted) > 0.01 * len(wired):
    stop(f"{len(unextracted)} of {len(wired)} routed nets are not in {options.extracted}, first {unextracted[0]}")
nets = [net for net in wired if net in extracted and net in estimate and extracted[net] > 0]
if not nets:
    stop("no net is in the routed database and in both SPEF files")

kit = numpy.array([kit_rc.get(layer, 0.0) for layer in layers])
routed_um = numpy.array([routed[net] for net in nets])
groute_um = numpy.array([groute.get(net, [0.0] * len(layers)) for net in nets])
extracted_ff = numpy.array([extracted[net] for net in nets])
estimate_ff = numpy.array([estimate[net] for net in nets])

# The estimate against its own segments. What the estimate holds beyond
# them has no layer in the segments, and nets inside one global-route cell
# have nothing else.
segment_ff = groute_um @ kit
stub_share = 100.0 * (estimate_ff.sum() / segment_ff.sum() - 1)
if not -50 < stub_share < 100:
    stop(f"the estimate SPEF is {stub_share:+.0f}% off its own segments times the kit's values: wrong unit or file?")

# EXTRACTED CAPACITANCE PER UM
# A least-squares fit of each net's extracted total over its routed lengths.
# Layers with under 0.5% of the wire keep the kit's value, since the fit
# would be noise there.
fitted = routed_um.sum(axis=0) >= 0.005 * routed_um.sum()
fixed_ff = routed_um[:, ~fitted] @ kit[~fitted]
solution = numpy.linalg.lstsq(routed_um[:, fitted], extracted_ff - fixed_ff, rcond=None)[0]
per_um = kit.copy()
per_um[fitted] = solution
residual = extracted_ff - routed_um @ per_um
for index in numpy.flatnonzero(fitted):
    ratio = per_um[index] / kit[index] if kit[index] > 0 else float("inf")
    if not 0.5 < ratio < 2.0:
        stop(f"the fit gives {per_um[index]:.4f} fF/um on {layers[index]} against the kit's {kit[index]:.4f}: "
             f"the extracted SPEF does not describe these wires (design, scale or unit)")

# PER LAYER
# Each net's total is split over its layers in proportion to length times
# capacitance per um, the kit's values for the estimate and the fitted ones
# for extraction. Nets that stay inside one global-route cell have no layer
# in the estimate and are counted apart.
in_cell = segment_ff <= 0
routed_weight = routed_um * per_um
groute_weight = groute_um * kit
extracted_layer = (routed_weight / routed_weight.sum(axis=1, keepdims=True) * extracted_ff[:, None])[~in_cell].sum(axis=0)
estimate_layer = (groute_weight[~in_cell] / segment_ff[~in_cell, None] * estimate_ff[~in_cell, None]).sum(axis=0)

print(f"layer_rc {design}: global-route estimate of {estimate_db['database']}")
print(f"  against extraction {options.extracted}, wire capacitance only")
print("  per net: the estimate's SPEF total against the extracted SPEF total of the same net")
print("  per layer: each net's total split by length x fF/um on each layer, the kit's values for the estimate")
print("  and a least-squares fit over all nets for extraction")
print(f"{'layer':<6} {'routed um':>10} {'groute um':>10} {'fit fF/um':>9} {'kit fF/um':>9} "
      f"{'extract fF':>11} {'estimate fF':>11} {'diff':>7}")
failed = []
judged_floor = 0.01 * options.judged_share * extracted_layer.sum()
for index, layer in enumerate(layers):
    if routed_um[:, index].sum() == 0 and groute_um[:, index].sum() == 0:
        continue
    difference = 100.0 * (estimate_layer[index] / extracted_layer[index] - 1) if extracted_layer[index] > 0 else float("inf")
    if extracted_layer[index] < judged_floor:
        verdict = "not judged"
    elif abs(difference) <= options.layer_percent:
        verdict = "PASS"
    else:
        verdict = "FAIL"
        failed.append(layer)
    source = "fit" if fitted[index] else "kit"
    print(f"{layer:<6} {routed_um[:, index].sum():10.0f} {groute_um[:, index].sum():10.0f} "
          f"{per_um[index]:9.4f} {kit[index]:9.4f} {extracted_layer[index]:11.1f} {estimate_layer[index]:11.1f} "
          f"{difference:+6.1f}% {verdict}" + ("" if source == "fit" else " (kit value)"))
print(f"{'cell':<6} {in_cell.sum():>10} nets inside one global-route cell {extracted_ff[in_cell].sum():11.1f} "
      f"{estimate_ff[in_cell].sum():11.1f}")
total_difference = 100.0 * (estimate_ff.sum() / extracted_ff.sum() - 1)
print(f"{'total':<6} {routed_um.sum():10.0f} {groute_um.sum():10.0f} {'':9} {'':9} "
      f"{extracted_ff.sum():11.1f} {estimate_ff.sum():11.1f} {total_difference:+6.1f}%")
print(f"fit: RMS residual {100.0 * numpy.sqrt(numpy.mean(residual ** 2)) / extracted_ff.mean():.0f}% of the mean net, "
      f"over {len(nets)} nets")
print(f"estimate: {stub_share:+.1f}% over its segments x the kit's values, a part that no segment places on a layer")

# PER NET
long_nets = routed_um.sum(axis=1) > options.long_net
ratio = estimate_ff[long_nets] / extracted_ff[long_nets]
share = 100.0 * numpy.mean(numpy.abs(ratio - 1) <= 0.01 * options.net_percent)
low, middle, high = numpy.percentile(ratio, [10, 50, 90])
net_verdict = "PASS" if share >= options.net_share else "FAIL"
print(f"nets over {options.long_net:g} um: {long_nets.sum()}, {share:.1f}% within {options.net_percent:g}% "
      f"(target {options.net_share:g}%), estimate/extracted median {middle:.3f}, 10% {low:.3f}, 90% {high:.3f} "
      f"{net_verdict}")

if failed or net_verdict == "FAIL":
    reasons = []
    if failed:
        reasons.append(f"layers {' '.join(failed)} over {options.layer_percent:g}%")
    if net_verdict == "FAIL":
        reasons.append(f"{share:.1f}% of long nets within {options.net_percent:g}%")
    print(f"FAIL layer_rc: {design}: {', '.join(reasons)}")
    sys.exit(1)
print(f"PASS layer_rc: {design}: every judged layer within {options.layer_percent:g}%, "
      f"{share:.1f}% of long nets within {options.net_percent:g}%")
