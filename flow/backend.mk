# Clock trees, routing, the final views and the clock checks of the level orf.
# OpenROAD reads its standard input once the script ends, so it gets none.
.PHONY: cts trunks route eco final gds clock-checks clock-negative-tests signoff views handoff \
  check-views views-negative-tests pin-table clock-insertion trunk-calibration gate-enable-slack

BACKEND := flow/corners.tcl $(COMMON)
MACRO_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FINAL_DB := $(BUILD)/final/orf.odb

# Clock trees and timing repair at both corners
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/detailed.odb FORCE
	$(call stamp,$< flow/cts.tcl $(BACKEND) $(FUNC_SDC),$(THREADS))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	$(call run,$(OPENROAD) flow/cts.tcl < /dev/null,cts)

# The SRAM view with an antenna gate area on every input pin, which the
# kit's view leaves out. Sign-off names the same copy for the macro.
$(BUILD)/views/sram.lef: $(MACRO_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Routing
$(BUILD)/route/global.sha256: $(BUILD)/cts/cts.odb $(BUILD)/views/sram.lef FORCE
	$(call stamp,$< $(BUILD)/views/sram.lef flow/global_route.tcl flow/signal_layers.tcl $(BACKEND) $(FUNC_SDC),$(THREADS))

$(BUILD)/route/global.odb: $(BUILD)/route/global.sha256
	$(call run,$(OPENROAD) flow/global_route.tcl < /dev/null,global_route)

# Clock trunks routed alone on met4 and met5 (flow/trunk_route.tcl), the
# trunk check on them, and the tree's slew and insertion with the trunks
# extracted and every other net estimated from placement. The checks run
# again with the trunk capacitance raised to what the full route is expected
# to give (routed_estimate/), which is what the tree is judged on. A failed
# check is printed and the stage goes on, so that the layout it judges is
# finished and measured: make signoff runs the trunk and clock checks again
# on the final database and fails on them.
TRUNK_CHECK := CHECK_DB=$(BUILD)/trunks/trunks.odb CHECK_ESTIMATES_BENEATH=1

$(BUILD)/trunks/inputs.sha256: $(BUILD)/route/global.odb FORCE
	$(call stamp,$< flow/trunk_route.tcl flow/trunk_hold.tcl $(BACKEND),$(THREADS))

$(BUILD)/trunks/trunks.odb: $(BUILD)/trunks/inputs.sha256
	$(call run,$(OPENROAD) flow/trunk_route.tcl < /dev/null,trunk_route)
	@CHECK_DB=$@ $(OPENROAD) scripts/check_trunks.tcl < /dev/null > $(@D)/check_trunks.rpt 2>&1 \
	  || { tail -n 20 $(@D)/check_trunks.rpt; echo "trunks: scripts/check_trunks.tcl fails on the trunk stage, see $(@D)/check_trunks.rpt"; }
	@tail -n 7 $(@D)/check_trunks.rpt
	@for script in clock_report clock_slew; do \
	  for spef in . routed_estimate; do \
	    report=$(@D)/$$spef/$$script.rpt; \
	    echo "trunks: $$script, parasitics from $(@D)/$$spef"; \
	    $(TRUNK_CHECK) CHECK_SPEF_DIR=$(@D)/$$spef $(OPENROAD) scripts/$$script.tcl < /dev/null > $$report 2>&1 \
	      || echo "trunks: scripts/$$script.tcl fails on the trunk stage, see $$report"; \
	    grep -E '^(FAIL|clk_|slew|clock_)' $$report; \
	  done; \
	done

$(BUILD)/route/detailed.sha256: $(BUILD)/trunks/trunks.odb FORCE
	$(call stamp,$< flow/detailed_route.tcl flow/trunk_hold.tcl flow/signal_layers.tcl $(BACKEND),$(THREADS))

$(BUILD)/route/detailed.odb: $(BUILD)/route/detailed.sha256
	$(call run,$(OPENROAD) flow/detailed_route.tcl < /dev/null,detailed_route)

# Parasitics of the routed layout, repair of what it still misses, antennas,
# and the parasitics and timing of the repaired layout, which the final stage
# takes. Each step of the repair runs in a session of its own (flow/eco.tcl).
SHIFT_SDC ?= constraints/shift.sdc

$(BUILD)/eco/extract.sha256: $(BUILD)/route/detailed.odb FORCE
	$(call stamp,$< flow/extract.tcl $(BACKEND) $(FUNC_SDC),$(THREADS))

$(BUILD)/eco/routed_slow.spef: $(BUILD)/eco/extract.sha256
	$(call run,EXTRACT_STAGE=routed $(OPENROAD) flow/extract.tcl < /dev/null,extract)

$(BUILD)/eco/inputs.sha256: $(BUILD)/eco/routed_slow.spef FORCE
	$(call stamp,$(BUILD)/route/detailed.odb $< $(BUILD)/eco/routed_fast.spef flow/eco.tcl flow/trunk_hold.tcl flow/signal_layers.tcl $(BACKEND) $(FUNC_SDC) $(SHIFT_SDC),$(THREADS))

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha256
	$(call run,SHIFT_SDC_FILE=$(SHIFT_SDC) $(OPENROAD) flow/eco.tcl < /dev/null,eco)

$(BUILD)/eco/eco.rpt: $(BUILD)/eco/eco.odb
	$(call run,EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl < /dev/null,extract_eco)

# Fill, views, parasitics and the GDS
$(BUILD)/final/inputs.sha256: $(BUILD)/eco/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(BACKEND) $(FUNC_SDC),$(THREADS))

