import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from eco_table import TableError, read_table  # noqa: E402

START_COLUMNS = ["instance", "master", "x_um", "y_um", "orient", "tie_net"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="list of spares of the start layout")
    parser.add_argument("--table", required=True, help="ECO table applied to it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
    except TableError as error:
        sys.exit(f"spare_list: FAIL {error}")
    with open(arguments.start, newline="", encoding="utf-8") as handle:
        records = list(csv.reader(handle, strict=True))
    if not records or records[0] != START_COLUMNS:
        sys.exit(f"spare_list: FAIL {arguments.start} does not start with {','.join(START_COLUMNS)}")
    spares = [dict(zip(START_COLUMNS, record)) for record in records[1:]]
    names = {spare["instance"] for spare in spares}

    # used pins of each spare, by pin name
    used = {}
    for row in rows:
        if not row["instance"].startswith("spare_"):
            continue
        if row["instance"] not in names:
            sys.exit(f"spare_list: FAIL the ECO table uses {row['instance']}, which {arguments.start} does not list")
        used.setdefault(row["instance"], {})[row["pin"]] = row["to_net"]

    with open(arguments.out, "w", newline="", encoding="utf-8") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(START_COLUMNS + ["state", "used_pins"])
        for spare in spares:
            pins = used.get(spare["instance"], {})
            state = "used" if pins else "unused"
            nets = " ".join(f"{pin}={pins[pin]}" for pin in sorted(pins))
            writer.writerow([spare[column] for column in START_COLUMNS] + [state, nets])
    print(f"spare_list: {len(spares)} spares, {len(used)} used, written to {arguments.out}")


if __name__ == "__main__":
    main()
