include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
include ci.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := flow

FLOW = build/flow
MODES = func shift capture
FLOW_SDC = constraints/flit_dll_flow.sdc
RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
# while RTL units are missing, RTL_FILES can be narrowed and RTL_EXTRA can name stand-ins, to try the flow
RTL_EXTRA ?=

.PHONY: flow synth floorplan place route gds views picture unit-picture worst-paths worst-paths-cases checks check-clocks check-clocks-cases check-cells check-cells-cases signoff-quick signoff timing unit-cells equiv check-floorplan check-floorplan-cases signoff-early ci-flow FORCE

flow: $(FLOW)/6_placed.def

# each stage reruns only when the content of its inputs changes
define fingerprint
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(FLOW)/1_synth.files: FORCE
	@mkdir -p $(FLOW)
	@printf '%s\n' $(RTL_FILES) $(RTL_EXTRA) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/1_synth.hash: $(FLOW)/1_synth.files FORCE
	$(call fingerprint,$(RTL_FILES) $(RTL_EXTRA) $(FLOW)/1_synth.files $(FLOW_SDC) tools/synth.tcl)

$(FLOW)/1_synth.v: $(FLOW)/1_synth.hash
	$(SYNTHESIS) $(FLOW) $(FLOW_SDC) $(FLOW)/1_synth.files > $(FLOW)/1_synth.log 2>&1 || { tail -20 $(FLOW)/1_synth.log; exit 1; }
	@! grep -E $(SYNTHESIS_LOG_ERRORS) $(FLOW)/1_synth.log
	mkdir -p $(FLOW)/synth
	cp $@ $(FLOW)/synth/flit_dll.v

synth: $(FLOW)/1_synth.v

# cells by unit, from a second synthesis that keeps the modules apart
unit-cells: $(FLOW)/1_synth.files
	$(SYNTHESIS) $(FLOW) $(FLOW_SDC) $(FLOW)/1_synth.files units > $(FLOW)/1_synth_units.log 2>&1 || { tail -20 $(FLOW)/1_synth_units.log; exit 1; }
	@! grep -E $(SYNTHESIS_UNITS_LOG_ERRORS) $(FLOW)/1_synth_units.log
	python3 scripts/unit_cells.py $(FLOW)/1_synth_units.txt | tee $(FLOW)/1_synth_units.table

