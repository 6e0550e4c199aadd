#!/usr/bin/env python3
"""Hold every functional SRAM input and every read-data register to 0.5 ns of setup slack."""

import argparse
import glob
import os
import re
import sys

TARGET_NS = 0.5
MACROS = 10
FUNCTIONAL_PINS = ("A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN", "A_BM", "A_DLY")
READ_PIN = "A_DOUT"
MACRO_PIN = re.compile(r"(.*\bu_macro)/(A_\w+?)(\[\d+\])?")

# CELLS THAT HOLD OR PASS A CONSTANT
TIE_CELLS = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
PASS_CELLS = (                  # cell, input, output, inverts
    (re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y", True),
    (re.compile(r"sg13g2_IOPadIn"), "pad", "p2c", False),
)
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
CASE_VALUES = {"0": 0, "1": 1, "zero": 0, "one": 1}
LOGIC_COMMANDS = {"set_logic_zero": 0, "set_logic_one": 1}


def label(instance):
    """bank3, wmem or tmem, from the macro's instance path."""
    if match := re.search(r"g_bank\[(\d+)\]", instance):
        return f"bank{match[1]}"
    if match := re.search(r"u_(wmem|tmem)_slice", instance):
        return match[1]
    return instance


def read_cases(fields):
    """Pins and ports that one set_case_analysis or set_logic_* line holds constant, or None if unreadable."""
    if fields[1] == "set_logic_dc":
        return {}
    if fields[1] == "set_case_analysis":
        if len(fields) != 4:
            return None
        value, objects = CASE_VALUES.get(fields[2]), fields[3]
    else:
        if len(fields) != 3:
            return None
        value, objects = LOGIC_COMMANDS[fields[1]], fields[2]

    held, kind = {}, None
    for word in objects.split():
        if match := re.fullmatch(r"(pins|ports):(.+)", word):
            kind, word = match[1], match[2]
        if kind is None:
            return None
        held[(kind, word)] = value
    return {key: value for key, value in held.items() if value is not None}


def read_facts(path):
    """Macro pins, setup slacks and constants of case analysis from sign-off's sta.tsv of one mode and corner."""
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} has no end line, so sign-off's timing run was cut short")

    pins, slacks, cases, worst = {}, [], {}, None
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
        elif fields[0] == "sdc" and len(fields) > 1 and fields[1] in ("set_case_analysis", "set_logic_dc", *LOGIC_COMMANDS):
            held = read_cases(fields)
            if held is None:
                raise ValueError(f"{path}:{number}: cannot read: {line}")
            cases.update(held)
    if worst is None:
        raise ValueError(f"{path} has no setup slacks (an early run writes none)")
    return pins, slacks, cases


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBoOdDhH][0-9a-fA-F_xXzZ]+)|(\d+)|//[^\n]*|/\*.*?\*/|(\S)", re.S)
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def bits(literal):
    """The bits of a sized literal, most significant first."""
    match = re.fullmatch(r"(\d+)'([bBoOdDhH])(\w+)", literal)
    if not match:
        raise ValueError(f"cannot read the unsized constant {literal}")
    width, base, digits = match.groups()
    value = int(digits.replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    return [(value >> bit) & 1 for bit in reversed(range(int(width)))]


class Netlist:
    """Cells, pin connections and drivers of a flat gate-level netlist."""

    def __init__(self, path):
        self.path = path
        self.cells = {}         # instance: cell
        self.connections = {}   # (instance, pin): net name or 0 or 1
        self.drivers = {}       # net: [(instance, pin)]
        self.assigned = {}      # net: net name or 0 or 1
        try:
            text = open(path, encoding="utf-8").read()
        except OSError as error:
            raise ValueError(f"cannot read {path}: {error.strerror}")
        modules = 0
        for statement in self.statements(text):
            while statement and statement[0] == ("word", "endmodule"):
                statement = statement[1:]
            if not statement:
                continue
            if statement[0] == ("word", "module"):
                modules += 1
            if statement[0][0] == "word" and statement[0][1] in DECLARATIONS:
                continue
            if statement[0] == ("word", "assign"):
                self.read_assign(statement)
            else:
                self.read_instance(statement)
        if modules != 1:
            raise ValueError(f"{path} holds {modules} modules, and only a flat netlist can be read")

    def statements(self, text):
        statement = []
        for match in TOKEN.finditer(text):
            if match[1] is not None:
                statement.append(("name", match[1]))
            elif match[2] is not None:
                statement.append(("word", match[2]))
            elif match[3] is not None:
                statement.append(("literal", match[3]))
            elif match[4] is not None:
                statement.append(("number", match[4]))
            elif match[5] is not None:
                if match[5] == ";":
                    yield statement
                    statement = []
                else:
                    statement.append(("mark", match[5]))
        if statement and statement != [("word", "endmodule")]:
            raise ValueError(f"{self.path} ends inside a statement")

    def fail(self, statement):
        shown = " ".join(value for _, value in statement[:12])
        raise ValueError(f"{self.path}: cannot read: {shown}")

    def expression(self, statement, position):
        """The nets of one connection, most significant first, and the position after it."""
        def net(position):
            kind, value = statement[position]
            if kind == "literal":
                return bits(value), position + 1
            if kind not in ("name", "word"):
                self.fail(statement)
            position += 1
            if kind == "word" and statement[position:position + 1] == [("mark", "[")]:
                tokens = statement[position:position + 5]
                if [token[0] for token in tokens[:3]] == ["mark", "number", "mark"] and tokens[2][1] == "]":
                    return [f"{value}[{tokens[1][1]}]"], position + 3
                if [token[1] for token in tokens[::2]] == ["[", ":", "]"] and tokens[1][0] == tokens[3][0] == "number":
                    high, low = int(tokens[1][1]), int(tokens[3][1])
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 5
                self.fail(statement)
            return [value], position

        if statement[position] == ("mark", "{"):
            nets, position = [], position + 1
            while True:
                more, position = net(position)
                nets += more
                if statement[position] == ("mark", "}"):
                    return nets, position + 1
                if statement[position] != ("mark", ","):
                    self.fail(statement)
                position += 1
        return net(position)

    def read_assign(self, statement):
        try:
            targets, position = self.expression(statement, 1)
            if statement[position] != ("mark", "="):
                self.fail(statement)
            sources, position = self.expression(statement, position + 1)
        except IndexError:
            self.fail(statement)
        if position != len(statement) or len(targets) != len(sources):
            self.fail(statement)
        self.assigned.update(zip(targets, sources))

    def read_instance(self, statement):
        if len(statement) < 4 or statement[0][0] != "word" or statement[1][0] not in ("word", "name") \
                or statement[2] != ("mark", "(") or statement[-1] != ("mark", ")"):
            self.fail(statement)
        cell, instance = statement[0][1], statement[1][1]
        self.cells[instance] = cell
        position = 3
        try:
            while position < len(statement) - 1:
                if statement[position] != ("mark", ".") or statement[position + 2] != ("mark", "("):
                    self.fail(statement)
                pin = statement[position + 1][1]
                position += 3
                if statement[position] == ("mark", ")"):
                    nets = []
                else:
                    nets, position = self.expression(statement, position)
                if statement[position] != ("mark", ")"):
                    self.fail(statement)
                position += 1
                if statement[position] == ("mark", ","):
                    position += 1
                if len(nets) == 1 and pin in OUTPUT_PINS and isinstance(nets[0], str):
                    self.drivers.setdefault(nets[0], []).append((instance, pin))
                if len(nets) == 1:
                    self.connections[(instance, pin)] = nets[0]
                for bit, name in enumerate(reversed(nets) if len(nets) > 1 else []):
                    self.connections[(instance, f"{pin}[{bit}]")] = name
        except IndexError:
            self.fail(statement)

    def net(self, instance, pin):
        """The net on one pin of an instance, or None when the pin is left open."""
        if (instance, pin) in self.connections:
            return self.connections[(instance, pin)]
        bus = pin.split("[")[0]
        if bus != pin and (instance, bus) in self.connections:
            raise ValueError(f"{self.path} joins {instance}/{bus} to one net name, so its bits cannot be told apart")
        return None


def constant(netlist, cases, instance, pin):
    """(value, source) when the pin is held constant, else (None, why it is not)."""
    inverted = 0
    for steps in range(100):
        if ("pins", f"{instance}/{pin}") in cases:
            return cases[("pins", f"{instance}/{pin}")] ^ inverted, "case analysis"
        net = netlist.net(instance, pin)
        if net is None:
            return None, "not connected"

        # Follow assignments to the net's driver
        followed = set()
        while isinstance(net, str) and net in netlist.assigned and ("ports", net) not in cases and net not in followed:
            followed.add(net)
            net = netlist.assigned[net]
        if isinstance(net, int):
            return net ^ inverted, "constant in netlist"
        if ("ports", net) in cases:
            return cases[("ports", net)] ^ inverted, "case analysis"
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"{len(drivers)} drivers on net {net}"
        instance, pin = drivers[0]
        cell = netlist.cells[instance]
        if ("pins", f"{instance}/{pin}") in cases:
            return cases[("pins", f"{instance}/{pin}")] ^ inverted, "case analysis"
        if TIE_CELLS.get(cell, ("",))[0] == pin:
            return TIE_CELLS[cell][1] ^ inverted, f"tie cell, {steps} {'stage' if steps == 1 else 'stages'}" if steps else "tie cell"

        # Step back through a buffer or inverter
        for pattern, source, output, inverts in PASS_CELLS:
            if pattern.fullmatch(cell) and pin == output:
                inverted ^= inverts
                pin = source
                break
        else:
            return None, f"driven by {cell} {instance}/{pin}"
    return None, f"more than 100 buffers in a row up to {instance}/{pin}"


def ranges(indices):
    """[63:0] or [22:16],[3] from bit numbers."""
    spans = []
    for index in sorted(indices, reverse=True):
        if spans and spans[-1][1] == index + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ",".join(f"[{high}]" if high == low else f"[{high}:{low}]" for high, low in spans)


def tied_summary(tied):
    """A_BM[63:0]=1 (tie cell), A_DLY=1 (tie cell) from {pin: (value, source)}."""
    groups = {}
    for pin, (value, source) in tied.items():
        match = MACRO_PIN.fullmatch(pin)
        groups.setdefault((match[2], value, source), []).append(int(match[3][1:-1]) if match[3] else None)
    parts = []
    for (group, value, source), indices in sorted(groups.items()):
        shown = ranges([index for index in indices if index is not None])
        parts.append(f"{group}{shown}={value} ({source})")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", default="build/signoff/icefisher", help="sign-off's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", help="default: the one slow_* corner of the mode")
    parser.add_argument("--netlist", help="default: the netlist that sign-off wrote from the timed layout")
    args = parser.parse_args()

    # SIGN-OFF TIMING FACTS AND NETLIST
    corners = [args.corner] if args.corner else \
        [os.path.basename(path) for path in glob.glob(os.path.join(args.signoff, "timing", args.mode, "slow_*"))]
    netlist_path = args.netlist or os.path.join(args.signoff, "layout", "final.v")
    try:
        if len(corners) != 1:
            raise ValueError(f"{args.signoff}/timing/{args.mode} has {len(corners)} slow corners, expected one")
        path = os.path.join(args.signoff, "timing", args.mode, corners[0], "sta.tsv")
        pins, slacks, cases = read_facts(path)
        netlist = Netlist(netlist_path)
        absent = sorted(instance for instance in pins if instance not in netlist.cells)
        if absent:
            raise ValueError(f"{netlist_path} has no instance {absent[0]}")
    except ValueError as error:
        print(f"sram_slack: {error}")
        print("SRAM SLACK FAIL")
        return 1

    # INPUTS AND READ PATHS
    endpoint = {end: slack for end, _, slack in slacks}
    failures = []
    rows = []
    ties = []
    for instance in sorted(pins, key=label):
        inputs = sorted(pin for group in FUNCTIONAL_PINS for pin in pins[instance].get(group, ()))
        missing_groups = [group for group in FUNCTIONAL_PINS if group not in pins[instance]]
        if missing_groups:
            failures.append(f"{label(instance)} lists no pin {', '.join(missing_groups)}")

        # An input without a timed path passes only when it is held constant.
        tied, untimed = {}, []
        for pin in inputs:
            if pin in endpoint:
                continue
            try:
                value, source = constant(netlist, cases, instance, pin.split("/")[-1])
            except ValueError as error:
                value, source = None, str(error)
            if value is None:
                untimed.append(f"{pin} is not timed and not tied: {source}")
            else:
                tied[pin] = (value, source)
        failures += untimed[:5]
        if len(untimed) > 5:
            failures.append(f"{len(untimed) - 5} more inputs of {label(instance)} are not timed")
        if tied:
            ties.append(f"tied in {label(instance)}: {tied_summary(tied)}")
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
        rows.append((label(instance), len(input_slacks), len(tied), len(inputs), worst_input, len(read_slacks), worst_read))
    if len(pins) != MACROS:
        failures.append(f"{path} lists {len(pins)} macros, expected {MACROS}")

    # RESULT
    print(f"setup slack in {args.mode} at {corners[0]}, from {path}, target {TARGET_NS} ns")
    print(f"constants from {netlist_path} and {len(cases)} pins and ports under case analysis")
    print(f"{'macro':<6} {'timed':>6} {'tied':>5} {'inputs':>7} {'worst input':>12} {'reads':>6} {'worst read':>11}  "
          f"worst read endpoint")
    for name, timed, tied_count, listed, worst_input, reads, worst_read in rows:
        shown_input = f"{worst_input[0]:.3f}" if worst_input else "-"
        shown_read = f"{worst_read[0]:.3f}" if worst_read else "-"
        print(f"{name:<6} {timed:>6} {tied_count:>5} {listed:>7} {shown_input:>12} {reads:>6} {shown_read:>11}  "
              f"{worst_read[1] if worst_read else '-'}")
    for line in ties:
        print(line)
    for message in failures[:30]:
        print(f"sram_slack: {message}")
    if len(failures) > 30:
        print(f"sram_slack: {len(failures) - 30} more")
    if failures:
        print("SRAM SLACK FAIL")
        return 1
    worst_input = min(row[4] for row in rows if row[4])
    worst_read = min(row[6] for row in rows)
    tied_total = sum(row[2] for row in rows)
    print(f"worst input {worst_input[0]:.3f} ns, worst read-data register {worst_read[0]:.3f} ns, "
          f"{tied_total} inputs tied, target {TARGET_NS} ns")
    print("SRAM SLACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
