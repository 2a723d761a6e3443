# functional ECO on the routed release 1.0 database: the patched sources, their synthesis, the
# patch of the routed layout, its views and checks, and its sign-off

ECO = build/eco
ECO_SOURCE = $(ECO)/src
ECO_FLOW = $(ECO)/flow
ECO_FINAL = $(ECO_FLOW)/final/flit_dll
ECO_VIEWS = $(ECO_FLOW)/views
ECO_BENCH = $(ECO)/bench
# the release is read from the base flow's folder whatever FLOW a second make is given
ECO_BASE = build/flow
ECO_RELEASE = $(ECO_BASE)/final/flit_dll
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb tests/unit design.json
ECO_MODULES = u_replay_seq

# The second make on the ECO folder (below) reads this file too, where its rules would name the
# same files as the base flow's, so it leaves them out.
ifneq ($(FLOW),$(ECO_FLOW))

.PHONY: eco-src eco-synth eco-edits eco-layout eco-views eco-checks eco-clocks eco-dft eco-scan-enable eco-index-mutants eco-cells \
	eco-xcheck eco-floorplan \
	eco-equiv eco-equiv-synth eco-equiv-paired eco-equiv-patched eco-equiv-steps eco-synth-patched eco-cases eco-picture signoff-eco signoff-eco-quick

# patched sources
$(ECO)/src.hash: FORCE
	$(call fingerprint,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) scripts/eco_source.py)

$(ECO_SOURCE)/design.json: $(ECO)/src.hash
	@test -n "$(ECO_PATCHES)" || { echo 'no patch in eco/'; exit 1; }
	python3 scripts/eco_source.py $(ECO_SOURCE) $(ECO_PATCHES) --copy $(ECO_COPIED) > $(ECO)/src.log 2>&1 \
		|| { cat $(ECO)/src.log; exit 1; }
	@tail -1 $(ECO)/src.log

eco-src: $(ECO_SOURCE)/design.json

# synthesis of the patched sources, as the base synthesis
$(ECO_FLOW)/1_synth.files: $(ECO_SOURCE)/design.json FORCE
	@mkdir -p $(ECO_FLOW)
	@python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/1_synth.hash: $(ECO_FLOW)/1_synth.files FORCE
	$(call fingerprint,$(shell cat $(ECO_FLOW)/1_synth.files) $(ECO_FLOW)/1_synth.files $(FLOW_SDC) tools/synth.tcl)

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.hash
	$(SYNTHESIS) $(ECO_FLOW) $(FLOW_SDC) $(ECO_FLOW)/1_synth.files > $(ECO_FLOW)/1_synth.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/1_synth.log; exit 1; }
	@! grep -E $(SYNTHESIS_LOG_ERRORS) $(ECO_FLOW)/1_synth.log

# registers outside the changed module keep their names from the base synthesis
$(ECO_FLOW)/1_synth.names: $(ECO_FLOW)/1_synth.v $(ECO_BASE)/1_synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py names $(ECO_BASE)/1_synth.v $(ECO_FLOW)/1_synth.v $(addprefix --module ,$(ECO_MODULES)) \
		> $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@
	@cat $@

eco-synth: $(ECO_FLOW)/1_synth.names

# the edit list, from both syntheses and the release netlist
$(ECO_FLOW)/eco.hash: $(ECO_FLOW)/1_synth.v $(ECO_RELEASE).odb FORCE
	$(call fingerprint,$(ECO_BASE)/1_synth.v $(ECO_FLOW)/1_synth.v $(ECO_RELEASE).v scripts/eco_patch.py)

$(ECO_FLOW)/eco.edits: $(ECO_FLOW)/eco.hash
	python3 scripts/eco_patch.py edits --base $(ECO_BASE)/1_synth.v --patched $(ECO_FLOW)/1_synth.v \
		--routed $(ECO_RELEASE).v $(addprefix --module ,$(ECO_MODULES)) --out $@ > $(ECO_FLOW)/eco_patch.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/eco_patch.log; exit 1; }
	@grep -E 'endpoints|new registers' $(ECO_FLOW)/eco_patch.log

eco-edits: $(ECO_FLOW)/eco.edits

