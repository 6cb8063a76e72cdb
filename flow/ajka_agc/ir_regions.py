"""Worst static drop of each rail by region, from ir_estimate.tcl's files.

Usage: ir_regions.py PREFIX
PREFIX_VDD.csv and PREFIX_VSS.csv are analyze_power_grid voltage files.
The regions follow the top's floorplan: the south margin below the
partitions, the strip above them, the end margins and the partition row.
"""
import csv
import sys

SOUTH_TOP = 15.12
STRIP_BOTTOM = 1300.32
WEST_RIGHT = 80.16
EAST_LEFT = 4760.16
SUPPLY = {"VDD": 1.2, "VSS": 0.0}


def region(x, y):
    if y < SOUTH_TOP:
        return "south margin"
    if y > STRIP_BOTTOM:
        return "strip"
    if x < WEST_RIGHT:
        return "west margin"
    if x > EAST_LEFT:
        return "east margin"
    return "partition row"


def main():
    prefix = sys.argv[1]
    for net, level in SUPPLY.items():
        worst = {}
        count = 0
        with open(f"{prefix}_{net}.csv") as handle:
            for row in csv.DictReader(handle):
                drop = abs(float(row["Voltage"]) - level)
                place = region(float(row["X location"]), float(row["Y location"]))
                if drop > worst.get(place, (-1.0, ""))[0]:
                    worst[place] = (drop, row["Instance"])
                count += 1
        if not count:
            sys.exit(f"ir_regions: no rows in {prefix}_{net}.csv")
        overall = max(worst.values())
        print(f"ir_estimate: {net} worst {overall[0] * 1e3:.2f} mV "
              f"({overall[0] / 1.2 * 100:.2f} %) at {overall[1]}, {count} pins")
        for place in sorted(worst):
            drop, name = worst[place]
            print(f"ir_estimate: {net}   {place:14s} {drop * 1e3:5.2f} mV at {name}")


if __name__ == "__main__":
    main()
