#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus: scripts/four_state_reset.sh [tests/cases/four_state_CASE.patch]
set -euo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

fail() {
  echo "four-state reset: FAIL, $*"
  exit 1
}

case_file="${1:-}"
name=rtl
if [ -n "${case_file}" ]; then
  name="$(basename "${case_file}" .patch)"
fi
work="build/simchecks/four_state/${name}"
rm -rf "${work}"
mkdir -p "${work}"

# tools and kit views
for tool in iverilog vvp python3 patch; do
  command -v "${tool}" >/dev/null || fail "${tool} is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir="${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_model="${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for view in "${cell_dir}/primitives.v" "${cell_dir}/sky130_fd_sc_hd.v" "${sram_model}"; do
  [ -f "${view}" ] || fail "${view} is missing"
done

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# A case is a patch against the RTL, applied to a copy in the build folder.
if [ -n "${case_file}" ]; then
  [ -f "${case_file}" ] || fail "${case_file} is missing"
  for file in "${rtl[@]}"; do
    mkdir -p "${work}/$(dirname "${file}")"
    cp "${file}" "${work}/${file}"
  done
  patch --batch --quiet --no-backup-if-mismatch -p1 -d "${work}" < "${case_file}" \
    || fail "${case_file} does not apply to the RTL"
  rtl=("${rtl[@]/#/${work}/}")
fi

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

# compile and run
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s orf_reset_tb -o "${work}/reset.vvp" \
    tests/four_state/orf_reset_tb.sv "${rtl[@]}" "${sram_copy}" \
    "${cell_dir}/primitives.v" -l "${cell_dir}/sky130_fd_sc_hd.v" > "${work}/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "${work}/compile.log" | head -n 40
  fail "the bench does not compile, log in ${work}/compile.log"
fi

timeout 300 stdbuf -o0 vvp -n "${work}/reset.vvp" > "${work}/simulation.log" 2>&1 || true
grep -E '^(FAIL|four-state reset)' "${work}/simulation.log" || true
grep -q '^four-state reset: PASS' "${work}/simulation.log" \
  || fail "log in ${work}/simulation.log"
