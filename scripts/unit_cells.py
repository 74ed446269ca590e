#!/usr/bin/env python3
"""Cell count by unit of the synthesized netlist, and its checks.

python3 scripts/unit_cells.py build/orf/synth/orf.v --package rtl/orf_pkg.sv \
    --liberty LIB --limits signoff/orf.limits.toml [--out TABLE]
"""

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict

KIT_PREFIX = "sky130_fd_sc_hd__"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
FLOP = re.compile(KIT_PREFIX + r"s?e?df")
BUFFER_OR_TIE = re.compile(KIT_PREFIX + r"(buf_|clkbuf_|conb_)")

# planned cells per unit
ESTIMATES = {"converter": 8000, "window array": 6500, "lane": 3100, "rest": 6000}


def strip(name):
    return name.lstrip("\\").strip()


def read_netlist(path):
    """Modules with their instances as (type, name) pairs."""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            text = line.strip()
            header = re.match(r"module\s+(\S+)\s*\(", text)
            if header:
                current = strip(header.group(1))
                modules[current] = []
                continue
            if text.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", text)
            if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                modules[current].append((strip(instance.group(1)), strip(instance.group(2))))
    return modules


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def count(modules, module, areas, totals):
    for kind, _ in modules.get(module, []):
        if kind in modules:
            count(modules, kind, areas, totals)
        elif kind == MACRO:
            totals["macros"] += 1
        else:
            totals["cells"] += 1
            totals["area"] += areas.get(kind, 0.0)
            if FLOP.match(kind):
                totals["flops"] += 1
            if not BUFFER_OR_TIE.match(kind):
                totals["logic"] += 1
            if not kind.startswith(KIT_PREFIX):
                totals["unknown"] += 1


def unit_of(kind, name):
    base = kind.split("$")[0]
    if base == "orf_converter":
        return "converter"
    if base == "orf_window_array":
        return "window array"
    if base == "orf_distance_lane":
        index = re.search(r"\[(\d+)\]", name)
        return "lane %s" % (index.group(1) if index else name)
    return "rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="orf")
    parser.add_argument("--package", required=True, help="orf_pkg.sv, for LANES")
    parser.add_argument("--liberty", help="Liberty file for cell areas")
    parser.add_argument("--limits", help="limits TOML, for the cell ceiling")
    parser.add_argument("--out", help="write the table here as well")
    arguments = parser.parse_args()

    with open(arguments.package) as package:
        lanes = int(re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package.read()).group(1))
    modules = read_netlist(arguments.netlist)
    areas = read_areas(arguments.liberty) if arguments.liberty else {}
    failures = []
    if arguments.top not in modules:
        print(f"FAIL: no module {arguments.top} in {arguments.netlist}")
        return 1

    units = defaultdict(Counter)
    for kind, name in modules[arguments.top]:
        unit = unit_of(kind, name) if kind in modules else "rest"
        if kind in modules:
            count(modules, kind, areas, units[unit])
        else:
            count({"_": [(kind, name)]}, "_", areas, units[unit])
    lane_units = sorted((unit for unit in units if unit.startswith("lane ")), key=lambda unit: unit.split()[1])

    rows = []
    for unit in ["converter", "window array"] + lane_units + ["rest"]:
        totals = units.get(unit, Counter())
        estimate = ESTIMATES["lane" if unit.startswith("lane ") else unit]
        rows.append((unit, totals["cells"], totals["logic"], totals["flops"], totals["area"], estimate))
    total = Counter()
    for totals in units.values():
        total.update(totals)
    rows.append(("total", total["cells"], total["logic"], total["flops"], total["area"],
                 ESTIMATES["converter"] + ESTIMATES["window array"] + lanes * ESTIMATES["lane"] + ESTIMATES["rest"]))

    header = ("unit", "cells", "logic cells", "flops", "area um2", "estimate")
    widths = [14, 8, 11, 7, 10, 8]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for unit, cells, logic, flops, area, estimate in rows:
        values = (unit, str(cells), str(logic), str(flops), "%.0f" % area, str(estimate))
        lines.append("  ".join(text.ljust(width) for text, width in zip(values, widths)))
    lines.append(rule)
    lines.append(f"macros: {total['macros']}")
    table = "\n".join(lines)
    print(table)

    # checks
    if len(lane_units) != lanes:
        failures.append(f"{len(lane_units)} distance lanes in the netlist, LANES is {lanes}")
    for unit in lane_units:
        if units[unit]["flops"] == 0:
            failures.append(f"{unit} holds no flops of its own")
    for unit in ("converter", "window array"):
        if units[unit]["cells"] == 0:
            failures.append(f"no {unit} in the netlist")
    if total["unknown"]:
        failures.append(f"{total['unknown']} instances are neither kit cells nor units")
    if total["macros"] != 6:
        failures.append(f"{total['macros']} SRAM macros, 6 planned")
    if arguments.limits:
        with open(arguments.limits, "rb") as limits:
            ceiling = 1.5 * tomllib.load(limits)["cells"]
        if total["logic"] > ceiling:
            failures.append(f"{total['logic']} logic cells, above the ceiling of {ceiling:.0f}")

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(table + "\n")
    for failure in failures:
        print("FAIL: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
