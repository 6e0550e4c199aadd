"""Compares the two passes of flow/path_gap.tcl: the worst extracted setup paths against the same
paths on estimates, split into cell arcs (into a driver pin) and net arcs (into a load pin), with
the ratio of estimated to extracted wire capacitance of the paths' nets.

Usage: python3 flow/path_gap.py EXTRACTED ESTIMATED
"""
import shlex
import statistics
import sys

OUTPUT_PINS = ("X", "Y", "Q", "Q_N")


def read_paths(name):
    paths = {}
    points = []
    with open(name) as source:
        for number, line in enumerate(source, 1):
            fields = shlex.split(line.replace("{", '"').replace("}", '"'))
            if not fields:
                continue
            try:
                if fields[0] == "END":
                    paths[fields[1]] = (points, float(fields[2]))
                    points = []
                else:
                    points.append((fields[1], *(float(value) for value in fields[2:6])))
            except (IndexError, ValueError):
                sys.exit(f"path_gap: {name} line {number}: cannot read '{line.strip()}'")
    if points:
        sys.exit(f"path_gap: {name} ends inside a path")
    if not paths:
        sys.exit(f"path_gap: {name} holds no path")
    return paths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    extracted = read_paths(sys.argv[1])
    estimated = read_paths(sys.argv[2])
    if set(extracted) != set(estimated):
        sys.exit("path_gap: the two files hold different paths")
    cell_gaps, net_gaps, ratios, slack_gaps = [], [], [], []
    for tag, (ext_points, ext_slack) in extracted.items():
        est_points, est_slack = estimated[tag]
        if [point[0] for point in ext_points] != [point[0] for point in est_points]:
            sys.exit(f"path_gap: path {tag} runs through other pins on estimates")
        slack_gaps.append(est_slack - ext_slack)
        for index in range(1, len(ext_points)):
            gap = (ext_points[index][1] - ext_points[index - 1][1]) - \
                  (est_points[index][1] - est_points[index - 1][1])
            if ext_points[index][0].rsplit("/", 1)[-1] in OUTPUT_PINS:
                cell_gaps.append(gap)
            else:
                net_gaps.append(gap)
        for ext_point, est_point in zip(ext_points, est_points):
            if ext_point[3] > 5:
                ratios.append(est_point[3] / ext_point[3])
    print(f"{len(extracted)} paths: slack on estimates minus extracted slack, mean "
          f"{statistics.mean(slack_gaps):.3f} ns, min {min(slack_gaps):.3f}, max {max(slack_gaps):.3f}")
    print(f"cell arcs {len(cell_gaps)}: extracted minus estimated delay, mean "
          f"{statistics.mean(cell_gaps) * 1000:.1f} ps, median {statistics.median(cell_gaps) * 1000:.1f} ps")
    print(f"net arcs {len(net_gaps)}: mean {statistics.mean(net_gaps) * 1000:.1f} ps")
    print(f"wire capacitance of nets over 5 fF, estimated over extracted: median "
          f"{statistics.median(ratios):.3f}, mean {statistics.mean(ratios):.3f}, {len(ratios)} nets")


if __name__ == "__main__":
    main()
