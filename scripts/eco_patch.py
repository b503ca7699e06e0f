#!/usr/bin/env python3
"""Functional ECO patch

Compares the resynthesized netlist of a level with the routed netlist of its
start database and writes the patch as Tcl data for flow/eco/patch.tcl:
every register that only the new netlist has, the combinational fan-in of
its inputs down to registers and ports, and any new output port with its
cone. Registers keep their names through synthesis and layout, so a leaf
register of the cone is found in the start database by name. The patch's
own cells get new names.
"""

import argparse
import re
import sys
from collections import defaultdict


def log(message):
    print(f"eco patch: {message}", flush=True)


def fail(message):
    print(f"eco patch: FAIL {message}", flush=True)
    sys.exit(1)


# Read the output pins of every cell from the LEFs
def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def expand_bus(name, ranges):
    match = re.match(r"^\[(\d+):(\d+)\]$", ranges)
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Read a flat structural netlist: ports, instances and their pin nets
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        fail(f"{path} has no module {top}")
    body = module.group(1)
    statements = body.split(";")
    ports = {}
    instances = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*(.*)$", statement, flags=re.S)
        if declaration:
            kind, ranges, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = name.strip()
                bits = expand_bus(name, ranges) if ranges else [name]
                for bit in bits:
                    ports[bit] = kind
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        cell = re.match(r"^" + token + r"\s+" + token + r"\s*\((.*)\)$", statement, flags=re.S)
        if not cell:
            if statement.startswith("(") or statement.startswith("module"):
                continue
            fail(f"{path}: unread statement: {statement[:80]}")
        master, name, connections = cell.groups()
        name = database_name(name)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net == "":
                continue
            pins[pin] = database_name(net)
        instances[name] = (master, pins)
    return ports, instances


# An escaped Verilog name keeps its brackets in the database, escaped
def database_name(name):
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def is_sequential(master):
    return re.match(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)", master) is not None


