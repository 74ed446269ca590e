# Clock trees, routing, the final views and the clock checks of the level orf.
# OpenROAD reads its standard input once the script ends, so it gets none.
.PHONY: cts route final gds clock-checks clock-negative-tests

BACKEND := flow/corners.tcl $(COMMON)
MACRO_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FINAL_DB := $(BUILD)/final/orf.odb

# Clock trees and timing repair at both corners
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/detailed.odb FORCE
	$(call stamp,$< flow/cts.tcl $(BACKEND) $(FUNC_SDC))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	$(call run,$(OPENROAD) flow/cts.tcl < /dev/null,cts)

# The SRAM view with an antenna gate area on every input pin, which the
# kit's view leaves out. Sign-off names the same copy for the macro.
$(BUILD)/views/sram.lef: $(MACRO_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Routing
$(BUILD)/route/global.sha256: $(BUILD)/cts/cts.odb $(BUILD)/views/sram.lef FORCE
	$(call stamp,$< $(BUILD)/views/sram.lef flow/global_route.tcl $(BACKEND) $(FUNC_SDC))

$(BUILD)/route/global.odb: $(BUILD)/route/global.sha256
	$(call run,$(OPENROAD) flow/global_route.tcl < /dev/null,global_route)

$(BUILD)/route/detailed.sha256: $(BUILD)/route/global.odb FORCE
	$(call stamp,$< flow/detailed_route.tcl $(BACKEND))

$(BUILD)/route/detailed.odb: $(BUILD)/route/detailed.sha256
	$(call run,$(OPENROAD) flow/detailed_route.tcl < /dev/null,detailed_route)

# Fill, views, parasitics and the GDS
$(BUILD)/final/inputs.sha256: $(BUILD)/route/detailed.odb FORCE
	$(call stamp,$< flow/finish.tcl $(BACKEND) $(FUNC_SDC))

$(BUILD)/final/orf.odb $(BUILD)/final/orf.gds &: $(BUILD)/final/inputs.sha256
	$(call run,$(OPENROAD) flow/finish.tcl < /dev/null,finish)

cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/detailed.odb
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
