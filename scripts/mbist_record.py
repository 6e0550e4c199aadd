#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

import mbist_traffic

MACROS = ["bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7", "wmem", "tmem"]
CYCLE_LIMIT = 4000
INJECT = 0x2
TRAFFIC_CASE = "tests/cases/workload"
BEGIN = ".. BEGIN MBIST RESULT"
END = ".. END MBIST RESULT"

READOUT = re.compile(r"MBIST READOUT (?:start 0x(?P<start>[0-9a-f]{8})(?: at pair (?P<start_pair>\d+)|(?P<busy> while busy))"
                     r"|fail 0x(?P<fail>[0-9a-f]{8})|status 0x[0-9a-f]{8}"
                     r"|cycles (?P<cycles>\d+) at pair (?P<done_pair>\d+)"
                     r"|cycles not measured \(MBIST_DONE interrupt masked\)"
                     r"|record 0x(?P<record>[0-9a-f]{16}) at pair (?P<record_pair>\d+)"
                     r"|stream of (?P<stream>\d+) pairs)")
FIGURE = re.compile(r"FIGURE mbist_cycles (\d+)")
TESTS = ("mbist", "mbist_traffic")


class RecordError(Exception):
    pass


# SIMULATION
def run(command, log, **options):
    with open(log, "w", encoding="utf-8") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    return result.returncode


def cell_models(work, kit, sources):
    """Verilog models of the kit's standard cells (and, for a netlist, its pads) from their Liberty functions."""
    # The clock gate keeps its own model, because its Liberty has only a state table.
    cells = os.path.join(work, "cells.v")
    library = f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    if len(sources) == 1:
        pads = f"{kit}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
        script = f"read_liberty -ignore_miss_func {library}; read_liberty -ignore_miss_func {pads}; " \
                 f"write_verilog -noattr {cells}"
    else:
        used = set()
        for path in sources:
            used |= set(re.findall(r"\bsg13g2_(?!IOPad)\w+", open(path, encoding="utf-8").read()))
        used.discard("sg13g2_slgcp_1")
        script = f"read_liberty -ignore_miss_func {library}; select {' '.join(sorted(used))}; " \
                 f"write_verilog -noattr -selected {cells}"
    if run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log")) != 0:
        raise RecordError(f"yosys could not write the cell models (see {work}/cells.log)")

    # The bench pulls MISO weakly, which Verilator resolves against the pad only through an inout.
    if len(sources) == 1:
        text = open(cells, encoding="utf-8").read()
        text, count = re.subn(r"(module sg13g2_IOPadTriOut16mA\(.*?)\n  output pad;", r"\1\n  inout pad;", text,
                              flags=re.S)
        if count != 1:
            raise RecordError(f"{cells} has no sg13g2_IOPadTriOut16mA with an output pad")
        open(cells, "w", encoding="utf-8").write(text)
    return cells


