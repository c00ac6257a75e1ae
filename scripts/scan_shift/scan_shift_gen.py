# ----------------------------------------------------------------------------
# scan_shift_gen.py: scan shift bench sources from netlist and chains
# ----------------------------------------------------------------------------

import re
from pathlib import Path

PARTITION = "fdc_branch"
HEADER    = ["chain", "group", "through", "flops", "first", "last"]
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;")
PIN       = re.compile(r"\.(\w+)\(\s*((?:\\\S+|[^()\s])*)\s*\)")


class GenError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------

def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise GenError(f"chain list {path} is missing")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split() != HEADER:
        raise GenError(f"{path}: header is not '{' '.join(HEADER)}'")

    chains = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[3].isdigit():
            raise GenError(f"{path}:{number}: unparsed line '{line.strip()}'")
        chain, group, through, flops, first, last = fields
        chains.append({"chain": int(chain), "group": group, "through": through,
                       "flops": int(flops), "first": first, "last": last})

    if not chains:
        raise GenError(f"{path}: no chains listed")
    if [entry["chain"] for entry in chains] != list(range(len(chains))):
        raise GenError(f"{path}: chains are not numbered 0 to {len(chains) - 1} in order")
    return chains


def chain_lengths(chains, partition_chains):
    """Add the partition's own chain to every top segment that runs through it."""
    for entry in chains:
        entry["length"] = entry["flops"]
        if entry["through"] == "-":
            continue
        match = re.fullmatch(r"(\w+)/scan_in\[(\d+)\]", entry["through"])
        if not match:
            raise GenError(f"chain {entry['chain']}: unparsed partition pin '{entry['through']}'")
        if partition_chains is None:
            raise GenError(f"chain {entry['chain']} runs through {entry['through']} "
                           f"but no partition chain list is given")
        inner = int(match.group(2))
        if inner >= len(partition_chains):
            raise GenError(f"chain {entry['chain']}: partition has no chain {inner}")
        entry["instance"] = match.group(1)
        entry["length"] += partition_chains[inner]["flops"]
    return chains


# ----------------------------------------------------------------------------
# Netlist ports and instances
# ----------------------------------------------------------------------------

def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise GenError(f"netlist {path} is missing")
    return path.read_text()


def module_ports(text):
    match = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not match:
        raise GenError("netlist has no module")
    name = match.group(1)
    ports = {}
    for line in text[match.end():].splitlines():
        if line.strip().startswith(("wire", "assign", "endmodule")):
            break
        port = PORT_LINE.match(line)
        if port:
            direction, msb, lsb, port_name = port.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            ports[port_name] = (direction, width)
    if not ports:
        raise GenError(f"module {name} declares no ports")
    return name, ports


