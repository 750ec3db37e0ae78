#!/usr/bin/env python3

import argparse
import csv
import sys

from spare_splice import nets_section, wiring


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        sys.exit(f"eco4_splice: no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return lines[start:end + 1]


def table_nets(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    return sorted({row[key] for row in rows for key in ("from_net", "to_net") if row[key]})


def filter_spef(source, target, names):
    # the routed parasitics of every net but the changed ones
    drop = set(names)
    mapped = {}
    kept = dropped = 0
    skip = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = mapped.get(key, key.lstrip("*")).replace("\\", "")
                skip = name in drop
                kept += not skip
                dropped += skip
            elif not line.startswith("*") or line.startswith(("*CONN", "*CAP", "*RES", "*I ", "*P ", "*END")):
                pass
            else:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    mapped[fields[0]] = fields[1]
            if not skip:
                writer.write(line)
            if line.startswith("*END"):
                skip = False
    return kept, dropped


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    changed = sub.add_parser("changed")
    changed.add_argument("--table", required=True)
    changed.add_argument("--spef", required=True)
    changed.add_argument("--nets", required=True)
    changed.add_argument("--spef-out", required=True)
    changed.add_argument("--new-prefix", default="eco4_")
    take = sub.add_parser("take")
    take.add_argument("--routed", required=True)
    take.add_argument("--nets", required=True)
    take.add_argument("--out", required=True)
    compare = sub.add_parser("compare")
    compare.add_argument("--start", required=True)
    compare.add_argument("--final", required=True)
    compare.add_argument("--nets", required=True)
    args = parser.parse_args()
    if args.command == "changed":
        names = table_nets(args.table)
        with open(args.nets, "w") as out:
            out.write("\n".join(names) + "\n")
        kept, dropped = filter_spef(args.spef, args.spef_out, names)
        if dropped + sum(name.startswith(args.new_prefix) for name in names) != len(names):
            sys.exit(f"eco4_splice: {dropped} of the table's {len(names)} nets found in {args.spef}")
        print(f"eco4_splice: {len(names)} nets in the table; {kept} nets keep their routed parasitics")
        return
    names = [line.strip() for line in open(args.nets) if line.strip()]

    if args.command == "take":
        nets = nets_section(open(args.routed).readlines())
        missing = [name for name in names if name not in nets]
        if missing:
            sys.exit("eco4_splice: changed nets missing from the scratch route: " + " ".join(missing[:10]))
        taken = 0
        with open(args.out, "w") as out:
            for name in names:
                body = nets[name]
                if not any("ROUTED" in line for line in body):
                    pins = sum(line.count("(") for line in body)
                    if pins > 1:
                        sys.exit(f"eco4_splice: {name} has {pins} pins and no wires")
                    continue
                out.write("net %s\n" % name)
                for statement in wiring(name, body):
                    out.write(" ".join(statement) + "\n")
                taken += 1
        print(f"eco4_splice: wires of {taken} of {len(names)} changed nets taken from {args.routed}")
        return

    start_lines = open(args.start).readlines()
    final_lines = open(args.final).readlines()
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(start_lines, name) != section(final_lines, name):
            sys.exit(f"eco4_splice: the {name} section differs from the start")
    start = nets_section(start_lines)
    final = nets_section(final_lines)
    expected = set(names)
    new = sorted(set(final) - set(start))
    gone = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    outside = sorted((set(new) | set(changed) | set(gone)) - expected)
    untouched = sorted(expected - set(new) - set(changed))
    print(f"eco4_splice: components, pins and special nets as the start; {len(new)} nets new, {len(gone)} gone, "
          f"{len(changed)} changed; {len(expected)} in the table")
    for name in outside[:20]:
        print(f"eco4_splice: differs but not in the table: {name}")
    for name in untouched[:20]:
        print(f"eco4_splice: in the table but unchanged: {name}")
    if outside or untouched or gone:
        sys.exit(1)


if __name__ == "__main__":
    main()
