#!/usr/bin/env python3
"""Hold every functional SRAM input and every read-data register to 0.5 ns of setup slack."""

import argparse
import glob
import os
import re
import sys

TARGET_NS = 0.5
MACROS = 10
FUNCTIONAL_PINS = ("A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN")
READ_PIN = "A_DOUT"
MACRO_PIN = re.compile(r"(.*\bu_macro)/(A_\w+?)(\[\d+\])?")


def label(instance):
    """bank3, wmem or tmem, from the macro's instance path."""
    if match := re.search(r"g_bank\[(\d+)\]", instance):
        return f"bank{match[1]}"
    if match := re.search(r"u_(wmem|tmem)_slice", instance):
        return match[1]
    return instance


def read_facts(path):
    """Macro pins and setup slacks from sign-off's sta.tsv of one mode and corner."""
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} has no end line, so sign-off's timing run was cut short")

    pins, slacks, worst = {}, [], None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: cannot read: {line}")
            if match := MACRO_PIN.fullmatch(fields[1]):
                pins.setdefault(match[1], {}).setdefault(match[2], set()).add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or not re.fullmatch(r"-?\d+\.\d+", fields[4]):
                raise ValueError(f"{path}:{number}: cannot read: {line}")
            if fields[1] == "max" and fields[2] == "setup":
                slacks.append((fields[5], fields[6], float(fields[4])))
        elif fields[0] == "worst":
            if len(fields) != 3 or not re.fullmatch(r"-?\d+\.\d+|INF|-INF", fields[2]):
                raise ValueError(f"{path}:{number}: cannot read: {line}")
            if fields[1] == "max":
                worst = fields[2]
    if worst is None:
        raise ValueError(f"{path} has no setup slacks (an early run writes none)")
    return pins, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", default="build/signoff/icefisher", help="sign-off's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", help="default: the one slow_* corner of the mode")
    args = parser.parse_args()

    # SIGN-OFF TIMING FACTS
    corners = [args.corner] if args.corner else \
        [os.path.basename(path) for path in glob.glob(os.path.join(args.signoff, "timing", args.mode, "slow_*"))]
    try:
        if len(corners) != 1:
            raise ValueError(f"{args.signoff}/timing/{args.mode} has {len(corners)} slow corners, expected one")
        path = os.path.join(args.signoff, "timing", args.mode, corners[0], "sta.tsv")
        pins, slacks = read_facts(path)
    except ValueError as error:
        print(f"sram_slack: {error}")
        print("SRAM SLACK FAIL")
        return 1

    # INPUTS AND READ PATHS
    endpoint = {end: slack for end, _, slack in slacks}
    failures = []
    rows = []
    for instance in sorted(pins, key=label):
        inputs = sorted(pin for group in FUNCTIONAL_PINS for pin in pins[instance].get(group, ()))
        missing_groups = [group for group in FUNCTIONAL_PINS if group not in pins[instance]]
        if missing_groups:
            failures.append(f"{label(instance)} lists no pin {', '.join(missing_groups)}")
        untimed = [pin for pin in inputs if pin not in endpoint]
        failures += [f"{pin} is not timed" for pin in untimed[:5]]
        if len(untimed) > 5:
            failures.append(f"{len(untimed) - 5} more inputs of {label(instance)} are not timed")
        input_slacks = [(endpoint[pin], pin) for pin in inputs if pin in endpoint]

        # Sign-off names a path by the pin that launches its data, so each A_DOUT bit starts one
        # read path into its register.
        outputs = pins[instance].get(READ_PIN, set())
        reads = [(slack, end, start) for end, start, slack in slacks if start in outputs and not MACRO_PIN.fullmatch(end)]
        read_slacks = [(slack, end) for slack, end, _ in reads]
        started = {start for _, _, start in reads}
        if not outputs or started != outputs or len(reads) != len(outputs):
            failures.append(f"{label(instance)} has {len(reads)} timed read-data registers from {len(started)} "
                            f"of its {len(outputs)} {READ_PIN} pins")

        for slack, pin in input_slacks + read_slacks:
            if slack < TARGET_NS:
                failures.append(f"{pin}: {slack:.3f} ns")
        worst_input = min(input_slacks, default=None)
        worst_read = min(read_slacks, default=None)
        rows.append((label(instance), len(input_slacks), len(inputs), worst_input, len(read_slacks), worst_read))
    if len(pins) != MACROS:
        failures.append(f"{path} lists {len(pins)} macros, expected {MACROS}")

    # RESULT
    print(f"setup slack in {args.mode} at {corners[0]}, from {path}, target {TARGET_NS} ns")
    print(f"{'macro':<6} {'inputs':>9} {'worst input':>12} {'reads':>6} {'worst read':>11}  worst read endpoint")
    for name, timed, listed, worst_input, reads, worst_read in rows:
        shown_input = f"{worst_input[0]:.3f}" if worst_input else "-"
        shown_read = f"{worst_read[0]:.3f}" if worst_read else "-"
        print(f"{name:<6} {timed:>4}/{listed:<4} {shown_input:>12} {reads:>6} {shown_read:>11}  "
              f"{worst_read[1] if worst_read else '-'}")
    for message in failures[:30]:
        print(f"sram_slack: {message}")
    if len(failures) > 30:
        print(f"sram_slack: {len(failures) - 30} more")
    if failures:
        print("SRAM SLACK FAIL")
        return 1
    worst_input = min(row[3] for row in rows)
    worst_read = min(row[5] for row in rows)
    print(f"worst input {worst_input[0]:.3f} ns, worst read-data register {worst_read[0]:.3f} ns, target {TARGET_NS} ns")
    print("SRAM SLACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
