# Clock trees, routing, the final views and the clock checks of the level orf.
# OpenROAD reads its standard input once the script ends, so it gets none.
.PHONY: cts route eco final gds clock-checks clock-negative-tests signoff views handoff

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
	$(call stamp,$< $(BUILD)/views/sram.lef flow/global_route.tcl $(BACKEND) $(FUNC_SDC),$(THREADS))

$(BUILD)/route/global.odb: $(BUILD)/route/global.sha256
	$(call run,$(OPENROAD) flow/global_route.tcl < /dev/null,global_route)

$(BUILD)/route/detailed.sha256: $(BUILD)/route/global.odb FORCE
	$(call stamp,$< flow/detailed_route.tcl $(BACKEND),$(THREADS))

$(BUILD)/route/detailed.odb: $(BUILD)/route/detailed.sha256
	$(call run,$(OPENROAD) flow/detailed_route.tcl < /dev/null,detailed_route)

# Parasitics of the routed layout, then repair of what it still misses, and
# antennas. The final stage does not take this one yet: the detailed route
# after repair starts with some 54,000 violations, as if routing afresh, and
# runs over an hour at this size.
$(BUILD)/eco/extract.sha256: $(BUILD)/route/detailed.odb FORCE
	$(call stamp,$< flow/extract.tcl $(BACKEND),$(THREADS))

$(BUILD)/eco/routed_slow.spef: $(BUILD)/eco/extract.sha256
	$(call run,$(OPENROAD) flow/extract.tcl < /dev/null,extract)

$(BUILD)/eco/inputs.sha256: $(BUILD)/eco/routed_slow.spef FORCE
	$(call stamp,$(BUILD)/route/detailed.odb $< $(BUILD)/eco/routed_fast.spef flow/eco.tcl $(BACKEND) $(FUNC_SDC),$(THREADS))

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha256
	$(call run,$(OPENROAD) flow/eco.tcl < /dev/null,eco)

# Fill, views, parasitics and the GDS
$(BUILD)/final/inputs.sha256: $(BUILD)/route/detailed.odb FORCE
	$(call stamp,$< flow/finish.tcl $(BACKEND) $(FUNC_SDC),$(THREADS))

$(BUILD)/final/orf.odb $(BUILD)/final/orf.gds &: $(BUILD)/final/inputs.sha256
	$(call run,$(OPENROAD) flow/finish.tcl < /dev/null,finish)

cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/detailed.odb
eco: $(BUILD)/eco/eco.odb
final: $(FINAL_DB)
gds: $(BUILD)/final/orf.gds

# Insertion delay and skew, clock slew at every corner and mode, trunk layers
CLOCK_CHECK := CHECK_DB=$(FINAL_DB) CHECK_SPEF_DIR=$(BUILD)/final

clock-checks: $(FINAL_DB)
	$(CLOCK_CHECK) $(OPENROAD) scripts/clock_report.tcl < /dev/null
	$(CLOCK_CHECK) $(OPENROAD) scripts/clock_slew.tcl < /dev/null
	$(CLOCK_CHECK) $(OPENROAD) scripts/check_trunks.tcl < /dev/null

# Each case must make its check fail with the message named in the case
clock-negative-tests: $(FINAL_DB)
	@mkdir -p $(BUILD)/negative
	@failed=0; \
	for case in tests/cases/clock_report_*.tcl tests/cases/clock_slew_*.tcl tests/cases/trunks_*.tcl; do \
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

signoff: $(FINAL_DB) $(BUILD)/final/orf.gds $(BUILD)/synth/orf.v $(BUILD)/place/global.odb $(BUILD)/place/stitched.odb views
	@failed=""; \
	check() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	check sign-off signoff run signoff/orf.toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT); \
	check floorplan env CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl; \
	check unit-cells $(MAKE) --no-print-directory unit-cells; \
	check aging-derate tclsh scripts/check_aging_derate.tcl $(FUNC_SDC) constraints/shift.sdc; \
	check four-state scripts/four_state_reset.sh; \
	check internal-checks scripts/internal_checks.sh; \
	check internal-check-faults $(MAKE) --no-print-directory internal-check-faults; \
	check scan-shift env SCAN_DB=$(FINAL_DB) scripts/scan_shift.sh; \
	check clock-report env $(CLOCK_CHECK) $(OPENROAD) scripts/clock_report.tcl; \
	check clock-slew env $(CLOCK_CHECK) $(OPENROAD) scripts/clock_slew.tcl; \
	check trunks env $(CLOCK_CHECK) $(OPENROAD) scripts/check_trunks.tcl; \
	check negative-tests $(MAKE) --no-print-directory negative-tests CHECK_DB=$(BUILD)/place/global.odb; \
	check clock-negative-tests $(MAKE) --no-print-directory clock-negative-tests; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the command and every own check passed"

# Hand-off views: a timing model per corner, each in a session of its own,
# and the abstract and netlist with the typical one. make handoff copies the
# abstract and the models into views/, where sign-off compares them with the
# ones just built.
VIEW_CORNERS := slow typical fast

$(BUILD)/handoff/inputs.sha256: $(FINAL_DB) FORCE
	$(call stamp,$< flow/views.tcl $(BACKEND) $(FUNC_SDC),$(THREADS))

$(BUILD)/handoff/orf_%.lib: $(BUILD)/handoff/inputs.sha256
	$(call run,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl < /dev/null,views_$*)

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/handoff/orf_$(corner).lib)

handoff: views
	@mkdir -p views
	cp $(BUILD)/handoff/orf.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/handoff/orf_$(corner).lib) views/
