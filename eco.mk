# Not included by the Makefile: release 2.2, the metal-only ECO of the script_done fix on release
# 2.1, is built and signed off by make signoff at commit 8bf5552. Release 3.0 carries the fix in
# the sources and is laid out afresh.

# patched sources of the functional ECO and their unit tests

ECO = build/eco
ECO_SOURCE = $(ECO)/src
ECO_UNIT = $(ECO)/unit
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tests/unit design.json

.PHONY: eco-src eco-unit-tests eco-test-first eco-source-cases $(addprefix eco-unit-test-,$(UNIT_TESTS))

# patched sources
$(ECO)/src.hash: FORCE
	$(call fingerprint,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) scripts/eco_source.py)

$(ECO_SOURCE)/design.json: $(ECO)/src.hash
	@test -n "$(ECO_PATCHES)" || { echo 'no patch in eco/'; exit 1; }
	python3 scripts/eco_source.py $(ECO_SOURCE) $(ECO_PATCHES) --copy $(ECO_COPIED) > $(ECO)/src.log 2>&1 \
		|| { cat $(ECO)/src.log; exit 1; }
	@tail -1 $(ECO)/src.log

eco-src: $(ECO_SOURCE)/design.json

# unit tests on the patched copy, judged as the base unit tests
ECO_PRINT_RTL = python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' $(ECO_SOURCE)/design.json

eco-unit-tests: $(addprefix eco-unit-test-,$(UNIT_TESTS))

