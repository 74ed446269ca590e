#!/usr/bin/env python3
"""Saving of each planned clock gate from the workload power of an ungated build:
scripts/gating_estimate.py instances.tsv --db orf.odb --occupancy run.log [--fractions FILE] [--limits TOML]"""

import argparse
import math
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from power_table import CLOCK_TREE, MACRO_PREFIX, TableError, group_of, read_table

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_FRACTIONS = ROOT / "scripts" / "gating_open_fractions.tsv"
DEFAULT_LIMITS = ROOT / "signoff" / "orf.limits.toml"
# workload target after gating, and the margin under which the next groups are gated too
TARGET_MW = 90.0
MARGIN_MW = 1.0

# Flop groups by instance name in the ungated netlist, one gate each. Yosys flattens x_q and y_q into
# two halves of four banks, 23 bits a bank, and the residuals into one word with bank 0 at the top, 21
# bits a bank. odd_positive_q[k] loads at the same edge as x_q[k], so pairs[k].odd_positive belongs to
# bank k-1 and last_positive to bank 7, although its names suggest the iteration-15 bank.
HALF_RATE = r"u_converter/half_rate\."
BIT = r"(\[\d+\])?\$"
GROUP_RULES = [
    ("converter.input", HALF_RATE + r"(range_q|elevation_q|azimuth_q|input_tag_q)" + BIT, None),
]
for bank in range(8):
    GROUP_RULES += [
        (f"converter.rotation{bank}", HALF_RATE + r"[xy]_q\[(\d)\]\[(\d+)\]\$",
         lambda found, bank=bank: 4 * int(found[1]) + int(found[2]) // 23 == bank),
        (f"converter.rotation{bank}", HALF_RATE + rf"(side_q|tag_q)\[{bank}\]\[\d+\]\$", None),
        (f"converter.rotation{bank}", HALF_RATE + rf"azimuth_pass_q\[{bank}\]\$", None),
        (f"converter.rotation{bank}", HALF_RATE + r"residual\[(\d+)\]\$",
         lambda found, bank=bank: 6 - int(found[1]) // 21 == bank),
        (f"converter.rotation{bank}", HALF_RATE + rf"pairs\[{bank + 1}\]\.odd_positive\$", None),
    ]
GROUP_RULES += [
    ("converter.rotation7", HALF_RATE + r"last_positive\$", None),
    ("converter.iteration15", HALF_RATE + r"(last_x_q|last_y_q|last_tag_q|elevation_y|last_azimuth_pass_q)" + BIT,
     None),
    ("converter.products", HALF_RATE + r"([xyz]_(low|high)_q|product_tag_q)" + BIT, None),
    ("converter.result", r"u_converter/out_(x|y|z|tag)" + BIT, None),
    ("input.head", r"u_axis_in/(command_data|command_k|command_min_radius|command_min_support|command_first"
     r"|ending|head_last_q)" + BIT, None),
    ("input.spare", r"u_axis_in/(spare_data_q|spare_last_q|spare_user_q|spare_config_q)" + BIT, None),
]
for entry in range(3):
    GROUP_RULES.append((f"output.queue{entry}", rf"u_axis_out/queue_q\[{entry}\]\[\d+\]\$", None))
for kind in ("range", "angle"):
    for pair in range(3):
        GROUP_RULES.append((f"sram.{kind}{pair}", rf"u_sram_{kind}_{pair}/(address_inverted_q|write_data_q)" + BIT,
                            None))

# Next groups, estimated for the case of too small a margin. The loader's group takes every loader
# flop on a free clock. The register file holds no counter of its own: the counts it returns are
# kept in the output stage.
NEXT_RULES = [
    ("next.loader", r"u_window_loader/", None),
    ("next.radius", r"u_radius/(range_q|k_q|min_radius_q|min_radius_late_q|scaled_range_q|out_radius_sq)" + BIT, None),
    ("next.counters", r"u_axis_out/(frames_q|running_dropped_q|running_empty_q|frame_count|frame_dropped"
     r"|frame_empty)" + BIT, None),
]

# Flops that stay on the free clock. A converter flop that neither these nor a bank takes is an error.
CONVERTER_FREE = HALF_RATE + r"(input_valid_q|valid_q\[\d\]|last_valid_q|product_valid_q)\$|u_converter/out_valid\$"

# Bank numbers of the occupancy log
OCCUPANCY_LINE = re.compile(r"^BANK (\d+) (\d+) ([01]) (\d+(-\d+)?) (.+)$")
MONITOR_LINE = re.compile(r"^BANK MONITOR (\S+) (\d+) cycles")

DUMP = """
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        name = inst.getName().replace(chr(92), "")
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or term.getSigType() in ("POWER", "GROUND"):
                continue
            direction = "o" if term.isOutputSignal() else "i"
            out.write(f"{name}\\t{inst.getMaster().getName()}\\t{term.getMTerm().getName()}\\t{direction}\\t"
                      f"{net.getName().replace(chr(92), '')}\\n")
    for port in block.getBTerms():
        net = port.getNet()
        if net is not None:
            direction = "o" if port.getIoType() == "INPUT" else "i"
            out.write(f"PORT\\tPORT\\t{port.getName()}\\t{direction}\\t{net.getName().replace(chr(92), '')}\\n")
print("DUMP DONE")
"""


class EstimateError(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise EstimateError(f"{path} is missing")
    return Path(path)


def read_fractions(path, groups):
    fractions = {}
    for number, line in enumerate(require(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        found = re.fullmatch(r"(occupancy:\d+)|(\d*\.\d+|[01])", fields[1]) if len(fields) == 3 else None
        if not found or fields[0] not in groups or fields[0] in fractions:
            raise EstimateError(f"{path}:{number}: unparsed line: {line!r}")
        fractions[fields[0]] = (found[1] or float(found[2]), fields[2])
        if not found[1] and not 0.0 <= fractions[fields[0]][0] <= 1.0:
            raise EstimateError(f"{path}:{number}: fraction outside 0 to 1: {line!r}")
    missing = [group for group in groups if group not in fractions]
    if missing:
        raise EstimateError(f"{path} gives no open fraction for group {', '.join(missing)}")
    return fractions


def read_occupancy(path):
    text = require(path).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise EstimateError(f"{path} is not from a passing workload run")
    monitors = [MONITOR_LINE.match(line) for line in text.splitlines() if line.startswith("BANK MONITOR")]
    if len(monitors) != 1 or not monitors[0]:
        raise EstimateError(f"{path} does not hold exactly one bank monitor line")
    cycles = int(monitors[0][2])
    busy = {}
    for line in text.splitlines():
        if line.startswith("BANK ") and not line.startswith("BANK MONITOR"):
            found = OCCUPANCY_LINE.match(line)
            if not found or int(found[1]) > cycles:
                raise EstimateError(f"{path}: unparsed line: {line!r}")
            busy[found[4]] = 1.0 - int(found[1]) / cycles
    return cycles, busy


def read_pins(database, work):
    require(database)
    work.mkdir(parents=True, exist_ok=True)
    script = work / "dump_pins.py"
    pins_file = work / "pins.tsv"
    script.write_text(DUMP)
    result = subprocess.run(["openroad", "-python", "-exit", str(script), str(database), str(pins_file)],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or "DUMP DONE" not in result.stdout:
        raise EstimateError(f"the pin dump of {database} failed: {(result.stdout + result.stderr)[-400:]}")
    pins = defaultdict(list)
    masters = {}
    driver = {}
    sinks = defaultdict(list)
    for line in pins_file.read_text().splitlines():
        inst, master, pin, direction, net = line.split("\t")
        masters[inst] = master
        pins[inst].append((pin, direction, net))
        if direction == "o":
            driver[net] = inst
        else:
            sinks[net].append(inst)
    return pins, masters, driver, sinks


def classify(names, rules, cells):
    members = defaultdict(list)
    for name in names:
        matched = {group for group, pattern, test in rules
                   if (found := re.match(pattern, name)) and (test is None or test(found))}
        if len(matched) > 1:
            raise EstimateError(f"{name} ({cells[name]}) matches groups {', '.join(sorted(matched))}")
        if matched:
            members[matched.pop()].append(name)
    return members


def report(arguments):
    planned = list(dict.fromkeys(group for group, _, _ in GROUP_RULES))
    following = list(dict.fromkeys(group for group, _, _ in NEXT_RULES))
    fractions = read_fractions(arguments.fractions, planned + following)
    cycles, busy = read_occupancy(arguments.occupancy)
    open_fraction = {}
    for group, (value, _) in fractions.items():
        if isinstance(value, str):
            bank = value.split(":")[1]
            if bank not in busy:
                raise EstimateError(f"{arguments.fractions}: bank {bank} of group {group} is not in {arguments.occupancy}")
            value = busy[bank]
        open_fraction[group] = value

    instances = read_table(require(arguments.table))
    power = {name: values for name, _, values in instances}
    cells = {name: cell for name, cell, _ in instances}
    kind = {name: group_of(name, cell) for name, cell, _ in instances}
    pins, masters, driver, sinks = read_pins(Path(arguments.db), Path(arguments.work))
    missing = [name for name in power if kind[name] != "no power (fill, taps, diodes)" and name not in masters]
    if missing:
        raise EstimateError(f"{len(missing)} instances of the table are not in {arguments.db}, first {missing[0]}")

    flops = [name for name in power if kind[name] == "sequential"]
    gates = [name for name in power if re.search(r"dlclkp", cells[name])]

    # clock source of every flop and gate
    def clock_net(name):
        nets = [net for pin, direction, net in pins[name] if pin == "CLK" and direction == "i"]
        if len(nets) != 1:
            raise EstimateError(f"{name} ({cells[name]}) has {len(nets)} clock pins in {arguments.db}")
        return nets[0]

    def trace(net):
        for _ in range(40):
            source = driver.get(net)
            if source is None:
                raise EstimateError(f"clock net {net} has no driver in {arguments.db}")
            if source == "PORT":
                return None, net
            if re.search(r"dlclkp", masters[source]):
                return source, None
            inputs = [n for pin, direction, n in pins[source] if direction == "i"]
            if len(inputs) != 1:
                raise EstimateError(f"clock net {net} is driven by {source} with {len(inputs)} inputs")
            net = inputs[0]
        raise EstimateError(f"clock net {net} is more than 40 buffers deep")

    def gate_above(net):
        return trace(net)[0]

    def clock_net_of_buffer(name):
        inputs = [net for pin, direction, net in pins[name] if direction == "i"]
        if len(inputs) != 1:
            raise EstimateError(f"clock buffer {name} has {len(inputs)} inputs")
        return inputs[0]

    flop_clock = {name: clock_net(name) for name in flops}
    behind_gate = {name: gate_above(net) for name, net in flop_clock.items()}

    # groups
    members = classify(flops, GROUP_RULES, cells)
    next_members = classify([name for name in flops if behind_gate[name] is None], NEXT_RULES, cells)
    for group in planned + following:
        if not (members if group in planned else next_members).get(group):
            raise EstimateError(f"group {group} matches no flop")
    gated = [name for group in planned for name in members[group] if behind_gate[name]]
    if gated:
        raise EstimateError(f"{len(gated)} flops of the planned groups already sit behind a gate, first {gated[0]}")
    assigned = {name for group in planned for name in members[group]}
    loose = [name for name in flops if name.startswith("u_converter/") and name not in assigned
             and not re.match(CONVERTER_FREE, name)]
    for name in loose:
        print(f"unassigned converter flop: {name} ({cells[name]})")
    if loose:
        raise EstimateError(f"{len(loose)} converter flops are in no bank and not a valid bit")
    overlap = assigned & {name for group in following for name in next_members[group]}
    if overlap:
        raise EstimateError(f"{sorted(overlap)[0]} is in a planned group and in a next group")

    # Idle flop behind a closed gate: the register array's flops behind their point gates, which are
    # closed in nearly every cycle, against free flops of the same cell.
    idle = defaultdict(list)
    free = defaultdict(list)
    for name in flops:
        if behind_gate[name] and ".u_point_gate." in behind_gate[name]:
            idle[cells[name]].append(power[name][0])
        elif behind_gate[name] is None:
            free[cells[name]].append(power[name][0])
    if not idle:
        raise EstimateError("no flop sits behind a point gate of the register array")
    idle_floor = {cell: sum(values) / len(values) for cell, values in idle.items()}
    print(f"Idle flop behind a closed gate, from {sum(len(v) for v in idle.values())} register-array flops "
          f"behind their point gates, against the free flops of the same cell (internal power, uW)")
    for cell in sorted(idle_floor):
        mean_free = sum(free[cell]) / len(free[cell]) if free[cell] else float("nan")
        print(f"  {cell}: idle {1e3 * idle_floor[cell]:.3f} over {len(idle[cell])}, free {1e3 * mean_free:.3f} "
              f"over {len(free[cell])}, clock pin about {1e3 * (mean_free - idle_floor[cell]):.3f}")

    def floor_of(cell):
        if cell in idle_floor:
            return idle_floor[cell]
        # drive strengths with no gated sample take the smallest gated cell's floor
        return min(idle_floor.values())

    # Open fraction of each existing gate from its own leaf buffers: their internal power against the
    # mean of free leaf buffers of the same cell. Gate power is then fitted as a + b f.
    leaf_free = defaultdict(list)
    for name in power:
        if name.startswith("clock_leaf_") and trace(clock_net_of_buffer(name)) == (None, "clk_core"):
            leaf_free[cells[name]].append(power[name][0])
    samples = []
    for gate in gates:
        if trace(clock_net(gate))[1] != "clk_core":
            continue
        below = [inst for pin, direction, net in pins[gate] if direction == "o" for inst in sinks[net]]
        buffers = [inst for inst in below if inst in power and re.match(CLOCK_TREE, inst)]
        direct = [inst for inst in below if inst in power and kind[inst] == "sequential"]
        if buffers and not direct and all(cells[inst] in leaf_free for inst in buffers):
            expected = sum(sum(leaf_free[cells[inst]]) / len(leaf_free[cells[inst]]) for inst in buffers)
            samples.append((min(1.0, sum(power[inst][0] for inst in buffers) / expected), sum(power[gate][:3])))
    if len(samples) < 3:
        raise EstimateError(f"only {len(samples)} existing gates drive leaf buffers alone")
    mean_f = sum(f for f, _ in samples) / len(samples)
    mean_p = sum(p for _, p in samples) / len(samples)
    spread = sum((f - mean_f) ** 2 for f, _ in samples)
    slope = sum((f - mean_f) * (p - mean_p) for f, p in samples) / spread if spread > 0 else 0.0
    closed = mean_p - slope * mean_f
    print(f"Gate power a + b f from {len(samples)} clk_core sdlclkp gates whose open fraction f is read from "
          f"their leaf buffers (f {min(f for f, _ in samples):.3f} to {max(f for f, _ in samples):.3f}): "
          f"a = {1e3 * closed:.2f} uW, b = {1e3 * slope:.2f} uW")

    # Flops that a gate can drive in this build, from the existing gates and their clones
    gated_flops = defaultdict(int)
    for name in flops:
        if behind_gate[name]:
            gated_flops[behind_gate[name]] += 1
    flops_per_gate = sum(gated_flops.values()) / len(gated_flops)

    # Combinational cone: a cell is charged to a group when every flop in its fan-in cone is in that
    # group (ties and constants aside), because such a cell rests while the group holds. Cells with
    # mixed sources are left out.
    group_of_flop = {}
    for group in planned + following:
        for name in (members if group in planned else next_members)[group]:
            group_of_flop[name] = group
    MIXED = "mixed"
    source = {}
    visiting = set()

    def source_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in source:
                stack.pop()
                continue
            inst = driver.get(current)
            if inst is None or re.search(r"conb", masters.get(inst, "")):
                source[current] = None
            elif inst == "PORT" or masters[inst].startswith(MACRO_PREFIX):
                source[current] = MIXED
            elif kind.get(inst) == "sequential":
                source[current] = group_of_flop.get(inst, MIXED)
            else:
                inputs = [n for pin, direction, n in pins[inst] if direction == "i"]
                pending = [n for n in inputs if n not in source]
                if pending:
                    if current in visiting:
                        raise EstimateError(f"combinational loop through {inst}")
                    visiting.add(current)
                    stack.extend(pending)
                    continue
                labels = {source[n] for n in inputs} - {None}
                source[current] = labels.pop() if len(labels) == 1 else (MIXED if labels else None)
                visiting.discard(current)
            stack.pop()
        return source[net]

    cone = defaultdict(float)
    cone_cells = defaultdict(int)
    for name in power:
        if kind[name] != "combinational" or name not in masters:
            continue
        outputs = [net for pin, direction, net in pins[name] if direction == "o"]
        labels = {source_of(net) for net in outputs} - {None}
        if len(labels) == 1 and MIXED not in labels:
            group = labels.pop()
            cone[group] += sum(power[name][:3])
            cone_cells[group] += 1

    # A flop whose own output feeds its input (a load enable or a counter) changes only when loaded, so
    # its output and cone already rest in idle cycles and a gate saves only its clock side.
    def holds(name):
        inputs = [net for pin, direction, net in pins[name] if pin == "D"]
        seen = set()
        stack = list(inputs)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            inst = driver.get(net)
            if inst == name:
                return True
            if inst is None or inst == "PORT" or kind.get(inst) != "combinational":
                continue
            stack.extend(n for pin, direction, n in pins[inst] if direction == "i")
        return False

    def estimate(group, names):
        count = len(names)
        internal = sum(power[name][0] for name in names)
        clock = sum(max(0.0, power[name][0] - floor_of(cells[name])) for name in names)
        shares = defaultdict(int)
        for name in names:
            shares[driver[flop_clock[name]]] += 1
        buffer_power = 0.0
        net_power = 0.0
        for buffer, count_on in shares.items():
            if buffer == "PORT" or not re.match(CLOCK_TREE, buffer):
                raise EstimateError(f"a flop of {group} is clocked by {buffer}, not a clock-tree buffer")
            output = [net for pin, direction, net in pins[buffer] if direction == "o"][0]
            share = count_on / len(sinks[output])
            buffer_power += share * power[buffer][0]
            net_power += share * power[buffer][1]
        holding = sum(1 for name in names if holds(name))
        data = sum(power[name][1] for name in names) + cone[group]
        counted = data if holding == 0 else 0.0
        f = open_fraction[group]
        gate_count = max(1, math.ceil(count / flops_per_gate))
        gate_power = gate_count * (closed + slope * f)
        saving = (1.0 - f) * (clock + buffer_power + net_power + counted) - gate_power
        return {"group": group, "flops": count, "f": f, "internal": internal, "clock": clock,
                "buffers": len(shares), "buffer": buffer_power, "net": net_power, "data": data,
                "cells": cone_cells[group], "holding": holding, "counted": counted, "gates": gate_count,
                "gate": gate_power, "saving": saving}

    rows = [estimate(group, members[group]) for group in planned]
    print(f"Flops a gate drives in this build: {flops_per_gate:.1f} on average over {len(gated_flops)} gates")
    print()
    print(f"Open fractions from {arguments.fractions}, converter banks from {arguments.occupancy} ({cycles} cycles)")
    estimated = [group for group in planned
                 if not isinstance(fractions[group][0], str) and not fractions[group][1].startswith("measured")]
    print(f"estimated, not measured: {', '.join(estimated) or 'none'}")
    print()
    print_table("Planned gates, mW", rows)
    total = sum(row["saving"] for row in rows)

    with open(require(arguments.limits), "rb") as limits:
        added = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    baseline = sum(values[3] for values in power.values()) + sum(
        added.get(cell, 0.0) for cell in cells.values() if cell.startswith(MACRO_PREFIX))
    projected = baseline - total
    margin = TARGET_MW - projected
    print()
    print(f"total saving: {total:.3f} mW")
    print(f"workload power: {baseline:.3f} mW before gating, {projected:.3f} mW projected")
    print(f"margin under the {TARGET_MW:.1f} mW target: {margin:.3f} mW")
    clock_only = total - sum((1.0 - row["f"]) * row["counted"] for row in rows)
    print(f"without the data side: saving {clock_only:.3f} mW, projected {baseline - clock_only:.3f} mW, "
          f"margin {TARGET_MW - baseline + clock_only:.3f} mW")
    if margin < MARGIN_MW:
        print(f"margin under {MARGIN_MW:.1f} mW: yes, the next groups must be added")
        print()
        print_table("Next groups, mW", [estimate(group, next_members[group]) for group in following])
    else:
        print(f"margin under {MARGIN_MW:.1f} mW: no, the next groups are not needed")


def print_table(title, rows):
    header = ("group", "flops", "f", "flop int", "flop clock", "leaf bufs", "leaf int", "leaf net",
              "data side", "cone cells", "holding", "counted", "gates", "gate", "saving")
    body = [(row["group"], str(row["flops"]), "%.3f" % row["f"], "%.3f" % row["internal"], "%.3f" % row["clock"],
             str(row["buffers"]), "%.3f" % row["buffer"], "%.3f" % row["net"], "%.3f" % row["data"],
             str(row["cells"]), str(row["holding"]), "%.3f" % row["counted"], str(row["gates"]),
             "%.3f" % row["gate"], "%.3f" % row["saving"]) for row in rows]
    body.append(("total", str(sum(row["flops"] for row in rows)), "", *("%.3f" % sum(row[key] for row in rows)
                 for key in ("internal", "clock")), str(sum(row["buffers"] for row in rows)),
                 *("%.3f" % sum(row[key] for row in rows) for key in ("buffer", "net", "data")),
                 str(sum(row["cells"] for row in rows)), str(sum(row["holding"] for row in rows)),
                 "%.3f" % sum(row["counted"] for row in rows), str(sum(row["gates"] for row in rows)),
                 *("%.3f" % sum(row[key] for row in rows) for key in ("gate", "saving"))))
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in body[:-1]:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(body[-1], widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off instances.tsv of the ungated build")
    parser.add_argument("--db", required=True, help="routed database of the same build")
    parser.add_argument("--occupancy", required=True, help="workload run log of scripts/bank_occupancy.sh")
    parser.add_argument("--fractions", default=str(DEFAULT_FRACTIONS), help="open fraction of every group")
    parser.add_argument("--limits", default=str(DEFAULT_LIMITS), help="limits TOML, for its [power] macro_mw")
    parser.add_argument("--work", default=str(ROOT / "build" / "gating_estimate"), help="folder for the pin dump")
    arguments = parser.parse_args()

    try:
        report(arguments)
    except (EstimateError, TableError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
