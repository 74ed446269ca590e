#!/usr/bin/env bash
# Idle cycles of each converter bank and open cycles of each clock gate on the workload run:
# scripts/bank_occupancy.sh [tests/cases/CASE.sv]
set -euo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

fail() {
  echo "bank occupancy: FAIL, $*"
  exit 1
}

case_file="${1:-}"
name=workload
if [ -n "${case_file}" ]; then
  [ -f "${case_file}" ] || fail "${case_file} is missing"
  name="$(basename "${case_file}" .sv)"
fi
work="${SIMCHECKS_DIR:-build/simchecks}/bank_occupancy/${name}"
rm -rf "${work}"
mkdir -p "${work}"

# tools and kit views
for tool in verilator python3 make timeout; do
  command -v "${tool}" >/dev/null || fail "${tool} is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir="${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_model="${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for view in "${cell_dir}/primitives.v" "${cell_dir}/sky130_fd_sc_hd.v" "${sram_model}"; do
  [ -f "${view}" ] || fail "${view} is missing"
done

# sources and the workload run as design.json gives them to sign-off
design() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}
mapfile -t rtl < <(design '"\n".join(d["files"])')
mapfile -t bench < <(design '"\n".join(d["bench"]["files"])')
top="$(design 'd["bench"]["top"]')"
period="$(design 'd["clocks"][0]["period_ns"]')"
run="$(design '"\n".join(p for p in d["bench"]["plusargs"] if "+test=workload" in p.split())')"
[ -n "${run}" ] || fail "design.json has no +test=workload run"

# The power window is sign-off's [power] from_ns and to_ns where the configuration has them,
# else every cycle after the core reset is released.
window="$(python3 - 2>&1 <<'EOF'
import tomllib
configuration = tomllib.load(open("signoff/orf.toml", "rb"))
includes = configuration.get("include", [])
power = dict(configuration.get("power", {}))
for include in [includes] if isinstance(includes, str) else includes:
    power.update(tomllib.load(open(include, "rb")).get("power", {}))
if not power.keys() & {"workload", "from_ns", "to_ns"}:
    print("whole run")
else:
    if power.get("workload", "test=workload") not in ("test=workload", "+test=workload"):
        raise SystemExit(f"[power] takes its activity from {power['workload']}, not the workload run")
    arguments = []
    for key in ("from_ns", "to_ns"):
        if key in power:
            if not isinstance(power[key], (int, float)):
                raise SystemExit(f"[power] {key} is {power[key]!r}, which this script does not follow")
            arguments.append(f"+bank_{key}={power[key]}")
    print(" ".join(arguments) if arguments else "whole run")
EOF
)" || fail "signoff/orf.toml: ${window}"
window_arguments=()
if [ "${window}" != "whole run" ]; then
  read -r -a window_arguments <<< "${window}"
fi

# the kit's SRAM model, quiet
sram_copy="${work}/sky130_sram_2kbyte_1rw1r_32x512_8.v"
sed -e 's/^\( *parameter VERBOSE *= *\)1/\10/' "${sram_model}" > "${sram_copy}"
grep -q 'parameter VERBOSE *= *0' "${sram_copy}" || fail "the SRAM model no longer matches its run-time patch"

# Built as sign-off builds the bench, with the monitors bound in and the case's file beside them
sources=("${sram_copy}" -v "${cell_dir}/primitives.v" -v "${cell_dir}/sky130_fd_sc_hd.v"
  "${rtl[@]}" "${bench[@]}" tests/bank_occupancy.sv tests/gate_activity.sv ${case_file:+"${case_file}"})

# The elaborated hierarchy gives the clock gates that the gate monitor must report.
if ! verilator --json-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module "${top}" --Mdir "${work}/json" \
    "${sources[@]}" > "${work}/elaborate.log" 2>&1; then
  grep -E '%Error' "${work}/elaborate.log" | head -n 20 || true
  fail "the bench does not elaborate, log in ${work}/elaborate.log"
fi

threads="${NUM_THREADS:-4}"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "${top}" --Mdir "${work}/obj" -o bench -j "${threads}" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${sources[@]}" > "${work}/build.log" 2>&1; then
  grep -E '%Error' "${work}/build.log" | head -n 20 || true
  fail "the bench does not build, log in ${work}/build.log"
