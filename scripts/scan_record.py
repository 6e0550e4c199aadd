#!/usr/bin/env python3
import argparse
import os
import re
import sys

BEGIN = ".. BEGIN SCAN RESULT"
END = ".. END SCAN RESULT"
CHAIN = re.compile(r"chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches")
EFFECTIVE = re.compile(r"chain (\d+): shifts as a chain of (\d+) flops, (\d+) mismatches at that length")
SETTLE = re.compile(r"out_d settles ([\d.]+) ns after the sys_clk rising edge")
BUILT = re.compile(r"(\d+) cell outputs and (\d+) wire delays \((min|max)\) built in")


def read_run(folder):
    log = os.path.join(folder, "shift.log")
    try:
        text = open(log, encoding="utf-8").read()
    except OSError:
        return None
    chains = {int(match[1]): (int(match[2]), int(match[3]), int(match[4])) for match in CHAIN.finditer(text)}
    settle = SETTLE.search(text)
    delays = os.path.join(folder, "delays.log")
    built = BUILT.search(open(delays, encoding="utf-8").read()) if os.path.isfile(delays) else None
    effective = {int(match[1]): (int(match[2]), int(match[3])) for match in EFFECTIVE.finditer(text)}
    passed = "SCAN SHIFT PASS" in text.splitlines() and "SCAN SHIFT FAIL" not in text
    return {"chains": chains, "settle": settle[1] if settle else None, "built": built, "effective": effective,
            "passed": passed}


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift results into a run record.")
    parser.add_argument("work", help="the work folder of scripts/scan_shift.sh")
    parser.add_argument("record")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corners", nargs="*", default=[])
    args = parser.parse_args()

    rows = []
    for name, folder in [("zero delay", args.work)] + [(corner, os.path.join(args.work, corner)) for corner in args.corners]:
        run = read_run(folder)
        if run is None:
            rows.append([name, "not run", "", "", "", "", "", "FAIL"])
            continue
        if run["built"]:
            delays = f"{'late' if run['built'][3] == 'max' else 'early'} values, {int(run['built'][1]):,} cell outputs, " \
                     f"{int(run['built'][2]):,} wires"
        else:
            delays = "none"
        cells = []
        for chain in range(4):
            if chain in run["chains"]:
                length, compared, wrong = run["chains"][chain]
                text = f"{compared:,} of {length:,} bits, {wrong:,} wrong"
                if chain in run["effective"]:
                    fit, left = run["effective"][chain]
                    text += f"; best fit {fit:,} flops, {left:,} still wrong"
                cells.append(text)
            else:
                cells.append("no result")
        settle = f"{run['settle']} ns" if run["settle"] else "not reached"
        verdict = "pass" if run["passed"] else "FAIL"
        rows.append([name, delays, *cells, settle, verdict])

    lines = [BEGIN, "", f"Netlist ``{args.netlist}``, 25 MHz, seed 1, written by ``scripts/scan_shift.sh``.", ""]
    lines += table(["Run", "Delays", "Chain 0", "Chain 1", "Chain 2", "Chain 3", "Last out_d change after the edge",
                    "Result"], rows)
    lines += ["", END]
    try:
        text = open(args.record, encoding="utf-8").read().splitlines()
    except OSError as error:
        print(f"scan record: cannot read {args.record}: {error.strerror}")
        return 1
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        print(f"scan record: {args.record} needs one '{BEGIN}' line and one '{END}' line after it")
        return 1
    text = text[:text.index(BEGIN)] + lines + text[text.index(END) + 1:]
    open(args.record, "w", encoding="utf-8").write("\n".join(text) + "\n")
    print(f"scan record: {args.record} updated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
