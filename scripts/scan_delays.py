#!/usr/bin/env python3
import argparse
import re
import sys

# Icarus can read the SDF that OpenSTA writes only after the escaped names are rewritten, and then
# inserts its delays at a cost that grows with the design: hours for this chip. The delays are
# therefore built into a copy of the netlist instead, as inertial continuous assignments:
#   cell delay  output pin -> #(rise, fall) -> driven net
#   wire delay  driven net -> #(rise, fall) -> load pin
# A cell output with several arcs in the SDF takes the largest (late) or smallest (early) of them.
# Arcs from RESET_B and SET_B are left out, because both are held inactive while shifting.
CELL = re.compile(r'^ \(CELL\n  \(CELLTYPE "(\w+)"\)\n  \(INSTANCE ?(\S*)\)\n(.*?)^ \)$', re.M | re.S)
IOPATH = re.compile(r"^    \(IOPATH (\S+) (\S+) (\([^()]*\))(?: (\([^()]*\)))?\)$", re.M)
WIRE = re.compile(r"^    \(INTERCONNECT (\S+) (\S+) (\([^()]*\))(?: (\([^()]*\)))?\)$", re.M)
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) *\((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
HELD_INPUTS = {"RESET_B", "SET_B"}


class DelayError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def value(text, which):
    numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", text)]
    if not numbers:
        return None
    return min(numbers) if which == "min" else max(numbers)


def read_sdf(path, which):
    text = open(path, encoding="utf-8").read()
    cells, wires, skipped = {}, {}, 0
    for celltype, instance, body in CELL.findall(text):
        if not instance:
            for source, load, rise, fall in WIRE.findall(body):
                if "/" not in load:
                    continue
                name, pin = load.rsplit("/", 1)
                if "[" in pin:
                    skipped += 1
                    continue
                wires.setdefault(unescape(name), {})[pin] = (value(rise, which), value(fall or rise, which))
            continue
        if celltype.startswith("RM_"):
            continue
        outputs = {}
        for source, output, rise, fall in IOPATH.findall(body):
            if source in HELD_INPUTS:
                continue
            delays = outputs.setdefault(output, ([], []))
            for index, text_value in enumerate((rise, fall or rise)):
                number = value(text_value, which)
                if number is not None:
                    delays[index].append(number)
        pick = min if which == "min" else max
        cells[unescape(instance)] = {output: (pick(rises), pick(falls))
                                     for output, (rises, falls) in outputs.items() if rises and falls}
    if not cells:
        raise DelayError(f"{path} holds no cell delays")
    return cells, wires, skipped


def build(netlist, cells, wires):
    text = open(netlist, encoding="utf-8").read()
    declarations, assigns, used, found = [], [], set(), set()

    def instance(match):
        celltype, raw, body = match.groups()
        name = raw.strip()[1:] if raw.startswith("\\") else raw
        found.add(name)
        outputs = cells.get(name, {})
        loads = wires.get(name, {})
        if not outputs and not loads:
            return match[0]

        def connect(port):
            pin, net = port[1], port[2].strip()
            if not net or net.startswith("{"):
                return port[0]
            net_text = net + " " if net.startswith("\\") else net
            if pin in outputs:
                rise, fall = outputs[pin]
                wire = f"scan_cell_{len(declarations)}"
                declarations.append(f" wire {wire};")
                assigns.append(f" assign #({rise:.4f}, {fall:.4f}) {net_text} = {wire};")
                used.add((name, pin, "cell"))
                return f".{pin}({wire})"
            if pin in loads:
                rise, fall = loads[pin]
                wire = f"scan_wire_{len(declarations)}"
                declarations.append(f" wire {wire};")
                assigns.append(f" assign #({rise:.4f}, {fall:.4f}) {wire} = {net_text};")
                used.add((name, pin, "wire"))
                return f".{pin}({wire})"
            return port[0]

        return f" {celltype} {raw.strip()} ({CONNECTION.sub(connect, body)});"

    text = INSTANCE.sub(instance, text)
    # An output with arcs but no net (Q_N of most flops) has nothing to delay; a wire to a pin that
    # the netlist does not connect, or to a cell it lacks, means the SDF belongs to another netlist.
    missing = [f"{name}/{pin}" for name, pins in cells.items() for pin in pins if name not in found]
    missing += [f"{name}/{pin}" for name, pins in wires.items() for pin in pins if (name, pin, "wire") not in used]
    first = re.search(r"^ (sg13g2_|RM_)", text, re.M)
    end = text.rindex("endmodule")
    if first is None:
        raise DelayError(f"{netlist} holds no cells")
    text = "`timescale 1ns / 1ps\n" + text[:first.start()] + "\n".join(declarations) + "\n" \
        + text[first.start():end] + "\n".join(assigns) + "\n" + text[end:]
    cell_count = sum(1 for item in used if item[2] == "cell")
    return text, missing, cell_count, len(used) - cell_count


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the delays of an SDF built in.")
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("netlist_out")
    parser.add_argument("--delay", choices=("min", "max"), default="max",
                        help="the early (min) or late (max) value of every delay")
    args = parser.parse_args()

    try:
        cells, wires, skipped = read_sdf(args.sdf, args.delay)
        text, missing, cell_count, wire_count = build(args.netlist, cells, wires)
        if missing:
            raise DelayError(f"{len(missing)} delays of {args.sdf} name no pin of {args.netlist}, "
                             f"for example {missing[0]}")
        open(args.netlist_out, "w", encoding="utf-8").write(text)
    except OSError as error:
        print(f"scan delays: cannot read {error.filename}: {error.strerror}")
        return 1
    except DelayError as error:
        print(f"scan delays: {error}")
        return 1
    print(f"scan delays: {cell_count} cell outputs and {wire_count} wire delays ({args.delay}) built in, "
          f"{skipped} wires to macro bus pins left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
