#!/usr/bin/env bash
# Testbench runs with the internal checks bound into the RTL (Verilator): [LANES=N] scripts/internal_checks.sh [tests/cases/CASE.patch]
#
# A run listed in tests/listed_misses.tsv for this lane count may fail, but only with the one error
# that its row names; any other error in it, or its passing, fails the check. A case passes when
# its message fires in a run that fails beyond any listed miss.
set -euo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

fail() {
  echo "internal checks: FAIL, $*"
  exit 1
}

case_file="${1:-}"
name=rtl
if [ -n "${case_file}" ]; then
  [ -f "${case_file}" ] || fail "${case_file} is missing"
  name="$(basename "${case_file}" .patch)"
fi
# another lane count than the package's, for the lane-count runs
lane_define=()
if [ -n "${LANES:-}" ]; then
  [[ "${LANES}" =~ ^[4-7]$ ]] || fail "LANES=${LANES}, the design is built for 4 to 7 lanes"
  lane_define=("-DORF_LANES=${LANES}")
  name="${name}-lanes${LANES}"
fi
work="${SIMCHECKS_DIR:-build/simchecks}/internal/${name}"
rm -rf "${work}"
mkdir -p "${work}"

# tools and kit views
for tool in verilator python3 patch make; do
  command -v "${tool}" >/dev/null || fail "${tool} is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir="${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_model="${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for view in "${cell_dir}/primitives.v" "${cell_dir}/sky130_fd_sc_hd.v" "${sram_model}"; do
  [ -f "${view}" ] || fail "${view} is missing"
done

# sources and runs as design.json gives them to sign-off
design() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}
mapfile -t rtl < <(design '"\n".join(d["files"])')
mapfile -t bench < <(design '"\n".join(d["bench"]["files"])')
mapfile -t runs < <(design '"\n".join(d["bench"]["plusargs"])')
top="$(design 'd["bench"]["top"]')"
period="$(design 'd["clocks"][0]["period_ns"]')"

# A case is a patch against the RTL, applied to a copy in the build folder. It names the
# message that its check must print, and may name the one run that shows it.
expect=""
if [ -n "${case_file}" ]; then
  expect="$(sed -n 's/^# expect: //p' "${case_file}")"
  [ -n "${expect}" ] || fail "${case_file} has no '# expect:' line"
  only="$(sed -n 's/^# run: //p' "${case_file}")"
  if [ -n "${only}" ]; then
    runs=("${only}")
  fi
  for file in "${rtl[@]}"; do
    mkdir -p "${work}/$(dirname "${file}")"
    cp "${file}" "${work}/${file}"
  done
  patch --batch --quiet --no-backup-if-mismatch -p1 -d "${work}" < "${case_file}" \
    || fail "${case_file} does not apply to the RTL"
  rtl=("${rtl[@]/#/${work}/}")
fi

# the kit's SRAM model, quiet
sram_copy="${work}/sky130_sram_2kbyte_1rw1r_32x512_8.v"
sed -e 's/^\( *parameter VERBOSE *= *\)1/\10/' "${sram_model}" > "${sram_copy}"
grep -q 'parameter VERBOSE *= *0' "${sram_copy}" || fail "the SRAM model no longer matches its run-time patch"

# Sign-off refuses a bench that reaches into the design, so the checks stay out of design.json
# and are bound here. The C++ is built unoptimised, which halves the build and keeps the runs short.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= "${lane_define[@]}" --x-initial unique --x-assign unique \
    --top-module "${top}" --Mdir "${work}/obj" -o bench -j "${NUM_THREADS:-8}" \
    --output-split 5000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    "${sram_copy}" -v "${cell_dir}/primitives.v" -v "${cell_dir}/sky130_fd_sc_hd.v" \
    "${rtl[@]}" "${bench[@]}" tb/orf_loader_checks.sv > "${work}/build.log" 2>&1; then
  grep -E '%Error' "${work}/build.log" | head -n 20 || true
  fail "the bench does not build, log in ${work}/build.log"
fi

# every run, or the case's own, at most NUM_THREADS at a time
jobs_allowed="${NUM_THREADS:-8}"
logs=()
for run in "${runs[@]}"; do
  log="${work}/run.$(echo "${run}" | tr -c 'a-zA-Z0-9_=\n' '_' | sed 's/^_*//').log"
  logs+=("${log}")
  read -r -a arguments <<< "${run}"
  while [ "$(jobs -rp | wc -l)" -ge "${jobs_allowed}" ]; do
    wait -n || true
  done
  timeout 300 "${work}/obj/bench" "${arguments[@]}" "+period_ns=${period}" > "${log}" 2>&1 &
done
wait || true

# listed misses of this lane count: run, then the message of its one allowed error
misses_file=tests/listed_misses.tsv
[ -f "${misses_file}" ] || fail "${misses_file} is missing"
declare -A listed=()
while IFS=$'\t' read -r lanes run message reason; do
  case "${lanes}" in ''|'#'*) continue ;; esac
  [[ "${lanes}" =~ ^[4-7]$ ]] && [ -n "${run}" ] && [ -n "${message}" ] && [ -n "${reason}" ] \
    || fail "${misses_file}: unparsed row '${lanes} ${run} ${message}'"
  if [ "${lanes}" = "${LANES:-}" ]; then
    listed["${run}"]="${message}"
  fi
done < "${misses_file}"

failed=0
missed=0
fired=""
for index in "${!runs[@]}"; do
  run="${runs[${index}]}"
  log="${logs[${index}]}"
  if grep -q '^BENCH PASS$' "${log}" && ! grep -qE 'BENCH FAIL|%Error' "${log}"; then
    grep -q 'internal checks over' "${log}" || fail "${run}: no internal check was bound, log in ${log}"
    grep -h 'internal checks over' "${log}"
    grep -h '^FIGURE cycles_per_point' "${log}" || true
    if [ -n "${listed[${run}]:-}" ]; then
      failed=$((failed + 1))
      echo "${run}: passed, but ${misses_file} lists it as a miss at ${LANES} lanes: remove its row"
    fi
  elif [ -n "${listed[${run}]:-}" ] && grep -qE '^orf_tb [a-z_]+: 1 errors, stopped at edge [0-9]+: mismatches$' "${log}" \
      && grep -qF -- "${listed[${run}]}" "${log}" && ! grep -q '%Error' "${log}"; then
    missed=$((missed + 1))
    echo "${run}: listed miss, $(grep -m 1 -F -- "${listed[${run}]}" "${log}"), log in ${log}"
  else
    failed=$((failed + 1))
    if [ -n "${listed[${run}]:-}" ]; then
      echo "${run}: failed beyond its listed miss ('${listed[${run}]}' as its one error), log in ${log}"
    else
      echo "${run}: failed, log in ${log}"
    fi
    if [ -n "${expect}" ] && grep -qF -- "${expect}" "${log}"; then
      fired="$(grep -m 1 -F -- "${expect}" "${log}")"
    fi
  fi
done

# a case passes when its check fired
if [ -n "${case_file}" ]; then
  [ -n "${fired}" ] || fail "${case_file}: '${expect}' never fired"
  echo "internal checks: ${name} fired: ${fired}"
  exit 0
fi
[ "${failed}" = 0 ] || fail "${failed} of ${#runs[@]} runs failed"
if [ "${missed}" -gt 0 ]; then
  echo "internal checks: PASS, $((${#runs[@]} - missed)) of ${#runs[@]} runs, ${missed} listed miss at ${LANES} lanes"
else
  echo "internal checks: PASS, ${#runs[@]} runs"
fi
