#!/usr/bin/env python3
"""Workload power by unit and by group: scripts/power_table.py [instances.tsv] [--limits signoff/orf.limits.toml]"""

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_TABLE = "build/signoff/orf/power/instances.tsv"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIT_PREFIX = "sky130_fd_sc_hd__"
MACRO_PREFIX = "sky130_sram_"

# Names the flow gives the clock trees it builds (cts.tcl), clk_cfg delay cells included
CLOCK_TREE = r"clock_(root|mouth|trunk|leaf|gated|macro|balance)_"

# Units by the RTL instance at the head of the name. Cells without a hierarchy prefix are sorted
# by the names that the flow and OpenROAD give them. A name that matches nothing stops the script.
UNIT_RULES = [
    (r"u_converter/", "converter"),
    (r"u_window_array/", "register array"),
    (r"lanes\[(\d+)\]\.u_lane/", "lane {}"),
    (r"u_window_loader/", "window loader"),
    (r"u_column_writer/", "column writer"),
    (r"u_support_counter/", "support counter"),
    (r"u_axis_in/", "input stream"),
    (r"u_axis_out/", "output stream"),
    (r"u_axil_regs/", "registers"),
    (r"u_radius/", "radius"),
    (r"u_reset_(core|cfg)\.", "reset synchronisers"),
    (r"u_sram_(range|angle)_\d+/", "SRAM wrappers"),
    (CLOCK_TREE, "clock tree"),
    (r"((input|output)\d+|scan_(input|output)_buffer_\d+)$", "port buffers"),
    (r"(place|wire|load_slew|max_cap|rebuffer|split)\d*$", "repair buffers"),
    (r"(hold\d+|hold_pad_\d+)$", "hold buffers"),
    (r"_\d+_$", "top-level logic"),
    (r"(FILLER_[\d_]+|TAP_TAPCELL_ROW_[\d_]+|ANTENNA_\d+|trunk_diode_\d+)$", "fill, taps and diodes"),
]
UNIT_ORDER = ["converter", "register array", "lane", "window loader", "column writer", "support counter",
              "input stream", "output stream", "registers", "radius", "reset synchronisers", "SRAM wrappers",
              "SRAM macros", "clock tree", "port buffers", "repair buffers", "hold buffers", "top-level logic",
              "fill, taps and diodes"]

# Groups by cell. Repair and the SRAM address drivers put clkbuf and clkinv cells on data nets, so a
# buffer is clock network only by its clock-tree name; clock gates (sdlclkp, dlclkp) are by cell.
SEQUENTIAL = re.compile(r"((sr)?s?e?df|dl[xr])")
CLOCK_GATE = re.compile(r"s?dlclkp")
PHYSICAL = re.compile(r"(fill|decap|tapvpwrvgnd|tap|diode)$")
GROUP_ORDER = ["clock network", "sequential", "combinational", "macros", "no power (fill, taps, diodes)"]


