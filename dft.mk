DFT = build/dft
DFT_NETLIST ?= $(FINAL).v
DFT_CHAINS ?= build/flow/5_stitch.chains
DFT_DESCRIPTION ?= $(VIEWS)/flit_dll_scan_chains.txt
DFT_OCCS = core pclk
DFT_SDF_slow ?= $(FINAL)_slow.sdf
DFT_SDF_fast ?= $(FINAL)_fast.sdf
DFT_CHECKS_OFF ?= tb/timing_checks_off.txt
DFT_MASKS ?= tb/capture_masks.txt
DFT_UNKNOWN = $(shell awk '!/^#/ && NF { print $$1 }' $(DFT_MASKS))
# the slow corner runs on its late delays and the fast corner on its early ones
DFT_DELAYS_slow = max
DFT_DELAYS_fast = min
DFT_TIMED = $(foreach occ,$(DFT_OCCS),$(foreach corner,$(CORNERS),dft-occ-$(occ)-$(corner)))
DFT_CAPTURE = $(foreach occ,$(DFT_OCCS),$(foreach corner,$(CORNERS),dft-capture-$(occ)-$(corner)))

.PHONY: dft dft-scan dft-scan-timed dft-occ dft-occ-zero dft-cases dft-netlist $(addprefix dft-occ-,$(DFT_OCCS)) \
	$(DFT_TIMED) $(addprefix dft-scan-,$(CORNERS)) $(addsuffix -zero,$(addprefix dft-occ-,$(DFT_OCCS))) \
	dft-capture dft-capture-netlist $(addprefix dft-capture-,$(DFT_OCCS)) $(DFT_CAPTURE) \
	$(addsuffix -zero,$(addprefix dft-capture-,$(DFT_OCCS)))

