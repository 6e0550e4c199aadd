#!/usr/bin/env python3
"""Hold every functional SRAM input and every read-data register to 0.5 ns of setup slack."""

import argparse
import re
import sys

TARGET_NS = 0.5
CONSTANT = float("inf")  # a pin tied off has no path to miss
FUNCTIONAL_PINS = ("A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN")

ROW = re.compile(r"(input|read) (\S+) slack (-?\d+\.\d+|unconstrained|constant)(?: from (\S+))?")
HEADER = re.compile(r"SRAM PATHS (\S+) .*target ([\d.]+) ns")
FOOTER = re.compile(r"END SRAM PATHS (\d+)")


def pin_group(pin):
    """The functional pin group of a macro input (A_ADDR for A_ADDR[3]), or None."""
    port = pin.rpartition("/")[2]
    for group in FUNCTIONAL_PINS:
        if port == group or port.startswith(group + "["):
            return group
    return None


def read_table(lines):
    """Rows (kind, pin, slack or None) of the SRAM table."""
    start = next((index for index, line in enumerate(lines) if HEADER.match(line)), None)
    if start is None:
        return None
    rows = []
    for line in lines[start + 1:]:
        if footer := FOOTER.fullmatch(line.strip()):
            if int(footer[1]) != len(rows):
                raise ValueError(f"the table ends after {len(rows)} rows but says {footer[1]}")
            return rows
        match = ROW.fullmatch(line.strip())
        if not match:
            raise ValueError(f"cannot read: {line.strip()}")
        if match[3] == "constant":
            rows.append((match[1], match[2], CONSTANT))
        else:
            rows.append((match[1], match[2], None if match[3] == "unconstrained" else float(match[3])))
    raise ValueError("the SRAM table has no end line, so the report is cut short")


def read_paths(lines):
    """Rows from a report_checks path report: paths into a macro's functional pins, and read paths."""
    rows, start, end, arrived = [], None, None, False
    for line in lines:
        if match := re.match(r"Startpoint: (\S+)", line):
            start, end, arrived = match[1], None, False
        elif re.match(r"Endpoint: \S+", line):
            end = None
        elif match := re.match(r"[\s\d.-]*[v^] (\S+) \(", line):
            if not arrived:
                end = match[1]  # the last pin of the data path is the endpoint pin
        elif "data arrival time" in line:
            arrived = True
        elif match := re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line):
            if start is None or end is None:
                raise ValueError(f"a slack line without its start and end: {line.strip()}")
            if pin_group(end):
                rows.append(("input", end, float(match[1])))
            elif start.endswith("u_macro"):
                rows.append(("read", end, float(match[1])))
            start, end = None, None
        elif "slack" in line:
            raise ValueError(f"cannot read: {line.strip()}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="timing report of the functional mode")
    args = parser.parse_args()

    try:
        lines = open(args.report, encoding="utf-8").read().splitlines()
        rows = read_table(lines)
        if rows is None:
            rows = read_paths(lines)
    except (OSError, ValueError) as error:
        print(f"sram_slack: FAIL: {args.report}: {error}")
        return 1

    inputs = [row for row in rows if row[0] == "input"]
    reads = [row for row in rows if row[0] == "read"]
    timed = {kind: sum(1 for row in rows if row[0] == kind and row[2] not in (None, CONSTANT)) for kind in ("input", "read")}
    if not all(timed.values()):
        print(f"sram_slack: FAIL: {args.report} has {timed['input']} timed SRAM input paths and {timed['read']} read paths")
        return 1

    failures = [row for row in rows if row[2] is None or row[2] < TARGET_NS]
    macros = {pin.rpartition("/")[0] for _, pin, _ in inputs}
    for macro in sorted(macros):
        groups = {pin_group(pin) for _, pin, _ in inputs if pin.rpartition("/")[0] == macro}
        if missing := [group for group in FUNCTIONAL_PINS if group not in groups]:
            failures.append(("input", f"{macro}/{'/'.join(missing)}", None))

    worst = {kind: min((row for row in rows if row[0] == kind and row[2] is not None), key=lambda row: row[2])
             for kind in ("input", "read")}
    for kind, row in worst.items():
        print(f"worst {kind}: {row[2]:.3f} ns at {row[1]}")
    tied = sum(1 for row in rows if row[2] == CONSTANT)
    print(f"{len(inputs)} input pins on {len(macros)} macros ({tied} tied off), {len(reads)} read-data registers, target {TARGET_NS} ns")
    for kind, pin, slack in failures[:20]:
        print(f"  {kind} {pin}: " + ("not timed" if slack is None else f"{slack:.3f} ns"))
    if failures:
        print(f"sram_slack: FAIL: {len(failures)} below {TARGET_NS} ns or not timed")
        return 1
    print("sram_slack: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
