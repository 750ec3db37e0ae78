#!/usr/bin/env python3

import argparse
import copy
import csv
import random
import sys

import eco4_logic
import eco4_table
from eco4_table import centroid, distance

RESET_SYNC = eco4_table.RESET_SYNC
APB_RESET_SYNC = eco4_table.APB_RESET_SYNC
REQ_STAGES = ["u_apb.u_req_sync.stage1", "u_apb.u_req_sync.stage2"]
ACK = "u_apb.xfer_ack"
HOLD = [f"u_apb.core_hold[{bit}]" for bit in range(32)]

# existing nets by function
SIGNALS = {
    "rst_n": ([RESET_SYNC], ["test_mode", "rst_n"], lambda v: not eco4_table.core_reset(v)),
    "rst": ([RESET_SYNC], ["test_mode", "rst_n"], lambda v: eco4_table.core_reset(v)),
    "prst_n": ([APB_RESET_SYNC], ["test_mode", "presetn"], lambda v: not eco4_table.apb_reset(v)),
    "presetn": ([], ["presetn"], lambda v: v["presetn"]),
}

# the new cells, all in one cluster beside the request synchronizer
# apb_running passes two flip-flops; the second holds apb_in_reset, whose inverse is its QN
GATES = [
    ("and", {"A": "presetn", "B": "prst_n", "Y": "eco5_apb_running"}),
    ("ff0", {"CLK": "leaf:clk", "D": "eco5_apb_running", "QN": "eco5_running_sync_n"}),
    ("ff1", {"CLK": "leaf:clk", "D": "eco5_running_sync_n", "QN": "eco5_apb_in_reset_n"}),
    ("inv0", {"A": "eco5_apb_in_reset_n", "Y": "eco5_apb_in_reset"}),
    ("inv1", {"Y": "eco5_one"}),
    ("aoi22", {"A1": "ack_n", "A2": "rst", "B1": "req_sync_n", "B2": "req_sync_n", "Y": "eco5_ack_d"}),
]

REASONS = {
    "and": "apb_running: presetn high and prst low",
    "ff0": "apb_running_sync: first stage of the APB reset level in the clk domain",
    "ff1": "apb_in_reset: second stage, holding the inverse",
    "inv0": "apb_in_reset for the request synchronizer's second stage",
    "inv1": "logic one for the pins of core_hold's next value that leave the reset's complement",
    "aoi22": "xfer_ack's next value: the synchronized request, held low only while a core reset finds it low",
}


def reach_registers(netlist, functions, net, limit=4000):
    """Registers and ports that a net reaches through logic."""
    found, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            raise ValueError(f"fan-out of {net} larger than {limit} nets")
        if current not in netlist.loads and current in netlist.ports:
            continue
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            if eco4_logic.is_sequential(master):
                found.add(name)
                continue
            outputs = [n for p, n in pins.items() if p in functions.get(master, {})]
            if not outputs:
                found.add(name)
            stack.extend(outputs)
    return found


def cone_gates(netlist, net, depth):
    gates, pending = [], [(net, 0)]
    while pending:
        current, level = pending.pop()
        if current not in netlist.driver or level > depth:
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.cells[name]
        if eco4_logic.is_sequential(master) or name in gates:
            continue
        gates.append(name)
        pending.extend((n, level + 1) for p, n in pins.items() if p != pin)
    return gates


def tree_nets(block, signal):
    """Every net that computes a signal, found forward of its registers and ports through logic whose
    support stays within theirs."""
    registers, ports, reference = SIGNALS[signal]
    netlist = block.netlist
    names = {(block.register(r), "QN"): (r, True) for r in registers}
    names.update({("port", p): (p, False) for p in ports})
    front = [netlist.cells[block.register(r)][1]["QN"] for r in registers] + list(ports)
    seen = set(front)
    while front:
        net = front.pop()
        for name, _ in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if eco4_logic.is_sequential(master):
                continue
            for pin, out in pins.items():
                if pin not in block.functions.get(master, {}) or out in seen:
                    continue
                try:
                    inside = block.cone.support(out) <= set(names)
                except ValueError:
                    inside = False
                if inside:
                    seen.add(out)
                    front.append(out)
    found = []
    for net in sorted(seen):
        equal, note = block.cone.matches(net, reference, names)
        if equal:
            found.append((net, note))
    if not found:
        sys.exit(f"eco5_table: no net of the layout computes {signal}")
    return found


