"""Fit per-length wire resistance and capacitance to a routed DEF and its extracted SPEF."""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SEGMENT = re.compile(r"(?:\+ ROUTED|NEW) (Metal[1-5]) (.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(path):
    """Length per layer in um and via count of every routed net."""
    nets = {}
    name = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = [0.0] * len(LAYERS) + [0]
                continue
            match = SEGMENT.match(text)
            if name is None or not match:
                continue
            layer, rest = match.groups()
            nets[name][-1] += len(re.findall(r"\bVia\w*", re.sub(r"\([^)]*\)", "", rest)))
            points = POINT.findall(rest)
            if layer not in LAYERS or len(points) < 2:
                continue
            x0, y0 = float(points[0][0]), float(points[0][1])
            x1 = x0 if points[1][0] == "*" else float(points[1][0])
            y1 = y0 if points[1][1] == "*" else float(points[1][1])
            nets[name][LAYERS.index(layer)] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
    return nets


def extracted(path):
    """Total capacitance in pF and summed resistance in ohm of every net in a SPEF."""
    names = {}
    values = {}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                sys.exit(f"{path}: capacitance unit {line.strip()} is not 1 PF")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                values[net] = [float(fields[2]), 0.0]
                section = "net"
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].strip().replace("\\", "")
                elif line.strip():
                    section = None
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    values[net][1] += float(fields[3])
    return names, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef_file", help="typical-corner SPEF (capacitance unit 1 PF)")
    parser.add_argument("--min-length", type=float, default=50.0)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    _, values = extracted(args.spef_file)
    rows = [(lengths[net], values[net]) for net in lengths
            if net in values and sum(lengths[net][:-1]) >= args.min_length]
    if len(rows) < 1000:
        sys.exit(f"only {len(rows)} routed nets of {args.min_length} um or more match the SPEF")
    length = numpy.array([row[0][:-1] for row in rows])
    vias = numpy.array([row[0][-1] for row in rows])
    capacitance = numpy.array([row[1][0] for row in rows])
    resistance = numpy.array([row[1][1] for row in rows])

    per_um, *_ = numpy.linalg.lstsq(length, capacitance, rcond=None)
    ohms, *_ = numpy.linalg.lstsq(numpy.column_stack([length, vias]), resistance, rcond=None)
    print(f"{len(rows)} nets, routed um per layer: "
          + ", ".join(f"{layer} {total:.0f}" for layer, total in zip(LAYERS, length.sum(axis=0))))
    for index, layer in enumerate(LAYERS):
        print(f"{layer}: {per_um[index] * 1000:.4f} fF/um, {ohms[index]:.4f} ohm/um")
    print(f"via: {ohms[-1]:.2f} ohm")


if __name__ == "__main__":
    main()