class TableError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    instances = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines:
        raise TableError(f"{path} is empty")
    if lines[0].split("\t") != HEADER:
        raise TableError(f"{path}:1: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            powers = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in powers):
                raise ValueError
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line: {line[:120]!r}") from None
        instances.append((fields[0], fields[1], [value * 1e3 for value in powers]))
    if not instances:
        raise TableError(f"{path} holds no instances")
    return instances


def unit_of(name, cell):
    if cell.startswith(MACRO_PREFIX):
        return "SRAM macros"
    for pattern, unit in UNIT_RULES:
        found = re.match(pattern, name)
        if found:
            return unit.format(*found.groups())
    raise TableError(f"instance {name} ({cell}) matches no unit rule")


def group_of(name, cell):
    if cell.startswith(MACRO_PREFIX):
        return "macros"
    if not cell.startswith(KIT_PREFIX):
        raise TableError(f"instance {name} has a cell of no known class: {cell}")
    base = re.sub(r"_\d+$", "", cell[len(KIT_PREFIX):])
    if PHYSICAL.match(base):
        return "no power (fill, taps, diodes)"
    if CLOCK_GATE.fullmatch(base) or re.match(CLOCK_TREE, name):
        return "clock network"
    if SEQUENTIAL.match(base):
        return "sequential"
    return "combinational"


def order_key(row):
    name = row.split()[0] if row.startswith("lane ") else row
    index = int(row.split()[1]) if row.startswith("lane ") else 0
    return (UNIT_ORDER.index(name) if name in UNIT_ORDER else len(UNIT_ORDER), index)


def rst_table(title, label, rows, total):
    header = (label, "instances", "internal", "switching", "leakage", "total", "share")
    body = [(row, str(count), *("%.3f" % value for value in powers), "%.1f%%" % (100 * powers[3] / total))
            for row, count, powers in rows]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="?", default=str(ROOT / DEFAULT_TABLE), help="sign-off instances.tsv")
    parser.add_argument("--limits", help="limits TOML, to add its [power] macro_mw as sign-off does")
    arguments = parser.parse_args()

    try:
        instances = read_table(Path(arguments.table))
        units = defaultdict(lambda: [0, [0.0] * 4])
        groups = defaultdict(lambda: [0, [0.0] * 4])
        file_total = 0.0
        for name, cell, powers in instances:
            file_total += powers[3]
            for sums, key in ((units, unit_of(name, cell)), (groups, group_of(name, cell))):
                sums[key][0] += 1
                sums[key][1] = [held + value for held, value in zip(sums[key][1], powers)]
    except (TableError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    if file_total <= 0.0:
        print(f"FAIL: {arguments.table} sums to {file_total:.6f} mW")
        return 1

    unit_rows = [(unit, *units[unit]) for unit in sorted(units, key=order_key)]
    group_rows = [(group, *groups[group]) for group in GROUP_ORDER if group in groups]
    print(f"Power on the workload from {arguments.table}, mW")
    print()
    print(rst_table("By unit", "unit", unit_rows, file_total))
    print()
    print(rst_table("By group", "group", group_rows, file_total))
    print()

    # rows against the file
    failures = []
    for title, rows in (("unit", unit_rows), ("group", group_rows)):
        printed = sum(round(powers[3], 3) for _, _, powers in rows)
        if abs(printed - file_total) > 0.0005 * len(rows) + 1e-9:
            failures.append(f"{title} rows sum to {printed:.3f} mW, the file to {file_total:.3f} mW")
        if sum(count for _, count, _ in rows) != len(instances):
            failures.append(f"{title} rows hold {sum(count for _, count, _ in rows)} of {len(instances)} instances")

    print(f"total: {file_total:.3f} mW over {len(instances)} instances")
    design_units = [row for row in unit_rows if order_key(row[0])[0] <= UNIT_ORDER.index("SRAM wrappers")]
    largest = sorted(design_units, key=lambda row: -row[2][3])[:3]
    print("largest units: " + ", ".join(f"{row} {powers[3]:.3f} mW ({100 * powers[3] / file_total:.1f}%)"
                                        for row, _, powers in largest))
    for group in ("clock network", "macros"):
        power = groups[group][1][3] if group in groups else 0.0
        print(f"{group}: {power:.3f} mW ({100 * power / file_total:.1f}%)")

    # Sign-off adds the limits' power per macro on top of the macro's own Liberty power, which this file leaves out.
    if arguments.limits:
        with open(arguments.limits, "rb") as limits:
            added = tomllib.load(limits).get("power", {}).get("macro_mw", {})
        extra = sum(added.get(cell, 0.0) for _, cell, _ in instances if cell.startswith(MACRO_PREFIX))
        macros = groups["macros"][1][3] + extra if "macros" in groups else extra
        print(f"with the limits' macro_mw added ({extra:.1f} mW): total {file_total + extra:.3f} mW, "
              f"macros {macros:.3f} mW")

    for failure in failures:
        print("FAIL: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
