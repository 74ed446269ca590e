#!/usr/bin/env bash
# Scan shift simulation of a stitched or final netlist in Icarus: [SCAN_DB=file.odb] scripts/scan_shift.sh [tests/cases/scan_shift_CASE.tcl]
set -euo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

database="${SCAN_DB:-build/orf/place/stitched.odb}"
case_file="${1:-}"
name="$(basename "${database}" .odb)"
if [ -n "${case_file}" ]; then
  name="${name}_$(basename "${case_file}" .tcl)"
  [ -f "${case_file}" ] || fail "${case_file} is missing"
fi
work="build/simchecks/scan/${name}"
rm -rf "${work}"
mkdir -p "${work}"

# tools, kit views and the database
for tool in openroad iverilog vvp; do
  command -v "${tool}" >/dev/null || fail "${tool} is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir="${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_model="${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for view in "${cell_dir}/primitives.v" "${cell_dir}/sky130_fd_sc_hd.v" "${sram_model}"; do
  [ -f "${view}" ] || fail "${view} is missing"
done
[ -f "${database}" ] || fail "${database} is missing, make stitch builds it"

# chain lengths and netlist
if ! SCAN_DB="${database}" SCAN_WORK="${work}" SCAN_CASE="${case_file}" \
    openroad -exit -no_init -threads 1 scripts/scan_shift.tcl > "${work}/netlist.log" 2>&1; then
  tail -n 20 "${work}/netlist.log"
  fail "the chains of ${database} could not be traced, log in ${work}/netlist.log"
fi
grep -E '^(chain|scan flops|renamed)' "${work}/netlist.log"
[ -s "${work}/lengths.txt" ] && [ -s "${work}/orf_stitched.v" ] || fail "no netlist in ${work}"

# The kit's SRAM model declares its array after the first use, which Icarus
# rejects, and prints every access. The copy declares the array first and is quiet.
sram_copy="${work}/sky130_sram_2kbyte_1rw1r_32x512_8.v"
{
  echo '`timescale 1ns / 1ps'
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^\( *parameter VERBOSE *= *\)1/\10/' \
      -e '/^ *parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      "${sram_model}"
} > "${sram_copy}"
if [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "${sram_copy}")" != 1 ] || ! grep -q 'parameter VERBOSE *= *0' "${sram_copy}"; then
  fail "the SRAM model no longer matches its run-time patch"
fi

# compile and shift
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s orf_scan_tb -o "${work}/scan.vvp" \
    tests/scan/orf_scan_tb.sv "${work}/orf_stitched.v" "${sram_copy}" \
    "${cell_dir}/primitives.v" -l "${cell_dir}/sky130_fd_sc_hd.v" > "${work}/compile.log" 2>&1; then
  head -n 40 "${work}/compile.log"
  fail "the bench does not compile, log in ${work}/compile.log"
fi

mapfile -t lengths < "${work}/lengths.txt"
# Output is unbuffered so that the log keeps every line if the simulator dies.
timeout 900 stdbuf -o0 vvp -n "${work}/scan.vvp" "${lengths[@]}" > "${work}/simulation.log" 2>&1 || true
grep -E '^(FAIL|chain|scan shift)' "${work}/simulation.log" || true
grep -q '^scan shift: PASS' "${work}/simulation.log" \
  || fail "log in ${work}/simulation.log"
