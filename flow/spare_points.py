#!/usr/bin/env python3

import argparse
import csv
import math
import sys


def read_registers(path):
    registers = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            registers.append((row["name"], float(row["x"]), float(row["y"]), row["region"] == "1"))
    if not registers:
        sys.exit("spare_points: no registers in " + path)
    return registers


def read_boxes(path):
    boxes = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            boxes.append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
    return boxes


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def region_points(registers, core, boxes, pitch, least):
    # one cluster in each square of the grid that holds enough registers of the listed units
    squares = {}
    for name, x, y, region in registers:
        if region:
            key = (int((x - core[0]) // pitch), int((y - core[1]) // pitch))
            squares.setdefault(key, []).append((x, y))
    points = []
    for key in sorted(squares):
        members = squares[key]
        if len(members) < least:
            continue
        x = sum(p[0] for p in members) / len(members)
        y = sum(p[1] for p in members) / len(members)
        if inside(boxes, x, y):
            x, y = min(members, key=lambda p: math.hypot(p[0] - x, p[1] - y))
        points.append((x, y, "region"))
    return points


def cover_points(registers, points, core, boxes, radius, step):
    # greedy cover of the registers left beyond the radius, from a grid of candidates outside the macros
    uncovered = set()
    for index, (name, x, y, region) in enumerate(registers):
        if all(math.hypot(x - px, y - py) > radius for px, py, kind in points):
            uncovered.add(index)

    candidates = []
    x = core[0] + step / 2
    while x < core[2]:
        y = core[1] + step / 2
        while y < core[3]:
            if not inside(boxes, x, y):
                candidates.append((x, y))
            y += step
        x += step

    bucket = radius
    buckets = {}
    for index in uncovered:
        name, x, y, region = registers[index]
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    covers = []
    for cx, cy in candidates:
        near = []
        bx, by = int(cx // bucket), int(cy // bucket)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((bx + dx, by + dy), ()):
                    name, x, y, region = registers[index]
                    if math.hypot(x - cx, y - cy) <= radius:
                        near.append(index)
        covers.append(set(near))

    added = []
    while uncovered:
        best = max(range(len(candidates)), key=lambda i: (len(covers[i] & uncovered), -i))
        gained = covers[best] & uncovered
        if not gained:
            sys.exit("spare_points: %d registers lie beyond %.1f um of every candidate" % (len(uncovered), radius))
        uncovered -= gained
        added.append((candidates[best][0], candidates[best][1], "cover"))
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--core", required=True, nargs=4, type=float)
    parser.add_argument("--radius", type=float, default=27.0)
    parser.add_argument("--region-pitch", type=float, default=20.0)
    parser.add_argument("--region-least", type=int, default=4)
    parser.add_argument("--step", type=float, default=2.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = read_registers(args.registers)
    boxes = read_boxes(args.macros)
    points = region_points(registers, args.core, boxes, args.region_pitch, args.region_least)
    points += cover_points(registers, points, args.core, boxes, args.radius, args.step)
    points.sort(key=lambda p: (round(p[1], 3), round(p[0], 3)))

    largest = (0.0, "")
    for name, x, y, region in registers:
        distance = min(math.hypot(x - px, y - py) for px, py, kind in points)
        if distance > largest[0]:
            largest = (distance, name)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cluster", "x", "y", "kind"])
        for index, (x, y, kind) in enumerate(points):
            writer.writerow([index, "%.3f" % x, "%.3f" % y, kind])
    kinds = [p[2] for p in points]
    print("spare_points: %d clusters (%d in the controller, setup and APB squares of %.0f um, %d to cover the rest"
          " at %.1f um); largest register distance to a point %.2f um (%s), over %d registers"
          % (len(points), kinds.count("region"), args.region_pitch, kinds.count("cover"), args.radius,
             largest[0], largest[1], len(registers)))


if __name__ == "__main__":
    main()
