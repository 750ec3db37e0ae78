#!/usr/bin/env python3

import argparse
import csv
import re
import sys

import eco4_logic

RESET_SYNC = "u_clkctl.u_rst_sync.stage2"
FILL_COUNT = [f"u_refbuf.fill_count[{bit}]" for bit in range(10)]


APB_RESET_SYNC = "u_clkctl.u_prst_sync.stage2"
PADDR = [f"paddr[{bit}]" for bit in range(12)]


def apb_reset(values):
    return not values["presetn"] if values["test_mode"] else not values[APB_RESET_SYNC]


def id_select(values):
    idle = not values["u_apb.access_state[0]"] and not values["u_apb.access_state[1]"]
    return (not apb_reset(values) and idle and not values["pwrite"]
            and not any(values[bit] for bit in PADDR))


def core_reset(values):
    # rst = test_mode ? !rst_n : !rst_n_sync
    return not values["rst_n"] if values["test_mode"] else not values[RESET_SYNC]


# signals of the existing logic: registers, ports, function
SIGNALS = {
    "fill_beat": (["u_refbuf.fill_beat"], [], lambda v: v["u_refbuf.fill_beat"]),
    "fill_half_n": (["u_refbuf.fill_pin_half"], [], lambda v: not v["u_refbuf.fill_pin_half"]),
    "fill_mismatch": (["u_refbuf.fill_word_last"] + FILL_COUNT, [],
                      lambda v: v["u_refbuf.fill_word_last"] != all(v[bit] for bit in FILL_COUNT)),
    "release_half": (["u_refbuf.release_half"], [], lambda v: v["u_refbuf.release_half"]),
    "release_half_n": (["u_refbuf.release_half"], [], lambda v: not v["u_refbuf.release_half"]),
    "tile_release_n": (["u_ctrl.tile_release"], [], lambda v: not v["u_ctrl.tile_release"]),
    "tile_claim_n": (["u_ctrl.tile_claim"], [], lambda v: not v["u_ctrl.tile_claim"]),
    "src_release_n": (["u_ctrl.src_release"], [], lambda v: not v["u_ctrl.src_release"]),
    "src_beat": (["u_srcbuf.src_beat"], [], lambda v: v["u_srcbuf.src_beat"]),
    "src_last_n": (["u_srcbuf.src_word_last"], [], lambda v: not v["u_srcbuf.src_word_last"]),
    "src_final_n": (["u_srcbuf.src_word_final"], [], lambda v: not v["u_srcbuf.src_word_final"]),
    "rst_n_mem": ([RESET_SYNC], ["test_mode", "rst_n"], lambda v: not core_reset(v)),
    "id_select": (["u_apb.access_state[0]", "u_apb.access_state[1]", APB_RESET_SYNC],
                  ["test_mode", "presetn", "pwrite"] + PADDR, lambda v: id_select(v)),
}

ID_SELECT_FORCED = dict({"pwrite": False, "test_mode": False, APB_RESET_SYNC: True, "presetn": True,
                         "u_apb.access_state[0]": False, "u_apb.access_state[1]": False},
                        **{bit: False for bit in PADDR})

# the ID value loads when an idle sequencer sees the access phase of a read of address 0
ID_LOAD = (["u_apb.access_state[0]", "u_apb.access_state[1]", APB_RESET_SYNC, "u_apb.pready"],
           ["test_mode", "presetn", "pwrite", "psel", "penable"] + PADDR,
           lambda v: id_select(v) and v["psel"] and v["penable"] and not v["u_apb.pready"])

