#!/usr/bin/env bash
# Idle cycles of each converter bank on the workload run: scripts/bank_occupancy.sh [tests/cases/bank_occupancy_CASE.sv]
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

# Built as sign-off builds the bench, with the monitor bound in and the case's file beside it
threads="${NUM_THREADS:-4}"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "${top}" --Mdir "${work}/obj" -o bench -j "${threads}" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${sram_copy}" -v "${cell_dir}/primitives.v" -v "${cell_dir}/sky130_fd_sc_hd.v" \
    "${rtl[@]}" "${bench[@]}" tests/bank_occupancy.sv ${case_file:+"${case_file}"} > "${work}/build.log" 2>&1; then
  grep -E '%Error' "${work}/build.log" | head -n 20 || true
  fail "the bench does not build, log in ${work}/build.log"
fi

# workload run
read -r -a arguments <<< "${run}"
log="${work}/run.log"
echo "${work}/obj/bench +verilator+seed+1 ${arguments[*]} ${window_arguments[*]} +period_ns=${period}" > "${log}.cmd"
timeout 600 "${work}/obj/bench" +verilator+seed+1 "${arguments[@]}" "${window_arguments[@]}" \
  "+period_ns=${period}" > "${log}" 2>&1 || true

# The monitor prints after $finish, so the bench's own last line is the last one before it.
last="$(grep -vE '^(BANK|- )' "${log}" | grep -v '^$' | tail -n 1 || true)"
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
echo "bank occupancy: PASS, log in ${log}"
