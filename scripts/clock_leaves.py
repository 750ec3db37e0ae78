import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_table import TableError, read_table  # noqa: E402

# The ECO stage's leaf list has a row for each leaf net that it loads at each corner. The two changes
# are the tolerances in ps that the stage allows on that leaf, so they are never negative.
LEAF_COLUMNS = ["leaf_net", "corner", "sinks_added", "skew_change_ps", "insertion_change_ps"]

# Sinks off the loaded leaves keep their latency within 1 ps. The ECO's new wires cross and pass clock
# wires, and on the release 1.5 layouts that coupling moved sinks of about 300 leaves that gain no sink
# by up to 0.25 ps at SS; 1 ps is the change the release allows on setup and hold.
UNCHANGED_PS = 1.0


class CheckError(Exception):
    pass


def read_csv(path, what, header_only=False):
    try:
        with open(path, newline="", encoding="utf-8") as handle:
            records = list(csv.reader(handle, strict=True))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise CheckError(f"{what} {path}: {error}")
    if len(records) < (1 if header_only else 2):
        raise CheckError(f"{what} {path} has no rows")
    return records[0], records[1:]


def to_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is no number")


def read_sinks(path):
    header, records = read_csv(path, "sink list")
    if header[:4] != ["instance", "pin", "clock", "leaf_net"] or len(header) < 5:
        raise CheckError(f"sink list {path} has columns {','.join(header)}")
    corners = []
    for column in header[4:]:
        match = re.fullmatch(r"latency_(\w+)_ps", column)
        if not match:
            raise CheckError(f"sink list {path} has a column {column}")
        corners.append(match.group(1))
    sinks = {}
    for line, record in enumerate(records, start=2):
        where = f"{path} line {line}"
        if len(record) != len(header):
            raise CheckError(f"{where} has {len(record)} fields, not {len(header)}")
        key = (record[0], record[1])
        if key in sinks:
            raise CheckError(f"{where} repeats {record[0]} pin {record[1]}")
        latency = {corner: to_float(value, where) for corner, value in zip(corners, record[4:])}
        sinks[key] = {"clock": record[2], "leaf": record[3], "latency": latency}
    return corners, sinks


# a stage that loads no leaf writes the header alone, and the table must then give no CLK row
def read_leaves(path, corners):
    header, records = read_csv(path, "leaf list", header_only=True)
    if header != LEAF_COLUMNS:
        raise CheckError(f"leaf list {path} has columns {','.join(header)}, not {','.join(LEAF_COLUMNS)}")
    leaves = {}
    for line, record in enumerate(records, start=2):
        where = f"{path} line {line}"
        if len(record) != len(LEAF_COLUMNS):
            raise CheckError(f"{where} has {len(record)} fields, not {len(LEAF_COLUMNS)}")
        leaf, corner, added, skew, insertion = record
        if corner not in corners:
            raise CheckError(f"{where} gives corner {corner}, not one of {', '.join(corners)}")
        if not re.fullmatch(r"[1-9][0-9]*", added):
            raise CheckError(f"{where} gives {added} sinks added")
        bounds = (to_float(skew, where), to_float(insertion, where))
        if min(bounds) < 0:
            raise CheckError(f"{where} gives a negative tolerance")
        entry = leaves.setdefault(leaf, {"added": int(added), "bounds": {}})
        if entry["added"] != int(added):
            raise CheckError(f"{where} gives {added} sinks added, another row {entry['added']}")
        if corner in entry["bounds"]:
            raise CheckError(f"{where} repeats leaf {leaf} at {corner}")
        entry["bounds"][corner] = bounds
    for leaf, entry in leaves.items():
        missing = [corner for corner in corners if corner not in entry["bounds"]]
        if missing:
            raise CheckError(f"leaf list {path} gives no row for {leaf} at {', '.join(missing)}")
    return leaves