def statements(text):
    """Yield (start, end, body) of every instance statement of the netlist."""
    start = None
    offset = 0
    for line in text.splitlines(keepends=True):
        if start is None and re.match(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(", line) \
                and not line.lstrip().startswith("module"):
            start = offset
        offset += len(line)
        if start is not None and line.rstrip().endswith(");"):
            yield start, offset, text[start:offset]
            start = None


def instance_of(body):
    fields = body.split()
    return fields[0], fields[1]


def list_name(name):
    """Netlist form of an instance name as the chain list writes it."""
    plain = name.replace("\\", "")
    return "\\" + plain if re.search(r"[^\w]", plain) else plain


def check_ends(text, chains, path):
    names = {instance_of(body)[1] for _, _, body in statements(text)}
    for entry in chains:
        for end in ("first", "last"):
            if list_name(entry[end]) not in names:
                raise GenError(f"chain {entry['chain']}: {end} flop {entry[end]} "
                               f"is not in {path}")


# ----------------------------------------------------------------------------
# Bench wrapper
# ----------------------------------------------------------------------------

def write_wrapper(path, module, ports, chains):
    clock = "scan_clk" if "scan_clk" in ports else "clk"
    for needed in (clock, "test_mode", "scan_en", "scan_in", "scan_out"):
        if needed not in ports:
            raise GenError(f"module {module} has no port {needed}")
    for needed in ("scan_in", "scan_out"):
        if ports[needed][1] != len(chains):
            raise GenError(f"{needed} of {module} is {ports[needed][1]} bits wide, "
                           f"the chain list has {len(chains)} chains")

    column = max(len(name) for name in ports)
    connections = []
    for name, (direction, width) in ports.items():
        if direction != "input":
            signal = "scan_out" if name == "scan_out" else ""
        elif name == clock:
            signal = "clock"
        elif name in ("test_mode", "scan_en", "scan_in"):
            signal = name
        elif re.fullmatch(r"rst\w*_n", name):
            signal = "reset_n"
        else:
            signal = f"{width}'d0"
        connections.append(f"    .{name:<{column}} ({signal})")

    lines = [
        "// " + "-" * 76,
        f"// {path.name}: {module} in scan shift, written by scan_shift_gen.py",
        "// " + "-" * 76,
        "",
        "module scan_shift_dut (",
        "  input  logic              clock,",
        "  input  logic              test_mode,",
        "  input  logic              scan_en,",
        "  input  logic              reset_n,",
        f"  input  logic [{len(chains) - 1}:0]        scan_in,",
        f"  output logic [{len(chains) - 1}:0]        scan_out",
        ");",
        "",
        f"  {module} u_dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def write_chain_table(path, level, chains, reset_phases):
    lengths = ", ".join(str(entry["length"]) for entry in chains)
    labels  = ", ".join(f'"{entry["group"]} {entry["through"]}"' for entry in chains)
    phases  = ", ".join(str(phase) for phase in reset_phases)
    lines = [
        "// " + "-" * 76,
        f"// {path.name}: {level} chain lengths, written by scan_shift_gen.py",
        "// " + "-" * 76,
        "",
        f"localparam int    CHAINS               = {len(chains)};",
        f"localparam int    LONGEST              = {max(entry['length'] for entry in chains)};",
        f"localparam int    LENGTH [CHAINS]      = '{{{lengths}}};",
        f"localparam string LABEL [CHAINS]       = '{{{labels}}};",
        f"localparam int    PHASES               = {len(reset_phases)};",
        f"localparam bit    RESET_PORT [PHASES]  = '{{{phases}}};",
        "",
    ]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

def pin_nets(body):
    return {pin: net for pin, net in PIN.findall(body)}


def replace_pin(body, pin, net):
    # An escaped name ends at white space, so one is kept before the ')'.
    net = net + " " if net.startswith("\\") else net
    return PIN.sub(lambda m: f".{pin}({net})" if m.group(1) == pin else m.group(0), body)


def break_netlist(text, flop_name, mode):
    """Open the scan input of one flop, or let it bypass the flop before it."""
    target = list_name(flop_name)
    found = None
    for start, end, body in statements(text):
        if instance_of(body)[1] == target:
            found = (start, end, body)
            break
    if found is None:
        raise GenError(f"flop {target} is not in the netlist")
    start, end, body = found
    scan_net = pin_nets(body).get("SCD")
    if not scan_net:
        raise GenError(f"flop {target} has no connected SCD pin")

    if mode == "open":
        return text[:start] + replace_pin(body, "SCD", "") + text[end:], \
            f"SCD of {target} disconnected from {scan_net}"

    # Walk back through buffers to the flop that feeds the scan input, then
    # take that flop's own scan input, so the chain is one flop shorter.
    drivers = {}
    for _, _, other in statements(text):
        cell, name = instance_of(other)
        nets = pin_nets(other)
        for pin in ("Q", "X"):
            if pin in nets:
                drivers[nets[pin]] = (cell, name, nets)
    net = scan_net
    while True:
        if net not in drivers:
            raise GenError(f"net {net} before {target} has no cell driver")
        cell, name, nets = drivers[net]
        if "SCD" in nets:
            break
        if not re.match(r"sg13g2_(buf|dlygate)", cell) or "A" not in nets:
            raise GenError(f"scan path before {target} passes {cell} {name}")
        net = nets["A"]
    return text[:start] + replace_pin(body, "SCD", nets["SCD"]) + text[end:], \
        f"SCD of {target} moved from {scan_net} to {nets['SCD']}, bypassing {name}"
