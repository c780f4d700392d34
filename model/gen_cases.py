#!/usr/bin/env python3
# Writes the testbench's cases and their expected outputs

import argparse
import re
import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fmb_model as model


# Layers of each case: (cin, e, w, h, act_max, data range, expansion scales, output scales)
CASES = {
    "workload": dict(seed=1, fill=False, layers=[
        (32, 128, 64, 4, 120, "full", ["spread"], ["spread"]),
    ]),
    "shapes": dict(seed=2, fill=True, layers=[
        (1, 17, 8, 3, 127, "small", ["tie", "spread", "shift_zero", "tie", "hot"],
         ["tie", "spread", "shift_zero", "hot", "tie", "spread", "shift_max"]),
        (7, 40, 56, 2, 60, "full", ["spread", "tie", "hot", "spread", "shift_max"],
         ["spread", "tie", "hot", "spread"]),
        (56, 50, 64, 1, 127, "full", ["spread", "shift_large", "hot", "tie"],
         ["spread", "tie", "shift_large", "hot"]),
        (4, 17, 24, 2, 90, "full", ["spread", "tie"], ["spread", "tie", "hot"]),
        (3, 128, 8, 2, 45, "small", ["spread", "tie", "hot", "shift_zero"],
         ["tie", "spread", "shift_zero", "hot"]),
    ]),
    "errors": dict(seed=3, fill=True, layers=[
        (2, 20, 16, 2, 70, "full", ["spread"], ["spread", "tie"]),
        (3, 9, 8, 3, 127, "full", ["spread", "hot"], ["spread"]),
        (1, 33, 24, 1, 100, "small", ["spread", "tie"], ["spread", "tie"]),
        (5, 16, 8, 2, 50, "full", ["spread"], ["spread", "hot"]),
        (4, 17, 16, 1, 127, "full", ["spread", "tie"], ["spread"]),
        (6, 24, 8, 2, 80, "full", ["spread"], ["spread", "tie"]),
    ]),
    "short": dict(seed=4, fill=True, layers=[
        (8, 40, 16, 3, 100, "full", ["spread", "tie"], ["spread", "tie"]),
    ]),
    "tall": dict(seed=5, fill=True, layers=[
        (1, 13, 8, 18, 100, "full", ["spread", "tie"], ["spread"]),
        (5, 9, 8, 10, 70, "full", ["spread"], ["spread", "tie"]),
        (2, 20, 24, 9, 127, "small", ["spread", "hot"], ["sweep"]),
    ]),
}

DATA_RANGES = {"full": (-128, 127), "small": (-6, 6)}


def scale_for(ratio):
    """Largest-precision (M, S) with M / 2^S close to ratio."""
    if ratio >= 0xFFFF:
        return 0xFFFF, 0
    shift = 0
    while shift < 63 and round(ratio * 2 ** (shift + 1)) <= 0xFFFF:
        shift += 1
    return max(1, round(ratio * 2 ** shift)), shift


def choose_scale(flavour, values, target, rng):
    """Scale for one channel from the sums it will see; target is the value the 99th percentile should reach."""
    magnitude = float(numpy.percentile(numpy.abs(values), 99)) if len(values) else 1.0
    magnitude = max(magnitude, 1.0)
    ratio = target / magnitude

    if flavour == "spread":
        return scale_for(ratio)

    if flavour == "hot":
        return scale_for(ratio * 6)

    # A power-of-two multiplier makes ties as likely as the scale is large.
    if flavour == "tie":
        steps = max(1, round(-math.log2(ratio)))
        return 1 << 15, 15 + steps

    if flavour == "shift_zero":
        return rng.choice([1, 2, 3]), 0

    if flavour == "shift_large":
        return 0xFFFF, 32

    if flavour == "shift_max":
        return 0xFFFF, 63

    raise ValueError(flavour)


def sweep_scale(values, target, shift):
    """A given shift, so that the output channels of a layer step through every shift from 8 to 39."""
    magnitude = max(float(numpy.percentile(numpy.abs(values), 99)) if len(values) else 1.0, 1.0)
    return max(1, min(0xFFFF, round(target / magnitude * 2 ** shift))), shift


