# Range-image outlier filter: flow of the level orf, from RTL to placement, and CI

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place global-place stitch detailed-place \
  unit-cells check-floorplan four-state scan-shift negative-tests picture ci ci-flow FORCE

# Thread count of every tool. Placement repeats exactly only at a fixed count.
NUM_THREADS ?= 8
PYTHON ?= python3
OPENROAD := openroad -exit -no_init
BUILD := build/orf
FUNC_SDC ?= constraints/func.sdc
CHECK_DB ?= $(BUILD)/place/global.odb

export BUILD_DIR := $(BUILD)
export NUM_THREADS
export SDC_FILE := $(FUNC_SDC)

# The kit where this machine installs it, unless the environment names another
export PDK_ROOT ?= /opt/pdk

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
COMMON := flow/settings.tcl flow/common.tcl

all: place

# A stage runs again only when the hash of its inputs changes. The hash file is
# rewritten only then, so a checkout laid anew with new file dates rebuilds
# nothing. The OpenROAD stages count the thread count among their inputs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
THREADS := threads $(NUM_THREADS)

# Runs a stage into its log, prints the log's end on failure, and records the time
define run
	@echo "$(2): running, log in $(@D)/$(2).log"
	@start=$$(date +%s); \
	if ! $(1) > $(@D)/$(2).log 2>&1; then tail -n 40 $(@D)/$(2).log; exit 1; fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
endef

# Synthesis
$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,design.json $(RTL) flow/synth.tcl flow/abc.script flow/settings.tcl)

$(BUILD)/synth/orf.v: $(BUILD)/synth/inputs.sha256
	$(call run,STAGE_DIR=$(@D) RTL_FILES="$(RTL)" yosys -c flow/synth.tcl,synth)
	$(PYTHON) scripts/unit_cells.py $@ --package rtl/orf_pkg.sv --liberty $(KIT_LIB) \
	  --limits signoff/orf.limits.toml --out $(@D)/unit_cells.txt

synth: $(BUILD)/synth/orf.v

unit-cells: $(BUILD)/synth/orf.v
	$(PYTHON) scripts/unit_cells.py $< --package rtl/orf_pkg.sv --liberty $(KIT_LIB) \
	  --limits signoff/orf.limits.toml --out $(BUILD)/synth/unit_cells.txt

# The stages read a copy of the SRAM view without the 40 ps limit on its
# address and mask pins, which stops repair before the address inverters
# stand at the pins. Sign-off reads the kit's view, where the address pins
# are a listed exception held to the constraints' 0.75 ns, and
# scripts/sram_pin_slew.tcl in make signoff bounds them at each corner.
$(BUILD)/views/sram.lib: $(MACRO_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Floorplan, power grid and scan replacement
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/orf.v $(BUILD)/views/sram.lib FORCE
	$(call stamp,$< $(BUILD)/views/sram.lib flow/floorplan.tcl $(COMMON),$(THREADS))

$(BUILD)/floorplan/orf.odb: $(BUILD)/floorplan/inputs.sha256
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/orf.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(COMMON),$(THREADS))

$(BUILD)/pdn/orf.odb: $(BUILD)/pdn/inputs.sha256
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/scan/inputs.sha256: $(BUILD)/pdn/orf.odb FORCE
	$(call stamp,$< flow/scan.tcl $(COMMON),$(THREADS))

$(BUILD)/scan/orf.odb: $(BUILD)/scan/inputs.sha256
	$(call run,$(OPENROAD) flow/scan.tcl,scan)

floorplan: $(BUILD)/floorplan/orf.odb
pdn: $(BUILD)/pdn/orf.odb
scan: $(BUILD)/scan/orf.odb

# Placement
$(BUILD)/place/global.sha256: $(BUILD)/scan/orf.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/report.tcl $(COMMON) $(FUNC_SDC),$(THREADS))

$(BUILD)/place/global.odb: $(BUILD)/place/global.sha256
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)

$(BUILD)/place/stitched.sha256: $(BUILD)/place/global.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(COMMON),$(THREADS))

$(BUILD)/place/stitched.odb: $(BUILD)/place/stitched.sha256
	$(call run,$(OPENROAD) flow/scan_stitch.tcl,scan_stitch)

$(BUILD)/place/detailed.sha256: $(BUILD)/place/stitched.odb FORCE
	$(call stamp,$< flow/detailed_place.tcl flow/report.tcl $(COMMON) $(FUNC_SDC),$(THREADS))

