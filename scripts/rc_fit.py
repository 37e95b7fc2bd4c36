# Per-layer wire values fitted to the block's own extraction
# usage: $PYTHON_EXE scripts/rc_fit.py TSV
# TSV is what scripts/rc_correlation.tcl writes to RC_OUT. The platform's values
# come from $FLOW_HOME/platforms/asap7/setRC.tcl, the fitted layers from
# MIN_ROUTING_LAYER to MAX_ROUTING_LAYER in flow/config.mk.

import math
import os
import re
import sys

import numpy as np

MIN_LENGTH = 5.0
MIN_SHARE = 0.01
MAX_CONDITION = 1e8
BINS = [("5-20 um", 5.0, 20.0), ("20-100 um", 20.0, 100.0), (">100 um", 100.0, math.inf)]


def fail(message):
    print(f"rc_fit: FAIL {message}")
    sys.exit(1)


# platform values
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
setrc = os.path.join(flow_home, "platforms", "asap7", "setRC.tcl")
layer_values = {}
via_values = {}
try:
    with open(setrc) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layer_values[match[1]] = (float(match[2]), float(match[3]))
                continue
            match = re.match(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                via_values[match[1]] = float(match[2])
except OSError as error:
    fail(f"cannot read {setrc}: {error}")
if not layer_values or not via_values:
    fail(f"no set_layer_rc layer and via lines in {setrc}")

# The cut Vn joins Mn and Mn+1 in ASAP7, and rc_correlation.tcl writes the
# cuts between the layers that setRC.tcl gives values for.
layers = list(layer_values)
cuts = [f"V{n}" for n in range(1, 10) if f"M{n}" in layer_values and f"M{n + 1}" in layer_values]
missing_via_values = [cut for cut in cuts if cut not in via_values]
if missing_via_values:
    fail(f"no via resistance for {', '.join(missing_via_values)} in {setrc}")

# fitted layers
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
config = os.path.join(root, "flow", "config.mk")
routing = {}
try:
    with open(config) as handle:
        for line in handle:
            match = re.match(r"export\s+(MIN|MAX)_ROUTING_LAYER\s*\??=\s*(\S+)", line)
            if match:
                routing[match[1]] = match[2]
except OSError as error:
    fail(f"cannot read {config}: {error}")
if set(routing) != {"MIN", "MAX"} or routing["MIN"] not in layers or routing["MAX"] not in layers:
    fail(f"MIN_ROUTING_LAYER and MAX_ROUTING_LAYER in {config} do not name layers of {setrc}")
fit_layers = layers[layers.index(routing["MIN"]):layers.index(routing["MAX"]) + 1]

# rows
if len(sys.argv) != 2:
    fail("usage: rc_fit.py TSV")
path = sys.argv[1]
try:
    with open(path) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"cannot read {path}: {error}")
if not lines or not lines[0].strip():
    fail(f"{path} is empty")

header = lines[0].split("\t")
required = ["net", "length_um", "est_c", "ext_c", "est_r", "ext_r"]
required += [f"length_{layer}" for layer in layers] + [f"vias_{cut}" for cut in cuts]
missing = [name for name in required if name not in header]
if missing:
    fail(f"{path} has no column {', '.join(missing)}")
if len(set(header)) != len(header):
    fail(f"{path} repeats a column in its header")
column = {name: index for index, name in enumerate(header)}

values = []
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != len(header):
        fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
    try:
        row = [float(fields[column[name]]) for name in required[1:]]
    except ValueError:
        fail(f"{path} line {number} has a field that is not a number: {line}")
    if not all(math.isfinite(value) and value >= 0 for value in row):
        fail(f"{path} line {number} has a negative or infinite figure: {line}")
    values.append(row)
if not values:
    fail(f"{path} has a header and no nets")

table = np.array(values)
names = required[1:]
length = table[:, names.index("length_um")]
est_c = table[:, names.index("est_c")]
ext_c = table[:, names.index("ext_c")]
est_r = table[:, names.index("est_r")]
ext_r = table[:, names.index("ext_r")]
layer_length = table[:, [names.index(f"length_{layer}") for layer in layers]]
vias = table[:, [names.index(f"vias_{cut}") for cut in cuts]]
if np.any(vias != np.round(vias)):
    fail(f"{path} has a via count that is not a whole number")