# the patch in spare cells, one group a cluster
# Each gate is (cell of the cluster, {pin: net}); a net named here in lower case with a known signal is
# an existing net, an eco4_ net is new. A flip-flop's CLK gives the clock leaf kind.
GROUPS = {
    "tile_error0": {
        "anchor": ["u_refbuf.fill_beat", "u_refbuf.fill_pin_half", "u_refbuf.release_half", "u_ctrl.tile_release"],
        "gates": [
            ("ff0", {"CLK": "leaf:memory", "D": "eco4_tile_error0_d", "QN": "eco4_tile_error0_n"}),
            ("aoi22", {"A1": "eco4_tile_error0_n", "A2": "eco4_fill_set0_n", "B1": "eco4_tile_clear0",
                       "B2": "eco4_tile_clear0", "Y": "eco4_tile_error0_d"}),
            ("oai21", {"A1": "tile_release_n", "A2": "release_half", "B": "rst_n_mem", "Y": "eco4_tile_clear0"}),
            ("nand0", {"A": "eco4_fill_error_beat", "B": "fill_half_n", "Y": "eco4_fill_set0_n"}),
            ("and", {"A": "fill_beat", "B": "fill_mismatch", "Y": "eco4_fill_error_beat"}),
        ],
    },
    "tile_error1": {
        "anchor": ["u_refbuf.fill_beat", "u_refbuf.fill_pin_half", "u_refbuf.release_half", "u_ctrl.tile_release"],
        "gates": [
            ("ff0", {"CLK": "leaf:memory", "D": "eco4_tile_error1_d", "QN": "eco4_tile_error1_n"}),
            ("aoi22", {"A1": "eco4_tile_error1_n", "A2": "eco4_fill_set1_n", "B1": "eco4_tile_clear1",
                       "B2": "eco4_tile_clear1", "Y": "eco4_tile_error1_d"}),
            ("oai21", {"A1": "tile_release_n", "A2": "release_half_n", "B": "rst_n_mem", "Y": "eco4_tile_clear1"}),
            ("nand0", {"A": "eco4_fill_error_beat", "B": "eco4_fill_half1", "Y": "eco4_fill_set1_n"}),
            ("inv0", {"A": "fill_half_n", "Y": "eco4_fill_half1"}),
        ],
    },
    # use_half lies on the path of take_job, so the select reads a copy of it in a spare flip-flop, which
    # toggles on tile_claim as use_half does; the long nets to the job registers start at a buffer
    "tile_select": {
        "anchor": ["u_refbuf.use_half", "u_ctrl.tile_claim"],
        "gates": [
            ("ff0", {"CLK": "leaf:memory", "D": "eco4_use_half_d", "QN": "eco4_use_half_n"}),
            ("xor", {"A": "eco4_use_half_n", "B": "tile_claim_n", "Y": "eco4_use_half_next"}),
            ("and", {"A": "eco4_use_half_next", "B": "rst_n_mem", "Y": "eco4_use_half_d"}),
            ("inv0", {"A": "eco4_use_half_n", "Y": "eco4_use_half"}),
            ("aoi22", {"A1": "eco4_tile_error0_n", "A2": "eco4_use_half_n", "B1": "eco4_tile_error1_n",
                       "B2": "eco4_use_half", "Y": "eco4_tile_select"}),
            ("buf", {"A": "eco4_tile_select", "Y": "eco4_job_tile_select"}),
        ],
    },
    "source_bad": {
        "anchor": ["u_srcbuf.src_beat", "u_srcbuf.src_word_last", "u_srcbuf.src_word_final", "u_ctrl.src_release"],
        "gates": [
            ("ff0", {"CLK": "leaf:memory", "D": "eco4_source_bad_d", "QN": "eco4_source_bad_n"}),
            ("aoi22", {"A1": "eco4_source_bad_n", "A2": "eco4_source_set_n", "B1": "eco4_source_clear",
                       "B2": "eco4_source_clear", "Y": "eco4_source_bad_d"}),
            ("nand0", {"A": "rst_n_mem", "B": "src_release_n", "Y": "eco4_source_clear"}),
            ("nand1", {"A": "src_beat", "B": "eco4_source_mismatch", "Y": "eco4_source_set_n"}),
            ("xor", {"A": "src_last_n", "B": "src_final_n", "Y": "eco4_source_mismatch"}),
            ("inv0", {"A": "eco4_source_bad_n", "Y": "eco4_source_bad_local"}),
            ("buf", {"A": "eco4_source_bad_local", "Y": "eco4_source_bad"}),
        ],
    },
    "job_tile_error": {
        "anchor": "job leaf",
        "gates": [
            ("ff0", {"CLK": "leaf:job", "D": "eco4_job_tile_error_d", "QN": "eco4_job_tile_error_n"}),
            ("inv0", {"A": "eco4_job_tile_error_n", "Y": "eco4_job_tile_error"}),
            ("buf", {"A": "eco4_job_tile_error", "Y": "eco4_result_tile_error"}),
        ],
    },
    # the job's gated leaf is late against the memory branch, so the short paths from the tile flags,
    # use_half and source_bad into the job registers take an inverter pair each for hold, and a buffer
    # that drives the long net to the job register
    "job_tile_error_delay": {
        "anchor": ["u_ctrl.job_malformed"],
        "gates": [
            ("inv0", {"A": "eco4_job_tile_select", "Y": "eco4_job_tile_delay0"}),
            ("inv1", {"A": "eco4_job_tile_delay0", "Y": "eco4_job_tile_delay1"}),
            ("buf", {"A": "eco4_job_tile_delay1", "Y": "eco4_job_tile_error_d"}),
        ],
    },
    "job_source_error": {
        "anchor": "job leaf",
        "gates": [
            ("ff0", {"CLK": "leaf:job", "D": "eco4_job_source_error_d", "QN": "eco4_job_source_error_n"}),
            ("inv0", {"A": "eco4_job_source_error_n", "Y": "eco4_job_source_error"}),
            ("buf", {"A": "eco4_job_source_error", "Y": "eco4_result_source_error"}),
        ],
    },
    "job_source_error_delay": {
        "anchor": ["u_ctrl.job_malformed"],
        "gates": [
            ("inv0", {"A": "eco4_source_bad", "Y": "eco4_job_source_delay0"}),
            ("inv1", {"A": "eco4_job_source_delay0", "Y": "eco4_job_source_delay1"}),
            ("buf", {"A": "eco4_job_source_delay1", "Y": "eco4_job_source_error_d"}),
        ],
    },
    "id_revision": {
        "anchor": ["u_apb.prdata[0]", "u_apb.prdata[1]"],
        "gates": [
            ("and", {"B": "id_select", "A": "id_enable", "Y": "eco4_id_load"}),
            ("inv0", {"A": "d:u_apb.prdata[0]", "Y": "eco4_id_bit0_n"}),
            ("nor0", {"A": "eco4_id_bit0_n", "B": "eco4_id_load", "Y": "eco4_id_bit0"}),
            ("or", {"A": "d:u_apb.prdata[1]", "B": "eco4_id_load", "Y": "eco4_id_bit1"}),
        ],
    },
}