def simulate(work, threads, netlist):
    design = json.load(open("design.json", encoding="utf-8"))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise RecordError("PDK_ROOT must be set")
    kit = os.path.join(pdk_root, "ihp-sg13g2/libs.ref")
    os.makedirs(work, exist_ok=True)

    # A netlist replaces the RTL, and the bench still imports the RTL package.
    sources = [path for path in design["files"] if path.endswith("_pkg.sv")] + [netlist] if netlist else design["files"]
    for path in sources + bench["files"]:
        if not os.path.isfile(path):
            raise RecordError(f"cannot read {path}")
    models = [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "tests/scan/sg13g2_slgcp_1.sv",
    ]
    if not netlist:
        models.append(f"{kit}/sg13g2_io/verilog/sg13g2_io.v")
    for path in models:
        if not os.path.isfile(path):
            raise RecordError(f"cannot read {path}")
    models.append(cell_models(work, kit, [netlist] if netlist else sources))

    includes = [f"-I{path}" for path in bench["inc"] + design["inc"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "-CFLAGS", "-O1", "--output-split", "20000", "--top-module", bench["top"],
               "--Mdir", os.path.join(work, "obj"),
               *includes, *models, *sources, *bench["files"], "scripts/mbist_readout.sv"]
    if run(command, os.path.join(work, "build.log")) != 0:
        raise RecordError(f"verilator could not build the bench (see {work}/build.log)")

    logs = []
    binary = os.path.join(work, "obj", "V" + bench["top"])
    for test in TESTS:
        log = os.path.join(work, f"{test}.log")
        try:
            status = run([binary, f"+test={test}", f"+period_ns={period}"], log, timeout=1200)
        except subprocess.TimeoutExpired:
            raise RecordError(f"the {test} run did not finish within 1200 s")
        if status != 0:
            raise RecordError(f"the {test} run stopped with status {status} (see {log})")
        logs.append(log)
    return logs


# LOG
def read_log(path):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")

    runs, records, stream, figure, passed = [], [], None, None, False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if "MBIST READOUT" in text:
            match = READOUT.fullmatch(text)
            if not match:
                raise RecordError(f"{path}:{number}: cannot read: {text}")
            if match["busy"]:
                if not runs:
                    raise RecordError(f"{path}:{number}: a start while busy before any run")
                runs[-1]["ignored"] += 1
            elif match["start"]:
                runs.append({"control": int(match["start"], 16), "start_pair": int(match["start_pair"]),
                             "cycles": None, "done_pair": None, "fails": [], "ignored": 0})
            elif match["record"]:
                records.append((int(match["record"], 16), int(match["record_pair"])))
            elif match["stream"]:
                stream = int(match["stream"])
            elif match["fail"] or match["cycles"]:
                if not runs:
                    raise RecordError(f"{path}:{number}: a result before any start: {text}")
                if match["fail"]:
                    runs[-1]["fails"].append(int(match["fail"], 16))
                else:
                    runs[-1]["cycles"] = int(match["cycles"])
                    runs[-1]["done_pair"] = int(match["done_pair"])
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
    return {"runs": runs, "records": records, "stream": stream, "figure": figure}


# VERDICT: MBIST RUNS
def judge(runs, figure):
    problems = []
    if figure is None:
        problems.append("the MBIST run has no FIGURE mbist_cycles line")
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
    elif figure is not None and abs(measured[0] - figure) > 2:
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


# VERDICT: MBIST IN TRAFFIC
# Every record that leaves after MBIST_DONE comes from a group that started after the run, so it
# must equal the reference model's record for that group with the station starting from defaults.
def judge_traffic(log, case):
    problems = []
    runs = log["runs"]
    if len(runs) != 1 or runs[0]["control"] & INJECT:
        return None, [f"the mid-traffic run holds {len(runs)} MBIST starts, expected one clean start"]
    item = runs[0]
    if item["cycles"] is None:
        problems.append("the mid-traffic MBIST run has no measured length")
    elif item["cycles"] > CYCLE_LIMIT:
        problems.append(f"the mid-traffic MBIST run took {item['cycles']} cycles, more than {CYCLE_LIMIT}")
    if item["fails"] != [0]:
        problems.append("the mid-traffic MBIST run reads MBIST_FAIL as "
                        + (", ".join(f"0x{value:03x}" for value in item["fails"]) or "nothing"))
    if log["stream"] is None:
        problems.append("the mid-traffic log does not give the length of the ADC stream")
    if problems:
        return None, problems

    before = [record for record, pair in log["records"] if pair <= item["start_pair"]]
    during = [record for record, pair in log["records"] if item["start_pair"] < pair <= item["done_pair"]]
    after = [record for record, pair in log["records"] if pair > item["done_pair"]]
    try:
        expected, unsure = mbist_traffic.expected_after(case, log["stream"], item["start_pair"], item["done_pair"])
    except (OSError, ValueError) as error:
        return None, [f"the reference model cannot run {case}: {error}"]
    if unsure:
        problems.append(f"{len(unsure)} groups start within {mbist_traffic.MARGIN_SAMPLES} sample of the MBIST "
                        f"entry or exit (station {unsure[0][0]} at sample {unsure[0][1]}), so the model cannot "
                        f"tell whether they open")
    matched = 0
    for index, record in enumerate(after):
        if index >= len(expected):
            problems.append(f"record {index} after MBIST is extra: {mbist_traffic.describe(record)}")
            break
        if record != expected[index]:
            problems.append(f"record {index} after MBIST is {mbist_traffic.describe(record)}, "
                            f"the model expects {mbist_traffic.describe(expected[index])}")
            break
        matched += 1
    if len(after) < len(expected):
        problems.append(f"{len(after)} records after MBIST, the model expects {len(expected)}")
    stations = sorted({record >> 60 for record in after})
    if not after:
        problems.append("no record after MBIST")
    summary = {"start_pair": item["start_pair"], "done_pair": item["done_pair"], "cycles": item["cycles"],
               "fails": item["fails"][0], "before": len(before), "during": len(during), "after": len(after),
               "expected": len(expected), "matched": matched, "stations": stations, "stream": log["stream"],
               "first": after[:1]}
    return summary, problems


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


def block(mbist, traffic, verdicts, problems, source):
    runs, figure = mbist["runs"], mbist["figure"]
    lines = [BEGIN, "", f"Bench runs ``+test=mbist`` and ``+test=mbist_traffic`` {source}.",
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
    if traffic:
        lines += ["", "MBIST in mid-traffic (``tests/cases/workload``):", ""]
        rows = [
            ["START, end of frame", f"ADC pair {traffic['start_pair']} (decimated sample {traffic['start_pair'] // 10})"],
            ["MBIST_DONE", f"ADC pair {traffic['done_pair']}, {traffic['cycles']} cycles after START"],
            ["MBIST_FAIL", f"0x{traffic['fails']:03x}"],
            ["records before START, during the run", f"{traffic['before']}, {traffic['during']}"],
            ["records after MBIST_DONE", f"{traffic['after']} from stations "
                                         + ", ".join(str(station) for station in traffic["stations"])],
            ["equal to the model with MBIST", f"{traffic['matched']} of {traffic['expected']}"],
            ["first record after MBIST_DONE", mbist_traffic.describe(traffic["first"][0]) if traffic["first"] else "none"],
        ]
        lines += table(["Item", "Result"], rows)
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
    parser = argparse.ArgumentParser(description="Run the MBIST bench tests and record the per-macro results.")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--log", nargs=2, metavar=("MBIST_LOG", "TRAFFIC_LOG"),
                        help="read these logs of +test=mbist and +test=mbist_traffic instead of running the bench")
    parser.add_argument("--case", default=TRAFFIC_CASE, help="the case that +test=mbist_traffic plays")
    parser.add_argument("--work", default="build/mbist")
    parser.add_argument("--record", default="runs/mbist.rst")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    args = parser.parse_args()

    try:
        if args.log:
            logs, source = args.log, f"read from ``{args.log[0]}`` and ``{args.log[1]}``"
        else:
            logs = simulate(args.work, args.threads, args.netlist)
            source = f"simulated on the netlist ``{args.netlist}`` with no delays" if args.netlist else \
                "simulated on the RTL"
        mbist = read_log(logs[0])
        traffic_log = read_log(logs[1])
        verdicts, problems = judge(mbist["runs"], mbist["figure"])
        traffic, traffic_problems = judge_traffic(traffic_log, args.case)
        problems += traffic_problems
        lines = block(mbist, traffic, verdicts, problems, source)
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
    print(f"{len(mbist['runs'])} runs, every macro passes clean and reports its injected fault, "
          f"{traffic['matched']} records after MBIST in traffic equal the model; {args.record} updated")
    print("MBIST RECORD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