fi

# workload run
read -r -a arguments <<< "${run}"
log="${work}/run.log"
echo "${work}/obj/bench +verilator+seed+1 ${arguments[*]} ${window_arguments[*]} +period_ns=${period}" > "${log}.cmd"
timeout 600 "${work}/obj/bench" +verilator+seed+1 "${arguments[@]}" "${window_arguments[@]}" \
  "+period_ns=${period}" > "${log}" 2>&1 || true

# The monitors print after $finish, so the bench's own last line is the last one before theirs.
last="$(grep -vE '^(BANK|GATE|- )' "${log}" | grep -v '^$' | tail -n 1 || true)"
grep -qE 'BENCH FAIL|%Error|Assertion failed' "${log}" && fail "the workload run failed, log in ${log}"
[ "${last}" = "BENCH PASS" ] || fail "the workload run did not end with BENCH PASS (last line '${last:-none}'), log in ${log}"
grep -h '^FIGURE cycles_per_point' "${log}" || true

python3 - "${log}" "${window}" <<'EOF' || fail "see above, log in ${log}"
import re
import sys

log, window = sys.argv[1], sys.argv[2]
text = open(log).read()
monitors = re.findall(r"^BANK MONITOR (\S+) (\d+) cycles, edges at ([\d.]+) to ([\d.]+) ns$", text, re.M)
banks = re.findall(r"^BANK (\d+) (\d+) ([01]) (.+)$", text, re.M)
failures = []
if len(monitors) != 1 or not monitors[0][0].endswith("u_converter.u_bank_monitor"):
    failures.append(f"the monitor is not bound into the converter once ({[found[0] for found in monitors]})")
if len(banks) != 13:
    failures.append(f"{len(banks)} bank lines, 13 expected")
if failures:
    print("\n".join("FAIL: " + failure for failure in failures))
    sys.exit(1)

path, cycles, start, end = monitors[0][0], int(monitors[0][1]), float(monitors[0][2]), float(monitors[0][3])
if cycles == 0:
    print("FAIL: the window holds no clk_core cycle")
    sys.exit(1)
span = "every cycle with the core reset released" if window == "whole run" else f"[power] window ({window})"
print(f"Converter banks on the workload, {path}")
print(f"{cycles} clk_core cycles, {span}, edges at {start:.1f} to {end:.1f} ns")
print()

header = ("bank", "idle cycles", "idle", "elevation pass", "azimuth pass")
rows = []
for idle, azimuth, shared, bank in banks:
    idle, azimuth = int(idle), int(azimuth)
    busy = cycles - idle
    # A bank that never holds a point, or never lets one go, on this workload is a wrong binding.
    if idle == 0 or busy == 0:
        failures.append(f"bank {bank} is {'never' if busy == 0 else 'always'} occupied over {cycles} cycles")
    passes = ("%.3f" % ((busy - azimuth) / cycles), "%.3f" % (azimuth / cycles)) if shared == "1" else ("", "")
    rows.append((bank, str(idle), "%.3f" % (idle / cycles), *passes))
widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
for failure in failures:
    print("FAIL: " + failure)
sys.exit(1 if failures else 0)
EOF

python3 - "${work}/json/V${top}.tree.json" "${top}" "${log}" "${window}" <<'EOF' || fail "see above, log in ${log}"
import json
import re
import sys

tree_file, top, log, window = sys.argv[1:5]
sys.setrecursionlimit(100000)

# every orf_clock_gate, and every clock gate cell of the kit placed outside one
tree = json.load(open(tree_file))
modules = {module["addr"]: module for module in tree["modulesp"]}
wrappers = []
cells = []


def walk(node, path):
    if isinstance(node, list):
        for item in node:
            walk(item, path)
    elif isinstance(node, dict):
        if node.get("type") == "CELL":
            module = modules.get(node.get("modp"), {})
            here = path + [node["name"]]
            if module.get("name") == "orf_clock_gate":
                wrappers.append(".".join(here))
            elif re.fullmatch(r"sky130_fd_sc_\w+__s?dlclkp_\d+", module.get("name", "")):
                cells.append(".".join(here))
            walk(module.get("stmtsp", []), here)
            return
        if node.get("type") == "GENBLOCK" and node.get("name"):
            path = path + [node["name"]]
        for value in node.values():
            walk(value, path)