def leaf_figures(sinks, leaf, corner):
    values = [sink["latency"][corner] for sink in sinks.values() if sink["leaf"] == leaf]
    return max(values) - min(values), max(values), len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--leaves", required=True)
    arguments = parser.parse_args()

    failures = []

    def fail(message):
        print(f"FAIL: {message}")
        failures.append(message)

    try:
        table = read_table(arguments.table)
        start_corners, start = read_sinks(arguments.start)
        eco_corners, eco = read_sinks(arguments.eco)
        if start_corners != eco_corners:
            raise CheckError(f"the sink lists give corners {start_corners} and {eco_corners}")
        corners = start_corners
        leaves = read_leaves(arguments.leaves, corners)
    except (TableError, CheckError) as error:
        print(f"FAIL: {error}")
        print("clock_unchanged: FAIL the comparison cannot run")
        sys.exit(1)

    # leaves that the table loads
    clocked = {row["instance"]: row["to_net"] for row in table if row["pin"] == "CLK"}
    loaded = {}
    for instance, leaf in clocked.items():
        loaded[leaf] = loaded.get(leaf, 0) + 1
    for leaf, count in sorted(loaded.items()):
        if leaf not in leaves:
            fail(f"the ECO table loads {leaf} with {count} sinks, which the stage's leaf list does not give")
        elif leaves[leaf]["added"] != count:
            fail(f"the stage's leaf list adds {leaves[leaf]['added']} sinks to {leaf}, the ECO table {count}")
    for leaf in sorted(set(leaves) - set(loaded)):
        fail(f"the stage's leaf list gives {leaf}, which the ECO table does not load")

    # sinks added and removed
    for key in sorted(set(start) - set(eco)):
        fail(f"sink {key[0]} pin {key[1]} on {start[key]['leaf']} is gone from the ECO layout")
    for key in sorted(set(eco) - set(start)):
        instance, pin = key
        leaf = eco[key]["leaf"]
        if pin != "CLK" or instance not in clocked:
            fail(f"new sink {instance} pin {pin} on {leaf} is no CLK row of the ECO table")
        elif leaf != clocked[instance]:
            fail(f"new sink {instance} is on {leaf}, not on {clocked[instance]} as the ECO table gives")
    for instance, leaf in sorted(clocked.items()):
        if (instance, "CLK") not in eco:
            fail(f"{instance} CLK is no clock sink of the ECO layout, the ECO table gives {leaf}")
        elif (instance, "CLK") in start:
            fail(f"{instance} CLK was a clock sink of the start layout already")

    # every other sink unchanged, those on loaded leaves within the stage's insertion tolerance
    unchanged = 0
    largest = 0.0
    for key in sorted(set(start) & set(eco)):
        before, after = start[key], eco[key]
        if before["leaf"] != after["leaf"]:
            fail(f"sink {key[0]} pin {key[1]} moved from {before['leaf']} to {after['leaf']}")
            continue
        for corner in corners:
            change = after["latency"][corner] - before["latency"][corner]
            if before["leaf"] in leaves:
                allowed = leaves[before["leaf"]]["bounds"][corner][1]
                if abs(change) > allowed:
                    fail(f"sink {key[0]} on loaded leaf {before['leaf']} changed {change:+.3f} ps at {corner},"
                         f" over the stage's {allowed:.3f} ps")
            else:
                largest = max(largest, abs(change))
            if before["leaf"] not in leaves and abs(change) > UNCHANGED_PS:
                fail(f"sink {key[0]} pin {key[1]} on {before['leaf']} changed {change:+.3f} ps at {corner},"
                     f" on a leaf that the ECO table does not load")
        if before["leaf"] not in leaves:
            unchanged += 1

    # skew and insertion delay of each loaded leaf
    for leaf in sorted(set(leaves) & set(loaded)):
        for corner in corners:
            skew_bound, insertion_bound = leaves[leaf]["bounds"][corner]
            if not any(sink["leaf"] == leaf for sink in start.values()):
                fail(f"{leaf} clocks no sink of the start layout")
                break
            skew_before, insertion_before, count_before = leaf_figures(start, leaf, corner)
            skew_after, insertion_after, count_after = leaf_figures(eco, leaf, corner)
            skew_change = skew_after - skew_before
            insertion_change = insertion_after - insertion_before
            line = (f"{leaf} {corner}: {count_before} sinks, {count_after} after; skew {skew_before:.3f} to"
                    f" {skew_after:.3f} ps ({skew_change:+.3f}, tolerance {skew_bound:.3f}); insertion delay"
                    f" {insertion_before:.3f} to {insertion_after:.3f} ps ({insertion_change:+.3f}, tolerance"
                    f" {insertion_bound:.3f})")
            if abs(skew_change) > skew_bound or abs(insertion_change) > insertion_bound:
                fail(line)
            else:
                print(f"ok: {line}")

    if failures:
        print(f"clock_unchanged: FAIL {len(failures)} misses; {arguments.eco} against {arguments.start}")
        sys.exit(1)
    print(f"clock_unchanged: PASS {unchanged} sinks within {UNCHANGED_PS} ps of the start layout (largest change"
          f" {largest:.3f} ps),"
          f" {len(loaded)} loaded leaves with {len(clocked)} new sinks within the stage's tolerance;"
          f" {arguments.eco} against {arguments.start}")


if __name__ == "__main__":
    main()
