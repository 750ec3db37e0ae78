#!/usr/bin/env python3
import csv
import sys

# Copies a pin order with two ports trading places, as when an ECO reconnects two pins to each
# other's nets. Edge, position, layer and coordinates stay, so only the two rows change.
source, target, first, second = sys.argv[1:5]
with open(source, newline="") as handle:
    rows = list(csv.reader(handle))
places = {row[2]: index for index, row in enumerate(rows) if len(row) == 7}
for port in (first, second):
    if port not in places:
        sys.exit("port %s not found in %s" % (port, source))
a, b = places[first], places[second]
rows[a][2:4], rows[b][2:4] = rows[b][2:4], rows[a][2:4]
with open(target, "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(rows)
print("%s and %s trade places in %s" % (first, second, target))