# consistency with the estimate columns
# Rounding to three decimals in the file allows about 0.004 um on a net, so
# larger differences mean the columns do not belong together.
platform_c = np.array([layer_values[layer][1] for layer in layers])
platform_r = np.array([layer_values[layer][0] for layer in layers])
platform_via = np.array([via_values[cut] for cut in cuts])
bad = np.abs(layer_length.sum(axis=1) - length) > 0.01 + 1e-4 * length
if bad.any():
    fail(f"{bad.sum()} nets whose layer lengths do not add up to length_um, first {lines[1 + np.argmax(bad)].split()[0]}")
checks = [("est_c", est_c, layer_length @ platform_c), ("est_r", est_r, layer_length @ platform_r + vias @ platform_via)]
for name, given, computed in checks:
    bad = np.abs(given - computed) > 0.002 + 0.005 * np.abs(computed)
    if bad.any():
        fail(f"{bad.sum()} nets whose {name} differs from the platform values of {setrc} times their layers, first {lines[1 + np.argmax(bad)].split()[0]}")

# fitted nets
used = length >= MIN_LENGTH
count = int(used.sum())
if count == 0:
    fail(f"no net of {MIN_LENGTH:g} um or more in {path}")
for name, extracted in (("ext_c", ext_c), ("ext_r", ext_r)):
    zero = used & (extracted <= 0)
    if zero.any():
        fail(f"{zero.sum()} nets of {MIN_LENGTH:g} um or more have no {name}, first {lines[1 + np.argmax(zero)].split()[0]}")

outside = [layer for layer in layers if layer not in fit_layers and layer_length[used, layers.index(layer)].sum() > 0]
if outside:
    fail(f"wire on {', '.join(outside)}, outside the fitted layers {fit_layers[0]} to {fit_layers[-1]}")
fit_index = [layers.index(layer) for layer in fit_layers]
lengths = layer_length[used][:, fit_index]
counts = vias[used]
total_length = lengths.sum()
total_vias = counts.sum()
for index, layer in enumerate(fit_layers):
    share = lengths[:, index].sum() / total_length
    if share < MIN_SHARE:
        fail(f"{layer} carries {100 * share:.2f}% of the fitted wire, too little to fit (under {100 * MIN_SHARE:g}%)")
for index, cut in enumerate(cuts):
    share = counts[:, index].sum() / total_vias
    if share < MIN_SHARE:
        fail(f"{cut} holds {100 * share:.2f}% of the fitted vias, too few to fit (under {100 * MIN_SHARE:g}%)")


def nnls(matrix, target):
    """Lawson and Hanson's active-set method."""
    size = matrix.shape[1]
    solution = np.zeros(size)
    passive = np.zeros(size, dtype=bool)
    tolerance = 10 * np.finfo(float).eps * np.abs(matrix).sum(axis=0).max() * max(matrix.shape)
    gradient = matrix.T @ target
    for _ in range(3 * size):
        if passive.all() or gradient[~passive].max() <= tolerance:
            return solution
        passive[np.argmax(np.where(passive, -np.inf, gradient))] = True
        while True:
            trial = np.zeros(size)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                break
            shrinking = passive & (trial <= 0)
            step = np.min(solution[shrinking] / (solution[shrinking] - trial[shrinking]))
            solution = solution + step * (trial - solution)
            passive &= solution > tolerance
            solution[~passive] = 0.0
        solution = trial
        gradient = matrix.T @ (target - matrix @ solution)
    fail("the non-negative fit did not converge")


# Each net's residual is weighted by 1 / length, as for a sum of independent
# errors per micron, so every micron of wire counts the same and the fitted
# totals over all nets equal the extracted ones. Weighted per net, the many
# nets of 5 to 20 um would set the values of the long ones; a plain fit of
# absolute values goes the other way, with a 150 um net worth 900 of 5 um.
def fit(quantity, design, extracted, labels):
    weight = 1 / np.sqrt(length[used])
    matrix = design * weight[:, None]
    scale = np.linalg.norm(matrix, axis=0)
    matrix = matrix / scale
    singular = np.linalg.svd(matrix, compute_uv=False)
    condition = singular[0] / singular[-1] if singular[-1] > 0 else math.inf
    if np.linalg.matrix_rank(matrix) < matrix.shape[1] or condition > MAX_CONDITION:
        fail(f"the {quantity} fit is singular (condition number {condition:.3g})")
    solution = nnls(matrix, extracted * weight) / scale
    zero = [label for label, value in zip(labels, solution) if value <= 0]
    if zero:
        fail(f"the {quantity} fit puts {', '.join(zero)} at zero")
    return solution, condition