# The synthesis netlist that sign-off compares the ECO layout with: the release's synthesis with
# the same cones brought in, by an edit list worked out against it as the layout's is against the
# routed netlist. Logic that the change leaves alone then keeps the structure it has in the layout,
# where a fresh synthesis restructures it (the receive CRC trees, which the proof could not decide).
$(ECO_FLOW)/synth.hash: $(ECO_FLOW)/1_synth.v FORCE
	$(call fingerprint,$(ECO_BASE)/1_synth.v $(ECO_FLOW)/1_synth.v scripts/eco_patch.py)

$(ECO_FLOW)/synth/flit_dll.v: $(ECO_FLOW)/synth.hash
	@mkdir -p $(ECO_FLOW)/synth
	python3 scripts/eco_patch.py edits --base $(ECO_BASE)/1_synth.v --patched $(ECO_FLOW)/1_synth.v \
		--routed $(ECO_BASE)/1_synth.v $(addprefix --module ,$(ECO_MODULES)) --out $(ECO_FLOW)/synth/synth.edits \
		> $(ECO_FLOW)/synth/patch.log 2>&1 || { tail -20 $(ECO_FLOW)/synth/patch.log; exit 1; }
	python3 scripts/eco_patch.py apply $(ECO_BASE)/1_synth.v $(ECO_FLOW)/synth/synth.edits --out $@.new \
		>> $(ECO_FLOW)/synth/patch.log 2>&1 || { tail -20 $(ECO_FLOW)/synth/patch.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -E 'new registers|cells added' $(ECO_FLOW)/synth/patch.log

eco-synth-patched: $(ECO_FLOW)/synth/flit_dll.v

# the layout stage on the release database
$(ECO_FLOW)/final/flit_dll.hash: $(ECO_FLOW)/eco.edits $(ECO_RELEASE).odb FORCE
	$(call fingerprint,$(ECO_FLOW)/eco.edits $(ECO_RELEASE).odb $(ECO_RELEASE).spef $(ECO_BASE)/5_stitch.chains \
		flow/eco_function.tcl flow/setup.tcl flow/settings.tcl $(FLOW_SDC) $(wildcard $(LAYOUT_HOOKS)/*.tcl))

$(ECO_FINAL).odb: $(ECO_FLOW)/final/flit_dll.hash
	@date +%s > $(ECO_FLOW)/final/flit_dll.seconds
	FLOW_INPUT=$(ECO_RELEASE).odb FLOW_OUTPUT=$@ FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) \
		FLOW_SPEF=$(ECO_RELEASE).spef ECO_EDITS=$(ECO_FLOW)/eco.edits ECO_CHAINS=$(ECO_BASE)/5_stitch.chains \
		ECO_CHAINS_OUTPUT=$(ECO_FLOW)/eco.chains \
		$(LAYOUT) flow/eco_function.tcl > $(ECO_FLOW)/final/flit_dll.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/final/flit_dll.log; rm -f $@; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(ECO_FLOW)/final/flit_dll.log || { rm -f $@; exit 1; }
	@echo $$(( $$(date +%s) - $$(cat $(ECO_FLOW)/final/flit_dll.seconds) )) > $(ECO_FLOW)/final/flit_dll.seconds
	@grep -E '^eco function:' $(ECO_FLOW)/final/flit_dll.log

$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef $(ECO_FLOW)/eco.chains: $(ECO_FINAL).odb
	@test -s $@

eco-layout: $(ECO_FINAL).odb

# the release's DEF comes with its database
$(ECO_RELEASE).def: $(ECO_RELEASE).odb
	@test -s $@

# The GDS, the SDFs and the hand-off views come from the base rules, in a second make on the ECO
# folder that takes the database as given. That make does not look behind the database, so
# everything made from an older one is removed first.
ECO_MAKE = $(MAKE) --no-print-directory -f Makefile FLOW=$(ECO_FLOW) DFT=$(ECO)/dft DFT_CHAINS=$(ECO_FLOW)/eco.chains \
	-o $(ECO_FINAL).odb

$(ECO_FLOW)/views.done: $(ECO_FINAL).odb $(ECO_FINAL).v $(ECO_FLOW)/eco.chains scripts/scan_chains.py flow/stream.py \
		flow/abstract.tcl flow/views.tcl flow/handoff_sdc.tcl flow/sdf.tcl scripts/check_handoff_sdc.tcl
	rm -rf $(ECO_VIEWS) $(ECO_FINAL).gds $(ECO_FINAL)_slow.sdf $(ECO_FINAL)_fast.sdf $(ECO_FLOW)/checks
	mkdir -p $(ECO_VIEWS)
	python3 scripts/scan_chains.py $(ECO_FLOW)/eco.chains $(ECO_FINAL).v $(ECO_VIEWS)/flit_dll_scan_chains.txt
	$(ECO_MAKE) views
	touch $@

eco-views: $(ECO_FLOW)/views.done

# the project's own checks on the ECO layout
eco-clocks: $(ECO_FLOW)/views.done
	$(ECO_MAKE) check-clocks

eco-dft: $(ECO_FLOW)/views.done
	$(ECO_MAKE) dft

eco-scan-enable: $(ECO_FLOW)/views.done
	$(ECO_MAKE) check-scan-enable

# hand-made mutants of the new index logic, each of which the sequencer's unit test or the
# index_clear run must catch
eco-index-mutants: $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_BENCH)
	@printf '%s\n' $(abspath $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $<) \
		$(wildcard $(ECO_SOURCE)/tb/macros/*.sv)) $(ECO_SOURCE)/tests/unit/replay_seq_tb.sv > $(ECO_BENCH)/index_unit.files
	@printf '%s\n' $(abspath $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $<) \
		$(wildcard $(ECO_SOURCE)/tb/macros/*.sv)) $(BENCH_CELLS) $(ECO_SOURCE)/tb/flit_dll_model.sv $(ECO_SOURCE)/tb/flit_dll_tb.sv \
		> $(ECO_BENCH)/index_bench.files
	python3 tests/cases/index_mutants/mutants.py --simulate $(SIMULATE) --source $(abspath $(ECO_SOURCE)/rtl/replay_seq.sv) \
		--unit-files $(ECO_BENCH)/index_unit.files --bench-files $(ECO_BENCH)/index_bench.files --out $(ECO_BENCH)/index_mutants

# The floorplan check is made for the placed layout, and on a routed one it fails items that the
# clock trees and the repair buffers hide from it, the release's too. The ECO layout must fail no
# item that the release passes.
$(ECO_FLOW)/checks/floorplan_release.txt: $(ECO_RELEASE).def scripts/check_floorplan.py flow/settings.tcl | $(ECO_FLOW)/views.done
	@mkdir -p $(dir $@)
	python3 scripts/check_floorplan.py --def $(ECO_RELEASE).def --chains $(ECO_BASE)/5_stitch.chains \
		--settings flow/settings.tcl > $@ || true

eco-floorplan: $(ECO_FLOW)/checks/floorplan_release.txt $(ECO_FINAL).def $(ECO_FLOW)/eco.chains
	python3 scripts/check_floorplan.py --def $(ECO_FINAL).def --chains $(ECO_FLOW)/eco.chains --settings flow/settings.tcl \
		> $(ECO_FLOW)/checks/floorplan.txt || true
	python3 scripts/eco_patch.py floorplan $(ECO_FLOW)/checks/floorplan_release.txt $(ECO_FLOW)/checks/floorplan.txt

# four-state reset check on the patched sources
eco-xcheck: $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_BENCH)
	@printf '%s\n' $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $<) \
		$(wildcard $(ECO_SOURCE)/tb/macros/*.sv) $(BENCH_CELLS) $(ECO_SOURCE)/tb/reset_xcheck_tb.sv \
		> $(ECO_BENCH)/reset_xcheck_tb.files
	@test -n "$(SIMULATE)" || { echo 'SIMULATE is not set: tools/tools.mk binds the simulator'; exit 1; }
	$(SIMULATE) reset_xcheck_tb $(ECO_BENCH)/reset_xcheck_tb.files > $(ECO_BENCH)/xcheck.log 2>&1 \
		|| { tail -20 $(ECO_BENCH)/xcheck.log; echo "FAIL xcheck"; exit 1; }
	$(call bench_check,$(ECO_BENCH)/xcheck.log)

# SLVT share and utilization, the placed figure taken from the release
eco-cells: $(ECO_FINAL).def
	python3 scripts/check_cells.py --def $(ECO_FINAL).def --earlier $(ECO_BASE)/6_placed.def

eco-checks: eco-clocks eco-dft eco-scan-enable eco-cells eco-xcheck eco-floorplan eco-index-mutants eco-equiv-steps

# equivalence of the ECO netlist with the patched sources, scan held off, on a copy of the netlist
# without the fill cells, which have no pins
$(ECO_FLOW)/equiv_netlist.v: $(ECO_FINAL).v
	grep -v -E '^ *(FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $< > $@

eco-equiv: $(ECO_FLOW)/equiv_netlist.v $(ECO_FLOW)/1_synth.v
	$(EQUIVALENCE) $(ECO_FLOW)/equiv $(ECO_FLOW)/equiv_netlist.v $(ECO_FLOW)/1_stages $(ECO_FLOW)/1_synth.files

# The equivalence binding gives no answer on the ECO netlist against the RTL within its budget,
# so the proof also goes in two steps: the patched synthesis against the RTL, and the ECO netlist
# against the patched synthesis, register by register with scan held off.
eco-equiv-synth: $(ECO_FLOW)/1_synth.v
	$(EQUIVALENCE) $(ECO_FLOW)/equiv_synth $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/1_stages $(ECO_FLOW)/1_synth.files

eco-equiv-paired: $(ECO_FLOW)/equiv_netlist.v $(ECO_FLOW)/1_synth.v
	@test -n "$(EQUIVALENCE_PAIRED)" || { echo 'EQUIVALENCE_PAIRED is not set: tools/tools.mk binds it'; exit 1; }
	$(EQUIVALENCE_PAIRED) $(ECO_FLOW)/equiv_paired $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/equiv_netlist.v

# the patched release synthesis against the fresh one, register by register, which joins the
# netlist that sign-off takes to the proof of the fresh synthesis against the RTL
eco-equiv-patched: $(ECO_FLOW)/synth/flit_dll.v $(ECO_FLOW)/1_synth.v
	@test -n "$(EQUIVALENCE_PAIRED)" || { echo 'EQUIVALENCE_PAIRED is not set: tools/tools.mk binds it'; exit 1; }
	$(EQUIVALENCE_PAIRED) $(ECO_FLOW)/equiv_patched $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/synth/flit_dll.v

eco-equiv-steps: eco-equiv-synth eco-equiv-paired eco-equiv-patched

# bad inputs of the patch scripts, each of which must fail
eco-cases:
	python3 scripts/eco_patch.py selftest tests/cases/eco
	@test -n "$(EQUIVALENCE_PAIRED)" || { echo 'EQUIVALENCE_PAIRED is not set: tools/tools.mk binds it'; exit 1; }
	@mkdir -p $(ECO)/cases
	! $(EQUIVALENCE_PAIRED) $(ECO)/cases/wrong_gate tests/cases/equiv_paired/wrong_gate/golden.v \
		tests/cases/equiv_paired/wrong_gate/candidate.v > $(ECO)/cases/wrong_gate.log 2>&1
	@grep -q 'Verdict: NOT-EQUIVALENT' $(ECO)/cases/wrong_gate.log || { tail -5 $(ECO)/cases/wrong_gate.log; exit 1; }
	@echo "wrong_gate failed as expected: $$(grep -m 1 -o 'Verdict: NOT-EQUIVALENT.*' $(ECO)/cases/wrong_gate.log)"

# the cells that the ECO added, removed and moved, over the release layout, for the run record
runs/eco-cells.png: $(ECO_FINAL).def $(ECO_RELEASE).def scripts/eco_picture.py scripts/unit_picture.py
	python3 scripts/eco_picture.py --before $(ECO_RELEASE).def --after $(ECO_FINAL).def --out $@ | tee $(ECO_FLOW)/final/eco_picture.log

eco-picture: runs/eco-cells.png

# sign-off of the ECO layout
signoff-eco: eco-views eco-checks $(ECO_FLOW)/synth/flit_dll.v
	signoff run signoff/flit_dll_eco.toml -j $(FLOW_THREADS) --record --out build/signoff/eco

signoff-eco-quick: eco-views
	signoff run signoff/flit_dll_eco.toml -j $(FLOW_THREADS) --only slack,electrical --out build/signoff/eco_quick

endif
