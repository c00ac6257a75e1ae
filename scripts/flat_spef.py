#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_spef.py: top and partition parasitics joined into one SPEF
# ----------------------------------------------------------------------------

# The timer keeps one set of parasitics per corner, and each read_spef
# replaces the last one, so the levels are joined in a single file. A net
# that crosses a partition pin becomes one D_NET: the top's part and the
# partition's part meet at the pin node INSTANCE:PIN.

import argparse
import re
import sys
import tempfile

CAP_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
MAPPED = re.compile(r"^\*(\d+)(.*)$")


class SpefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_head(handle, path):
    """Header lines, units and name map up to *PORTS or the first net."""
    header = []
    names = {}
    units = {}
    line = handle.readline()
    while line and not line.startswith("*NAME_MAP"):
        if line.startswith(("*PORTS", "*D_NET")):
            return header, units, names, line
        header.append(line)
        words = line.split()
        if len(words) == 3 and words[0] in ("*C_UNIT", "*R_UNIT"):
            scale = CAP_UNITS if words[0] == "*C_UNIT" else RES_UNITS
            if words[2].upper() not in scale:
                raise SpefError(f"{path}: unit {line.strip()!r} not supported")
            units[words[0]] = float(words[1]) * scale[words[2].upper()]
        line = handle.readline()
    line = handle.readline()
    while line and not line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
        words = line.split(None, 1)
        if len(words) == 2:
            match = MAPPED.match(words[0])
            if not match:
                raise SpefError(f"{path}: name map line {line.strip()!r}")
            names[int(match.group(1))] = words[1].strip()
        line = handle.readline()
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in units:
            raise SpefError(f"{path}: no {key}")
    return header, units, names, line


def read_ports(handle, line):
    """Port names of the *PORTS section and the line after it."""
    ports = set()
    if line.startswith("*PORTS"):
        line = handle.readline()
        while line and not line.startswith("*D_NET"):
            words = line.split()
            if words and not words[0].startswith("*"):
                ports.add(words[0])
            line = handle.readline()
    return ports, line


def nets(handle, line, path):
    """Each D_NET as a list of lines, from *D_NET to *END."""
    while line:
        if line.startswith("*D_NET"):
            body = [line]
            line = handle.readline()
            while line and not line.startswith("*END"):
                body.append(line)
                line = handle.readline()
            if not line:
                raise SpefError(f"{path}: net {body[0].split()[1]} has no *END")
            yield body
        elif line.strip() and not line.startswith(("*POWER_NETS", "*GROUND_NETS", "//")):
            raise SpefError(f"{path}: unexpected line {line.strip()!r}")
        line = handle.readline()


