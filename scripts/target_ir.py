import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fold", default="build/signoff/ppm_fold", help="sign-off output folder of the partition")
parser.add_argument("--top", default="build/signoff/ppm_sync", help="sign-off output folder of the top")
parser.add_argument("--limit", type=float, default=3.0, help="largest sum of both levels' drops per rail in percent")
arguments = parser.parse_args()
faults = []


def fail(text):
    faults.append(text)
    print(f"FAIL {text}")


# SIGN-OFF REPORTS
# Each level's ir check gives one item per supply net (drop/VDD) whose text starts with the drop in
# percent of the supply, and the figure ir_drop_pct, the worst of them.
drops = {}
for level, folder in (("fold", arguments.fold), ("top", arguments.top)):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"missing input {path}")
        continue
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
        continue
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path} gives no ir_drop_pct")
        continue
    print(f"FIGURE ir_drop_{report.get('name', level)}_pct {figure:.4g}")
    drops[level] = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            fail(f"{path}: {item['name']} gives no drop ({item.get('text', '')})")
            continue
        drops[level][net] = float(value.group(1))
    if not drops[level]:
        fail(f"{path} names no supply net under ir")

# SUM PER RAIL
if len(drops) == 2 and drops["fold"] and drops["top"]:
    if set(drops["fold"]) != set(drops["top"]):
        fail(f"the levels name different supply nets: {sorted(drops['fold'])} and {sorted(drops['top'])}")
    for net in sorted(set(drops["fold"]) & set(drops["top"])):
        total = drops["fold"][net] + drops["top"][net]
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        print(f"FIGURE ir_drop_{net}_sum_pct {total:.4g} {verdict} (partition {drops['fold'][net]:.4g} "
              f"+ top {drops['top'][net]:.4g}, at most {arguments.limit:g})")
        if verdict == "FAIL":
            faults.append(net)

if faults or len(drops) != 2:
    print("FAIL static IR drop of both levels")
    sys.exit(1)
print("PASS static IR drop of both levels")