# existing pins that move to new nets
MOVED_PINS = [
    ("u_res_out.res_data[28]", "D", "eco4_result_tile_error", "result bit 28 loads the job's tile flag"),
    ("u_res_out.res_data[29]", "D", "eco4_result_source_error", "result bit 29 loads the job's source flag"),
    ("u_apb.prdata[0]", "D", "eco4_id_bit0", "ID bit 0 reads 0 (revision 2)"),
    ("u_apb.prdata[1]", "D", "eco4_id_bit1", "ID bit 1 reads 1 (revision 2)"),
]

REASONS = {
    "tile_error0": "tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0",
    "tile_error1": "tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1",
    "source_bad": "source_bad: cleared by src_release or reset, else set by a mismatched source beat",
    "tile_select": "job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half",
    "job_tile_error": "job_tile_error: tile_error[tile_half] at take_job; drives result bit 28",
    "job_tile_error_delay": "job_tile_error: hold delay of its next value",
    "job_source_error": "job_source_error: source_bad at take_job; drives result bit 29",
    "job_source_error_delay": "job_source_error: hold delay of its next value",
    "id_revision": "ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value",
}

CELL_PINS = {
    "ff0": "SDFHx1", "ff1": "SDFHx1", "aoi22": "AOI22xp33", "oai21": "OAI21xp33", "nand0": "NAND2xp33",
    "nand1": "NAND2xp33", "nor0": "NOR2xp33", "nor1": "NOR2xp33", "and": "AND2x2", "or": "OR2x2",
    "xor": "XOR2xp5", "inv0": "INVx1", "inv1": "INVx1", "buf": "BUFx2",
}
OUTPUT_PINS = {"Y", "QN"}


