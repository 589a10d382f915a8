import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description="Port budget figures by port group, worst over the four placements")
parser.add_argument("tables", nargs="+", help="ports_CORNER_MODE.tsv written by scripts/port_budgets.tcl")
parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
args = parser.parse_args()

# GROUPS
# A group is a bus or a single port, since the bits of a bus share source, sink and route.
groups = {}
for path in args.tables:
    match = re.search(r"ports_(SS|FF)_(func|shift)\.tsv$", path)
    if not match:
        sys.exit(f"FAIL {path} is not named ports_CORNER_MODE.tsv")
    corner, mode = match.groups()
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path} holds no rows")
    for row in rows:
        group = re.sub(r"\[\d+\]$", "", row["port"])
        entry = groups.setdefault(group, {"direction": row["direction"], "budget": set(), "max": {}, "min": {}})
        entry["budget"].add((float(row["budget_max_ps"]), float(row["budget_min_ps"])))
        for side in ("max", "min"):
            value = row[f"top_{side}_ps"]
            if value == "none":
                continue
            key = (corner, side)
            worst = entry[side].get(key)
            if worst is None or (float(value) > worst[0] if side == "max" else float(value) < worst[0]):
                entry[side][key] = (float(value), row["partition"], mode)

# TABLE
def figure(entry, corner, side):
    if (corner, side) not in entry[side]:
        return "untimed"
    value, partition, mode = entry[side][(corner, side)]
    return f"{value:.1f} {partition}"

lines = []
header = ["port group", "budget max", "budget min", "SS max", "SS min", "FF max", "FF min"]
for group in sorted(groups):
    entry = groups[group]
    if len(entry["budget"]) != 1:
        sys.exit(f"FAIL {group} has several budgets: {sorted(entry['budget'])}")
    budget_max, budget_min = next(iter(entry["budget"]))
    lines.append([group, f"{budget_max:g}", f"{budget_min:g}", figure(entry, "SS", "max"), figure(entry, "SS", "min"),
                  figure(entry, "FF", "max"), figure(entry, "FF", "min")])

widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
if args.rst:
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
else:
    for row in [header] + lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
