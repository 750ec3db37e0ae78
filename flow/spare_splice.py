#!/usr/bin/env python3

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def header(lines):
    kept = []
    for line in lines:
        if line.startswith(("ROW ", "TRACKS ", "GCELLGRID ", "VIAS ", "COMPONENTS ", "PINS ", "NETS ", "SPECIALNETS ")):
            break
        kept.append(line)
    return kept


def nets_section(lines):
    # each net's lines in the NETS section, by name
    nets = {}
    inside = False
    name = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match and name is None:
            name = match.group(1)
            nets[name] = []
        if name is None:
            sys.exit("spare_splice: a line outside any net in the NETS section: " + line.rstrip())
        nets[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if not inside:
        sys.exit("spare_splice: no NETS section")
    return nets


NUMBER = r"(-?\d+)"
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
WIRE = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+" + POINT + r"\s+(?:" + POINT + r"|RECT\s+\(\s*" +
                  r"\s+".join([NUMBER] * 4) + r"\s*\)|(\w+))\s*;?\s*$")


def wiring(name, body):
    # the net's routing statements as paths, patches and vias; any other form stops the splice
    statements = []
    routing = False
    for line in body:
        text = line.strip()
        if text.startswith("+ ROUTED"):
            routing = True
        if not routing:
            continue
        match = WIRE.match(text)
        if not match:
            sys.exit("spare_splice: %s has a routing statement of an unknown form: %s" % (name, text))
        layer, x, y, x2, y2, dx1, dy1, dx2, dy2, via = match.groups()
        if x2 is not None:
            x2 = x if x2 == "*" else x2
            y2 = y if y2 == "*" else y2
            statements.append(("path", layer, x, y, x2, y2))
        elif dx1 is not None:
            statements.append(("rect", layer, x, y, dx1, dy1, dx2, dy2))
        else:
            statements.append(("via", layer, x, y, via))
    if not statements:
        sys.exit("spare_splice: %s has no routing" % name)
    return statements


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    take = sub.add_parser("take")
    take.add_argument("--routed", required=True)
    take.add_argument("--pattern", default=r"spare_\d+_lo")
    take.add_argument("--count", type=int, required=True)
    take.add_argument("--out", required=True)
    compare = sub.add_parser("compare")
    compare.add_argument("--start", required=True)
    compare.add_argument("--final", required=True)
    compare.add_argument("--pattern", default=r"spare_\d+_lo")
    args = parser.parse_args()
    pattern = re.compile(args.pattern + "$")

    if args.command == "take":
        lines = open(args.routed).readlines()
        nets = {name: body for name, body in nets_section(lines).items() if pattern.match(name)}
        if len(nets) != args.count:
            sys.exit("spare_splice: %d tie nets in %s, expected %d" % (len(nets), args.routed, args.count))
        unrouted = [name for name, body in nets.items() if not any("ROUTED" in line for line in body)]
        if unrouted:
            sys.exit("spare_splice: tie nets without wires: " + " ".join(unrouted))
        with open(args.out, "w") as out:
            for name in nets:
                out.write("net %s\n" % name)
                for statement in wiring(name, nets[name]):
                    out.write(" ".join(statement) + "\n")
        print("spare_splice: %d tie nets taken from %s" % (len(nets), args.routed))
        return

    start = nets_section(open(args.start).readlines())
    final = nets_section(open(args.final).readlines())
    new = sorted(set(final) - set(start))
    gone = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    strange = [name for name in new if not pattern.match(name)]
    print("spare_splice: %d nets new (%d tie nets), %d gone, %d with changed pins or wires"
          % (len(new), len(new) - len(strange), len(gone), len(changed)))
    for name in (strange + gone + changed)[:20]:
        print("spare_splice: differs %s" % name)
    if strange or gone or changed:
        sys.exit(1)


if __name__ == "__main__":
    main()
