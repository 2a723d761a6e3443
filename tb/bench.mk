# bench runs: the project's simulator is called as $(SIMULATE) TOP FILELIST PLUSARGS...,
# bound in tools/tools.mk; the Verilator build repeats what sign-off runs

BENCH_BUILD = build/bench
CORE_PERIOD_NS = 0.8889
BENCH_RUNS = workload replay faults config core_reset pclk_reset window rx_errors random-1 random-2 random-3 index_clear
BENCH_SECONDS = 40
BENCH_THREADS = 4
VERILATOR ?= verilator

BENCH_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
BENCH_DESIGN = $(RTL_FILES) $(wildcard tb/macros/*.sv) $(BENCH_CELLS)

bench_plusargs = $(if $(filter random-%,$(1)),+test=random +seed=$(patsubst random-%,%,$(1)),+test=$(1)) \
	+period_ns=$(CORE_PERIOD_NS)

# a run passes on a BENCH PASS line with no BENCH FAIL, and a clean exit
define bench_check
	@grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) || { tail -20 $(1); echo "FAIL $(1)"; exit 1; }
endef

define bench_simulate
	@test -n "$(SIMULATE)" || { echo 'SIMULATE is not set: tools/tools.mk binds the simulator'; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	$(SIMULATE) $(1) $(BENCH_BUILD)/$(1).files $(2) > $(BENCH_BUILD)/$(3).log 2>&1 \
		|| { tail -20 $(BENCH_BUILD)/$(3).log; echo "FAIL $(3)"; exit 1; }
	$(call bench_check,$(BENCH_BUILD)/$(3).log)
endef

.PHONY: bench bench-model bench-xcheck bench-xcheck-case bench-fault-space-case bench-verilator $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_BUILD)/flit_dll_tb.files: FORCE
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_DESIGN) tb/flit_dll_model.sv tb/flit_dll_tb.sv > $@

$(BENCH_BUILD)/reset_xcheck_tb.files: FORCE
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_DESIGN) tb/reset_xcheck_tb.sv > $@

$(BENCH_BUILD)/flit_dll_model_tb.files: FORCE
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' rtl/flit_dll_pkg.sv tb/flit_dll_model.sv tb/flit_dll_model_tb.sv > $@

bench: bench-model bench-xcheck $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BUILD)/flit_dll_tb.files
	$(call bench_simulate,flit_dll_tb,$(call bench_plusargs,$*),$*)

bench-model: $(BENCH_BUILD)/flit_dll_model_tb.files
	$(call bench_simulate,flit_dll_model_tb,,model)

# four-state: the macros' outputs start unknown, and no control output may stay so
bench-xcheck: $(BENCH_BUILD)/reset_xcheck_tb.files
	$(call bench_simulate,reset_xcheck_tb,,xcheck)

# the bad input for the X check: one output register left without its reset
bench-xcheck-case: $(BENCH_BUILD)/reset_xcheck_tb.files
	@mkdir -p $(BENCH_BUILD)/xcheck_case
	python3 tests/cases/xcheck/unreset_output.py $(BENCH_BUILD)/reset_xcheck_tb.files $(BENCH_BUILD)/xcheck_case
	@test -n "$(SIMULATE)" || { echo 'SIMULATE is not set: tools/tools.mk binds the simulator'; exit 1; }
	! $(SIMULATE) reset_xcheck_tb $(BENCH_BUILD)/xcheck_case/files > $(BENCH_BUILD)/xcheck_case.log 2>&1
	grep -q 'tx_valid x' $(BENCH_BUILD)/xcheck_case.log

# the bad input for the fault space bound: the decoder takes twice the fault words
bench-fault-space-case: $(BENCH_BUILD)/flit_dll_tb.files
	@mkdir -p $(BENCH_BUILD)/fault_space_case
	python3 tests/cases/fault_space/wide_fault_space.py $(BENCH_BUILD)/flit_dll_tb.files $(BENCH_BUILD)/fault_space_case
	@test -n "$(SIMULATE)" || { echo 'SIMULATE is not set: tools/tools.mk binds the simulator'; exit 1; }
	! $(SIMULATE) flit_dll_tb $(BENCH_BUILD)/fault_space_case/files $(call bench_plusargs,config) +keep_going \
		> $(BENCH_BUILD)/fault_space_case.log 2>&1
	grep -q 'fault space read at 16 answered status 0' $(BENCH_BUILD)/fault_space_case.log

$(BENCH_BUILD)/verilator/flit_dll_tb: $(BENCH_BUILD)/flit_dll_tb.files FORCE
	@mkdir -p $(BENCH_BUILD)/verilator
	TMPDIR=/tmp $(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module flit_dll_tb --Mdir $(BENCH_BUILD)/verilator -o flit_dll_tb \
		-f $(BENCH_BUILD)/flit_dll_tb.files > $(BENCH_BUILD)/verilator/build.log 2>&1 \
		|| { grep -m 20 Error $(BENCH_BUILD)/verilator/build.log; exit 1; }

# every run as sign-off takes it, from the project's root, all under the time limit
bench-verilator: $(BENCH_BUILD)/verilator/flit_dll_tb
	@start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		args="$$(echo $$run | sed -E 's/^random-([0-9]+)$$/+test=random +seed=\1/; t; s/^/+test=/')"; \
		$(BENCH_BUILD)/verilator/flit_dll_tb $$args +period_ns=$(CORE_PERIOD_NS) \
			> $(BENCH_BUILD)/verilator/$$run.log 2>&1; \
		if grep -qx 'BENCH PASS' $(BENCH_BUILD)/verilator/$$run.log && \
			! grep -q 'BENCH FAIL' $(BENCH_BUILD)/verilator/$$run.log; then echo "PASS $$run"; \
		else echo "FAIL $$run"; grep -m 3 -B1 'BENCH FAIL' $(BENCH_BUILD)/verilator/$$run.log; failed=1; fi; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "bench: $$seconds s for $(words $(BENCH_RUNS)) runs, limit $(BENCH_SECONDS) s"; \
	grep -h '^FIGURE' $(BENCH_BUILD)/verilator/*.log; \
	test -z "$$failed" && test $$(echo "$$seconds < $(BENCH_SECONDS)" | bc) = 1
