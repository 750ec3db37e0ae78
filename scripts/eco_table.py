import csv
import re
import sys

COLUMNS = ["instance", "pin", "from_net", "to_net", "reason"]


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="", encoding="utf-8") as handle:
            records = list(csv.reader(handle, strict=True))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise TableError(f"{path}: {error}")
    if not records:
        raise TableError(f"{path} is empty")
    if records[0] != COLUMNS:
        raise TableError(f"{path} has columns {','.join(records[0])}, not {','.join(COLUMNS)}")

    rows = []
    seen = set()
    for number, record in enumerate(records[1:], start=2):
        where = f"{path} line {number}"
        if len(record) != len(COLUMNS):
            raise TableError(f"{where} has {len(record)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, record))
        for column in ("instance", "pin", "to_net", "reason"):
            if not row[column]:
                raise TableError(f"{where} has no {column}")
        for column in ("instance", "pin", "from_net", "to_net"):
            if re.search(r"\s", row[column]):
                raise TableError(f"{where} has white space in {column} '{row[column]}'")
        if row["from_net"] == row["to_net"]:
            raise TableError(f"{where} leaves and joins the same net {row['to_net']}")
        key = (row["instance"], row["pin"])
        if key in seen:
            raise TableError(f"{where} repeats {row['instance']} pin {row['pin']}")
        seen.add(key)
        rows.append(row)
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_table.py TABLE")
    try:
        rows = read_table(sys.argv[1])
    except TableError as error:
        print(f"eco table: {error}")
        sys.exit(1)

    # one row a line, tab-separated, for the layout scripts
    for row in rows:
        print("\t".join(row[column] for column in ("instance", "pin", "from_net", "to_net")))


if __name__ == "__main__":
    main()