$(addprefix eco-unit-test-,$(UNIT_TESTS)): eco-unit-test-%: $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_UNIT)
	@{ $(ECO_PRINT_RTL); printf '%s\n' tb/macros/*.sv $(BENCH_CELLS) $(ECO_SOURCE)/tests/unit/$*_tb.sv; } > $(ECO_UNIT)/$*.files
	@! grep -q '^rtl/' $(ECO_UNIT)/$*.files || { echo "$*: frozen RTL in $(ECO_UNIT)/$*.files"; exit 1; }
	$(SIMULATE) $*_tb $(ECO_UNIT)/$*.files > $(ECO_UNIT)/$*.log 2>&1 || { tail -5 $(ECO_UNIT)/$*.log; exit 1; }
	@grep -qE '^PASS$$| passed, 0 failed' $(ECO_UNIT)/$*.log && ! grep -q 'FAIL' $(ECO_UNIT)/$*.log \
		|| { tail -5 $(ECO_UNIT)/$*.log; echo "$*: no pass line"; exit 1; }
	@echo "$*: $$(grep -E '^PASS$$| passed, 0 failed' $(ECO_UNIT)/$*.log | tail -1)"

# The patched unit test on the frozen RTL must fail on the new case and on nothing else,
# which shows that the case catches the double script_done.
ECO_FIRST_FAILURE = 'ERROR at cycle [0-9]+: stop in the finishing cycle, [a-z ]+: 2 script_done pulses, expected 1'

eco-test-first: $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_UNIT)
	@printf '%s\n' $(RTL_FILES) tb/macros/*.sv $(BENCH_CELLS) $(ECO_SOURCE)/tests/unit/script_engine_tb.sv > $(ECO_UNIT)/script_engine_first.files
	! $(SIMULATE) script_engine_tb $(ECO_UNIT)/script_engine_first.files > $(ECO_UNIT)/script_engine_first.log 2>&1
	@grep -qE $(ECO_FIRST_FAILURE) $(ECO_UNIT)/script_engine_first.log \
		|| { tail -5 $(ECO_UNIT)/script_engine_first.log; echo "script_engine: not the expected failure on the frozen RTL"; exit 1; }
	@! grep '^ERROR' $(ECO_UNIT)/script_engine_first.log | grep -vE $(ECO_FIRST_FAILURE) \
		|| { echo "script_engine: other failures on the frozen RTL"; exit 1; }
	@grep -E $(ECO_FIRST_FAILURE) $(ECO_UNIT)/script_engine_first.log | sed 's/^/failed as expected on the frozen RTL: /'

# bad inputs of the source copy, each of which must fail with the message in its expected.txt
ECO_CASES = tests/cases/eco
ECO_SOURCE_CASES = fuzzy_patch removed_file

eco-source-cases:
	@mkdir -p $(ECO_UNIT)/cases
	@for name in $(ECO_SOURCE_CASES); do \
		folder=$(ECO_CASES)/$$name; log=$(ECO_UNIT)/cases/$$name.log; expected="$$(cat $$folder/expected.txt)"; \
		test -n "$$expected" || { echo "$$name: no expected message"; exit 1; }; \
		words=$$(sed "s|CASE|$$folder|g" $$folder/args); \
		if python3 $$words > $$log 2>&1; then echo "$$name: passed, a failure was expected"; exit 1; fi; \
		grep -qF "$$expected" $$log || { tail -5 $$log; echo "$$name: no '$$expected'"; exit 1; }; \
		echo "$$name failed as expected: $$(grep -m 1 -F "$$expected" $$log)"; \
	done

# Metal-only ECO on the routed release database: the patched synthesis, the register inputs that
# differ from the routed netlist, their fix on spare cells, the routing of the changed nets, and
# the views, checks and sign-off of the patched layout. The second make on the ECO folder (below)
# reads this file too, where its rules would name the same files as the base flow's.
ECO_FLOW = $(ECO)/flow
ECO_FINAL = $(ECO_FLOW)/final/flit_dll
ECO_VIEWS = $(ECO_FLOW)/views
ECO_BASE = build/flow
ECO_RELEASE = $(ECO_BASE)/final/flit_dll
ECO_MODULES = u_script_engine

ifneq ($(FLOW),$(ECO_FLOW))

.PHONY: eco-synth eco-edits eco-layout eco-views eco-checks eco-cases eco-clocks eco-dft eco-scan-enable eco-cells eco-pins \
	eco-xcheck eco-floorplan eco-equiv eco-equiv-synth eco-picture signoff-metal signoff-metal-quick

$(ECO_FLOW)/1_synth.files: $(ECO_SOURCE)/design.json FORCE
	@mkdir -p $(ECO_FLOW)
	@$(ECO_PRINT_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/1_synth.hash: $(ECO_FLOW)/1_synth.files FORCE
	$(call fingerprint,$(shell cat $(ECO_FLOW)/1_synth.files) $(ECO_FLOW)/1_synth.files $(FLOW_SDC) tools/synth.tcl)

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.hash
	$(SYNTHESIS) $(ECO_FLOW) $(FLOW_SDC) $(ECO_FLOW)/1_synth.files > $(ECO_FLOW)/1_synth.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/1_synth.log; exit 1; }
	@! grep -E $(SYNTHESIS_LOG_ERRORS) $(ECO_FLOW)/1_synth.log

eco-synth: $(ECO_FLOW)/1_synth.v

# the routed release without fill, whose cells have no pins
$(ECO_FLOW)/release_netlist.v: $(ECO_RELEASE).odb
	@mkdir -p $(ECO_FLOW)
	grep -v -E '^ *(FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(ECO_RELEASE).v > $@

# The equivalence check of the patched synthesis against the routed release must find a
# difference; its report names the register inputs to fix.
$(ECO_FLOW)/difference/report.json: $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/release_netlist.v
	@test -n "$(EQUIVALENCE_PAIRED)" || { echo 'EQUIVALENCE_PAIRED is not set: tools/tools.mk binds it'; exit 1; }
	$(EQUIVALENCE_PAIRED) $(ECO_FLOW)/difference $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/release_netlist.v \
		> $(ECO_FLOW)/difference.log 2>&1; test $$? -eq 1 || { tail -5 $(ECO_FLOW)/difference.log; exit 1; }
	@test -s $@

$(ECO_FLOW)/spare.edits: $(ECO_FLOW)/difference/report.json $(ECO_RELEASE).odb scripts/eco_rectify.py scripts/eco_patch.py
	python3 scripts/eco_rectify.py --patched $(ECO_FLOW)/1_synth.v --routed $(ECO_FLOW)/release_netlist.v \
		--def $(ECO_RELEASE).def --report $< $(addprefix --module ,$(ECO_MODULES)) --out $@.new \
		> $(ECO_FLOW)/spare.log 2>&1 || { tail -20 $(ECO_FLOW)/spare.log; exit 1; }
	mv $@.new $@
	@grep '^eco_rectify' $(ECO_FLOW)/spare.log

eco-edits: $(ECO_FLOW)/spare.edits

# the layout stage on the release database, then the final stage as in the base flow
$(ECO_FLOW)/11_metal.hash: $(ECO_FLOW)/spare.edits $(ECO_RELEASE).odb FORCE
	$(call fingerprint,$(ECO_FLOW)/spare.edits $(ECO_RELEASE).odb flow/metal_eco.tcl flow/setup.tcl flow/settings.tcl \
		$(FLOW_SDC) $(wildcard $(LAYOUT_HOOKS)/*.tcl))

$(ECO_FLOW)/11_metal.odb: $(ECO_FLOW)/11_metal.hash
	FLOW_INPUT=$(ECO_RELEASE).odb FLOW_OUTPUT=$@ FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) ECO_EDITS=$(ECO_FLOW)/spare.edits \
		$(LAYOUT) flow/metal_eco.tcl > $(ECO_FLOW)/11_metal.log 2>&1 || { tail -20 $(ECO_FLOW)/11_metal.log; rm -f $@; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(ECO_FLOW)/11_metal.log || { rm -f $@; exit 1; }
	@grep -E '^metal eco:' $(ECO_FLOW)/11_metal.log

$(ECO_FINAL).odb: $(ECO_FLOW)/11_metal.odb flow/final.tcl
	@mkdir -p $(ECO_FLOW)/final
	FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(LAYOUT_HOOKS) \
		$(LAYOUT) flow/final.tcl > $(ECO_FLOW)/final/flit_dll.log 2>&1 || { tail -20 $(ECO_FLOW)/final/flit_dll.log; rm -f $@; exit 1; }
	@! grep -E $(LAYOUT_LOG_ERRORS) $(ECO_FLOW)/final/flit_dll.log || { rm -f $@; exit 1; }

$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef: $(ECO_FINAL).odb
	@test -s $@

eco-layout: $(ECO_FINAL).odb

# The GDS, the SDFs and the hand-off views come from the base rules, in a second make on the ECO
# folder that takes the database as given. The chains are the release's.
ECO_MAKE = $(MAKE) --no-print-directory -f Makefile FLOW=$(ECO_FLOW) DFT=$(ECO)/dft DFT_CHAINS=$(ECO_BASE)/5_stitch.chains \
	-o $(ECO_FINAL).odb

$(ECO_FLOW)/views.done: $(ECO_FINAL).odb $(ECO_FINAL).v scripts/scan_chains.py flow/stream.py flow/abstract.tcl flow/views.tcl \
		flow/handoff_sdc.tcl flow/sdf.tcl scripts/check_handoff_sdc.tcl
	rm -rf $(ECO_VIEWS) $(ECO_FINAL).gds $(ECO_FINAL)_slow.sdf $(ECO_FINAL)_fast.sdf $(ECO_FLOW)/checks
	mkdir -p $(ECO_VIEWS)
	python3 scripts/scan_chains.py $(ECO_BASE)/5_stitch.chains $(ECO_FINAL).v $(ECO_VIEWS)/flit_dll_scan_chains.txt
	$(ECO_MAKE) views
	touch $@

eco-views: $(ECO_FLOW)/views.done

# the project's own checks on the patched layout
eco-clocks: $(ECO_FLOW)/views.done
	$(ECO_MAKE) check-clocks

eco-dft: $(ECO_FLOW)/views.done
	$(ECO_MAKE) dft

eco-scan-enable: $(ECO_FLOW)/views.done
	$(ECO_MAKE) check-scan-enable

eco-pins: $(ECO_FLOW)/views.done
	$(ECO_MAKE) check-pins

# SLVT share and utilization, the placed figure taken from the release
eco-cells: $(ECO_FINAL).def
	python3 scripts/check_cells.py --def $(ECO_FINAL).def --earlier $(ECO_BASE)/6_placed.def

# four-state reset check on the patched sources
eco-xcheck: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory bench-xcheck RTL_FILES="$$($(ECO_PRINT_RTL) | tr '\n' ' ')" BENCH_BUILD=$(ECO)/bench

# The floorplan check is made for the placed layout, and on a routed one it fails chain items that
# the clock trees and repair buffers hide from it, the release's too. The patched layout must fail
# no item that the release passes, with the spares that the fix uses counted as in use.
$(ECO_FLOW)/checks/floorplan_release.txt: $(ECO_RELEASE).def scripts/check_floorplan.py flow/settings.tcl
	@mkdir -p $(dir $@)
	python3 scripts/check_floorplan.py --def $(ECO_RELEASE).def --settings flow/settings.tcl \
		--spares $(ECO_BASE)/reports/spares.txt > $@ || true

eco-floorplan: $(ECO_FLOW)/checks/floorplan_release.txt $(ECO_FINAL).def $(ECO_FLOW)/spare.edits
	python3 scripts/check_floorplan.py --def $(ECO_FINAL).def --settings flow/settings.tcl \
		--spares $(ECO_BASE)/reports/spares.txt --spares-used $$(grep -c '^connect .* Y ' $(ECO_FLOW)/spare.edits) > $(ECO_FLOW)/checks/floorplan.txt || true
	python3 scripts/eco_patch.py floorplan $(ECO_FLOW)/checks/floorplan_release.txt $(ECO_FLOW)/checks/floorplan.txt
	@grep -E '^spares free|spare (reach|control reach) INV' $(ECO_FLOW)/checks/floorplan.txt

# The synthesis netlist that sign-off compares the patched layout with: the release's synthesis
# with the fix's spare cells in it. Against a fresh synthesis of the patched RTL, which
# restructures the receive CRC terms, sign-off's equivalence check left 64 registers undecided.
# The paired check below joins the two syntheses.
$(ECO_FLOW)/synth/flit_dll.v: $(ECO_BASE)/1_synth.v $(ECO_FLOW)/spare.edits $(ECO_FINAL).def scripts/eco_synth.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_synth.py --synth $(ECO_BASE)/1_synth.v --edits $(ECO_FLOW)/spare.edits --def $(ECO_FINAL).def \
		--out $@.new > $(ECO_FLOW)/synth/eco_synth.log 2>&1 || { cat $(ECO_FLOW)/synth/eco_synth.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $(ECO_FLOW)/synth/eco_synth.log

eco-equiv-synth: $(ECO_FLOW)/synth/flit_dll.v $(ECO_FLOW)/1_synth.v
	@test -n "$(EQUIVALENCE_PAIRED)" || { echo 'EQUIVALENCE_PAIRED is not set: tools/tools.mk binds it'; exit 1; }
	$(EQUIVALENCE_PAIRED) $(ECO_FLOW)/equiv_synth $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/synth/flit_dll.v

# the patched layout against the patched synthesis, register by register with scan held off
$(ECO_FLOW)/equiv_netlist.v: $(ECO_FINAL).v
	grep -v -E '^ *(FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $< > $@

eco-equiv: $(ECO_FLOW)/equiv_netlist.v $(ECO_FLOW)/1_synth.v
	@test -n "$(EQUIVALENCE_PAIRED)" || { echo 'EQUIVALENCE_PAIRED is not set: tools/tools.mk binds it'; exit 1; }
	$(EQUIVALENCE_PAIRED) $(ECO_FLOW)/equiv $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/equiv_netlist.v

# the area of the metal fix, with the spare cells in use and the new wiring by layer
runs/eco-metal.png: $(ECO_RELEASE).def $(ECO_FINAL).def $(ECO_FLOW)/spare.edits scripts/eco_metal_picture.py scripts/unit_picture.py
	python3 scripts/eco_metal_picture.py --release $(ECO_RELEASE).def --final $(ECO_FINAL).def --edits $(ECO_FLOW)/spare.edits \
		--out $@ | tee $(ECO_FLOW)/final/eco_metal_picture.log

eco-picture: runs/eco-metal.png

# The picture must pass a small fix and fail on a cell moved by one site and on two layouts with
# the same wiring.
ECO_PICTURE_CASES = tests/cases/eco_picture
ECO_PICTURE_OUT = $(ECO)/cases/picture
ECO_PICTURE = python3 scripts/eco_metal_picture.py --release $(ECO_PICTURE_CASES)/release.def --edits $(ECO_PICTURE_CASES)/spare.edits

eco-picture-cases:
	@mkdir -p $(ECO_PICTURE_OUT)
	$(ECO_PICTURE) --final $(ECO_PICTURE_CASES)/final.def --out $(ECO_PICTURE_OUT)/fix.png > $(ECO_PICTURE_OUT)/fix.log
	sed 's/\(spare_00_nor2x1_0 .* PLACED ( \)2700 /\12754 /' $(ECO_PICTURE_CASES)/final.def > $(ECO_PICTURE_OUT)/moved.def
	@! cmp -s $(ECO_PICTURE_CASES)/final.def $(ECO_PICTURE_OUT)/moved.def || { echo 'no cell was moved'; exit 1; }
	! $(ECO_PICTURE) --final $(ECO_PICTURE_OUT)/moved.def --out $(ECO_PICTURE_OUT)/moved.png > $(ECO_PICTURE_OUT)/moved.log 2>&1
	@grep -q '1 of 5 components differ between the two layouts' $(ECO_PICTURE_OUT)/moved.log \
		|| { cat $(ECO_PICTURE_OUT)/moved.log; echo 'the picture missed the moved cell'; exit 1; }
	! $(ECO_PICTURE) --final $(ECO_PICTURE_CASES)/release.def --out $(ECO_PICTURE_OUT)/same.png > $(ECO_PICTURE_OUT)/same.log 2>&1
	@grep -qF "no net's wiring differs" $(ECO_PICTURE_OUT)/same.log \
		|| { cat $(ECO_PICTURE_OUT)/same.log; echo 'the picture missed the unchanged wiring'; exit 1; }
	@echo "eco picture cases failed as expected: $$(tail -qn 1 $(ECO_PICTURE_OUT)/moved.log $(ECO_PICTURE_OUT)/same.log | tr '\n' ' ')"

.PHONY: eco-picture-cases

# bad inputs of the floorplan comparison and of the source copy
eco-cases:
	python3 scripts/eco_patch.py selftest tests/cases/eco

eco-checks: eco-clocks eco-dft eco-scan-enable eco-pins eco-cells eco-xcheck eco-floorplan eco-equiv eco-equiv-synth eco-unit-tests eco-test-first \
	eco-cases eco-picture-cases

# sign-off of the patched layout
signoff-metal: eco-views eco-checks $(ECO_FLOW)/synth/flit_dll.v
	signoff run signoff/flit_dll_metal.toml -j $(FLOW_THREADS) --record --out build/signoff/metal

signoff-metal-quick: eco-views
	signoff run signoff/flit_dll_metal.toml -j $(FLOW_THREADS) --only slack,electrical,frozen --out build/signoff/metal_quick

endif
