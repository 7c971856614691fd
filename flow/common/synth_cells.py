#!/usr/bin/env python3
import re
import sys


def flat_total(path):
    with open(path) as report:
        for line in report:
            match = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
            if match:
                return int(match.group(1)), line.split()[1]
    raise SystemExit(f"{path}: no cell count")


# Yosys prints each module's own count in the hierarchy, indented by depth;
# a unit's total adds its submodules.
def unit_totals(path):
    rows = []
    total = None
    with open(path) as report:
        lines = iter(report)
        for line in lines:
            if line.startswith("=== design hierarchy ==="):
                break
        for line in lines:
            top = re.match(r"^\s+(\d+)\s+\S+\s+(\w+)$", line)
            if top and total is None:
                total = int(top.group(1))
                continue
            match = re.match(r"^(\s+)(\d+)\s+(\S+)\s+(\S+)\$(\S+)$", line)
            if match:
                rows.append((len(match.group(1)), int(match.group(2)), match.group(4), match.group(5)))
            elif rows and not line.strip():
                break
    units = []
    for depth, count, module, path_name in rows:
        instance = path_name.split(".", 1)[1]
        if "." not in instance:
            units.append([instance, module, count])
        elif units:
            units[-1][2] += count
    units.append(["(own logic)", "rxc_lane", total - sum(unit[2] for unit in units)])
    return units


flat_count, flat_area = flat_total(sys.argv[1])
units = unit_totals(sys.argv[2])
print("netlist as placed (flat synthesis)")
print(f"  cells {flat_count}, area {flat_area} um2")
print()
print("units (the same RTL mapped without flattening)")
print(f"  {'instance':<22} {'module':<24} {'cells':>7}")
for instance, module, count in units:
    print(f"  {instance:<22} {module:<24} {count:>7}")
print(f"  {'total':<22} {'':<24} {sum(unit[2] for unit in units):>7}")
