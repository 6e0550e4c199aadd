#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

MACROS = ["bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7", "wmem", "tmem"]
CYCLE_LIMIT = 4000
INJECT = 0x2
BEGIN = ".. BEGIN MBIST RESULT"
END = ".. END MBIST RESULT"

READOUT = re.compile(r"MBIST READOUT (start 0x([0-9a-f]{8})( while busy)?|fail 0x([0-9a-f]{8})|"
                     r"status 0x([0-9a-f]{8})|cycles (\d+)|cycles not measured \(MBIST_DONE interrupt masked\))")
FIGURE = re.compile(r"FIGURE mbist_cycles (\d+)")


class RecordError(Exception):
    pass


# SIMULATION
def run(command, log, **options):
    with open(log, "w", encoding="utf-8") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    return result.returncode


def simulate(work, threads):
    design = json.load(open("design.json", encoding="utf-8"))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise RecordError("FLOW_HOME and PDK_ROOT must be set")
    kit = os.path.join(pdk_root, "ihp-sg13g2/libs.ref")
    os.makedirs(work, exist_ok=True)

    # The clock gate keeps its own model, because its Liberty has only a state table.
    # The other standard cells that the RTL names come from the Liberty functions.
    sources = design["files"]
    used = set()
    for path in sources:
        used |= set(re.findall(r"\bsg13g2_(?!IOPad)\w+", open(path, encoding="utf-8").read()))
    used.discard("sg13g2_slgcp_1")
    cells = os.path.join(work, "cells.v")
    library = os.path.join(flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    script = f"read_liberty -ignore_miss_func {library}; select {' '.join(sorted(used))}; " \
             f"write_verilog -noattr -selected {cells}"
    if run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log")) != 0:
        raise RecordError(f"yosys could not write the cell models (see {work}/cells.log)")

    models = [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_io/verilog/sg13g2_io.v",
        "tests/scan/sg13g2_slgcp_1.sv",
        cells,
    ]
    for path in models + sources + bench["files"]:
        if not os.path.isfile(path):
            raise RecordError(f"cannot read {path}")

    includes = [f"-I{path}" for path in bench["inc"] + design["inc"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "-CFLAGS", "-O1", "--top-module", bench["top"], "--Mdir", os.path.join(work, "obj"),
               *includes, *models, *sources, *bench["files"], "scripts/mbist_readout.sv"]
    if run(command, os.path.join(work, "build.log")) != 0:
        raise RecordError(f"verilator could not build the bench (see {work}/build.log)")

    log = os.path.join(work, "mbist.log")
    binary = os.path.join(work, "obj", "V" + bench["top"])
    try:
        status = run([binary, "+test=mbist", f"+period_ns={period}"], log, timeout=600)
    except subprocess.TimeoutExpired:
        raise RecordError("the MBIST run did not finish within 600 s")
    if status != 0:
        raise RecordError(f"the MBIST run stopped with status {status} (see {log})")
    return log


# LOG
def read_log(path):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")

    runs, figure, passed = [], None, False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if "MBIST READOUT" in text:
            match = READOUT.fullmatch(text)
            if not match:
                raise RecordError(f"{path}:{number}: cannot read: {text}")
            if match[5]:
                continue
            if match[2] and match[3]:
                if not runs:
                    raise RecordError(f"{path}:{number}: a start while busy before any run")
                runs[-1]["ignored"] += 1
            elif match[2]:
                runs.append({"control": int(match[2], 16), "cycles": None, "fails": [], "ignored": 0})
            elif not runs:
                raise RecordError(f"{path}:{number}: a result before any start: {text}")
            elif match[4]:
                runs[-1]["fails"].append(int(match[4], 16))
            elif match[6]:
                runs[-1]["cycles"] = int(match[6])
        elif match := FIGURE.search(text):
            figure = int(match[1])
        elif "BENCH FAIL" in text or "%Error" in text or "Assertion failed" in text:
            raise RecordError(f"{path}:{number}: the bench failed: {text}")
        elif text == "BENCH PASS":
            passed = True
    if not passed:
        raise RecordError(f"{path} has no BENCH PASS line")
    if not runs:
        raise RecordError(f"{path} holds no MBIST start")
    if figure is None:
        raise RecordError(f"{path} has no FIGURE mbist_cycles line")
    return runs, figure


# VERDICT
def judge(runs, figure):
    problems = []
    for index, item in enumerate(runs, 1):
        if not item["fails"]:
            problems.append(f"run {index} (control 0x{item['control']:08x}) has no MBIST_FAIL read")
        elif len(set(item["fails"])) > 1:
            problems.append(f"run {index} reads MBIST_FAIL as " + ", ".join(f"0x{value:03x}" for value in item["fails"]))
        if item["cycles"] is not None and item["cycles"] > CYCLE_LIMIT:
            problems.append(f"run {index} took {item['cycles']} cycles, more than {CYCLE_LIMIT}")

    clean = [item for item in runs if not item["control"] & INJECT]
    measured = [item["cycles"] for item in clean if item["cycles"] is not None]
    if not measured:
        problems.append("no clean run with a measured length")
    elif abs(measured[0] - figure) > 2:
        problems.append(f"the first clean run took {measured[0]} cycles at the pins, the bench says {figure}")
    for item in clean:
        if item["fails"] and item["fails"][0] != 0:
            problems.append(f"clean run reports fails 0x{item['fails'][0]:03x}")

    verdicts = []
    for bit, macro in enumerate(MACROS):
        injected = [item for item in runs if item["control"] & INJECT and (item["control"] >> 4) & 0xF == bit]
        clean_ok = bool(clean) and all(item["fails"] and not item["fails"][0] & (1 << bit) for item in clean)
        if not injected:
            problems.append(f"{macro} has no run with an injected fault")
            verdicts.append((macro, bit, clean_ok, None))
            continue
        reported = injected[0]["fails"][0] if injected[0]["fails"] else None
        if reported != 1 << bit:
            shown = "nothing" if reported is None else f"0x{reported:03x}"
            problems.append(f"the fault injected into {macro} was reported as {shown}, expected 0x{1 << bit:03x}")
        if not clean_ok:
            problems.append(f"{macro} fails in a clean run")
        verdicts.append((macro, bit, clean_ok, reported))
    for item in runs:
        select = (item["control"] >> 4) & 0xF
        if item["control"] & INJECT and select >= len(MACROS) and item["fails"] and item["fails"][0] != 0:
            problems.append(f"INJECT with MBIST_SEL {select} reports fails 0x{item['fails'][0]:03x}")
    return verdicts, problems


# RECORD
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def describe(item):
    select = (item["control"] >> 4) & 0xF
    if not item["control"] & INJECT:
        kind = "clean"
    elif select < len(MACROS):
        kind = f"INJECT on {MACROS[select]}"
    else:
        kind = f"INJECT, MBIST_SEL {select} (no macro)"
    return kind + (", second START while busy" if item["ignored"] else "")


def block(runs, figure, verdicts, problems, source):
    lines = [BEGIN, "", f"Bench run ``+test=mbist`` {source}.",
             f"March C- length in the bench: {figure} cycles, limit {CYCLE_LIMIT}.", ""]
    rows = [[macro, str(bit), "pass" if clean_ok else "FAIL",
             "not run" if reported is None else f"0x{reported:03x}",
             "pass" if clean_ok and reported == 1 << bit else "FAIL"]
            for macro, bit, clean_ok, reported in verdicts]
    lines += table(["Macro", "MBIST_FAIL bit", "Clean runs", "MBIST_FAIL with INJECT", "Result"], rows)
    lines.append("")
    rows = [[str(index), f"0x{item['control']:02x}", describe(item),
             "not measured (interrupt masked)" if item["cycles"] is None else str(item["cycles"]),
             ", ".join(f"0x{value:03x}" for value in item["fails"]) or "not read"]
            for index, item in enumerate(runs, 1)]
    lines += table(["Run", "MBIST_CTRL", "Kind", "Cycles to MBIST_DONE", "MBIST_FAIL reads"], rows)
    if problems:
        lines += ["", "The record fails:", ""] + [f"- {message}" for message in problems]
    lines += ["", END]
    return lines


def write_record(path, lines):
    try:
        text = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        raise RecordError(f"{path} needs one '{BEGIN}' line and one '{END}' line after it")
    text = text[:text.index(BEGIN)] + lines + text[text.index(END) + 1:]
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run the MBIST bench and record the per-macro results.")
    parser.add_argument("--log", help="read this simulation log instead of running the bench")
    parser.add_argument("--work", default="build/mbist")
    parser.add_argument("--record", default="runs/mbist.rst")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    args = parser.parse_args()

    try:
        log = args.log or simulate(args.work, args.threads)
        runs, figure = read_log(log)
        verdicts, problems = judge(runs, figure)
        origin = f"read from ``{log}``" if args.log else "simulated on the RTL"
        lines = block(runs, figure, verdicts, problems, origin)
        print("\n".join(lines[2:-2]))
        write_record(args.record, lines)
        if problems:
            for message in problems:
                print(f"mbist record: {message}")
            print("MBIST RECORD FAIL")
            return 1
    except RecordError as error:
        print(f"mbist record: {error}")
        print("MBIST RECORD FAIL")
        return 1
    print(f"{len(runs)} runs, every macro passes clean and reports its injected fault; {args.record} updated")
    print("MBIST RECORD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
