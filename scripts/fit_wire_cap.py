#!/usr/bin/env python3
# ============================================================================
# fit_wire_cap.py  Wire capacitance per layer fitted to an extraction
# ============================================================================
"""Usage: fit_wire_cap.py DEF SPEF

Fits the typical wire capacitance of each routing layer, in fF/um, to the
total capacitance that the extractor gives each net, by least squares over
the nets with more than 20 um of routed wire. The SPEF must be the typical
extraction (capacitance unit 1 PF). The figures feed WIRE_CAP_LAYERS.
"""

import collections
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
KIT = {"Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431, "TopMetal1": None}
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s*\(\s*(\S+)\s+(\S+)")


def spef_capacitance(path):
    names, capacitance = {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                sys.exit(f"fit_wire_cap: {path} is not a typical SPEF in pF")
            if re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, value = line.split()
                capacitance[names.get(key, key)] = float(value) * 1000.0
    return capacitance


def def_lengths(path):
    lengths = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = collections.Counter()
                continue
            match = SEGMENT.match(text)
            if match and net and match.group(1) in LAYERS:
                layer, x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                lengths[net][layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
    return lengths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    capacitance = spef_capacitance(sys.argv[2])
    lengths = def_lengths(sys.argv[1])
    nets = [net for net in lengths if net in capacitance and sum(lengths[net].values()) > 20.0]
    if len(nets) < 1000:
        sys.exit(f"fit_wire_cap: only {len(nets)} routed nets found in both files")

    # One figure a layer and one constant a net for the pins and vias
    matrix = numpy.array([[lengths[net][layer] for layer in LAYERS] + [1.0] for net in nets])
    target = numpy.array([capacitance[net] for net in nets])
    fitted, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    error = numpy.median(abs(matrix @ fitted - target) / target)
    share = matrix[:, :-1].sum(axis=0) / matrix[:, :-1].sum()

    print(f"nets fitted {len(nets)}, median error {error:.1%}")
    print(f"{'layer':10s} {'fF/um':>8s} {'kit':>8s} {'share':>7s}")
    for layer, value, part in zip(LAYERS, fitted, share):
        kit = "-" if KIT[layer] is None else f"{KIT[layer]:.4f}"
        print(f"{layer:10s} {value:8.4f} {kit:>8s} {part:7.1%}")
    print(f"{'per net':10s} {fitted[-1]:8.4f} fF")


if __name__ == "__main__":
    main()
