# scan_en against the capture protocol on the final layout, one corner a session

SCAN_ENABLE = $(CHECKS)/scan_enable
SCAN_ENABLE_RUN = FLOW_INPUT=$(FINAL).odb FLOW_SDC=constraints/flit_dll_capture.sdc

.PHONY: check-scan-enable check-scan-enable-cases

# a corner passes on its PASS line with no FAIL line, and a clean exit
$(SCAN_ENABLE)_%/arrivals.tsv: $(FINAL).odb $(FINAL).spef constraints/flit_dll_capture.sdc scripts/scan_enable_timing.tcl
	@mkdir -p $(dir $@)
	$(SCAN_ENABLE_RUN) FLOW_SPEF=$(FINAL).spef FLOW_OUTPUT=$@ SCAN_ENABLE_CORNER=$* \
		$(LAYOUT) scripts/scan_enable_timing.tcl > $(dir $@)timing.log 2>&1 \
		|| { grep -m 20 '^scan_en FAIL' $(dir $@)timing.log; tail -5 $(dir $@)timing.log; rm -f $@; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(dir $@)timing.log
	@grep -qx 'scan_en PASS $*' $(dir $@)timing.log && ! grep -q '^scan_en FAIL' $(dir $@)timing.log
	@grep -E '^scan_en $*: [a-z]+ [A-Za-z ]+, [0-9]+ pins:' $(dir $@)timing.log

check-scan-enable: $(SCAN_ENABLE)_slow/arrivals.tsv $(SCAN_ENABLE)_fast/arrivals.tsv

# a bad input passes when its run fails with the expected line
define scan_enable_case
	! $(SCAN_ENABLE_RUN) FLOW_OUTPUT=$(SCAN_ENABLE)_cases/$(1)/arrivals.tsv $(2) \
		$(LAYOUT) scripts/scan_enable_timing.tcl > $(SCAN_ENABLE)_cases/$(1).log 2>&1
	@grep -q '$(3)' $(SCAN_ENABLE)_cases/$(1).log || { tail -20 $(SCAN_ENABLE)_cases/$(1).log; echo "$(1): no '$(3)' in the log"; exit 1; }
	@echo "$(1) failed as expected: $$(grep -m 1 '$(3)' $(SCAN_ENABLE)_cases/$(1).log)"
endef

# scan_en launched 3 ns late, a SPEF without the scan_en net, no SPEF and no corner
check-scan-enable-cases: $(FINAL).odb $(FINAL).spef scripts/scan_enable_timing.tcl tests/cases/scan_enable/late_launch.sdc \
		tests/cases/scan_enable/drop_net.py
	@mkdir -p $(SCAN_ENABLE)_cases
	$(call scan_enable_case,late_launch,FLOW_SPEF=$(FINAL).spef SCAN_ENABLE_CORNER=slow SCAN_ENABLE_SDC=tests/cases/scan_enable/late_launch.sdc,^scan_en FAIL slow: core SE: falling scan_en arrives late at)
	python3 tests/cases/scan_enable/drop_net.py $(FINAL).spef $(SCAN_ENABLE)_cases/no_scan_en.spef scan_en
	$(call scan_enable_case,unextracted,FLOW_SPEF=$(SCAN_ENABLE)_cases/no_scan_en.spef SCAN_ENABLE_CORNER=slow,^scan_en FAIL slow: net driven by scan_en has no parasitics)
	rm $(SCAN_ENABLE)_cases/no_scan_en.spef
	$(call scan_enable_case,no_parasitics,FLOW_SPEF=$(SCAN_ENABLE)_cases/none.spef SCAN_ENABLE_CORNER=slow,^scan_en FAIL slow: no parasitics at)
	$(call scan_enable_case,no_corner,FLOW_SPEF=$(FINAL).spef SCAN_ENABLE_CORNER=,^scan_en FAIL no corner)