fitted_c, condition_c = fit("capacitance", lengths, ext_c[used], fit_layers)
fitted_rc, condition_r = fit("resistance", np.hstack([lengths, counts]), ext_r[used], fit_layers + cuts)
fitted_r = fitted_rc[:len(fit_layers)]
fitted_via = fitted_rc[len(fit_layers):]

# unit values
print(f"rc_fit: {path}, {count} nets of {MIN_LENGTH:g} um or more, {total_length:.0f} um, {total_vias:.0f} vias")
print(f"rc_fit: residuals weighted by 1 / length; condition numbers {condition_c:.1f} (C), {condition_r:.1f} (R)")
print()
print(f"{'layer':6} {'wire %':>7} {'C platform':>11} {'C fitted':>9} {'ratio':>6} {'R platform':>11} {'R fitted':>9} {'ratio':>6}")
print(f"{'':6} {'':>7} {'fF/um':>11} {'fF/um':>9} {'':>6} {'ohm/um':>11} {'ohm/um':>9}")
for index, layer in enumerate(fit_layers):
    resistance, capacitance = layer_values[layer]
    print(f"{layer:6} {100 * lengths[:, index].sum() / total_length:7.1f} {capacitance:11.4f} {fitted_c[index]:9.4f} "
          f"{fitted_c[index] / capacitance:6.3f} {1000 * resistance:11.2f} {1000 * fitted_r[index]:9.2f} "
          f"{fitted_r[index] / resistance:6.3f}")
print()
print(f"{'cut':6} {'via %':>7} {'R platform':>11} {'R fitted':>9} {'ratio':>6}")
print(f"{'':6} {'':>7} {'ohm':>11} {'ohm':>9}")
for index, cut in enumerate(cuts):
    print(f"{cut:6} {100 * counts[:, index].sum() / total_vias:7.1f} {1000 * via_values[cut]:11.2f} "
          f"{1000 * fitted_via[index]:9.2f} {fitted_via[index] / via_values[cut]:6.3f}")

# residuals
net_length = length[used]
predictions = {
    "C": (ext_c[used], lengths @ platform_c[fit_index], lengths @ fitted_c),
    "R": (ext_r[used], lengths @ platform_r[fit_index] + counts @ platform_via, lengths @ fitted_r + counts @ fitted_via),
}
print()
print("per-net error (estimate / extracted - 1), in percent: median, median of magnitude, 90th percentile of magnitude;")
print("sum is the estimate over the extraction summed over the nets")
print(f"{'':2} {'nets':10} {'count':>6} | {'platform: median':>16} {'|median|':>8} {'|p90|':>6} {'sum':>6} |"
      f" {'fitted: median':>16} {'|median|':>8} {'|p90|':>6} {'sum':>6}")
for quantity, (extracted, platform, fitted) in predictions.items():
    for label, low, high in [("all", MIN_LENGTH, math.inf)] + BINS:
        selected = (net_length >= low) & (net_length < high)
        if not selected.any():
            fail(f"no net in the {label} bin")
        cells = []
        for estimate in (platform, fitted):
            error = estimate[selected] / extracted[selected] - 1
            cells.append(f"{100 * np.median(error):+16.1f} {100 * np.median(np.abs(error)):8.1f} "
                         f"{100 * np.percentile(np.abs(error), 90):6.1f} {estimate[selected].sum() / extracted[selected].sum():6.3f}")
        print(f"{quantity:2} {label:10} {int(selected.sum()):6d} | {cells[0]} | {cells[1]}")

# setRC lines
print()
print(f"# fitted to {os.path.basename(path)} by scripts/rc_fit.py; other layers and cuts keep the platform's values")
for index, layer in enumerate(fit_layers):
    print(f"set_layer_rc -layer {layer} -resistance {fitted_r[index]:.5E} -capacitance {fitted_c[index]:.5E}")
for index, cut in enumerate(cuts):
    print(f"set_layer_rc -via {cut} -resistance {fitted_via[index]:.5E}")
