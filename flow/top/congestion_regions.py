#!/usr/bin/env python3
"""Sum a global route's congestion report of the top by region and by net group.

Usage: congestion_regions.py REPORT [REPORT ...]
       congestion_regions.py --map X0 X1 Y0 Y1 REPORT

With --map, the overflow inside the box from X0 to X1 and Y0 to Y1 (um) is printed instead,
summed over 5 um squares, each named by its lower left corner, north at the top.

REPORT is the router's congestion report (-congestion_report_file), one entry per
overflowing gcell with its box, its overflow and the nets through it. Each gcell is given to
the first region below that holds its centre, and each net name to a group: the up-link or
down-link wires of one slice, a host or scale-up port, or the top's internal nets.

The regions are in um on the top's outline for the slice of the committed slice flow (die
651.888 by 570.240 um, column from 206.496 to 342.144 um, notch corner at 320.112, 324.0).
A report line that does not parse stops the script with an error.
"""
import re
import sys

# name, x low, y low, x high, y high
REGIONS = [
    ("column northeast corner", 290.0, 240.0, 362.0, 335.0),
    ("column northwest top", 185.0, 250.0, 245.0, 345.0),
    ("over slices 5 to 7, link band", 342.144, 0.0, 651.888, 120.0),
    ("over slices 0 and 1, link band", 0.0, 0.0, 206.496, 120.0),
    ("column", 206.496, 0.0, 342.144, 290.12),
    ("notch channels", 299.0, 240.0, 651.888, 330.0),
    ("elsewhere", 0.0, 0.0, 1e9, 1e9),
]

LINK_WIDTH = 224


def net_group(name):
    name = name.replace("\\", "")
    match = re.fullmatch(r"(up|dn)_data\[(\d+)\]", name)
    if match:
        return "%s_data slice %d" % (match.group(1), int(match.group(2)) // LINK_WIDTH)
    match = re.match(r"(host_[a-z]+|su_[a-z]+|scan_[a-z]+)", name)
    if match:
        return match.group(1)
    return "internal"


ENTRY = re.compile(
        r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)\n")


def read_entries(path):
    text = open(path).read()
    entries = ENTRY.findall(text)
    if len(entries) != text.count("violation type:"):
        sys.exit("%s: %d entries, %d parsed" % (path, text.count("violation type:"), len(entries)))
    return entries


def overflow_map(path, x_low, x_high, y_low, y_high, step=5):
    squares = {}
    for _kind, _srcs, _cap, _use, over, x0, y0, x1, y1, _layer in read_entries(path):
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        if x_low <= x < x_high and y_low <= y < y_high:
            key = (int(x // step) * step, int(y // step) * step)
            squares[key] = squares.get(key, 0) + int(over)
    columns = range(int(x_low) // step * step, int(x_high), step)
    rows = range(int(y_high) // step * step, int(y_low) - 1, -step)
    print("     " + "".join("%5d" % x for x in columns))
    for y in rows:
        print("%5d" % y + "".join("%5d" % squares.get((x, y), 0) for x in columns))


def main(paths):
    for path in paths:
        entries = read_entries(path)
        overflow = {name: 0 for name, *_ in REGIONS}
        direction = {}
        groups = {}
        for kind, srcs, _cap, _use, over, x0, y0, x1, y1, _layer in entries:
            x = (float(x0) + float(x1)) / 2
            y = (float(y0) + float(y1)) / 2
            region = next(name for name, rx0, ry0, rx1, ry1 in REGIONS
                          if rx0 <= x < rx1 and ry0 <= y < ry1)
            overflow[region] += int(over)
            direction[(region, kind)] = direction.get((region, kind), 0) + int(over)
            for src in srcs.split():
                if not src.startswith("net:"):
                    sys.exit("%s: source '%s' is not a net" % (path, src))
                key = (region, net_group(src[4:]))
                groups[key] = groups.get(key, 0) + 1
        print("%s: %d overflowing gcells, overflow %d" % (path, len(entries), sum(overflow.values())))
        for name, *_ in REGIONS:
            if not overflow[name]:
                continue
            split = ", ".join("%s %d" % (kind.lower(), count) for (region, kind), count in sorted(direction.items())
                              if region == name)
            print("  %-32s overflow %6d (%s)" % (name, overflow[name], split))
            named = sorted(((count, group) for (region, group), count in groups.items() if region == name),
                           reverse=True)
            print("      nets named: " + ", ".join("%s %d" % (group, count) for count, group in named[:8]))


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "--map":
        overflow_map(sys.argv[6], *[float(value) for value in sys.argv[2:6]])
    elif len(sys.argv) < 2 or sys.argv[1].startswith("-"):
        sys.exit(__doc__)
    else:
        main(sys.argv[1:])
