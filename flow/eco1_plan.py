#!/usr/bin/env python3
"""Plan a functional ECO: the logic of a new netlist that the routed database lacks."""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced liberty group")


def parse_cell(body):
    sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
    pins = {}
    for match in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
        clock = re.search(r"\n\s*clock\s*:\s*true", pin_body)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "clock": bool(clock),
        }
    return {"sequential": sequential, "pins": pins}


def pin_info(cell, pin):
    data = cell["pins"].get(pin)
    if data is None:
        data = cell["pins"][pin.split("[")[0]]
    return data


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function " + text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# structural verilog

def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bh][0-9a-fA-F]+|[().,;{}]", text)
    ports = {}
    instances = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout"):
            direction = token
            index += 1
            width = None
            if tokens[index].startswith("["):
                high, low = map(int, tokens[index][1:-1].split(":"))
                width = (high, low)
                index += 1
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index]
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            ports["%s[%d]" % (name, bit)] = direction
                    else:
                        ports[name] = direction
                index += 1
        elif token in ("module", "wire", "endmodule", "assign"):
            if token == "assign":
                raise ValueError("assign statements are not read: %s" % path)
            while index < len(tokens) and tokens[index] != ";" and token != "endmodule":
                index += 1
        elif index + 2 < len(tokens) and tokens[index + 2] == "(" and tokens[index + 1] not in "();,":
            master = token
            name = clean(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 2] != "(":
                        raise ValueError("unparsed connection of %s in %s" % (name, path))
                    if tokens[index + 3] == ")":
                        index += 4
                        continue
                    if tokens[index + 3] == "{":
                        end = tokens.index("}", index + 3)
                        bits = [clean(item) for item in tokens[index + 4:end] if item != ","]
                        for offset, net in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = net
                        index = end + 2
                        continue
                    pins[pin] = clean(tokens[index + 3])
                    if tokens[index + 4] != ")":
                        raise ValueError("unparsed connection of %s in %s" % (name, path))
                    index += 5
                else:
                    index += 1
            instances[name] = (master, pins)
        index += 1
    return ports, instances


def clean(name):
    return name[1:] if name.startswith("\\") else name


# random simulation