$(BUILD)/place/detailed.odb: $(BUILD)/place/detailed.sha256
	$(call run,$(OPENROAD) flow/detailed_place.tcl,detailed_place)

global-place: $(BUILD)/place/global.odb
stitch: $(BUILD)/place/stitched.odb
detailed-place: $(BUILD)/place/detailed.odb
place: detailed-place

# Project checks and the layout picture
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

picture: $(BUILD)/place/detailed.odb
	klayout -b -r scripts/layout_picture.py -rd def=$(BUILD)/place/detailed.def \
	  -rd out=$(BUILD)/place/layout.png

# Four-state reset check of the RTL, and scan shift through every chain
four-state:
	scripts/four_state_reset.sh

scan-shift: $(BUILD)/place/stitched.odb
	SCAN_DB=$< scripts/scan_shift.sh

# Workload power by unit and group from the sign-off command's power table,
# and the idle cycles of each converter bank on the workload run
.PHONY: power-table bank-occupancy
POWER_BEFORE ?= runs/power_release_1_3.tsv
power-table:
	$(PYTHON) scripts/power_table.py build/signoff/orf/power/instances.tsv --limits signoff/orf.limits.toml \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE))

bank-occupancy:
	scripts/bank_occupancy.sh

# Saving of each planned clock gate, from the power table, routed database and bank occupancy of
# an ungated build
.PHONY: gating-estimate
GATING_POWER ?= build/signoff/orf/power/instances.tsv
GATING_DB ?= $(BUILD)/final/orf.odb
GATING_OCCUPANCY ?= build/simchecks/bank_occupancy/workload/run.log
gating-estimate:
	$(PYTHON) scripts/gating_estimate.py $(GATING_POWER) --db $(GATING_DB) --occupancy $(GATING_OCCUPANCY) \
	  --fractions scripts/gating_open_fractions.tsv --limits signoff/orf.limits.toml --work build/gating_estimate

# Testbench runs with the internal checks bound into the RTL, and each planted fault that one of
# them or the scan-mode run must catch
.PHONY: internal-checks internal-check-faults
internal-checks:
	scripts/internal_checks.sh

internal-check-faults:
	ls tests/cases/internal_*.patch | NUM_THREADS=2 xargs -P $$(( $(NUM_THREADS) / 2 )) -n 1 scripts/internal_checks.sh

# The same bench built at seven lanes, where the package builds the full-rate converter in place of
# the half-rate one, with the run that tests/listed_misses.tsv lists there; and each planted fault of
# that converter, which it must catch
.PHONY: lane-checks lane-check-faults
lane-checks:
	LANES=7 scripts/internal_checks.sh

lane-check-faults:
	ls tests/cases/lanes7_*.patch | LANES=7 NUM_THREADS=2 xargs -P $$(( $(NUM_THREADS) / 2 )) -n 1 scripts/internal_checks.sh