$(BUILD)/final/orf.odb $(BUILD)/final/orf.gds &: $(BUILD)/final/inputs.sha256
	$(call run,$(OPENROAD) flow/finish.tcl < /dev/null,finish)

cts: $(BUILD)/cts/cts.odb
trunks: $(BUILD)/trunks/trunks.odb
route: $(BUILD)/route/detailed.odb
eco: $(BUILD)/eco/eco.odb $(BUILD)/eco/eco.rpt
final: $(FINAL_DB)
gds: $(BUILD)/final/orf.gds

# Insertion delay and skew, clock slew at every corner and mode, trunk layers,
# signal layers, and the transition at the SRAM address pins at each corner
CLOCK_CHECK := CHECK_DB=$(FINAL_DB) CHECK_SPEF_DIR=$(BUILD)/final

clock-checks: $(FINAL_DB)
	$(CLOCK_CHECK) $(OPENROAD) scripts/clock_report.tcl < /dev/null
	$(CLOCK_CHECK) $(OPENROAD) scripts/clock_slew.tcl < /dev/null
	$(CLOCK_CHECK) $(OPENROAD) scripts/check_trunks.tcl < /dev/null
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_signal_layers.tcl < /dev/null
	$(CLOCK_CHECK) $(OPENROAD) scripts/sram_pin_slew.tcl < /dev/null

# Each case of the checks on the final database (clock tree, trunks, signal
# layers, SRAM address pins) must make its check fail with the message named
# in the case
clock-negative-tests: $(FINAL_DB)
	@mkdir -p $(BUILD)/negative
	@failed=0; \
	for case in tests/cases/clock_report_*.tcl tests/cases/clock_slew_*.tcl tests/cases/trunks_*.tcl \
	    tests/cases/signal_layers_*.tcl tests/cases/sram_pin_slew_*.tcl; do \
	  script=$$(sed -n 's/^# script: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(BUILD)/negative/$$(basename $$case).log; \
	  if $(CLOCK_CHECK) CHECK_CASE=$$case $(OPENROAD) $$script < /dev/null > $$log 2>&1; then \
	    echo "FAIL: $$case passed $$script"; failed=$$((failed + 1)); \
	  elif grep -qF -- "$$expected" $$log; then echo "ok: $$case"; \
	  else echo "FAIL: $$case failed without '$$expected'"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed = 0 ]

# Sign-off: the command on the final layout, then the project's own checks.
# Every check runs whatever the others give, and the target fails if any did.
SIGNOFF_OUT := build/signoff/orf
# --record renews runs/signoff.csv from the run, once the figures settle
SIGNOFF_ARGS ?=

signoff: $(FINAL_DB) $(BUILD)/final/orf.gds $(BUILD)/synth/orf.v $(BUILD)/place/global.odb $(BUILD)/place/stitched.odb views
	@failed=""; \
	check() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	check sign-off signoff run signoff/orf.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); \
	check floorplan env CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl; \
	check unit-cells $(MAKE) --no-print-directory unit-cells; \
	check aging-derate tclsh scripts/check_aging_derate.tcl $(FUNC_SDC) constraints/shift.sdc; \
	check four-state scripts/four_state_reset.sh; \
	check internal-checks scripts/internal_checks.sh; \
	check internal-check-faults $(MAKE) --no-print-directory internal-check-faults; \
	check lane-checks $(MAKE) --no-print-directory lane-checks; \
	check lane-check-faults $(MAKE) --no-print-directory lane-check-faults; \
	check scan-shift env SCAN_DB=$(FINAL_DB) scripts/scan_shift.sh; \
	check clock-report env $(CLOCK_CHECK) $(OPENROAD) scripts/clock_report.tcl; \
	check clock-slew env $(CLOCK_CHECK) $(OPENROAD) scripts/clock_slew.tcl; \
	check trunks env $(CLOCK_CHECK) $(OPENROAD) scripts/check_trunks.tcl; \
	check signal-layers env CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_signal_layers.tcl; \
	check sram-pins env $(CLOCK_CHECK) $(OPENROAD) scripts/sram_pin_slew.tcl; \
	check negative-tests $(MAKE) --no-print-directory negative-tests CHECK_DB=$(BUILD)/place/global.odb; \
	check clock-negative-tests $(MAKE) --no-print-directory clock-negative-tests; \
	check views $(MAKE) --no-print-directory check-views; \
	check views-negative-tests $(MAKE) --no-print-directory views-negative-tests; \
	check power-table $(MAKE) --no-print-directory power-table; \
	check bank-occupancy $(MAKE) --no-print-directory bank-occupancy; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the command and every own check passed"