def read_positions(path):
    positions = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                                   int(match.group(4)) / units)
    return positions


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Block:
    def __init__(self, args):
        self.functions = eco4_logic.read_functions(args.lib)
        self.netlist = eco4_logic.Netlist(args.netlist)
        self.netlist.connect(self.functions)
        self.cone = eco4_logic.Cone(self.netlist, self.functions, limit=80)
        self.positions = read_positions(args.def_file)
        self.spares = {}
        with open(args.spares) as handle:
            for row in csv.DictReader(handle):
                self.spares[row["instance"]] = row

    def register(self, name):
        return self.netlist.register(name)

    def position(self, instance):
        return self.positions[instance]

    def net_position(self, net):
        pins = [self.netlist.driver[net]] if net in self.netlist.driver else []
        pins += self.netlist.loads.get(net, [])
        return centroid([self.position(name) for name, _ in pins if name in self.positions])

    # existing nets with a signal's function, found forward of its registers
    def candidates(self, signal):
        registers, ports, reference = SIGNALS[signal]
        names = {(self.register(r), "QN"): (r, True) for r in registers}
        names.update({("port", p): (p, False) for p in ports})
        front = {self.netlist.cells[self.register(r)][1]["QN"] for r in registers} | set(ports)
        seen = set(front)
        for _ in range(4):
            following = set()
            for net in front:
                for name, _ in self.netlist.loads.get(net, []):
                    master, pins = self.netlist.cells[name]
                    if eco4_logic.is_sequential(master):
                        continue
                    following |= {n for p, n in pins.items() if p in self.functions.get(master, {})}
            front = following - seen
            seen |= front
        forced = ID_SELECT_FORCED if signal == "id_select" else None
        found = []
        for net in sorted(seen):
            try:
                if not self.cone.support(net) <= set(names):
                    continue
                equal, note = self.cone.matches(net, reference, names, forced=forced)
            except ValueError:
                continue
            if equal:
                found.append((net, note))
        if not found:
            sys.exit(f"eco4_table: no net of the layout computes {signal}")
        return found

    # the leaf nets below a clock gate that drive flip-flops, with the centroid of their sinks
    def leaves_below(self, gate):
        master, pins = self.netlist.cells[gate]
        pending = [pins["GCLK"]]
        leaves = {}
        while pending:
            net = pending.pop()
            sinks = []
            for name, pin in self.netlist.loads.get(net, []):
                load_master, load_pins = self.netlist.cells[name]
                if load_master.startswith(("BUF", "HB")):
                    pending.append(load_pins["Y"])
                elif load_master.startswith("INV"):
                    sys.exit(f"eco4_table: inverter {name} in the clock tree below {gate}")
                elif pin == "CLK" and load_master.startswith(("SDF", "DFF")):
                    sinks.append(self.position(name))
            if sinks:
                leaves[net] = centroid(sinks)
        return leaves

    def driver_position(self, net):
        return self.position(self.netlist.driver[net][0])

    def gate_of(self, register):
        net = self.netlist.cells[self.register(register)][1]["CLK"]
        while True:
            name, _ = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            if master.startswith("ICG"):
                return name
            if not master.startswith(("BUF", "HB")):
                sys.exit(f"eco4_table: {master} {name} in the clock path of {register}")
            net = pins["A"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--avoid", action="append", default=[], help="existing net or clock leaf not to tap")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    block = Block(args)
    report = []

    # clock gates and leaves
    # A new sink's clock pin is wired from its leaf's buffer, so the job registers go to the clusters
    # nearest the buffer of the job leaf, which is the usable leaf nearest job_malformed's register.
    memory_gate = block.gate_of("u_refbuf.fill_error")
    if block.gate_of("u_srcbuf.src_error") != memory_gate:
        sys.exit("eco4_table: the framing error registers sit below different clock gates")
    job_gate = block.gate_of("u_ctrl.job_malformed")
    leaves = {"memory": block.leaves_below(memory_gate), "job": block.leaves_below(job_gate)}
    report.append(f"clock: memory flags below {memory_gate}, {len(leaves['memory'])} leaf nets; "
                  f"job flags below {job_gate}, {len(leaves['job'])} leaf nets")
    job_register = block.position(block.register("u_ctrl.job_malformed"))
    usable = [net for net in leaves["job"] if net not in args.avoid]
    if not usable:
        sys.exit("eco4_table: every leaf of the job gate is avoided")
    job_leaf = min(usable, key=lambda net: (distance(block.driver_position(net), job_register), net))
    report.append(f"clock: job leaf {job_leaf}, its buffer at ({block.driver_position(job_leaf)[0]:.1f}, "
                  f"{block.driver_position(job_leaf)[1]:.1f}) um")

    # clusters: one group each, nearest first to its registers
    clusters = {}
    for name, row in block.spares.items():
        cluster = name.split("_")[1]
        clusters.setdefault(cluster, []).append((float(row["x_um"]), float(row["y_um"])))
    cluster_points = {c: centroid(points) for c, points in clusters.items()}
    taken = set()
    placement = {}
    for group, content in GROUPS.items():
        if content["anchor"] == "job leaf":
            anchor = block.driver_position(job_leaf)
        else:
            anchor = centroid([block.position(block.register(r)) for r in content["anchor"]])
        cluster = min((c for c in cluster_points if c not in taken),
                      key=lambda c: (distance(cluster_points[c], anchor), int(c)))
        taken.add(cluster)
        placement[group] = cluster
        report.append(f"group {group}: cluster {cluster} at ({cluster_points[cluster][0]:.1f}, "
                      f"{cluster_points[cluster][1]:.1f}) um, {distance(cluster_points[cluster], anchor):.1f} um "
                      f"from its anchor")

    # shared by the next-state cones of bits 0 and 1 that is not in bit 1's; it is checked below by function
    rows = []
    chosen = {}
    for group, content in GROUPS.items():
        cluster = placement[group]
        here = cluster_points[cluster]
        for cell, pins in content["gates"]:
            instance = f"spare_{cluster}_{cell}"
            if instance not in block.spares:
                sys.exit(f"eco4_table: no spare {instance}")
            master, spare_pins = block.netlist.cells[instance]
            if not master.startswith(CELL_PINS[cell]):
                sys.exit(f"eco4_table: {instance} is {master}, not {CELL_PINS[cell]}")
            for pin, target in pins.items():
                if pin not in spare_pins and pin not in OUTPUT_PINS:
                    sys.exit(f"eco4_table: {instance} has no pin {pin}")
                old = spare_pins.get(pin, "")
                if target.startswith("leaf:"):
                    kind = target.split(":")[1]
                    usable = [n for n in leaves[kind] if n not in args.avoid]
                    net = job_leaf if kind == "job" else min(usable, key=lambda n: (distance(leaves[kind][n], here), n))
                    why = (f"clock leaf nearest the cluster below {memory_gate}" if kind == "memory" else
                           f"the job leaf below {job_gate}")
                elif target.startswith("d:"):
                    register = block.register(target[2:])
                    net = block.netlist.cells[register][1]["D"]
                    why = f"next value of {target[2:]} as synthesized"
                elif target == "id_enable":
                    net, note = id_enable_net(block, chosen[("id_select", group)][0], here)
                    report.append(f"signal id_enable for {group}: {net} ({note})")
                    why = "prdata's load enable, which with id_select is the ID read's load"
                elif target.startswith("eco4_"):
                    net = target
                    why = "new net"
                else:
                    key = (target, group)
                    if key not in chosen:
                        found = [(n, note) for n, note in block.candidates(target) if n not in args.avoid]
                        if not found:
                            sys.exit(f"eco4_table: every net of {target} is avoided")
                        net, note = min(found, key=lambda item: (distance(block.net_position(item[0]), here),
                                                                  item[0]))
                        chosen[key] = (net, note)
                        report.append(f"signal {target} for {group}: {net} ({note}; "
                                      f"{len(found)} candidates)")
                    net = chosen[key][0]
                    why = f"{target}, an existing net"
                rows.append({"instance": instance, "pin": pin, "from_net": old, "to_net": net,
                             "reason": f"{REASONS[group]}; {pin} on {why}"})

    for register, pin, net, why in MOVED_PINS:
        instance = block.register(register)
        old = block.netlist.cells[instance][1][pin]
        rows.append({"instance": instance, "pin": pin, "from_net": old, "to_net": net, "reason": why})

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["instance", "pin", "from_net", "to_net", "reason"],
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    used = sorted({row["instance"] for row in rows if row["instance"].startswith("spare_")})
    report.append(f"table: {len(rows)} connections, {len(used)} spares in {len(placement)} clusters, "
                  f"{len(MOVED_PINS)} existing pins moved")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def id_enable_net(block, select, here):
    """The net that with id_select makes exactly the ID read's load: taken from prdata[1]'s next-state
    cone, nearest first."""
    registers, ports, reference = ID_LOAD
    names = {(block.register(r), "QN"): (r, True) for r in registers}
    names.update({("port", p): (p, False) for p in ports})
    forced = dict(ID_SELECT_FORCED, psel=True, penable=True, **{"u_apb.pready": False})
    cone = []
    pending = [(block.netlist.cells[block.register("u_apb.prdata[1]")][1]["D"], 0)]
    while pending:
        net, depth = pending.pop()
        if net in cone or net not in block.netlist.driver or depth > 4:
            continue
        cone.append(net)
        name, pin = block.netlist.driver[net]
        master, pins = block.netlist.cells[name]
        if not eco4_logic.is_sequential(master):
            pending.extend((n, depth + 1) for p, n in pins.items() if p != pin)
    found = []
    for net in cone:
        try:
            equal, note = block.cone.matches(("and", net, select), reference, names, forced=forced)
        except ValueError:
            continue
        if equal:
            found.append((net, note))
    if not found:
        sys.exit("eco4_table: no net of prdata's cone makes the ID read's load with " + select)
    return min(found, key=lambda item: (distance(block.net_position(item[0]), here), item[0]))


if __name__ == "__main__":
    main()
