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

# scan_en launched 3 ns late, a SPEF without the scan_en net, no SPEF, no corner, a clock gate
# with its SE off scan_en, and a data pin on scan_en; a scan flop made a clock gate must pass
SCAN_ENABLE_CASES = tests/cases/scan_enable
check-scan-enable-cases: $(FINAL).odb $(FINAL).spef scripts/scan_enable_timing.tcl $(SCAN_ENABLE_CASES)/late_launch.sdc \
		$(SCAN_ENABLE_CASES)/drop_net.py $(SCAN_ENABLE_CASES)/gate_swap.tcl $(SCAN_ENABLE_CASES)/gate_unlinked.tcl \
		$(SCAN_ENABLE_CASES)/stray_load.tcl
	@mkdir -p $(SCAN_ENABLE)_cases
	$(call scan_enable_case,late_launch,FLOW_SPEF=$(FINAL).spef SCAN_ENABLE_CORNER=slow SCAN_ENABLE_SDC=tests/cases/scan_enable/late_launch.sdc,^scan_en FAIL slow: core SE: falling scan_en arrives late at)
	python3 tests/cases/scan_enable/drop_net.py $(FINAL).spef $(SCAN_ENABLE)_cases/no_scan_en.spef scan_en
	$(call scan_enable_case,unextracted,FLOW_SPEF=$(SCAN_ENABLE)_cases/no_scan_en.spef SCAN_ENABLE_CORNER=slow,^scan_en FAIL slow: net driven by scan_en has no parasitics)
	rm $(SCAN_ENABLE)_cases/no_scan_en.spef
	$(call scan_enable_case,no_parasitics,FLOW_SPEF=$(SCAN_ENABLE)_cases/none.spef SCAN_ENABLE_CORNER=slow,^scan_en FAIL slow: no parasitics at)
	$(call scan_enable_case,no_corner,FLOW_SPEF=$(FINAL).spef SCAN_ENABLE_CORNER=,^scan_en FAIL no corner)
	$(call scan_enable_case,gate_unlinked,FLOW_SPEF=$(FINAL).spef SCAN_ENABLE_CORNER=slow SCAN_ENABLE_EDIT=$(SCAN_ENABLE_CASES)/gate_unlinked.tcl,^scan_en FAIL slow: pclk gate SE: no path from scan_en to)
	$(call scan_enable_case,stray_load,FLOW_SPEF=$(FINAL).spef SCAN_ENABLE_CORNER=slow SCAN_ENABLE_EDIT=$(SCAN_ENABLE_CASES)/stray_load.tcl,^scan_en FAIL slow: scan_en reaches .*/D)
	$(SCAN_ENABLE_RUN) FLOW_OUTPUT=$(SCAN_ENABLE)_cases/gate_swap/arrivals.tsv FLOW_SPEF=$(FINAL).spef SCAN_ENABLE_CORNER=slow \
		SCAN_ENABLE_EDIT=$(SCAN_ENABLE_CASES)/gate_swap.tcl $(LAYOUT) scripts/scan_enable_timing.tcl > $(SCAN_ENABLE)_cases/gate_swap.log 2>&1 \
		|| { grep -m 20 '^scan_en FAIL' $(SCAN_ENABLE)_cases/gate_swap.log; tail -5 $(SCAN_ENABLE)_cases/gate_swap.log; exit 1; }
	@gate=$$(sed -n 's/^scan_en case: \(.*\) is a clock gate$$/\1/p' $(SCAN_ENABLE)_cases/gate_swap.log | tr -d '\\'); \
		grep -qF "$$(printf 'pclk gate SE\t%s/SE\t' "$$gate")" $(SCAN_ENABLE)_cases/gate_swap/arrivals.tsv \
		|| { echo "gate_swap: $$gate/SE is not timed as a pclk gate"; exit 1; }
	@grep -E '^scan_en slow: pclk gate SE, [0-9]+ pins:' $(SCAN_ENABLE)_cases/gate_swap.log