def make_layer(spec, rng):
    cin, e, w, h, act_max, data, expansion_flavours, output_flavours = spec
    low, high = DATA_RANGES[data]

    def draw(count):
        return [rng.randint(low, high) for _ in range(count)]

    activations = draw(h * cin * w)
    expansion = draw(e * cin * 9)
    projection = draw(e * model.OUTPUTS)
    scales = [(rng.getrandbits(16), rng.getrandbits(6)) for _ in range(model.SCALE_ENTRIES)]
    layer = model.Layer(cin, e, w, h, act_max, activations, expansion, projection, scales)

    # Expansion scales from the sums that each channel sees
    sums = model.expansion_sums(layer)
    for channel in range(e):
        flavour = expansion_flavours[channel % len(expansion_flavours)]
        positive = sums[channel][sums[channel] > 0]
        layer.scales[channel] = choose_scale(flavour, positive, act_max * 1.15, rng)

    # Output scales from the projection sums under those expansion scales
    expanded = numpy.empty(sums.shape, dtype=numpy.int64)
    for channel in range(e):
        mult, shift = layer.scales[channel]
        for index, acc in numpy.ndenumerate(sums[channel]):
            expanded[(channel,) + index] = model.clipped_relu(model.requantize(int(acc), mult, shift), act_max)
    projected = layer.projection.T @ expanded.reshape(e, h * w)
    for output in range(model.OUTPUTS):
        flavour = output_flavours[output % len(output_flavours)]
        if flavour == "sweep":
            scale = sweep_scale(projected[output], 120, 8 + output)
        else:
            scale = choose_scale(flavour, projected[output], 120, rng)
        layer.scales[model.OUTPUT_SCALE_BASE + output] = scale
    return layer


def write_hex(path, lines, command):
    with open(path, "w") as handle:
        handle.write("// generated by %s; do not edit\n" % command)
        for line in lines:
            handle.write(line + "\n")


def generate(name, case, exp_pes, out_dir, command):
    rng = random.Random(case["seed"])
    fill = rng if case["fill"] else None

    weights = []
    activations = []
    beats = []
    macs = 0
    events = {}
    layer_table = []
    for spec in case["layers"]:
        layer = make_layer(spec, rng)
        outputs = model.compute(layer, events)

        layer_weights = model.weight_stream(layer, exp_pes, fill)
        layer_activations = model.activation_stream(layer, fill)
        layer_beats = model.output_beats(layer, outputs)
        head = 1 + len(model.scale_packet(layer)) + len(model.projection_packet(layer))
        layer_table += [len(weights), len(layer_weights), len(activations), len(layer_activations),
                        len(beats), len(layer_beats), head, 9 * layer.cin + 1]

        weights += layer_weights
        activations += layer_activations
        beats += layer_beats
        macs += layer.macs()

    directory = os.path.join(out_dir, name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "wgt.hex"), ["%032x" % word for word in weights], command)
    write_hex(os.path.join(directory, "act.hex"), ["%032x" % word for word in activations], command)
    write_hex(os.path.join(directory, "out.hex"), ["%032x" % word for word in beats], command)
    write_hex(os.path.join(directory, "meta.hex"),
              ["%08x" % value for value in (len(weights), len(activations), len(beats), macs)], command)
    write_hex(os.path.join(directory, "layers.hex"),
              ["%08x" % len(case["layers"])]
              + [" ".join("%08x" % value for value in layer_table[8 * i:8 * i + 8])
                 for i in range(len(case["layers"]))],
              command)
    return len(weights), len(activations), len(beats), macs, events


def rtl_exp_pes(path="rtl/fmb_params.vh"):
    match = re.search(r"EXP_PES\s*=\s*(\d+)", open(path).read())
    if not match:
        sys.exit("gen_cases: no EXP_PES in %s" % path)
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--exp-pes", type=int, choices=range(1, 17), metavar="N",
                        help="default: the value in rtl/fmb_params.vh")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()

    # The cases follow the RTL's EXP_PES unless told otherwise
    command = "python3 model/gen_cases.py"
    if arguments.exp_pes is None:
        arguments.exp_pes = rtl_exp_pes()
    else:
        command += " --exp-pes %d" % arguments.exp_pes

    command += " for EXP_PES %d" % arguments.exp_pes
    for name in arguments.case or CASES:
        weights, activations, beats, macs, events = generate(
            name, CASES[name], arguments.exp_pes, arguments.out, command)
        print("%-9s wgt %6d  act %5d  out %4d  macs %8d" % (name, weights, activations, beats, macs))
        for event in sorted(events):
            print("    %-30s %6d" % (event, events[event]))


if __name__ == "__main__":
    main()
