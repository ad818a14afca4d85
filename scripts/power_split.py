#!/usr/bin/env python3
# Top power split from sign-off

import json
import sys

# figures of the top's own cells, in sign-off's names
OWN = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
]
OTHER = [
    ("macros (SRAMs and tiles)", "macro_power_mw"),
    ("total", "power_mw"),
]


def fail(text):
    print(f"power_split: FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: power_split.py REPORT_JSON")
path = sys.argv[1]
print(f"power_split: reading {path}")
try:
    with open(path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"cannot read {path}: {error}")

# find the power check and its figures
power = report.get("checks", {}).get("power")
if not isinstance(power, dict):
    fail(f"{path} has no power check")
if power.get("status") != "pass":
    fail(f"the power check of {path} is '{power.get('status')}', not pass")
figures = power.get("figures")
if not isinstance(figures, dict):
    fail(f"the power check of {path} has no figures")
values = {}
for label, key in OWN + OTHER:
    entry = figures.get(key)
    value = entry.get("value") if isinstance(entry, dict) else None
    if not isinstance(value, (int, float)):
        fail(f"the power check of {path} has no figure {key}")
    values[key] = float(value)

# name the run that the power comes from
# The item "total" reads, for example, "98.25 mW on the run test=workload, mode func, corner typ_1p20V_25C".
total = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
if not total or " on the run " not in total[0]:
    fail(f"the power check of {path} does not name its run, mode and corner")
print(f"power_split: {report.get('name', '?')}, {total[0].split(' on the run ', 1)[1]}")

# print the split
own = sum(values[key] for _, key in OWN)
for label, key in OWN:
    print(f"{label:28s} {values[key]:8.2f} mW  {100.0 * values[key] / own:5.1f}% of own")
print(f"{'own cells':28s} {own:8.2f} mW")
for label, key in OTHER:
    print(f"{label:28s} {values[key]:8.2f} mW")
