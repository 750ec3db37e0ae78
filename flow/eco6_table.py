#!/usr/bin/env python3

import argparse
import copy
import csv
import random
import sys

import eco4_logic
import eco4_table
import eco5_table
from eco4_table import distance

RESET_SYNC = eco4_table.RESET_SYNC
APB_RESET_SYNC = eco4_table.APB_RESET_SYNC
REQ_STAGES = eco5_table.REQ_STAGES
ACK = eco5_table.ACK

SIGNALS = {
    "rst": ([RESET_SYNC], ["test_mode", "rst_n"], lambda v: eco4_table.core_reset(v)),
    "rst_n": ([RESET_SYNC], ["test_mode", "rst_n"], lambda v: not eco4_table.core_reset(v)),
}

# nets of release 1.6's ECO, by name
IN_RESET = "eco5_apb_in_reset"
IN_RESET_N = "eco5_apb_in_reset_n"
REQUEST_OFF = "eco6_request_off"
TAKE_HELD = "eco6_take_held"

REASONS = {
    "or": "request_off: no synchronized request, or apb_in_reset, so the take waits for the APB reset",
    "nand0": "take_held: the core reset or apb_in_reset, which hold off the acknowledge's rise",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used", required=True, help="release 1.6's table")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--leave-out", help="a new net whose existing-pin moves are left out, for the failing case")
    args = parser.parse_args()
    block = eco4_table.Block(args)
    netlist, functions = block.netlist, block.functions
    report = []
    eco4_table.SIGNALS.update(SIGNALS)
    eco5_table.SIGNALS.update(SIGNALS)

    # release 1.6's cluster and cells
    with open(args.used) as handle:
        used = list(csv.DictReader(handle))
    spare_rows = [row for row in used if row["instance"].startswith("spare_")]
    clusters = {row["instance"].split("_")[1] for row in spare_rows}
    if len(clusters) != 1:
        sys.exit(f"eco6_table: release 1.6's table uses {len(clusters)} clusters, not one")
    cluster = clusters.pop()
    used_cells = {row["instance"] for row in spare_rows}
    gate = f"spare_{cluster}_or"
    if gate not in block.spares:
        sys.exit(f"eco6_table: no spare {gate}")
    ack_gate = f"spare_{cluster}_aoi22"
    if ack_gate not in used_cells:
        sys.exit(f"eco6_table: release 1.6's table does not use {ack_gate}")
    tie = block.spares[gate]["tie_net"]
    report.append(f"cluster {cluster}: {gate} free, tie net {tie}; release 1.6's cells {' '.join(sorted(used_cells))}")
    for net in (IN_RESET, IN_RESET_N):
        if net not in netlist.driver:
            sys.exit(f"eco6_table: no net {net} in the layout")

    here = block.position(gate)

    def nearest(signal, place):
        found = eco5_table.tree_nets(block, signal)
        net, note = min(found, key=lambda item: (distance(block.net_position(item[0]), place), item[0]))
        report.append(f"signal {signal}: {net} ({note}; {len(found)} candidates)")
        return net

    rst_n = nearest("rst_n", here)
    rst_family = {net for net, _ in eco5_table.tree_nets(block, "rst")}
    request = netlist.cells[block.register(REQ_STAGES[1])][1]["QN"]

    rows = []
    cells = ((gate, {"A": (request, "the synchronized request's complement, an existing net"),
                     "B": (IN_RESET, "apb_in_reset, release 1.6's net"), "Y": (REQUEST_OFF, "new net")}, "or"),
             (f"spare_{cluster}_nand0", {"A": (rst_n, "rst_n, an existing net"),
                                         "B": (IN_RESET_N, "apb_in_reset's complement, release 1.6's net"),
                                         "Y": (TAKE_HELD, "new net")}, "nand0"))
    for instance, pins, kind in cells:
        if instance not in block.spares or instance in used_cells:
            sys.exit(f"eco6_table: {instance} is not a free spare")
        master, spare_pins = netlist.cells[instance]
        if not master.startswith(eco4_table.CELL_PINS[kind]):
            sys.exit(f"eco6_table: {instance} is {master}, not {eco4_table.CELL_PINS[kind]}")
        for pin, (net, why) in pins.items():
            rows.append({"instance": instance, "pin": pin, "from_net": spare_pins.get(pin, ""), "to_net": net,
                         "reason": f"{REASONS[kind]}; {pin} on {why}"})

    moved = []

    # the request synchronizer loses its clear: the clear's input of each stage's two-input gate joins
    # the gate's other input, which leaves the stage's value as before and puts no gate on a tie net
    for register, old in ((REQ_STAGES[0], IN_RESET_N), (REQ_STAGES[1], IN_RESET)):
        instance = block.register(register)
        driver, _ = netlist.driver[netlist.cells[instance][1]["D"]]
        master, cell_pins = netlist.cells[driver]
        inputs = {pin: net for pin, net in cell_pins.items() if pin not in functions.get(master, {})}
        hits = [pin for pin, net in inputs.items() if net == old]
        if len(inputs) != 2 or len(hits) != 1:
            sys.exit(f"eco6_table: the next value of {register} is not a two-input gate with one pin on {old}")
        other = [net for pin, net in inputs.items() if pin != hits[0]][0]
        moved.append((driver, hits[0], old, other, f"{register} is no longer cleared; the pin joins the gate's other input"))

    # the acknowledge rises only when neither reset holds it off, and the take sees no request while
    # apb_in_reset is high
    hits = [pin for pin, net in netlist.cells[ack_gate][1].items() if net in rst_family]
    if len(hits) != 1:
        sys.exit(f"eco6_table: {ack_gate} has {len(hits)} pins on the core reset")
    moved.append((ack_gate, hits[0], netlist.cells[ack_gate][1][hits[0]], TAKE_HELD,
                  "xfer_ack rises only when neither reset holds off the take"))
    takes = []
    for name, pin in netlist.loads.get(request, []):
        master, cell_pins = netlist.cells[name]
        if name.startswith("spare_") or eco4_logic.is_sequential(master):
            continue
        if any(other != pin and net in rst_family for other, net in cell_pins.items()):
            takes.append((name, pin))
    if len(takes) != 1:
        sys.exit(f"eco6_table: {len(takes)} gates take the synchronized request beside the core reset, not one")
    name, pin = takes[0]
    moved.append((name, pin, request, REQUEST_OFF, "the take sees no request while apb_in_reset is high"))

    if args.leave_out:
        moved = [item for item in moved if item[3] != args.leave_out]
    for instance, pin, old, new, why in moved:
        rows.append({"instance": instance, "pin": pin, "from_net": old, "to_net": new, "reason": why})

    check(block, rows, report, takes[0][0])

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["instance", "pin", "from_net", "to_net", "reason"],
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    report.append(f"table: {len(rows)} connections, {len(cells)} spares, {len(moved)} existing pins moved")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def check(block, rows, report, take_gate, samples=3000):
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
    take_out = [n for p, n in old.cells[take_gate][1].items() if p in block.functions.get(old.cells[take_gate][0], {})][0]
    taken = eco5_table.reach_registers(old, block.functions, take_out)
    targets = {name: reg(name) for name in REQ_STAGES + [ACK]}
    leaves = set()
    for instance in set(targets.values()) | taken | {ff0}:
        leaves |= new_cone.support(new.cells[instance][1]["D"])
        leaves |= old_cone.support(old.cells[instance][1]["D"])
    request = (reg(REQ_STAGES[1]), "QN")
    generator = random.Random(1)
    for _ in range(samples):
        values = {leaf: generator.random() < 0.5 for leaf in leaves}
        signal = {"test_mode": values.get(("port", "test_mode"), False),
                  "rst_n": values.get(("port", "rst_n"), False), "presetn": values.get(("port", "presetn"), False)}
        for key in (RESET_SYNC, APB_RESET_SYNC):
            signal[key] = not values.get((reg(key), "QN"), True)
        rst = eco4_table.core_reset(signal)
        state = {r: not values.get((i, "QN"), True) for r, i in targets.items()}
        in_reset = not values.get((ff1, "QN"), True)
        expected = {
            ff0: signal["presetn"] and not eco4_table.apb_reset(signal),
            targets[REQ_STAGES[0]]: not values[(reg("u_apb.xfer_req"), "QN")],
            targets[REQ_STAGES[1]]: state[REQ_STAGES[0]],
            targets[ACK]: state[REQ_STAGES[1]] and (state[ACK] or (not rst and not in_reset)),
        }
        # while apb_in_reset is high the take is off, as with the synchronized request low
        held = dict(values)
        if in_reset:
            held[request] = True
        for instance in taken:
            if instance not in expected:
                expected[instance] = old_cone.value(old.cells[instance][1]["D"], held)
        for instance, want in expected.items():
            got = new_cone.value(new.cells[instance][1]["D"], values)
            if got != want:
                sys.exit(f"eco6_table: the next value of {instance} differs from the mended RTL")
    report.append(f"check: next values of {len(expected)} registers equal the mended RTL on {samples} random "
                  f"assignments of {len(leaves)} leaves")


if __name__ == "__main__":
    main()
