"""Merge two SPEF files of one design into one.

    spef_merge.py BASE OVERLAY KEEP OUT

BASE is an extraction (OpenROAD's write_spef), OVERLAY an estimate of every net
(estimate_parasitics -spef_file). KEEP names one net a line. A net in KEEP that BASE holds comes
from BASE; every other net of OVERLAY comes from OVERLAY. OUT takes BASE's header and units, with
OVERLAY's values converted to them, and one name map for both.

BASE names nets and instances through its name map, OVERLAY by their names; the merged file keeps
both kinds of reference, which SPEF allows.

OpenSTA's read_spef drops every parasitic that the file does not name, so an extraction of the
nets that still have wires cannot be read over estimates of the others: the others would be timed
with no wire at all. The ECO steps read the merged file instead (flow/eco_lib.tcl, flow/eco_grt.tcl).
"""
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
TOKEN = re.compile(r"\*(\d+)")


def fail(message):
    print("spef_merge: " + message, file=sys.stderr)
    sys.exit(1)


def read(path):
    """Header lines, name map (index to name), nets (name to block lines), their order, the units
    and the port sections that follow the name map."""
    header, names, nets, order, ports = [], {}, {}, [], []
    units = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    part = "header"
    block = None
    for line in lines:
        if part == "header":
            if line.startswith("*NAME_MAP"):
                part = "map"
                continue
            if line.startswith("*D_NET"):
                part = "nets"
            else:
                match = re.match(r"\*(C|R)_UNIT\s+([0-9.eE+-]+)\s+(\S+)", line)
                if match:
                    if match.group(3) not in UNITS:
                        fail("%s: unknown unit %s" % (path, match.group(3)))
                    units[match.group(1)] = float(match.group(2)) * UNITS[match.group(3)]
                header.append(line)
                continue
        if part == "map":
            if line.startswith("*D_NET"):
                part = "nets"
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                part = "ports"
            elif line.strip():
                match = re.match(r"\*(\d+)\s+(\S+)$", line)
                if not match:
                    fail("%s: cannot read the name map line %r" % (path, line))
                names[match.group(1)] = match.group(2)
                continue
            else:
                continue
        if part == "ports":
            if line.startswith("*D_NET"):
                part = "nets"
            else:
                ports.append(line)
                continue
        if part == "nets":
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail("%s: cannot read %r" % (path, line))
                block = [line]
                if TOKEN.fullmatch(fields[1]):
                    name = names.get(fields[1][1:])
                    if name is None:
                        fail("%s: %s is not in the name map" % (path, fields[1]))
                else:
                    name = fields[1]
                nets[name] = block
                order.append(name)
            elif block is not None:
                block.append(line)
                if line.startswith("*END"):
                    block = None
            elif line.strip():
                fail("%s: line outside a net: %r" % (path, line))
    if "C" not in units or "R" not in units:
        fail("%s: no capacitance or resistance unit" % path)
    if not nets:
        fail("%s holds no net" % path)
    return header, names, nets, order, units, ports


def main():
    if len(sys.argv) != 5:
        fail("usage: spef_merge.py BASE OVERLAY KEEP OUT")
    base_path, overlay_path, keep_path, out_path = sys.argv[1:]
    header, base_names, base_nets, base_order, base_units, ports = read(base_path)
    _, overlay_names, overlay_nets, overlay_order, overlay_units, _ = read(overlay_path)
    try:
        keep = set(line.strip() for line in open(keep_path) if line.strip())
    except OSError as error:
        fail("cannot read %s: %s" % (keep_path, error))
    # Names in a SPEF escape brackets; the list may name them either way.
    plain = lambda name: name.replace("\\", "")
    keep = set(plain(name) for name in keep)
    index = {name: key for key, name in base_names.items()}
    next_index = max(int(key) for key in base_names) + 1
    added_names = []

    def base_token(match):
        nonlocal next_index
        name = overlay_names.get(match.group(1))
        if name is None:
            fail("%s: *%s is not in the name map" % (overlay_path, match.group(1)))
        if name not in index:
            index[name] = str(next_index)
            added_names.append((str(next_index), name))
            next_index += 1
        return "*" + index[name]

    c_scale = overlay_units["C"] / base_units["C"]
    r_scale = overlay_units["R"] / base_units["R"]

    def convert(lines):
        out = []
        section = None
        for line in lines:
            if line.startswith("*"):
                keyword = line.split()[0]
                if keyword in ("*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
                    out.append(line)
                    continue
            line = TOKEN.sub(base_token, line)
            fields = line.split()
            if fields and fields[0].startswith("*D_NET"):
                fields[2] = "%.6g" % (float(fields[2]) * c_scale)
                line = " ".join(fields)
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = "%.6g" % (float(fields[-1]) * c_scale)
                line = " ".join(fields)
            elif section == "*RES" and len(fields) == 4:
                fields[-1] = "%.6g" % (float(fields[-1]) * r_scale)
                line = " ".join(fields)
            out.append(line)
        return out

    blocks = []
    from_base = from_overlay = 0
    for name in base_order:
        if plain(name) in keep:
            blocks.append(base_nets[name])
            from_base += 1
    in_base = set(plain(name) for name in base_nets)
    for name in overlay_order:
        if plain(name) in keep and plain(name) in in_base:
            continue
        blocks.append(convert(overlay_nets[name]))
        from_overlay += 1
    with open(out_path, "w") as out:
        out.write("\n".join(header).rstrip("\n") + "\n\n*NAME_MAP\n")
        for key, name in sorted(base_names.items(), key=lambda item: int(item[0])):
            out.write("*%s %s\n" % (key, name))
        for key, name in added_names:
            out.write("*%s %s\n" % (key, name))
        out.write("\n")
        if ports:
            out.write("\n".join(ports).rstrip("\n") + "\n\n")
        for block in blocks:
            out.write("\n".join(block).rstrip("\n") + "\n\n")
    print("spef_merge: %d nets from %s, %d from %s" % (from_base, base_path, from_overlay, overlay_path))


if __name__ == "__main__":
    main()