# Hand-off views: a timing model per corner and the constraints of each mode,
# each in a session of its own, and the abstract and netlist with the typical
# model. make handoff copies the abstract and the models into views/, where
# sign-off compares them with the ones just built, and links the GDS and the
# parasitics beside the rest.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
HANDOFF := $(BUILD)/handoff
FINAL_SPEF := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/orf_$(corner).spef)

$(HANDOFF)/inputs.sha256: $(FINAL_DB) FORCE
	$(call stamp,$< $(FINAL_SPEF) flow/views.tcl $(BACKEND) $(FUNC_SDC) constraints/shift.sdc,$(THREADS))

$(HANDOFF)/orf_%.lib: $(HANDOFF)/inputs.sha256
	$(call run,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl < /dev/null,views_$*)

$(HANDOFF)/orf.lef $(HANDOFF)/orf.v: $(HANDOFF)/orf_typical.lib ;

$(HANDOFF)/orf_%.sdc: $(HANDOFF)/inputs.sha256
	$(call run,VIEW_MODE=$* $(OPENROAD) flow/views.tcl < /dev/null,views_$*)

$(HANDOFF)/scan_chains.rst: $(HANDOFF)/inputs.sha256 scripts/scan_chains.tcl
	$(call run,CHECK_DB=$(FINAL_DB) SCAN_TABLE=$@ $(OPENROAD) scripts/scan_chains.tcl < /dev/null,scan_chains)

views: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/orf_$(corner).lib) $(HANDOFF)/orf.lef $(HANDOFF)/orf.v

handoff: views $(foreach mode,$(VIEW_MODES),$(HANDOFF)/orf_$(mode).sdc) $(HANDOFF)/scan_chains.rst $(BUILD)/final/orf.gds
	@mkdir -p views
	cp $(HANDOFF)/orf.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/orf_$(corner).lib) views/
	ln -sf ../final/orf.gds $(foreach corner,$(VIEW_CORNERS),../final/orf_$(corner).spef) $(HANDOFF)/
	@cat $(HANDOFF)/scan_chains.rst

# The models against the flat block, port by port at each corner, and the
# case that must make that check fail
VIEW_CHECK := CHECK_DB=$(FINAL_DB) CHECK_SPEF_DIR=$(BUILD)/final CHECK_VIEWS=$(HANDOFF)

check-views: views
	$(VIEW_CHECK) tclsh scripts/check_views.tcl

views-negative-tests: views
	@mkdir -p $(BUILD)/negative
	@failed=0; \
	for case in tests/cases/views_*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(BUILD)/negative/$$(basename $$case).log; \
	  if $(VIEW_CHECK) CHECK_CASE=$$case tclsh scripts/check_views.tcl > $$log 2>&1; then \
	    echo "FAIL: $$case passed scripts/check_views.tcl"; failed=$$((failed + 1)); \
	  elif grep -qF -- "$$expected" $$log; then echo "ok: $$case"; \
	  else echo "FAIL: $$case failed without '$$expected'"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed = 0 ]

# Pins by edge and layer, and the insertion delay of each clock at each
# corner, for the integration notes
pin-table: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/pin_table.tcl < /dev/null

# Setup slack at the enable of every clock gate, slow corner
gate-enable-slack: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(BUILD)/final/orf_slow.spef $(OPENROAD) scripts/gate_enable_slack.tcl < /dev/null

clock-insertion: views
	$(VIEW_CHECK) tclsh scripts/clock_insertion.tcl

# Each trunk net's estimated length and its capacitance at the trunk stage
# and after the full route, against the wire figures of the tree and trunk
# stages. The target has no prerequisites and reads the build as it stands,
# because it also serves the build of an earlier release, which these
# sources would otherwise start to rebuild.
trunk-calibration:
	$(OPENROAD) scripts/trunk_calibration.tcl < /dev/null