# layout stages: name, script, input
define layout_stage
$(FLOW)/$(1).hash: $(3) FORCE
	$$(call fingerprint,$(3) flow/$(2).tcl flow/setup.tcl flow/settings.tcl $(wildcard flow/*.tsv) $(FLOW_SDC) $(wildcard $(LAYOUT_HOOKS)/*.tcl))

$(FLOW)/$(1).odb: $(FLOW)/$(1).hash
	@date +%s > $(FLOW)/$(1).seconds
	FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) \
		$(LAYOUT) flow/$(2).tcl > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; rm -f $$@; exit 1; }
	@echo $$$$(( $$$$(date +%s) - $$$$(cat $(FLOW)/$(1).seconds) )) > $(FLOW)/$(1).seconds

redo-$(2):
	rm -f $(FLOW)/$(1).hash
	$(MAKE) flow
.PHONY: redo-$(2)
endef

$(eval $(call layout_stage,2_floorplan,floorplan,$(FLOW)/1_synth.v))
$(eval $(call layout_stage,3_scan,scan_swap,$(FLOW)/2_floorplan.odb))
$(eval $(call layout_stage,4_global,global_place,$(FLOW)/3_scan.odb))
$(eval $(call layout_stage,4_spares,spares,$(FLOW)/4_global.odb))
$(eval $(call layout_stage,5_stitch,scan_stitch,$(FLOW)/4_spares.odb))
$(eval $(call layout_stage,6_placed,detail_place,$(FLOW)/5_stitch.odb))
$(eval $(call layout_stage,7_clock_tree,clock_tree,$(FLOW)/6_placed.odb))
$(eval $(call layout_stage,8_repaired,tree_repair,$(FLOW)/7_clock_tree.odb))
$(eval $(call layout_stage,9_global_route,global_route,$(FLOW)/8_repaired.odb))
$(eval $(call layout_stage,10_routed,detail_route,$(FLOW)/9_global_route.odb))
$(eval $(call layout_stage,11_eco,eco,$(FLOW)/10_routed.odb))
$(eval $(call layout_stage,final/flit_dll,final,$(FLOW)/11_eco.odb))

# the placed stage must leave no constraint that names nothing
$(FLOW)/6_placed.def $(FLOW)/6_placed.v: $(FLOW)/6_placed.odb
	@! grep -E $(LAYOUT_LOG_ERRORS) $(FLOW)/6_placed.log
	@test -s $@

floorplan: $(FLOW)/2_floorplan.odb
place: $(FLOW)/6_placed.def
route: $(FLOW)/final/flit_dll.odb

# the layout merged with the cells' drawn views; the macros have none and stay black boxes
KIT = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)
STREAM_CELLS = $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds

$(FLOW)/final/flit_dll.gds: $(FLOW)/final/flit_dll.odb flow/stream.py
	$(STREAM) -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd layout_def=$(FLOW)/final/flit_dll.def \
		-rd cells="$(STREAM_CELLS)" -rd empty='fake.*' -rd out=$@ -r flow/stream.py > $(FLOW)/final/stream.log 2>&1 \
		|| { tail -20 $(FLOW)/final/stream.log; exit 1; }

gds: $(FLOW)/final/flit_dll.gds

# hand-off views: the layout, its abstract and pin order, a timing model per mode and corner, a
# stand-alone SDC per mode, the final netlist, parasitics and delays, and the scan chains
VIEWS = $(FLOW)/views
FINAL = $(FLOW)/final/flit_dll
CORNERS = slow fast
VIEW_FILES = $(addprefix $(VIEWS)/flit_dll,.gds .lef .pins .v .spef _slow.sdf _fast.sdf _scan_chains.txt) \
	$(foreach mode,$(MODES),$(VIEWS)/flit_dll_$(mode).sdc $(foreach corner,$(CORNERS),$(VIEWS)/flit_dll_$(mode)_$(corner).lib))

# the final stage writes its netlist and parasitics beside the database
$(FINAL).v $(FINAL).spef: $(FINAL).odb
	@test -s $@

$(addprefix $(VIEWS)/flit_dll,.gds .v .spef _slow.sdf _fast.sdf): $(VIEWS)/%: $(FLOW)/final/%
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/flit_dll.lef: $(FINAL).odb flow/abstract.tcl
	@mkdir -p $(VIEWS)
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_SDC=$(FLOW_SDC) $(LAYOUT) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(VIEWS)/abstract.log

$(VIEWS)/flit_dll.pins: $(VIEWS)/flit_dll.lef
	@test -s $@

# a driving cell would be counted into every input arc of a timing model, so the models are
# written from a copy of the mode SDC without one
$(VIEWS)/%.sdc.in: constraints/%.sdc
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

define view
$(VIEWS)/flit_dll_$(1)_$(2).lib: $(FINAL).odb $(FINAL).spef $(VIEWS)/flit_dll_$(1).sdc.in flow/views.tcl
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$$@ FLOW_SDC=$(VIEWS)/flit_dll_$(1).sdc.in FLOW_SPEF=$(FINAL).spef VIEW_CORNER=$(2) \
		$(LAYOUT) flow/views.tcl > $(VIEWS)/flit_dll_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/flit_dll_$(1)_$(2).log; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(VIEWS)/flit_dll_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call view,$(mode),$(corner)))))

# each stand-alone SDC is read back into a session of the final netlist alone, and must give the
# clocks and port delays of the session that wrote it
$(foreach mode,$(MODES),$(VIEWS)/flit_dll_$(mode).sdc): $(VIEWS)/flit_dll_%.sdc: constraints/flit_dll_%.sdc \
		$(FINAL).odb $(FINAL).spef $(FINAL).v flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl
	@mkdir -p $(VIEWS)
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_SDC=$< FLOW_SPEF=$(FINAL).spef \
		$(LAYOUT) flow/handoff_sdc.tcl > $(VIEWS)/flit_dll_$*_sdc.log 2>&1 || { tail -20 $(VIEWS)/flit_dll_$*_sdc.log; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(VIEWS)/flit_dll_$*_sdc.log
	FLOW_INPUT=$(FINAL).v FLOW_OUTPUT=$@.read FLOW_SDC=$@ VIEW_HELD_SDC=$@.held \
		$(LAYOUT) scripts/check_handoff_sdc.tcl > $(VIEWS)/flit_dll_$*_sdc_check.log 2>&1 \
		|| { tail -20 $(VIEWS)/flit_dll_$*_sdc_check.log; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(VIEWS)/flit_dll_$*_sdc_check.log
	@grep -E '^(clocks|set_input_delay|set_output_delay) ' $(VIEWS)/flit_dll_$*_sdc_check.log

views: $(VIEW_FILES)
	@for view in $^; do test -s $$view || { echo "empty view $$view"; exit 1; }; done
	python3 scripts/check_liberty_corners.py $(foreach mode,$(MODES),$(VIEWS)/flit_dll_$(mode)_slow.lib $(VIEWS)/flit_dll_$(mode)_fast.lib)

# placed timing in each sign-off mode

$(FLOW)/6_placed_%.timing: $(FLOW)/6_placed.odb FORCE
	FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_SDC=constraints/flit_dll_$*.sdc FLOW_HOOKS=$(LAYOUT_HOOKS) \
		$(LAYOUT) flow/mode_timing.tcl > $(FLOW)/6_placed_$*.log 2>&1 || { tail -20 $(FLOW)/6_placed_$*.log; rm -f $@; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(FLOW)/6_placed_$*.log
	@cat $@

timing: $(foreach mode,$(MODES),$(FLOW)/6_placed_$(mode).timing)

# equivalence of the placed netlist with the RTL
equiv: $(FLOW)/6_placed.v $(FLOW)/1_synth.v
	$(EQUIVALENCE) $(FLOW)/equiv $(FLOW)/6_placed.v $(FLOW)/1_stages $(FLOW)/1_synth.files

# floorplan and scan targets on the placed layout
check-floorplan: $(FLOW)/6_placed.def
	python3 scripts/check_floorplan.py --def $(FLOW)/6_placed.def --chains $(FLOW)/5_stitch.chains --settings flow/settings.tcl \
		--spares $(FLOW)/reports/spares.txt

# bad layouts: the hand-made cases, and the placed layout with the spare cluster nearest to the
# script engine's state register left out
check-floorplan-cases: $(FLOW)/6_placed.def
	python3 scripts/check_floorplan.py --selftest tests/cases/floorplan
	python3 tests/cases/spares/remove_cluster.py $(FLOW)/6_placed.def 'u_script_engine.state[2]$$_DFFE_PP_' $(FLOW)/cases/spares/layout.def
	! python3 scripts/check_floorplan.py --def $(FLOW)/cases/spares/layout.def --settings flow/settings.tcl \
		--spares $(FLOW)/reports/spares.txt > $(FLOW)/cases/spares/check.txt
	@grep -E '^FAIL spare_[0-9]+ in the layout: missing' $(FLOW)/cases/spares/check.txt \
		|| { cat $(FLOW)/cases/spares/check.txt; echo 'the check missed the removed cluster'; exit 1; }

# constraints and taps on the placed layout, before routing
signoff-early: $(FLOW)/6_placed.def
	signoff run signoff/flit_dll.toml --early $(FLOW)/6_placed.def --out $(FLOW)/signoff_early

# a picture of the final layout
$(FINAL).png: $(FINAL).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_OUTPUT=$@ $(PICTURE) flow/picture.tcl > $(FLOW)/final/picture.log 2>&1 \
		|| { tail -20 $(FLOW)/final/picture.log; exit 1; }

picture: $(FINAL).png

# the placed cells coloured by unit, for the README, from the final DEF without remaking it
runs/flit_dll-placed.png: $(FINAL).def scripts/unit_picture.py
	python3 scripts/unit_picture.py --def $(FINAL).def --out $@ | tee $(FLOW)/final/unit_picture.log

unit-picture: runs/flit_dll-placed.png

# the spare clusters of the final layout, coloured by the reason for their site
runs/spare-clusters.png: $(FINAL).def $(FLOW)/reports/spares.txt scripts/spare_picture.py scripts/unit_picture.py
	python3 scripts/spare_picture.py --def $(FINAL).def --spares $(FLOW)/reports/spares.txt --out $@ \
		| tee $(FLOW)/final/spare_picture.log

spare-picture: runs/spare-clusters.png

# the picture must fail on a list that names a cluster the layout lacks, and on a layout without spares
SPARE_CASES = tests/cases/spares/picture
SPARE_CASES_OUT = build/cases/spare_picture

spare-picture-cases:
	@mkdir -p $(SPARE_CASES_OUT)
	python3 scripts/spare_picture.py --def $(SPARE_CASES)/layout.def --spares $(SPARE_CASES)/spares.txt \
		--out $(SPARE_CASES_OUT)/layout.png > $(SPARE_CASES_OUT)/layout.log
	! python3 scripts/spare_picture.py --def $(SPARE_CASES)/layout.def --spares $(SPARE_CASES)/missing.txt \
		--out $(SPARE_CASES_OUT)/missing.png > $(SPARE_CASES_OUT)/missing.log 2>&1
	@grep -q 'clusters missing from the layout (1): spare_01$$' $(SPARE_CASES_OUT)/missing.log \
		|| { cat $(SPARE_CASES_OUT)/missing.log; echo 'the picture missed the absent cluster'; exit 1; }
	grep -v ' spare_' $(SPARE_CASES)/layout.def > $(SPARE_CASES_OUT)/no_spares.def
	! python3 scripts/spare_picture.py --def $(SPARE_CASES_OUT)/no_spares.def --spares $(SPARE_CASES)/spares.txt \
		--out $(SPARE_CASES_OUT)/no_spares.png > $(SPARE_CASES_OUT)/no_spares.log 2>&1
	@grep -q 'no spare cell in' $(SPARE_CASES_OUT)/no_spares.log \
		|| { cat $(SPARE_CASES_OUT)/no_spares.log; echo 'the picture missed the layout without spares'; exit 1; }
	@echo "spare picture cases failed as expected: $$(grep -h 'spare_picture: ' $(SPARE_CASES_OUT)/missing.log $(SPARE_CASES_OUT)/no_spares.log | tr '\n' ' ')"

.PHONY: spare-picture spare-picture-cases

# the project's own checks of the final layout
CHECKS = $(FLOW)/checks

$(CHECKS)/clocks_%.tsv: $(FINAL).odb scripts/clock_latency.tcl
	@mkdir -p $(CHECKS)
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_SDC=constraints/flit_dll_$*.sdc FLOW_SPEF=$(FINAL).spef \
		$(LAYOUT) scripts/clock_latency.tcl > $(CHECKS)/clocks_$*.log 2>&1 || { tail -20 $(CHECKS)/clocks_$*.log; rm -f $@; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(CHECKS)/clocks_$*.log

check-clocks: $(CHECKS)/clocks_func.tsv $(CHECKS)/clocks_capture.tsv
	python3 scripts/check_clocks.py $^

check-clocks-cases:
	python3 scripts/check_clocks.py --selftest tests/cases/clocks

check-cells: $(FINAL).odb
	python3 scripts/check_cells.py --def $(FINAL).def --earlier $(FLOW)/6_placed.def

check-cells-cases:
	python3 scripts/check_cells.py --selftest tests/cases/cells

# pins, order and outline of the abstract against release 1.1
PIN_PLACEMENT = flow/pins_release_1.1.tsv

check-pins: $(VIEWS)/flit_dll.lef $(VIEWS)/flit_dll.pins
	python3 scripts/check_pins.py --placement $(PIN_PLACEMENT) --lef $(VIEWS)/flit_dll.lef --pins $(VIEWS)/flit_dll.pins

check-pins-cases:
	python3 scripts/check_pins.py --placement $(PIN_PLACEMENT) --selftest tests/cases/pins

.PHONY: check-pins check-pins-cases

checks: check-floorplan check-clocks check-cells check-scan-enable check-pins check-floorplan-cases check-clocks-cases check-cells-cases \
	check-scan-enable-cases check-pins-cases spare-picture-cases

# sign-off: the whole run on the final layout, or slack and electrical alone between layouts
signoff-quick: gds
	signoff run signoff/flit_dll.toml -j $(FLOW_THREADS) --only slack,electrical --out build/signoff/quick

SIGNOFF_OWN = gds views checks dft dft-cases bench-xcheck bench-xcheck-case unit-tests gating-equiv gating-equiv-case \
	gating-mutants index-mutants

# the own checks, then the sign-off run on the final layout
signoff: $(SIGNOFF_OWN)
	signoff run signoff/flit_dll.toml -j $(FLOW_THREADS) --record --out build/signoff/full

# the worst path of each mode, corner and check in a sign-off run's reports, for the run records;
# the bad input is a report whose path has no slack line
SIGNOFF_TIMING ?= build/signoff/full/timing
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_TIMING) --title "Worst paths of $(SIGNOFF_TIMING)"

worst-paths-cases:
	rm -rf build/worst_paths_case && mkdir -p build/worst_paths_case/func/SS
	cp tests/cases/worst_paths/setup.rpt build/worst_paths_case/func/SS/setup.rpt
	! python3 scripts/worst_paths.py build/worst_paths_case --title case > build/worst_paths_case.log 2>&1
	@grep -q 'no path in' build/worst_paths_case.log && echo "worst_paths case failed as expected: $$(cat build/worst_paths_case.log)"

ci-flow: place timing check-floorplan-cases check-floorplan equiv signoff-early

# unit testbenches, each on the whole RTL with the SRAM models; a run passes on a clean exit
# with its pass line and no FAIL line
UNIT_TESTS = $(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv))
.PHONY: unit-tests $(addprefix unit-test-,$(UNIT_TESTS))

unit-tests: $(addprefix unit-test-,$(UNIT_TESTS))

$(addprefix unit-test-,$(UNIT_TESTS)): unit-test-%:
	@mkdir -p build/unit
	@printf '%s\n' $(RTL_FILES) tb/macros/*.sv $(BENCH_CELLS) tests/unit/$*_tb.sv > build/unit/$*.files
	$(SIMULATE) $*_tb build/unit/$*.files > build/unit/$*.log 2>&1 || { tail -5 build/unit/$*.log; exit 1; }
	@grep -qE '^PASS$$| passed, 0 failed' build/unit/$*.log && ! grep -q 'FAIL' build/unit/$*.log \
		|| { tail -5 build/unit/$*.log; echo "$*: no pass line"; exit 1; }
	@echo "$*: $$(grep -E '^PASS$$| passed, 0 failed' build/unit/$*.log | tail -1)"
include dft.mk
include scan_enable.mk

# hand-made mutants of the replay sequencer's index logic (release 1.1), each of which the
# sequencer's unit test or the index_clear run must catch
index-mutants:
	@mkdir -p build/bench
	@printf '%s\n' $(abspath $(RTL_FILES) $(wildcard tb/macros/*.sv)) $(BENCH_CELLS) $(abspath tests/unit/replay_seq_tb.sv) > build/bench/index_unit.files
	@printf '%s\n' $(abspath $(RTL_FILES) $(wildcard tb/macros/*.sv)) $(BENCH_CELLS) $(abspath tb/flit_dll_model.sv tb/flit_dll_tb.sv) \
		> build/bench/index_bench.files
	python3 tests/cases/index_mutants/mutants.py --simulate $(SIMULATE) --source $(abspath rtl/replay_seq.sv) \
		--unit-files build/bench/index_unit.files --bench-files build/bench/index_bench.files --out build/bench/index_mutants

# mutants that survived the top-level testbench: the unit tests must catch those that change
# an output of their unit, and the proofs show that the others change none
SURVIVORS ?= build/survivors

survivor-mutants:
	@mkdir -p $(SURVIVORS)
	@printf '%s\n' $(abspath $(RTL_FILES) $(wildcard tb/macros/*.sv)) $(BENCH_CELLS) > $(SURVIVORS)/rtl.files
	python3 tests/cases/survivors/mutants.py --simulate $(SIMULATE) --files $(SURVIVORS)/rtl.files --out $(SURVIVORS)

.PHONY: survivor-mutants

# hand-made mutants of the clock gates' enables (release 2.0), stuck open, widened or stuck
# shut, each of which the gating unit test must catch
gating-mutants:
	@mkdir -p build/gating
	@printf '%s\n' $(abspath $(RTL_FILES) $(wildcard tb/macros/*.sv)) $(BENCH_CELLS) $(abspath tests/unit/clock_gates_tb.sv) \
		> build/gating/mutants.files
	python3 tests/cases/gating/mutants.py --simulate $(SIMULATE) --files build/gating/mutants.files --out build/gating/mutants

.PHONY: gating-mutants

# the register-by-register equivalence must fail on a netlist with one wrong gate
equiv-paired-cases:
	@test -n "$(EQUIVALENCE_PAIRED)" || { echo 'EQUIVALENCE_PAIRED is not set: tools/tools.mk binds it'; exit 1; }
	@mkdir -p build/cases
	! $(EQUIVALENCE_PAIRED) build/cases/wrong_gate tests/cases/equiv_paired/wrong_gate/golden.v \
		tests/cases/equiv_paired/wrong_gate/candidate.v > build/cases/wrong_gate.log 2>&1
	@grep -q 'Verdict: NOT-EQUIVALENT' build/cases/wrong_gate.log || { tail -5 build/cases/wrong_gate.log; exit 1; }
	@echo "wrong_gate failed as expected: $$(grep -m 1 -o 'Verdict: NOT-EQUIVALENT.*' build/cases/wrong_gate.log)"

.PHONY: index-mutants equiv-paired-cases

# Clock gating keeps every register's function: the RTL and that of release 1.1 with the later
# functional fixes, each synthesized with the gates replaced by a stand-in that passes the clock,
# are proved equal register by register. Each gated block loads only under its gate's enable, so a cycle
# in which a gate is shut but release 1.1 would change one of its registers fails the proof.
GATING = build/gating
GATING_RELEASE = 3a18483
GATING_STANDIN = tests/cases/gating/clock_gate_open.sv
GATING_FIXES = tests/cases/gating/release_fixes.patch

$(GATING)/release/rtl.done: $(GATING_FIXES)
	rm -rf $(GATING)/release && mkdir -p $(GATING)/release
	git archive $(GATING_RELEASE) rtl design.json | tar -x -C $(GATING)/release
	patch -s -p1 -d $(GATING)/release < $(GATING_FIXES)
	touch $@

$(GATING)/%/1_synth.v: $(GATING)/release/rtl.done $(RTL_FILES) $(GATING_STANDIN) tools/synth.tcl
	@mkdir -p $(GATING)/$*
	if [ $* = release ]; then cd $(GATING)/release && python3 -c 'import json; print(*json.load(open("design.json"))["files"], sep="\n")' \
		| sed 's|^|$(abspath $(GATING))/release/|'; else printf '%s\n' $(abspath $(RTL_FILES)); fi \
		| sed 's|.*/rtl/clock_gate.sv$$|$(abspath $(GATING_STANDIN))|' > $(GATING)/$*/files
	@grep -q clock_gate_open $(GATING)/$*/files || { echo "no clock gate to replace in $(GATING)/$*/files"; exit 1; }
	$(SYNTHESIS) $(GATING)/$* $(FLOW_SDC) $(GATING)/$*/files > $(GATING)/$*/synth.log 2>&1 || { tail -20 $(GATING)/$*/synth.log; exit 1; }
	@! grep -E $(SYNTHESIS_LOG_ERRORS) $(GATING)/$*/synth.log

gating-equiv: $(GATING)/release/1_synth.v $(GATING)/gated/1_synth.v
	@test -n "$(EQUIVALENCE_PAIRED)" || { echo 'EQUIVALENCE_PAIRED is not set: tools/tools.mk binds it'; exit 1; }
	$(EQUIVALENCE_PAIRED) $(GATING)/equiv $(GATING)/release/1_synth.v $(GATING)/gated/1_synth.v

.PHONY: gating-equiv

# the proof must fail on a gate whose enable leaves out the reset of its bank
$(GATING)/narrowed/line_regs.sv: rtl/line_regs.sv
	@mkdir -p $(dir $@)
	sed 's/assign counter_load\[index\] = rst | /assign counter_load[index] = /' $< > $@
	@! cmp -s $< $@ || { echo "the counter gate's enable was not narrowed"; exit 1; }

$(GATING)/narrowed/1_synth.v: $(GATING)/narrowed/line_regs.sv $(RTL_FILES) $(GATING_STANDIN) tools/synth.tcl
	printf '%s\n' $(abspath $(RTL_FILES)) | sed -e 's|.*/rtl/clock_gate.sv$$|$(abspath $(GATING_STANDIN))|' \
		-e 's|.*/rtl/line_regs.sv$$|$(abspath $(GATING))/narrowed/line_regs.sv|' > $(GATING)/narrowed/files
	$(SYNTHESIS) $(GATING)/narrowed $(FLOW_SDC) $(GATING)/narrowed/files > $(GATING)/narrowed/synth.log 2>&1 \
		|| { tail -20 $(GATING)/narrowed/synth.log; exit 1; }

gating-equiv-case: $(GATING)/release/1_synth.v $(GATING)/narrowed/1_synth.v
	! $(EQUIVALENCE_PAIRED) $(GATING)/equiv_narrowed $(GATING)/release/1_synth.v $(GATING)/narrowed/1_synth.v \
		> $(GATING)/equiv_narrowed.log 2>&1
	@grep -qE 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE).*u_line_regs\.counter\[[0-9]+\]\[[0-9]+\][^ ]*:data differs' $(GATING)/equiv_narrowed.log \
		|| { tail -5 $(GATING)/equiv_narrowed.log; exit 1; }
	@echo "narrowed enable failed as expected: $$(grep -m 1 -oE 'Verdict: .*data differs' $(GATING)/equiv_narrowed.log)"

.PHONY: gating-equiv-case