def sections(body):
    """CONN, CAP and RES lines of one D_NET."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in body[1:]:
        key = line.split(None, 1)[0] if line.strip() else ""
        if key in parts or key == "*INDUC":
            current = key if key in parts else None
            continue
        if current and line.strip():
            parts[current].append(line.split())
    return parts


# ----------------------------------------------------------------------------
# Partition names in the top's name space
# ----------------------------------------------------------------------------

class Partition:
    def __init__(self, instance, path, offset, names, ports, cap_scale, res_scale):
        self.instance = instance
        self.path = path
        self.offset = offset
        self.names = names
        self.ports = ports
        self.cap_scale = cap_scale
        self.res_scale = res_scale

    def node(self, token):
        match = MAPPED.match(token)
        if match:
            return f"*{int(match.group(1)) + self.offset}{match.group(2)}"
        if token in self.ports:
            return f"{self.instance}:{token}"
        return f"{self.instance}/{token}"

    def scaled(self, value, scale):
        if scale == 1.0:
            return value
        return f"{float(value) * scale:.6g}"

    def convert(self, body):
        """Net name, total cap, port names and renamed CONN, CAP, RES rows."""
        words = body[0].split()
        if len(words) != 3:
            raise SpefError(f"{self.path}: {body[0].strip()!r}")
        parts = sections(body)
        ports = []
        conn = []
        for row in parts["*CONN"]:
            if row[0] == "*P":
                ports.append(row[1])
                conn.append(["*I", f"{self.instance}:{row[1]}"] + row[2:])
            elif row[0] == "*I":
                conn.append(["*I", self.node(row[1])] + row[2:])
            else:
                raise SpefError(f"{self.path}: connection {' '.join(row)!r}")
        caps = []
        for row in parts["*CAP"]:
            if len(row) not in (3, 4):
                raise SpefError(f"{self.path}: capacitance {' '.join(row)!r}")
            caps.append([self.node(token) for token in row[1:-1]] + [self.scaled(row[-1], self.cap_scale)])
        resistors = []
        for row in parts["*RES"]:
            if len(row) != 4:
                raise SpefError(f"{self.path}: resistance {' '.join(row)!r}")
            resistors.append([self.node(row[1]), self.node(row[2]), self.scaled(row[3], self.res_scale)])
        total = float(words[2]) * self.cap_scale
        return self.node(words[1]), total, ports, conn, caps, resistors


def write_net(out, name, total, conn, caps, resistors):
    check_nodes(name, caps, resistors)
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for row in conn:
        out.write(" ".join(row) + "\n")
    out.write("*CAP\n")
    for number, row in enumerate(caps, 1):
        out.write(f"{number} {' '.join(row)}\n")
    out.write("*RES\n")
    for number, row in enumerate(resistors, 1):
        out.write(f"{number} {' '.join(row)}\n")
    out.write("*END\n\n")


# ----------------------------------------------------------------------------
# Joining
# ----------------------------------------------------------------------------

def node_number(token, net):
    """Number of an internal node NET:NUMBER of the net, or None."""
    head, separator, number = token.rpartition(":")
    if separator and head == net and number.isdigit():
        return int(number)
    return None


def own_nodes(net, extra, caps, resistors):
    """Renaming of the partition net's internal nodes into the top net.

    The timer grounds a coupling capacitance only on a node that it finds on
    the net being read, so the partition's internal nodes of a joined net are
    numbered on as nodes of the top net, after the top's own nodes. Under the
    partition's name the coupling capacitance of the partition's part (0.216
    of 0.355 pF on a partition's clock pin) was left out."""
    last = 0
    for row in caps:
        for token in row[:-1]:
            last = max(last, node_number(token, net) or 0)
    for row in resistors:
        for token in row[:2]:
            last = max(last, node_number(token, net) or 0)

    def rename(token):
        number = node_number(token, extra)
        return token if number is None else f"{net}:{last + number}"
    return rename


def foreign(token, net):
    """True for an internal node NET:NUMBER of another net than the given one."""
    head, separator, number = token.rpartition(":")
    return bool(separator) and number.isdigit() and head != net


def check_nodes(net, caps, resistors):
    """The timer reads a capacitance only at a node of the net being read,
    and a resistance only between such nodes and the net's pins. Every
    resistance must stay within the net and every capacitance touch it."""
    for row in caps:
        if all(foreign(token, net) for token in row[:-1]):
            raise SpefError(f"net {net}: capacitance {' '.join(row)} touches no node of the net")
    for row in resistors:
        if foreign(row[0], net) or foreign(row[1], net):
            raise SpefError(f"net {net}: resistance {' '.join(row)} leaves the net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="SPEF of the top level")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.top) as handle:
            header, units, top_names, line = read_head(handle, args.top)
        offset = max(top_names, default=0)

        # Partition nets without a pin go straight to a spool file; nets on a
        # pin wait for the top net that they join.
        partitions = {}
        waiting = {}
        spool = tempfile.TemporaryFile("w+")
        for entry in args.partition:
            instance, separator, path = entry.partition("=")
            if not separator:
                raise SpefError(f"{entry}: expected INSTANCE=SPEF")
            with open(path) as handle:
                _, block_units, names, line = read_head(handle, path)
                ports, line = read_ports(handle, line)
                partition = Partition(instance, path, offset, names, ports,
                                      block_units["*C_UNIT"] / units["*C_UNIT"],
                                      block_units["*R_UNIT"] / units["*R_UNIT"])
                partitions[instance] = partition
                offset += max(names, default=0)
                for body in nets(handle, line, path):
                    name, total, pins, conn, caps, resistors = partition.convert(body)
                    if len(pins) > 1:
                        raise SpefError(f"{path}: net {name} reaches pins {', '.join(pins)}")
                    if pins:
                        waiting[(instance, pins[0])] = (name, total, conn, caps, resistors)
                    else:
                        write_net(spool, name, total, conn, caps, resistors)

        with open(args.top) as handle, open(args.out, "w") as out:
            _, _, _, line = read_head(handle, args.top)
            out.writelines(header)
            out.write("\n*NAME_MAP\n")
            for number in sorted(top_names):
                out.write(f"*{number} {top_names[number]}\n")
            for partition in partitions.values():
                for number in sorted(partition.names):
                    out.write(f"*{number + partition.offset} {partition.instance}/{partition.names[number]}\n")
            out.write("\n")

            if line.startswith("*PORTS"):
                out.write(line)
                line = handle.readline()
                while line and not line.startswith("*D_NET"):
                    out.write(line)
                    line = handle.readline()

            joined = 0
            for body in nets(handle, line, args.top):
                parts = sections(body)
                words = body[0].split()
                total = float(words[2])
                conn = parts["*CONN"]
                caps = [row[1:] for row in parts["*CAP"]]
                resistors = [row[1:] for row in parts["*RES"]]
                for row in list(conn):
                    instance, _, pin = row[1].rpartition(":")
                    match = MAPPED.match(instance)
                    if match:
                        instance = top_names.get(int(match.group(1)), instance)
                    if (instance, pin) not in waiting:
                        continue
                    extra_name, extra_total, extra_conn, extra_caps, extra_resistors = \
                        waiting.pop((instance, pin))
                    conn.remove(row)
                    conn.extend(row for row in extra_conn if row[1] != f"{instance}:{pin}")
                    rename = own_nodes(words[1], extra_name, caps, resistors)
                    caps.extend([rename(token) for token in row[:-1]] + row[-1:] for row in extra_caps)
                    resistors.extend([rename(row[0]), rename(row[1]), row[2]] for row in extra_resistors)
                    total += extra_total
                    joined += 1
                write_net(out, words[1], total, conn, caps, resistors)

            # A partition pin that no top net reaches keeps its own net.
            for name, total, conn, caps, resistors in waiting.values():
                write_net(out, name, total, conn, caps, resistors)

            spool.seek(0)
            for chunk in iter(lambda: spool.read(1 << 20), ""):
                out.write(chunk)
    except (OSError, SpefError) as error:
        print(f"flat_spef: {error}", file=sys.stderr)
        return 1

    print(f"flat_spef: {len(partitions)} partitions, {joined} nets joined at partition pins, "
          f"{len(waiting)} partition pins without a top net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