for module in tree["modulesp"]:
    if module["name"] == top:
        walk(module.get("stmtsp", []), [top])
bare = [cell for cell in cells if cell.rsplit(".", 1)[0] not in wrappers]
expected = wrappers + bare

# gate lines
text = open(log).read()
lines = re.findall(r"^GATE.*$", text, re.M)
gates = {}
failures = []
if not wrappers:
    failures.append(f"the elaborated design in {tree_file} holds no orf_clock_gate")
if not lines:
    failures.append("the gate monitor printed no line")
for line in lines:
    match = re.fullmatch(r"GATE (\S+)\.u_gate_monitor (\d+) of (\d+) cycles open", line)
    if not match:
        failures.append(f"unparsed gate line '{line}'")
    elif match[1] in gates:
        failures.append(f"two lines for {match[1]}")
    else:
        gates[match[1]] = (int(match[2]), int(match[3]))
missing = [path for path in expected if path not in gates]
unknown = [path for path in gates if path not in expected]
if missing:
    failures.append(f"{len(gates)} gate lines for {len(expected)} clock gates in the elaborated design "
                    f"({len(wrappers)} orf_clock_gate, {len(bare)} bare kit cell{'' if len(bare) == 1 else 's'}), "
                    f"no line for {', '.join(missing[:6])}{' ...' if len(missing) > 6 else ''}")
if unknown:
    failures.append(f"gate lines for no clock gate of the elaborated design: {', '.join(unknown[:6])}")
if gates and not any(cycles for _, cycles in gates.values()):
    failures.append("the window holds no cycle of any gate's clock")
if failures:
    print("\n".join("FAIL: " + failure for failure in failures))
    sys.exit(1)

# The prefix that every gate shares is dropped, and a group of many alike, which differ only in
# their generate indices, takes one row.
paths = [path for path in expected if path in gates]
split = [path.split(".") for path in paths]
common = 0
while common < min(len(parts) for parts in split) - 1 and len({parts[common] for parts in split}) == 1:
    common += 1
groups = {}
for path, parts in zip(paths, split):
    short = ".".join(parts[common:])
    groups.setdefault(re.sub(r"\[\d+\]", "[*]", short), []).append((short, *gates[path]))


def mark(opened, cycles):
    return "no clock edge" if cycles == 0 else "never open" if opened == 0 else "always open" if opened == cycles else ""


rows = []
for key, members in groups.items():
    if len(members) < 12:
        for short, opened, cycles in members:
            rows.append((short, "1", str(cycles), str(opened), "%.3f" % (opened / cycles) if cycles else "", mark(opened, cycles)))
        continue
    counts = sorted({cycles for _, _, cycles in members})
    opened = sum(opened for _, opened, _ in members)
    cycles = sum(cycles for _, _, cycles in members)
    fractions = [opened / cycles for _, opened, cycles in members if cycles]
    notes = [f"{min(fractions):.3f} to {max(fractions):.3f} a gate"] if fractions else []
    for label in ("no clock edge", "never open", "always open"):
        count = sum(1 for _, opened, cycles in members if mark(opened, cycles) == label)
        if count:
            notes.append(f"{count} {label}")
    rows.append((key, str(len(members)), str(counts[0]) if len(counts) == 1 else f"{counts[0]} to {counts[-1]}",
                 str(opened), "%.3f" % (opened / cycles) if cycles else "", ", ".join(notes)))

opened = sum(opened for opened, _ in gates.values())
cycles = sum(cycles for _, cycles in gates.values())
notes = [f"{sum(1 for figures in gates.values() if mark(*figures) == label)} {label}" for label in ("never open", "always open")]
total = ("total", str(len(gates)), "", str(opened), "%.3f" % (opened / cycles), ", ".join(notes))

span = "every cycle with the core reset released" if window == "whole run" else f"[power] window ({window}) with the core reset released"
print()
print(f"Clock gates on the workload, {'.'.join(split[0][:common])}")
print(f"{len(gates)} gates, each counting the edges of its own clock, {span}")
print()
header = ("gate", "gates", "cycles", "open cycles", "open", "note")
widths = [max(len(row[column]) for row in [header, total] + rows) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows + [rule.split("  "), total]:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
EOF
echo "bank occupancy: PASS, log in ${log}"