def anchor_value(key, seed):
    digest = hashlib.shake_256(("%s:%s" % (seed, key)).encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


def simulate(ports, instances, cells, seed):
    values = {}
    drivers = {}
    for port, direction in ports.items():
        if direction == "input":
            values[port] = anchor_value("port:" + port, seed)
    pending = []
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            raise ValueError("no liberty view of %s (%s)" % (master, name))
        outputs = [pin for pin in pins if pin_info(cell, pin)["direction"] == "output"]
        for pin in outputs:
            drivers[pins[pin]] = (name, pin)
        if cell["sequential"] or not outputs or any(pin_info(cell, pin)["function"] is None for pin in outputs):
            for pin in outputs:
                values[pins[pin]] = anchor_value(name + "/" + pin, seed)
        else:
            pending.append(name)

    trees = {}
    for master, cell in cells.items():
        for pin, data in cell["pins"].items():
            if data["direction"] == "output" and data["function"] is not None and not cell["sequential"]:
                trees[(master, pin)] = compile_function(data["function"])

    # topological order by repeated sweeps over gates whose inputs are known
    waiting = defaultdict(list)
    missing = {}
    ready = []
    for name in pending:
        master, pins = instances[name]
        inputs = [net for pin, net in pins.items() if pin_info(cells[master], pin)["direction"] == "input"]
        count = len(set(net for net in inputs if net not in values))
        missing[name] = count
        if count == 0:
            ready.append(name)
        for net in set(inputs):
            if net not in values:
                waiting[net].append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, pins = instances[name]
        local = {pin: values.get(net, 0) for pin, net in pins.items()
                 if pin_info(cells[master], pin)["direction"] == "input"}
        for pin, net in pins.items():
            if pin_info(cells[master], pin)["direction"] == "output":
                values[net] = evaluate(trees[(master, pin)], local)
                for user in waiting.pop(net, []):
                    missing[user] -= 1
                    if missing[user] == 0:
                        ready.append(user)
    if done != len(pending):
        stuck = [name for name in pending if missing[name] > 0][:5]
        raise ValueError("combinational loop or undriven input near %s" % stuck)
    return values, drivers


def compare_points(new, base, cells):
    """Pins whose values differ: register and clock gate data inputs, macro inputs and output ports."""
    new_ports, new_insts, new_values = new
    base_ports, base_insts, base_values = base
    changed = []
    for name, (master, pins) in sorted(new_insts.items()):
        cell = cells[master]
        if not cell["sequential"] and any(pin_info(cell, pin)["function"] is not None
                                          for pin in pins if pin_info(cell, pin)["direction"] == "output"):
            continue
        if name not in base_insts:
            raise ValueError("register, clock gate or macro %s is missing from the database" % name)
        base_pins = base_insts[name][1]
        for pin, net in pins.items():
            data = pin_info(cell, pin)
            if data["direction"] != "input" or data["clock"] or pin == "CLK":
                continue
            if pin not in base_pins:
                raise ValueError("%s/%s is missing from the database" % (name, pin))
            if new_values.get(net) != base_values.get(base_pins[pin]):
                changed.append((name, pin))
    for port, direction in sorted(new_ports.items()):
        if direction == "output" and new_values.get(port) != base_values.get(port):
            changed.append(("port", port))
    return changed


def clock_sources(ports, instances, cells):
    """The clock gate output or clock port behind each register clock pin, through buffers and inverters."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin_info(cells[master], pin)["direction"] == "output":
                drivers[net] = (name, master)
    sources = {}
    for name, (master, pins) in instances.items():
        if not cells[master]["sequential"] or "CLK" not in pins:
            continue
        net = pins["CLK"]
        polarity = 0
        for _ in range(200):
            if net not in drivers:
                break
            driver, driver_master = drivers[net]
            if cells[driver_master]["sequential"]:
                break
            driver_pins = instances[driver][1]
            inputs = [pin for pin in driver_pins if pin_info(cells[driver_master], pin)["direction"] == "input"]
            if len(inputs) != 1:
                break
            if driver_master.startswith("INV"):
                polarity ^= 1
            net = driver_pins[inputs[0]]
        source = drivers[net][0] if net in drivers else "port:" + net
        sources[name] = (source, polarity)
    return sources


def read_locations(def_path):
    locations = {}
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+\S+\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
            if line.startswith("END COMPONENTS"):
                break
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the RTL that the database was built from")
    parser.add_argument("--base", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--plan", required=True, help="Tcl plan for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Both netlists run with the same random values on every register, clock gate and macro output
    # and every input port. A register or clock gate input, macro input or output port whose value
    # differs is a changed point. Its cone in the new netlist is copied back to the first nets whose
    # values the database already holds. The proof is left to the equivalence checks.
    cells = read_liberty(args.lib)
    new_ports, new_insts = read_verilog(args.new)
    base_ports, base_insts = read_verilog(args.base)
    if new_ports != base_ports:
        raise SystemExit("eco1_plan: the netlists have different ports")
    new_values, new_drivers = simulate(new_ports, new_insts, cells, args.seed)
    base_values, base_drivers = simulate(base_ports, base_insts, cells, args.seed)

    # clock connections must already agree, since the ECO touches no clock pin
    new_clocks = clock_sources(new_ports, new_insts, cells)
    base_clocks = clock_sources(base_ports, base_insts, cells)
    clock_faults = [name for name in new_clocks if base_clocks.get(name) != new_clocks[name]]
    if clock_faults:
        raise SystemExit("eco1_plan: clock sources differ for %d registers, first %s: %s against %s"
                         % (len(clock_faults), clock_faults[0], new_clocks[clock_faults[0]],
                            base_clocks.get(clock_faults[0])))

    # Points where the database differs from its own RTL's netlist were made by the flow (scan chains,
    # test enables of clock gates) and stay as they are.
    old_ports, old_insts = read_verilog(args.old)
    old_values, _ = simulate(old_ports, old_insts, cells, args.seed)
    changed = compare_points((new_ports, new_insts, new_values), (old_ports, old_insts, old_values), cells)
    flow_made = set(compare_points((old_ports, old_insts, old_values), (base_ports, base_insts, base_values), cells))
    overlap = [point for point in changed if point in flow_made]
    if overlap:
        raise SystemExit("eco1_plan: %d changed points were also changed by the flow, first %s"
                         % (len(overlap), "/".join(overlap[0])))
    locations = read_locations(args.def_path)

    # database nets by value, ports last and nearest first
    by_value = defaultdict(list)
    port_nets = set(base_ports)
    for net, value in base_values.items():
        if net in base_drivers or net in base_ports:
            by_value[value].append(net)

    def net_location(net):
        driver = base_drivers.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        return None

    added = []
    new_nets = {}
    counter = [0]

    def rebuild(net, near):
        """A database net equal to the new netlist's net, copying its driver where none is."""
        value = new_values[net]
        candidates = by_value.get(value, [])
        if candidates:
            def cost(candidate):
                place = net_location(candidate)
                distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else 1e9
                return (candidate in port_nets, distance, candidate)
            return min(candidates, key=cost)
        if net in new_nets:
            return new_nets[net]
        if net not in new_drivers:
            raise SystemExit("eco1_plan: %s has no driver in the new netlist and no equal net in the database" % net)
        driver, out_pin = new_drivers[net]
        master, pins = new_insts[driver]
        if cells[master]["sequential"]:
            raise SystemExit("eco1_plan: register %s of the new netlist has no equal in the database" % driver)
        counter[0] += 1
        name = "%s_cell_%d" % (args.prefix, counter[0])
        net_name = "%s_net_%d" % (args.prefix, counter[0])
        new_nets[net] = net_name
        connections = {}
        for pin, pin_net in sorted(pins.items()):
            if pin_info(cells[master], pin)["direction"] == "output":
                connections[pin] = net_name if pin == out_pin else None
            else:
                connections[pin] = rebuild(pin_net, near)
        added.append((name, master, driver, connections, near))
        by_value[value].append(net_name)
        return net_name

    moves = []
    for inst, pin in changed:
        if inst == "port":
            near = None
            target = rebuild(pin, near)
            moves.append(("port", pin, target))
            continue
        near = locations.get(inst)
        target = rebuild(new_insts[inst][1][pin], near)
        moves.append((inst, pin, target))

    with open(args.plan, "w") as plan:
        plan.write("# generated by flow/eco1_plan.py from %s and %s\n" % (args.new, args.base))
        plan.write("set eco_cells {\n")
        for name, master, source, connections, near in added:
            pins = " ".join("{%s %s}" % (pin, "{}" if net is None else "{%s}" % net)
                            for pin, net in connections.items())
            plan.write("  {{%s} %s {%s} {%s}}\n" % (name, master, source, pins))
        plan.write("}\n")
        plan.write("set eco_moves {\n")
        for inst, pin, net in moves:
            plan.write("  {{%s} %s {%s}}\n" % (inst, pin, net))
        plan.write("}\n")

    with open(args.report, "w") as report:
        report.write("points that the flow changed and the ECO keeps: %d\n" % len(flow_made))
        report.write("changed points: %d\n" % len(changed))
        for inst, pin, net in moves:
            report.write("  %s/%s <- %s\n" % (inst, pin, net))
        report.write("cells copied from the new netlist: %d\n" % len(added))
        for name, master, source, connections, near in added:
            report.write("  %s %s (as %s) %s\n" % (name, master, source,
                                                   " ".join("%s=%s" % item for item in connections.items())))
    print("eco1_plan: %d changed points, %d cells to add" % (len(changed), len(added)))


if __name__ == "__main__":
    sys.exit(main())
