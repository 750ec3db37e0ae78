#!/usr/bin/env python3

import argparse
import csv
import sys

FIELDS = ["instance", "pin", "from_net", "to_net", "reason"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("tables", nargs="+", help="the ECOs' tables, earliest first")
    args = parser.parse_args()

    # a pin that a later ECO moves again keeps its first from_net and takes the later to_net, so the
    # result gives each pin once, from its net in the start layout to its net now
    rows = {}
    for path in args.tables:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                key = (row["instance"], row["pin"])
                if key not in rows:
                    rows[key] = dict(row)
                    continue
                earlier = rows[key]
                if earlier["to_net"] != row["from_net"]:
                    sys.exit(f"eco6_tables: {path} moves {key[0]} pin {key[1]} from {row['from_net']}, but the "
                             f"earlier table left it on {earlier['to_net']}")
                earlier["to_net"] = row["to_net"]
                earlier["reason"] = row["reason"]
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows.values())
    print(f"eco6_tables: {len(rows)} pins from {len(args.tables)} tables")


if __name__ == "__main__":
    main()