# Registers on port paths: those whose D input the combinational logic
# reaches from an input port or a macro output, or whose output reaches an
# output port or a macro input. Scan ports and clocks are left out, since
# scan_en reaches every register's scan multiplexer and a clock is no data.
def port_registers(ports, instances, outputs, macros):
    def outside(port):
        return not re.match(r"^(scan_|clk$|ring_clk$)", port)

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    from_port = {}
    to_port = {}

    def reached_from(net):
        if net in from_port:
            return from_port[net]
        from_port[net] = False
        if net in ports:
            result = ports[net] == "input" and outside(net)
        elif net not in driver:
            result = False
        else:
            name, _ = driver[net]
            master, pins = instances[name]
            if master in macros:
                result = True
            elif is_sequential(master):
                result = False
            else:
                result = any(reached_from(n) for p, n in pins.items() if p not in outputs[master])
        from_port[net] = result
        return result

    def reaches(net):
        if net in to_port:
            return to_port[net]
        to_port[net] = False
        result = net in ports and ports[net] == "output" and outside(net)
        for name, pin in loads[net]:
            if result:
                break
            master, pins = instances[name]
            if master in macros:
                result = True
            elif not is_sequential(master):
                result = any(reaches(n) for p, n in pins.items() if p in outputs[master])
        to_port[net] = result
        return result

    found = set()
    for name, (master, pins) in instances.items():
        if not is_sequential(master) or master.startswith("ICG"):
            continue
        if ("D" in pins and reached_from(pins["D"])) or \
                any(reaches(n) for p, n in pins.items() if p in outputs[master]):
            found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="macros whose new pins the patch may use")
    parser.add_argument("--merge", nargs="*", default=[],
                        help="PORT=REGISTER: the port now reads its old value OR the register")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    new_ports, new_instances = read_netlist(args.new, args.top)
    old_ports, old_instances = read_netlist(args.old, args.top)
    log(f"new netlist {len(new_instances)} instances, start netlist {len(old_instances)} instances")
    macros = set(args.macro)
    new_port_registers = port_registers(new_ports, new_instances, outputs, macros)

    # Drivers and loads of every net of the new netlist
    driver = {}
    clock_loads = defaultdict(list)
    for port, kind in new_ports.items():
        if kind == "input":
            driver[port] = ("port", port, None)
    for name, (master, pins) in new_instances.items():
        if master not in outputs:
            fail(f"no LEF for cell {master} of {name}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = ("inst", name, pin)
            elif pin == "CLK":
                clock_loads[net].append(name)

    # Registers that only the new netlist has, and none that it lost
    new_registers = sorted(n for n, (m, _) in new_instances.items() if is_sequential(m) and n not in old_instances)
    lost = sorted(n for n, (m, _) in old_instances.items() if is_sequential(m) and n not in new_instances)
    if lost:
        fail(f"{len(lost)} registers of the start netlist are not in the new one, first {lost[0]}")
    added_ports = sorted(p for p in new_ports if p not in old_ports)
    removed_ports = sorted(p for p in old_ports if p not in new_ports)
    if removed_ports:
        fail(f"ports removed: {removed_ports}")
    log(f"{len(new_registers)} new registers, {len(added_ports)} new ports")

    # Copy the fan-in of every new register input and new output
    copied = {}
    new_nets = {}
    macro_pins = []
    counter = [0]

    def new_net_for(net):
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        return new_nets[net]

    def leaf(net):
        """Name of the database net that carries this new-netlist net."""
        if net not in driver:
            fail(f"net {net} of the new netlist has no driver")
        kind, name, pin = driver[net]
        if kind == "port":
            if name not in old_ports:
                fail(f"new input port {name} is not handled")
            return ("port", name)
        master = new_instances[name][0]
        if master in args.macro:
            if name not in old_instances:
                fail(f"macro {name} is not in the start netlist")
            old_pins = old_instances[name][1]
            if pin in old_pins:
                return ("old", old_pins[pin])
            macro_pins.append((name, pin, new_net_for(net)))
            return ("new", new_net_for(net))
        if is_sequential(master):
            if name in old_instances:
                old_pins = old_instances[name][1]
                if pin not in old_pins:
                    fail(f"register {name} has no pin {pin} in the start netlist")
                return ("old", old_pins[pin])
            return ("new", new_net_for(net))
        if name not in copied:
            counter[0] += 1
            copied[name] = f"{args.prefix}{counter[0]}"
            for input_pin, input_net in new_instances[name][1].items():
                if input_pin in outputs[master]:
                    continue
                leaf(input_net)
        return ("new", new_net_for(net))

    for name in new_registers:
        master, pins = new_instances[name]
        for pin, net in pins.items():
            if pin in outputs[master] or pin == "CLK":
                continue
            leaf(net)
    for port in added_ports:
        if new_ports[port] != "output":
            fail(f"new port {port} is not an output")
        leaf(port)

    # Write the patch
    cells = []
    connections = []
    for name, new_name in sorted(copied.items(), key=lambda item: int(item[1][len(args.prefix):])):
        master, pins = new_instances[name]
        cells.append((new_name, master, name))
        for pin, net in pins.items():
            if pin in outputs[master]:
                connections.append((new_name, pin, "new", new_net_for(net)))
            else:
                connections.append((new_name, pin, *leaf(net)))
    for inst, pin, net in sorted(set(macro_pins)):
        connections.append((inst, pin, "new", net))
    new_registers_set = set(new_registers)
    clocks = []
    for name in new_registers:
        master, pins = new_instances[name]
        cells.append((name, master, name))
        for pin, net in pins.items():
            if pin == "CLK":
                source = driver.get(net)
                if source and source[0] == "inst" and source[1] in new_registers_set:
                    # behind a new clock gate
                    connections.append((name, pin, "new", new_net_for(net)))
                    continue
                siblings = [load for load in clock_loads[net]
                            if load in old_instances and not old_instances[load][0].startswith("ICG")]
                if not siblings:
                    fail(f"register {name}: no existing register shares its clock")
                # A register on a port path must take its clock near the
                # mean arrival, which sign-off's port skew counts from; the
                # layout chooses its leaf by the start's clock arrivals.
                port = name in new_port_registers
                if port:
                    log(f"register {name} is on a port path, {len(siblings)} siblings")
                clocks.append((name, siblings, port))
            elif pin in outputs[master]:
                connections.append((name, pin, "new", new_net_for(net)))
            else:
                connections.append((name, pin, *leaf(net)))
    ports = []
    for port in added_ports:
        ports.append((port, leaf(port)))

    # A port that the new registers reach must be one of the listed merges
    merges = {}
    for item in args.merge:
        port, register = item.split("=", 1)
        if port not in old_ports or old_ports[port] != "output":
            fail(f"merge {item}: {port} is no output of the start netlist")
        if register not in new_registers:
            fail(f"merge {item}: {register} is no new register")
        master, pins = new_instances[register]
        merges[port] = leaf(pins["QN"]) if "QN" in pins else fail(f"merge {item}: register has no QN")

    def reaches_new(net, seen):
        if net in seen or net not in driver:
            return False
        seen.add(net)
        kind, name, pin = driver[net]
        if kind == "port":
            return False
        master, pins = new_instances[name]
        if is_sequential(master) or master in args.macro:
            return name in new_registers_set
        return any(reaches_new(n, seen) for p, n in pins.items() if p not in outputs[master])

    new_registers_set = set(new_registers)
    for port, kind in sorted(old_ports.items()):
        if kind == "output" and reaches_new(port, set()) and port not in merges:
            fail(f"output {port} now reads a new register; list it with --merge")

    def quote(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from\n")
        out.write(f"# {args.new} and {args.old}\n")
        out.write("set eco_nets {\n")
        for net in sorted(new_nets.values(), key=lambda n: int(n.rsplit("_", 1)[1])):
            out.write(f"  {quote(net)}\n")
        out.write("}\nset eco_cells {\n")
        for new_name, master, source in cells:
            out.write(f"  {{{quote(new_name)} {master} {quote(source)}}}\n")
        out.write("}\nset eco_connections {\n")
        for inst, pin, kind, net in connections:
            out.write(f"  {{{quote(inst)} {pin} {kind} {quote(net)}}}\n")
        out.write("}\nset eco_clocks {\n")
        for inst, siblings, port in clocks:
            out.write(f"  {{{quote(inst)} {{{' '.join(quote(s) for s in siblings)}}} {int(port)}}}\n")
        out.write("}\nset eco_ports {\n")
        for port, (kind, net) in ports:
            out.write(f"  {{{quote(port)} output {kind} {quote(net)}}}\n")
        out.write("}\nset eco_merges {\n")
        for port, (kind, net) in sorted(merges.items()):
            out.write(f"  {{{quote(port)} {kind} {quote(net)}}}\n")
        out.write("}\n")
    combinational = len(copied)
    log(f"{combinational} combinational cells and {len(new_registers)} registers to add, "
        f"{len(new_nets)} new nets, {len(ports)} new ports -> {args.out}")
    by_master = defaultdict(int)
    for _, master, _ in cells:
        by_master[master] += 1
    for master, count in sorted(by_master.items(), key=lambda item: -item[1])[:12]:
        log(f"  {count:5d} {master}")


if __name__ == "__main__":
    main()
