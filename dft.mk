DFT = build/dft
DFT_NETLIST ?= $(FINAL).v
DFT_CHAINS ?= build/flow/5_stitch.chains
# slow-corner SDF of DFT_NETLIST; without one the OCC runs use the cells' models, whose delays are 0
DFT_SDF ?=
DFT_OCCS = core pclk

.PHONY: dft dft-scan dft-occ $(addprefix dft-occ-,$(DFT_OCCS)) dft-cases dft-netlist

# a run passes on its PASS line with no FAIL line, and a clean exit
define dft_check
	@grep -qx '$(2) PASS.*' $(1) && ! grep -q '$(2) FAIL' $(1) || { grep '$(2) FAIL' $(1) | head -20; echo "FAIL $(1)"; exit 1; }
endef

# a bad input passes when its run fails with the expected line
define dft_case
	! $(SIMULATE) $(1) $(DFT)/$(2)/files $(3) > $(DFT)/$(2).log 2>&1
	@grep -q '$(4)' $(DFT)/$(2).log || { tail -20 $(DFT)/$(2).log; echo "$(2): no '$(4)' in the log"; exit 1; }
	@echo "$(2) failed as expected: $$(grep -m 1 '$(4)' $(DFT)/$(2).log)"
endef

dft: dft-scan dft-occ

# the netlist is read, never built here, so a missing one fails at once
dft-netlist:
	@test -n "$(SIMULATE)" || { echo 'SIMULATE is not set: tools/tools.mk binds the simulator'; exit 1; }
	@test -s "$(DFT_NETLIST)" || { echo "no netlist at '$(DFT_NETLIST)'"; exit 1; }
	@test -s "$(DFT_CHAINS)" || { echo "no chain listing at '$(DFT_CHAINS)'"; exit 1; }
	@test -z "$(DFT_SDF)" || test -s "$(DFT_SDF)" || { echo "no SDF at '$(DFT_SDF)'"; exit 1; }
	python3 scripts/scan_shift.py netlist $(DFT_NETLIST) $(DFT)/netlist
	@printf '%s\n' tb/scan_shift_tb.sv | cat $(DFT)/netlist/design.files - > $(DFT)/netlist/scan_shift.files
	@printf '%s\n' tb/occ_tb.sv | cat $(DFT)/netlist/design.files - > $(DFT)/netlist/occ.files
	python3 scripts/scan_shift.py plusargs $(DFT_CHAINS) > $(DFT)/netlist/chains.plusargs

# zero delay: the chains are judged by function alone
dft-scan: dft-netlist
	$(SIMULATE) scan_shift_tb $(DFT)/netlist/scan_shift.files +nospecify $$(cat $(DFT)/netlist/chains.plusargs) \
		> $(DFT)/scan_shift.log 2>&1 || { grep -m 20 'SCAN' $(DFT)/scan_shift.log; tail -5 $(DFT)/scan_shift.log; exit 1; }
	$(call dft_check,$(DFT)/scan_shift.log,SCAN)
	@grep '^SCAN' $(DFT)/scan_shift.log

dft-occ: $(addprefix dft-occ-,$(DFT_OCCS))

# the first stage of each synchronizer samples scan_en freely, so timing checks are off
$(addprefix dft-occ-,$(DFT_OCCS)): dft-occ-%: dft-netlist
	@echo "u_occ_$*: $(if $(DFT_SDF),delays from $(DFT_SDF),zero delay, no SDF given)"
	$(SIMULATE) occ_tb $(DFT)/netlist/occ.files +occ=$* \
		$(if $(DFT_SDF),+notimingchecks -sdf max:occ_tb.dut=$(DFT_SDF),+nospecify) \
		> $(DFT)/occ_$*.log 2>&1 || { grep -m 20 'OCC' $(DFT)/occ_$*.log; tail -5 $(DFT)/occ_$*.log; exit 1; }
	$(call dft_check,$(DFT)/occ_$*.log,OCC)
	@grep -E '^OCC (u_occ|narrowest|PASS)' $(DFT)/occ_$*.log

# bad inputs: a chain one stage short, two chain links swapped, an OCC giving three pulses and
# an OCC whose gate has no latch; each run must fail
dft-cases: dft-netlist
	python3 tests/cases/dft/scan_break.py bypass $(DFT)/netlist/scan_shift.files $(DFT_CHAINS) $(DFT)/case_bypass
	$(call dft_case,scan_shift_tb,case_bypass,+nospecify $$(cat $(DFT)/netlist/chains.plusargs),SCAN FAIL chain 3:)
	python3 tests/cases/dft/scan_break.py swap $(DFT)/netlist/scan_shift.files $(DFT_CHAINS) $(DFT)/case_swap
	$(call dft_case,scan_shift_tb,case_swap,+nospecify $$(cat $(DFT)/netlist/chains.plusargs),SCAN FAIL chain 3:)
	python3 tests/cases/dft/occ_break.py three u_occ_core $(DFT)/netlist/occ.files $(DFT)/case_three
	$(call dft_case,occ_tb,case_three,+nospecify +occ=core,gave 3 pulses)
	python3 tests/cases/dft/occ_break.py ungated u_occ_pclk $(DFT)/netlist/occ.files $(DFT)/case_ungated
	$(call dft_case,occ_tb,case_ungated,+nospecify +occ=pclk,high for 0.000 ns only)