def leaves_from_root(block, port):
    """Leaf nets of a clock port's ungated tree that drive flip-flops, with their sinks' centroid."""
    pending, leaves = [port], {}
    while pending:
        net = pending.pop()
        sinks = []
        for name, pin in block.netlist.loads.get(net, []):
            master, pins = block.netlist.cells[name]
            if master.startswith(("BUF", "HB")):
                pending.append(pins["Y"])
            elif pin == "CLK" and master.startswith(("SDF", "DFF")):
                sinks.append(block.position(name))
        if sinks:
            leaves[net] = centroid(sinks)
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used", required=True, help="the earlier ECO's table")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    block = eco4_table.Block(args)
    netlist, functions = block.netlist, block.functions
    report = []
    eco4_table.SIGNALS.update(SIGNALS)

    def q(register):
        return netlist.cells[block.register(register)][1]["QN"]

    # the cluster: nearest free one to the request synchronizer and the acknowledge
    used = set()
    with open(args.used) as handle:
        used = {row["instance"].split("_")[1] for row in csv.DictReader(handle) if row["instance"].startswith("spare_")}
    clusters = {}
    for name, row in block.spares.items():
        clusters.setdefault(name.split("_")[1], []).append((float(row["x_um"]), float(row["y_um"])))
    anchor = centroid([block.position(block.register(r)) for r in REQ_STAGES + [ACK]])
    free = [c for c in clusters if c not in used]
    cluster = min(free, key=lambda c: (distance(centroid(clusters[c]), anchor), int(c)))
    here = centroid(clusters[cluster])
    report.append(f"cluster {cluster} at ({here[0]:.1f}, {here[1]:.1f}) um, {distance(here, anchor):.1f} um from "
                  f"the request synchronizer; clusters of the earlier ECO left out: {' '.join(sorted(used, key=int))}")

    # existing nets
    family = {}
    for signal in ("rst_n", "rst"):
        family[signal] = {net for net, _ in tree_nets(block, signal)}
        report.append(f"signal {signal}: {len(family[signal])} nets")

    def nearest(signal):
        found = tree_nets(block, signal)
        net, note = min(found, key=lambda item: (distance(block.net_position(item[0]), here), item[0]))
        report.append(f"signal {signal}: {net} ({note}; {len(found)} candidates)")
        return net

    known = {"presetn": nearest("presetn"), "prst_n": nearest("prst_n"), "rst": nearest("rst"),
             "ack_n": q(ACK), "req_sync_n": q(REQ_STAGES[1])}
    leaves = leaves_from_root(block, "clk")
    clock_leaf = min(leaves, key=lambda n: (distance(leaves[n], here), n))
    report.append(f"clock: {len(leaves)} leaf nets of clk's ungated tree, {clock_leaf} nearest the cluster")

    rows = []

    # new cells
    for cell, pins in GATES:
        instance = f"spare_{cluster}_{cell}"
        if instance not in block.spares:
            sys.exit(f"eco5_table: no spare {instance}")
        master, spare_pins = netlist.cells[instance]
        if not master.startswith(eco4_table.CELL_PINS[cell]):
            sys.exit(f"eco5_table: {instance} is {master}, not {eco4_table.CELL_PINS[cell]}")
        for pin, target in pins.items():
            if target == "leaf:clk":
                net, why = clock_leaf, "the clk leaf nearest the cluster"
            elif target.startswith("eco5_"):
                net, why = target, "new net"
            else:
                net, why = known[target], f"{target}, an existing net"
            rows.append({"instance": instance, "pin": pin, "from_net": spare_pins.get(pin, ""), "to_net": net,
                         "reason": f"{REASONS[cell]}; {pin} on {why}"})

    # existing pins: the request synchronizer leaves the core reset for apb_in_reset, the acknowledge
    # takes its new next value, and core_hold's next value loses the reset's complement where only
    # core_hold sees it; a pin on the reset itself stays, since the take already holds core_hold in reset,
    # and the check below shows the result
    moved = []
    for register in REQ_STAGES:
        instance = block.register(register)
        gate, _ = netlist.driver[netlist.cells[instance][1]["D"]]
        hits = [(pin, net) for pin, net in netlist.cells[gate][1].items()
                if net in family["rst_n"] or net in family["rst"]]
        if len(hits) != 1 or reach_registers(netlist, functions, netlist.cells[instance][1]["D"]) != {instance}:
            sys.exit(f"eco5_table: the next value of {register} is not one gate with one core reset pin")
        pin, net = hits[0]
        target = "eco5_apb_in_reset_n" if net in family["rst_n"] else "eco5_apb_in_reset"
        moved.append((gate, pin, net, target, f"{register} is cleared by apb_in_reset, not by the core reset"))
    ack = block.register(ACK)
    moved.append((ack, "D", netlist.cells[ack][1]["D"], "eco5_ack_d", "xfer_ack takes its new next value"))

    holds = {block.register(r) for r in HOLD}
    for register in HOLD:
        instance = block.register(register)
        for gate in cone_gates(netlist, netlist.cells[instance][1]["D"], 4):
            master, pins = netlist.cells[gate]
            out = [n for p, n in pins.items() if p in functions.get(master, {})][0]
            for pin, net in sorted(pins.items()):
                if pin in functions.get(master, {}):
                    continue
                if net not in family["rst_n"]:
                    continue
                if not reach_registers(netlist, functions, out) <= holds:
                    continue
                target = "eco5_one"
                item = (gate, pin, net, target, "core_hold keeps its value through a core reset")
                if item not in moved:
                    moved.append(item)
    for gate, pin, old, new, why in moved:
        rows.append({"instance": gate, "pin": pin, "from_net": old, "to_net": new, "reason": why})

    check(block, rows, report)

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["instance", "pin", "from_net", "to_net", "reason"],
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    report.append(f"table: {len(rows)} connections, {len(GATES)} spares in cluster {cluster}, "
                  f"{len(moved)} existing pins moved")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def check(block, rows, report, samples=3000):
    """The changed registers' next values, after the table, against the mended RTL on random leaf values."""
    old = block.netlist
    new = copy.deepcopy(old)
    for row in rows:
        master, pins = new.cells[row["instance"]]
        pins[row["pin"]] = row["to_net"]
    new.connect(block.functions)
    old_cone = eco4_logic.Cone(old, block.functions, limit=4000)
    new_cone = eco4_logic.Cone(new, block.functions, limit=4000)

    def reg(name):
        return old.register(name)

    cluster = rows[0]["instance"].split("_")[1]
    ff0, ff1 = f"spare_{cluster}_ff0", f"spare_{cluster}_ff1"
    targets = {name: reg(name) for name in REQ_STAGES + [ACK] + HOLD}
    leaves = set()
    for instance in list(targets.values()) + [ff0, ff1]:
        leaves |= new_cone.support(new.cells[instance][1]["D"])
        leaves |= old_cone.support(old.cells[instance][1]["D"])
    names = {(reg(RESET_SYNC), "QN"): RESET_SYNC, (reg(APB_RESET_SYNC), "QN"): APB_RESET_SYNC,
             ("port", "test_mode"): "test_mode", ("port", "rst_n"): "rst_n", ("port", "presetn"): "presetn"}
    generator = random.Random(1)
    for _ in range(samples):
        values = {leaf: generator.random() < 0.5 for leaf in leaves}
        signal = {text: (not values[leaf] if leaf[1] == "QN" else values[leaf])
                  for leaf, text in names.items() if leaf in values}
        signal.setdefault("test_mode", values.get(("port", "test_mode"), False))
        for key in ("rst_n", "presetn"):
            signal.setdefault(key, values.get(("port", key), False))
        for key in (RESET_SYNC, APB_RESET_SYNC):
            signal.setdefault(key, not values.get((reg(key), "QN"), True))
        rst = eco4_table.core_reset(signal)
        state = {r: not values.get((i, "QN"), True) for r, i in targets.items()}
        in_reset = not values.get((ff1, "QN"), True)
        running_sync = not values.get((ff0, "QN"), True)
        expected = {
            ff0: signal["presetn"] and not eco4_table.apb_reset(signal),
            ff1: not running_sync,
            targets[REQ_STAGES[0]]: not values[(reg("u_apb.xfer_req"), "QN")] and not in_reset,
            targets[REQ_STAGES[1]]: state[REQ_STAGES[0]] and not in_reset,
            targets[ACK]: state[REQ_STAGES[1]] and (state[ACK] or not rst),
        }
        for register in HOLD:
            instance = targets[register]
            expected[instance] = (state[register] if rst else
                                  old_cone.value(old.cells[instance][1]["D"], values))
        for instance, want in expected.items():
            got = new_cone.value(new.cells[instance][1]["D"], values)
            if got != want:
                sys.exit(f"eco5_table: the next value of {instance} differs from the mended RTL")
    report.append(f"check: next values of {len(expected)} registers equal the mended RTL on {samples} random "
                  f"assignments of {len(leaves)} leaves")


if __name__ == "__main__":
    main()