# Each case must make its check fail with the message named in the case
negative-tests: $(BUILD)/place/global.odb $(BUILD)/place/stitched.odb
	@mkdir -p $(BUILD)/negative
	@passed=0; failed=0; \
	verdict() { \
	  if [ "$$1" = 0 ]; then echo "FAIL: $$2 passed its check"; failed=$$((failed + 1)); \
	  elif grep -qF -- "$$3" $$4; then echo "ok: $$2"; passed=$$((passed + 1)); \
	  else echo "FAIL: $$2 failed without '$$3'"; failed=$$((failed + 1)); fi; \
	}; \
	for case in tests/cases/floorplan_*.tcl; do \
	  log=$(BUILD)/negative/$$(basename $$case).log; \
	  CHECK_DB=$(CHECK_DB) CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; \
	  verdict $$? $$case "$$(sed -n 's/^# expect: //p' $$case)" $$log; \
	done; \
	for case in tests/cases/unit_cells_*.v; do \
	  log=$(BUILD)/negative/$$(basename $$case).log; \
	  $(PYTHON) scripts/unit_cells.py $$case --package tests/cases/unit_cells_package.sv > $$log 2>&1; \
	  verdict $$? $$case "$$(sed -n 's|^// expect: ||p' $$case)" $$log; \
	done; \
	for case in tests/cases/four_state_*.patch; do \
	  log=$(BUILD)/negative/$$(basename $$case).log; \
	  scripts/four_state_reset.sh $$case > $$log 2>&1; \
	  verdict $$? $$case "$$(sed -n 's/^# expect: //p' $$case)" $$log; \
	done; \
	for case in tests/cases/scan_shift_*.tcl; do \
	  log=$(BUILD)/negative/$$(basename $$case).log; \
	  SCAN_DB=$(BUILD)/place/stitched.odb scripts/scan_shift.sh $$case > $$log 2>&1; \
	  verdict $$? $$case "$$(sed -n 's/^# expect: //p' $$case)" $$log; \
	done; \
	for case in tests/cases/derate_*.sdc; do \
	  log=$(BUILD)/negative/$$(basename $$case).log; \
	  tclsh scripts/check_aging_derate.tcl $$case > $$log 2>&1; \
	  verdict $$? $$case "$$(sed -n 's/^# expect: //p' $$case)" $$log; \
	done; \
	for case in tests/cases/trunk_calibration_*.spef; do \
	  log=$(BUILD)/negative/$$(basename $$case).log; \
	  CALIBRATION_TRUNK_SPEF=$$case $(OPENROAD) scripts/trunk_calibration.tcl < /dev/null > $$log 2>&1; \
	  verdict $$? $$case "$$(sed -n 's|^// expect: ||p' $$case)" $$log; \
	done; \
	log=$(BUILD)/negative/power_table_unknown_instance.log; \
	$(PYTHON) scripts/power_table.py tests/cases/power_table_unknown_instance.tsv > $$log 2>&1; \
	verdict $$? tests/cases/power_table_unknown_instance.tsv "matches no unit rule" $$log; \
	log=$(BUILD)/negative/power_table_before_unparsed.log; \
	$(PYTHON) scripts/power_table.py build/signoff/orf/power/instances.tsv \
	  --before tests/cases/power_table_before_unparsed.tsv > $$log 2>&1; \
	verdict $$? tests/cases/power_table_before_unparsed.tsv "power_table_before_unparsed.tsv:8: unparsed summary line" $$log; \
	log=$(BUILD)/negative/bank_occupancy_cut_short.log; \
	scripts/bank_occupancy.sh tests/cases/bank_occupancy_cut_short.sv > $$log 2>&1; \
	verdict $$? tests/cases/bank_occupancy_cut_short.sv "did not end with BENCH PASS" $$log; \
	log=$(BUILD)/negative/gating_fractions_missing_group.log; \
	$(PYTHON) scripts/gating_estimate.py $(GATING_POWER) --db $(GATING_DB) --occupancy $(GATING_OCCUPANCY) \
	  --fractions tests/cases/gating_fractions_missing_group.tsv --work $(BUILD)/negative/gating > $$log 2>&1; \
	verdict $$? tests/cases/gating_fractions_missing_group.tsv "gives no open fraction for group output.queue2" $$log; \
	log=$(BUILD)/negative/gate_activity_bare_cell.log; \
	scripts/bank_occupancy.sh tests/cases/gate_activity_bare_cell.sv > $$log 2>&1; \
	verdict $$? tests/cases/gate_activity_bare_cell.sv "no line for orf_tb.dut.u_bare_gate.gate" $$log; \
	echo "negative tests: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# CI: synthesis, floorplan and global placement, each stage failing on its own checks
ci-flow: $(BUILD)/place/global.odb

# The bench, mutants and coverage run beside synthesis and placement, which
# share no files with them
ci:
	@mkdir -p build/signoff-ci
	@signoff run signoff/orf.toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage \
	  --out build/signoff-ci/function > build/signoff-ci/function.log 2>&1 & function=$$!; \
	$(MAKE) ci-flow; flow=$$?; \
	wait $$function; status=$$?; cat build/signoff-ci/function.log; \
	[ $$flow = 0 ] && [ $$status = 0 ]
	signoff run signoff/orf.toml -j $(NUM_THREADS) --early $(BUILD)/place/global.odb --out build/signoff-ci/early
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/place/global.odb
	tclsh scripts/check_aging_derate.tcl $(FUNC_SDC) constraints/shift.sdc
	$(MAKE) four-state
	$(MAKE) internal-checks
	$(MAKE) lane-checks
	$(MAKE) lane-check-faults
	$(MAKE) scan-shift
	$(MAKE) negative-tests CHECK_DB=$(BUILD)/place/global.odb

include flow/backend.mk

FORCE:
