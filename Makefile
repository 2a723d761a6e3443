include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
include ci.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := flow

FLOW = build/flow
FLOW_SDC = constraints/flit_dll_flow.sdc
RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
# while RTL units are missing, RTL_FILES can be narrowed and RTL_EXTRA can name stand-ins, to try the flow
RTL_EXTRA ?=

.PHONY: flow synth floorplan place timing unit-cells equiv check-floorplan check-floorplan-cases signoff-early ci-flow FORCE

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
	$$(call fingerprint,$(3) flow/$(2).tcl flow/setup.tcl flow/settings.tcl $(FLOW_SDC) $(wildcard $(LAYOUT_HOOKS)/*.tcl))

$(FLOW)/$(1).odb: $(FLOW)/$(1).hash
	FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) \
		$(LAYOUT) flow/$(2).tcl > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; rm -f $$@; exit 1; }

redo-$(2):
	rm -f $(FLOW)/$(1).hash
	$(MAKE) flow
.PHONY: redo-$(2)
endef

$(eval $(call layout_stage,2_floorplan,floorplan,$(FLOW)/1_synth.v))
$(eval $(call layout_stage,3_scan,scan_swap,$(FLOW)/2_floorplan.odb))
$(eval $(call layout_stage,4_global,global_place,$(FLOW)/3_scan.odb))
$(eval $(call layout_stage,5_stitch,scan_stitch,$(FLOW)/4_global.odb))
$(eval $(call layout_stage,6_placed,detail_place,$(FLOW)/5_stitch.odb))

# the placed stage must leave no constraint that names nothing
$(FLOW)/6_placed.def $(FLOW)/6_placed.v: $(FLOW)/6_placed.odb
	@! grep -E $(LAYOUT_LOG_ERRORS) $(FLOW)/6_placed.log
	@test -s $@

floorplan: $(FLOW)/2_floorplan.odb
place: $(FLOW)/6_placed.def

# placed timing in each sign-off mode
MODES = func shift capture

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
	python3 scripts/check_floorplan.py --def $(FLOW)/6_placed.def --chains $(FLOW)/5_stitch.chains --settings flow/settings.tcl

check-floorplan-cases:
	python3 scripts/check_floorplan.py --selftest tests/cases/floorplan

# constraints and taps on the placed layout, before routing
signoff-early: $(FLOW)/6_placed.def
	signoff run signoff/flit_dll.toml --early $(FLOW)/6_placed.def --out $(FLOW)/signoff_early

ci-flow: place timing check-floorplan-cases check-floorplan equiv signoff-early
include dft.mk