# SDF of the final netlist, one corner a session, because with both corners loaded the fast view
# gets slow delays
$(foreach corner,$(CORNERS),$(FINAL)_$(corner).sdf): $(FINAL)_%.sdf: $(FINAL).odb $(FINAL).spef flow/sdf.tcl
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_SDC=$(FLOW_SDC) FLOW_SPEF=$(FINAL).spef SDF_CORNER=$* \
		$(LAYOUT) flow/sdf.tcl > $(FLOW)/final/sdf_$*.log 2>&1 || { tail -20 $(FLOW)/final/sdf_$*.log; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(FLOW)/final/sdf_$*.log

# scan chain description, traced in the final netlist and held to the stitch listing
$(VIEWS)/flit_dll_scan_chains.txt: $(FINAL).odb scripts/scan_chains.py
	python3 scripts/scan_chains.py $(FLOW)/5_stitch.chains $(FINAL).v $@

# a run passes on its PASS line with no FAIL line, and a clean exit
define dft_check
	@grep -qx '$(2) PASS.*' $(1) && ! grep -q '$(2) FAIL' $(1) || { grep '$(2) FAIL' $(1) | head -20; echo "FAIL $(1)"; exit 1; }
endef

# a bad input passes when its run fails with the expected line, logged under the case name and
# an optional suffix
define dft_case
	! $(SIMULATE) $(1) $(DFT)/$(2)/files $(3) > $(DFT)/$(2)$(5).log 2>&1
	@grep -q '$(4)' $(DFT)/$(2)$(5).log || { tail -20 $(DFT)/$(2)$(5).log; echo "$(2)$(5): no '$(4)' in the log"; exit 1; }
	@echo "$(2)$(5) failed as expected: $$(grep -m 1 '$(4)' $(DFT)/$(2)$(5).log)"
endef

# the simulator's SDF summary and timing-check report are read by scripts that tools/tools.mk binds
define dft_sdf_reader
	@test -n "$(SDF_ANNOTATION)" || { echo 'SDF_ANNOTATION is not set: tools/tools.mk binds the reading of the SDF summary'; exit 1; }
	@test -n "$(TIMING_CHECKS)" || { echo 'TIMING_CHECKS is not set: tools/tools.mk binds the reading of the timing checks'; exit 1; }
endef

dft: dft-scan dft-scan-timed dft-occ dft-capture

# the netlist is read, never built here, so a missing one fails at once
dft-netlist: $(DFT_DESCRIPTION)
	@test -n "$(SIMULATE)" || { echo 'SIMULATE is not set: tools/tools.mk binds the simulator'; exit 1; }
	@test -s "$(DFT_NETLIST)" || { echo "no netlist at '$(DFT_NETLIST)'"; exit 1; }
	@test -s "$(DFT_CHAINS)" || { echo "no chain listing at '$(DFT_CHAINS)'"; exit 1; }
	python3 scripts/scan_shift.py netlist $(DFT_NETLIST) $(DFT)/netlist
	python3 scripts/scan_shift.py order $(DFT_DESCRIPTION) $(DFT)/netlist/scan_order.sv
	@printf '%s\n' $(DFT)/netlist/scan_order.sv tb/scan_shift_tb.sv | cat $(DFT)/netlist/design.files - > $(DFT)/netlist/scan_shift.files
	@printf '%s\n' tb/occ_tb.sv | cat $(DFT)/netlist/design.files - > $(DFT)/netlist/occ.files
	python3 scripts/scan_shift.py plusargs $(DFT_DESCRIPTION) > $(DFT)/netlist/chains.plusargs
	python3 scripts/scan_shift.py checks-off $(DFT_CHECKS_OFF) $(DFT)/netlist/netlist.v $(DFT)/netlist/checks_off.txt

# zero delay: the chains are judged by function alone
dft-scan: dft-netlist
	$(SIMULATE) scan_shift_tb $(DFT)/netlist/scan_shift.files $(SIMULATE_ZERO_DELAY) $$(cat $(DFT)/netlist/chains.plusargs) \
		> $(DFT)/scan_shift.log 2>&1 || { grep -m 20 'SCAN' $(DFT)/scan_shift.log; tail -5 $(DFT)/scan_shift.log; exit 1; }
	$(call dft_check,$(DFT)/scan_shift.log,SCAN)
	@grep '^SCAN' $(DFT)/scan_shift.log

# with SDF and timing checks, the chains must also shift with no violation off the list
define dft_scan_timed
dft-scan-$(1): dft-netlist $$(DFT_SDF_$(1))
	@test -s "$$(DFT_SDF_$(1))" || { echo "no SDF at '$$(DFT_SDF_$(1))'"; exit 1; }
	$$(dft_sdf_reader)
	@rm -f $$(DFT)/scan_shift_$(1).tchk
	$$(SIMULATE) scan_shift_tb $$(DFT)/netlist/scan_shift.files +timed $$$$(cat $$(DFT)/netlist/chains.plusargs) \
		$$(call simulate_sdf,$$(DFT_DELAYS_$(1)),scan_shift_tb.dut,$$(DFT_SDF_$(1)),$$(DFT)/scan_shift_$(1).tchk) \
		> $$(DFT)/scan_shift_$(1).log 2>&1 || { grep -m 20 'SCAN' $$(DFT)/scan_shift_$(1).log; tail -5 $$(DFT)/scan_shift_$(1).log; exit 1; }
	$$(SDF_ANNOTATION) $$(DFT)/scan_shift_$(1).log
	$$(TIMING_CHECKS) $$(DFT)/scan_shift_$(1).log $$(DFT)/scan_shift_$(1).tchk $$(DFT)/netlist/checks_off.txt scan_shift_tb.dut
	$$(call dft_check,$$(DFT)/scan_shift_$(1).log,SCAN)
	@grep '^SCAN' $$(DFT)/scan_shift_$(1).log
endef
$(foreach corner,$(CORNERS),$(eval $(call dft_scan_timed,$(corner))))

dft-scan-timed: $(addprefix dft-scan-,$(CORNERS))

dft-occ: $(addprefix dft-occ-,$(DFT_OCCS))

# The SDF must time every OCC cell, and the simulator must have matched every cell that the SDF
# names. Timing checks are on, and a violation fails the run unless it falls on a flop of the list.
define dft_occ_timed
dft-occ-$(1)-$(2): dft-netlist $$(DFT_SDF_$(2))
	@test -s "$$(DFT_SDF_$(2))" || { echo "no SDF at '$$(DFT_SDF_$(2))'"; exit 1; }
	$$(dft_sdf_reader)
	python3 scripts/scan_shift.py sdf $$(DFT)/netlist/netlist.v $$(DFT_SDF_$(2)) u_occ_$(1)
	@rm -f $$(DFT)/occ_$(1)_$(2).tchk
	$$(SIMULATE) occ_tb $$(DFT)/netlist/occ.files +occ=$(1) +timed \
		$$(call simulate_sdf,$$(DFT_DELAYS_$(2)),occ_tb.dut,$$(DFT_SDF_$(2)),$$(DFT)/occ_$(1)_$(2).tchk) \
		> $$(DFT)/occ_$(1)_$(2).log 2>&1 || { grep -m 20 'OCC' $$(DFT)/occ_$(1)_$(2).log; tail -5 $$(DFT)/occ_$(1)_$(2).log; exit 1; }
	$$(SDF_ANNOTATION) $$(DFT)/occ_$(1)_$(2).log
	$$(TIMING_CHECKS) $$(DFT)/occ_$(1)_$(2).log $$(DFT)/occ_$(1)_$(2).tchk $$(DFT)/netlist/checks_off.txt occ_tb.dut
	$$(call dft_check,$$(DFT)/occ_$(1)_$(2).log,OCC)
	@grep -E '^OCC (u_occ|capture pulses|narrowest|in |PASS)' $$(DFT)/occ_$(1)_$(2).log
endef
$(foreach occ,$(DFT_OCCS),$(foreach corner,$(CORNERS),$(eval $(call dft_occ_timed,$(occ),$(corner)))))

$(addprefix dft-occ-,$(DFT_OCCS)): dft-occ-%: $(addprefix dft-occ-%-,$(CORNERS))

# zero delay, outside the default runs
dft-occ-zero: $(addsuffix -zero,$(addprefix dft-occ-,$(DFT_OCCS)))

$(addsuffix -zero,$(addprefix dft-occ-,$(DFT_OCCS))): dft-occ-%-zero: dft-netlist
	$(SIMULATE) occ_tb $(DFT)/netlist/occ.files +occ=$* $(SIMULATE_ZERO_DELAY) > $(DFT)/occ_$*_zero.log 2>&1 \
		|| { grep -m 20 'OCC' $(DFT)/occ_$*_zero.log; tail -5 $(DFT)/occ_$*_zero.log; exit 1; }
	$(call dft_check,$(DFT)/occ_$*_zero.log,OCC)
	@grep -E '^OCC (u_occ|capture pulses|narrowest|PASS)' $(DFT)/occ_$*_zero.log

# capture of one pattern through each OCC, loaded and unloaded through the chains
dft-capture: $(addprefix dft-capture-,$(DFT_OCCS))

$(addprefix dft-capture-,$(DFT_OCCS)): dft-capture-%: $(addprefix dft-capture-%-,$(CORNERS))

dft-capture-netlist: dft-netlist
	python3 scripts/capture.py taps $(DFT_MASKS) $(DFT)/netlist/netlist.v $(DFT_DESCRIPTION) \
		$(DFT)/netlist/capture_taps.sv $(DFT)/netlist/capture_banks.txt
	@printf '%s\n' $(DFT)/netlist/capture_taps.sv tb/capture_tb.sv | cat $(DFT)/netlist/design.files - > $(DFT)/netlist/capture.files

# zero delay: the expected capture, then one run for each group of unknown sources, whose X bits
# are masked
$(addsuffix -zero,$(addprefix dft-capture-,$(DFT_OCCS))): dft-capture-%-zero: dft-capture-netlist
	@test -n "$(DFT_UNKNOWN)" || { echo "no groups of unknown sources in '$(DFT_MASKS)'"; exit 1; }
	for group in none $(DFT_UNKNOWN); do \
		run=$(DFT)/capture_$*_zero$$(test $$group = none || echo _$$group); \
		$(SIMULATE) capture_tb $(DFT)/netlist/capture.files +occ=$* $(SIMULATE_ZERO_DELAY) $$(cat $(DFT)/netlist/chains.plusargs) \
			$$(test $$group = none || echo +unknown=$$group) +captured=$$run.txt > $$run.log 2>&1 \
			|| { grep -m 20 'CAPTURE' $$run.log; tail -5 $$run.log; exit 1; }; \
		grep -qx 'CAPTURE PASS.*' $$run.log && ! grep -q 'CAPTURE FAIL' $$run.log || { echo "FAIL $$run.log"; exit 1; }; \
	done
	python3 scripts/capture.py masks $(DFT_DESCRIPTION) $(DFT)/netlist/capture_banks.txt $(DFT_MASKS) $* \
		$(DFT)/capture_$*_zero $(DFT)/capture_$*_masked.txt
	@grep -E '^CAPTURE clock gates' $(DFT)/capture_$*_zero.log

# The timed run must capture every bit that no group masks as the zero-delay run did, with the same
# policy on timing checks as the OCC runs.
define dft_capture_timed
dft-capture-$(1)-$(2): dft-capture-$(1)-zero $$(DFT_SDF_$(2))
	@test -s "$$(DFT_SDF_$(2))" || { echo "no SDF at '$$(DFT_SDF_$(2))'"; exit 1; }
	$$(dft_sdf_reader)
	python3 scripts/scan_shift.py sdf $$(DFT)/netlist/netlist.v $$(DFT_SDF_$(2)) u_occ_$(1)
	@rm -f $$(DFT)/capture_$(1)_$(2).tchk $$(DFT)/capture_$(1)_$(2).txt
	$$(SIMULATE) capture_tb $$(DFT)/netlist/capture.files +occ=$(1) +timed $$$$(cat $$(DFT)/netlist/chains.plusargs) \
		+captured=$$(DFT)/capture_$(1)_$(2).txt \
		$$(call simulate_sdf,$$(DFT_DELAYS_$(2)),capture_tb.dut,$$(DFT_SDF_$(2)),$$(DFT)/capture_$(1)_$(2).tchk) \
		> $$(DFT)/capture_$(1)_$(2).log 2>&1 || { grep -m 20 'CAPTURE' $$(DFT)/capture_$(1)_$(2).log; tail -5 $$(DFT)/capture_$(1)_$(2).log; exit 1; }
	$$(SDF_ANNOTATION) $$(DFT)/capture_$(1)_$(2).log
	$$(TIMING_CHECKS) $$(DFT)/capture_$(1)_$(2).log $$(DFT)/capture_$(1)_$(2).tchk $$(DFT)/netlist/checks_off.txt capture_tb.dut
	$$(call dft_check,$$(DFT)/capture_$(1)_$(2).log,CAPTURE)
	python3 scripts/capture.py compare $$(DFT_DESCRIPTION) $$(DFT)/netlist/capture_banks.txt $$(DFT)/capture_$(1)_masked.txt $(1) \
		$$(DFT)/capture_$(1)_zero.txt $$(DFT)/capture_$(1)_$(2).txt > $$(DFT)/capture_$(1)_$(2)_compare.log 2>&1 \
		|| { grep -m 30 'COMPARE\|capture:' $$(DFT)/capture_$(1)_$(2)_compare.log; exit 1; }
	@grep -E '^CAPTURE clock gates' $$(DFT)/capture_$(1)_$(2).log
	@grep -E '^COMPARE (u_occ|PASS)' $$(DFT)/capture_$(1)_$(2)_compare.log
endef
$(foreach occ,$(DFT_OCCS),$(foreach corner,$(CORNERS),$(eval $(call dft_capture_timed,$(occ),$(corner)))))

# bad inputs, each of which must fail: a chain one stage short, a pclk chain listed in core,
# two chain links swapped, a description with two neighbouring flops swapped, an SDF without the mode mux of an OCC and
# with its test mux under another cell type, an OCC giving three pulses and an OCC whose gate
# has no latch. The OCC giving three pulses runs at zero delay and at both corners, where the SDF
# must annotate in full. The OCC without a latch runs at zero delay and at the fast corner,
# because at the slow corner its enable settles after the clock has fallen, and it passes there.
# Then a list of flops with checks off that names a flop the netlist lacks, an SDF whose setup
# limit on one OCC flop is 10 ns, and the report of that run with a line that cannot be read.
# Last, for the capture bench, the OCC giving three pulses at zero delay, a zero-delay run in
# which one bit that no group masks is unknown, and an SDF in which the enable of one pclk clock gate comes a whole period late, so that the bank
# misses the second capture pulse. The gate is one whose enable rises between the pulses in the
# zero-delay capture, since a late clock at the gate itself would break the shift as well.
dft-cases: dft-netlist dft-capture-core-zero dft-capture-pclk-zero $(DFT_SDF_slow) $(DFT_SDF_fast)
	$(dft_sdf_reader)
	python3 tests/cases/dft/scan_break.py bypass $(DFT)/netlist/scan_shift.files $(DFT_CHAINS) $(DFT)/case_bypass
	$(call dft_case,scan_shift_tb,case_bypass,$(SIMULATE_ZERO_DELAY) $$(cat $(DFT)/netlist/chains.plusargs),SCAN FAIL chain 3:)
	! python3 scripts/scan_chains.py $(DFT_CHAINS) $(DFT)/case_bypass/netlist.v $(DFT)/case_bypass/chains.txt \
		> $(DFT)/case_bypass_chains.log 2>&1
	@grep -q 'scan_chains: chain 3:' $(DFT)/case_bypass_chains.log || { cat $(DFT)/case_bypass_chains.log; exit 1; }
	@echo "case_bypass_chains failed as expected: $$(grep -m 1 'chain 3:' $(DFT)/case_bypass_chains.log)"
	@mkdir -p $(DFT)/case_domain
	sed 's/^3 pclk /3 core /' $(DFT_CHAINS) > $(DFT)/case_domain/chains
	! python3 scripts/scan_chains.py $(DFT)/case_domain/chains $(DFT)/netlist/netlist.v $(DFT)/case_domain/chains.txt \
		> $(DFT)/case_domain.log 2>&1
	@grep -q 'chain 3 in core: flop .* is not clocked from u_occ_core' $(DFT)/case_domain.log || { cat $(DFT)/case_domain.log; exit 1; }
	@echo "case_domain failed as expected: $$(grep -m 1 'chain 3 in core' $(DFT)/case_domain.log)"
	python3 tests/cases/dft/scan_break.py swap $(DFT)/netlist/scan_shift.files $(DFT_CHAINS) $(DFT)/case_swap
	$(call dft_case,scan_shift_tb,case_swap,$(SIMULATE_ZERO_DELAY) $$(cat $(DFT)/netlist/chains.plusargs),SCAN FAIL chain 3:)
	python3 tests/cases/dft/chain_swap.py $(DFT_DESCRIPTION) $(DFT)/netlist/scan_shift.files $(DFT)/case_order
	python3 scripts/scan_shift.py order $(DFT)/case_order/chains.txt $(DFT)/case_order/scan_order.sv
	$(call dft_case,scan_shift_tb,case_order,$(SIMULATE_ZERO_DELAY) $$(cat $(DFT)/netlist/chains.plusargs),SCAN FAIL chain 3 order:)
	python3 tests/cases/dft/sdf_break.py $(DFT_SDF_slow) u_occ_core $(DFT)/case_sdf/flit_dll_slow.sdf
	cp $(DFT)/netlist/occ.files $(DFT)/case_sdf/files
	! python3 scripts/scan_shift.py sdf $(DFT)/netlist/netlist.v $(DFT)/case_sdf/flit_dll_slow.sdf u_occ_core \
		> $(DFT)/case_sdf_cells.log 2>&1
	@grep -q 'cells of u_occ_core' $(DFT)/case_sdf_cells.log || { cat $(DFT)/case_sdf_cells.log; exit 1; }
	@echo "case_sdf_cells failed as expected: $$(grep -m 1 'cells of u_occ_core' $(DFT)/case_sdf_cells.log)"
	$(call dft_case,occ_tb,case_sdf,+occ=core +timed $(call simulate_sdf,$(DFT_DELAYS_slow),occ_tb.dut,$(DFT)/case_sdf/flit_dll_slow.sdf),so the SDF did not time the OCC)
	! $(SDF_ANNOTATION) $(DFT)/case_sdf.log > $(DFT)/case_sdf_summary.log 2>&1
	@grep -q 'SDF FAIL' $(DFT)/case_sdf_summary.log || { cat $(DFT)/case_sdf_summary.log; exit 1; }
	@echo "case_sdf_summary failed as expected: $$(grep -m 1 'of another cell type' $(DFT)/case_sdf_summary.log)"
	python3 tests/cases/dft/occ_break.py three u_occ_core $(DFT)/netlist/occ.files $(DFT)/case_three
	$(call dft_case,occ_tb,case_three,$(SIMULATE_ZERO_DELAY) +occ=core,gave 3 pulses)
	$(call dft_case,occ_tb,case_three,+occ=core +timed $(call simulate_sdf,$(DFT_DELAYS_slow),occ_tb.dut,$(DFT_SDF_slow)),gave 3 pulses,_slow)
	$(SDF_ANNOTATION) $(DFT)/case_three_slow.log
	$(call dft_case,occ_tb,case_three,+occ=core +timed $(call simulate_sdf,$(DFT_DELAYS_fast),occ_tb.dut,$(DFT_SDF_fast)),gave 3 pulses,_fast)
	$(SDF_ANNOTATION) $(DFT)/case_three_fast.log
	python3 tests/cases/dft/occ_break.py ungated u_occ_pclk $(DFT)/netlist/occ.files $(DFT)/case_ungated
	$(call dft_case,occ_tb,case_ungated,$(SIMULATE_ZERO_DELAY) +occ=pclk,high for 0.000 ns only)
	$(call dft_case,occ_tb,case_ungated,+occ=pclk $(call simulate_sdf,$(DFT_DELAYS_fast),occ_tb.dut,$(DFT_SDF_fast)),in capture: high for,_fast)
	! python3 scripts/scan_shift.py checks-off tests/cases/dft/checks_off_missing.txt $(DFT)/netlist/netlist.v \
		$(DFT)/case_checks_off.txt > $(DFT)/case_checks_off.log 2>&1
	@grep -q 'stage0\* names 0 instances' $(DFT)/case_checks_off.log || { cat $(DFT)/case_checks_off.log; exit 1; }
	@echo "case_checks_off failed as expected: $$(cat $(DFT)/case_checks_off.log)"
	python3 tests/cases/dft/sdf_limit.py $(DFT_SDF_slow) u_occ_core.scan_en_last $(DFT)/case_limit/flit_dll_slow.sdf
	@rm -f $(DFT)/case_limit.tchk
	$(SIMULATE) occ_tb $(DFT)/netlist/occ.files +occ=core +timed $(call simulate_sdf,$(DFT_DELAYS_slow),occ_tb.dut,$(DFT)/case_limit/flit_dll_slow.sdf,$(DFT)/case_limit.tchk) \
		> $(DFT)/case_limit.log 2>&1 || { tail -5 $(DFT)/case_limit.log; exit 1; }
	! $(TIMING_CHECKS) $(DFT)/case_limit.log $(DFT)/case_limit.tchk $(DFT)/netlist/checks_off.txt occ_tb.dut \
		> $(DFT)/case_limit_checks.log 2>&1
	@grep -q 'TCHK FAIL .* on u_occ_core.scan_en_last' $(DFT)/case_limit_checks.log || { cat $(DFT)/case_limit_checks.log; exit 1; }
	@echo "case_limit failed as expected: $$(grep -m 1 'TCHK FAIL' $(DFT)/case_limit_checks.log)"
	@rm -f $(DFT)/case_limit/flit_dll_slow.sdf
	(cat $(DFT)/case_limit.tchk; echo 'cut short') > $(DFT)/case_report.tchk
	! $(TIMING_CHECKS) $(DFT)/case_limit.log $(DFT)/case_report.tchk $(DFT)/netlist/checks_off.txt occ_tb.dut \
		> $(DFT)/case_report.log 2>&1
	@grep -q 'TCHK FAIL cannot read report line' $(DFT)/case_report.log || { cat $(DFT)/case_report.log; exit 1; }
	@echo "case_report failed as expected: $$(grep -m 1 'cannot read' $(DFT)/case_report.log)"
	python3 tests/cases/dft/occ_break.py three u_occ_core $(DFT)/netlist/capture.files $(DFT)/case_capture_three
	$(call dft_case,capture_tb,case_capture_three,$(SIMULATE_ZERO_DELAY) +occ=core $$(cat $(DFT)/netlist/chains.plusargs) \
		+captured=$(DFT)/case_capture_three.txt,CAPTURE FAIL 3 pulses of core_clk_occ)
	@mkdir -p $(DFT)/case_masks
	python3 tests/cases/dft/unknown_bit.py $(DFT_DESCRIPTION) core_clk $(DFT)/capture_core_zero $(DFT)/case_masks/run.txt $(DFT_UNKNOWN)
	for group in $(DFT_UNKNOWN); do cp $(DFT)/capture_core_zero_$$group.txt $(DFT)/case_masks/run_$$group.txt; done
	! python3 scripts/capture.py masks $(DFT_DESCRIPTION) $(DFT)/netlist/capture_banks.txt $(DFT_MASKS) core \
		$(DFT)/case_masks/run $(DFT)/case_masks/masked.txt > $(DFT)/case_masks.log 2>&1
	@grep -q 'MASK FAIL .* no group masks it' $(DFT)/case_masks.log || { cat $(DFT)/case_masks.log; exit 1; }
	@echo "case_masks failed as expected: $$(grep -m 1 'no group masks it' $(DFT)/case_masks.log)"
	python3 tests/cases/dft/sdf_late_gate.py $(DFT_SDF_slow) $(DFT)/capture_pclk_zero.log $(DFT)/netlist/capture_banks.txt 1000 \
		$(DFT)/case_late/flit_dll_slow.sdf $(DFT_DESCRIPTION) $(DFT)/capture_pclk_zero.txt $(DFT)/capture_pclk_masked.txt
	$(SIMULATE) capture_tb $(DFT)/netlist/capture.files +occ=pclk +timed $$(cat $(DFT)/netlist/chains.plusargs) \
		+captured=$(DFT)/case_late.txt $(call simulate_sdf,$(DFT_DELAYS_slow),capture_tb.dut,$(DFT)/case_late/flit_dll_slow.sdf) \
		> $(DFT)/case_late.log 2>&1 || { tail -5 $(DFT)/case_late.log; exit 1; }
	@rm -f $(DFT)/case_late/flit_dll_slow.sdf
	! python3 scripts/capture.py compare $(DFT_DESCRIPTION) $(DFT)/netlist/capture_banks.txt $(DFT)/capture_pclk_masked.txt pclk \
		$(DFT)/capture_pclk_zero.txt $(DFT)/case_late.txt > $(DFT)/case_late_compare.log 2>&1
	@grep -qF "bits wrong below $$(cat $(DFT)/case_late/flit_dll_slow.sdf.gate)" $(DFT)/case_late_compare.log \
		|| { tail -20 $(DFT)/case_late_compare.log; echo "case_late: no wrong bits below the late gate"; exit 1; }
	@echo "case_late failed as expected: $$(grep -m 1 -F 'bits wrong below' $(DFT)/case_late_compare.log)"
