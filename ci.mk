# continuous integration: sign-off's function checks, beside the flow through placement and its checks

CI_OUT = build/ci
CI_JOBS = 6
CI_FLOW_STEPS = ci-units ci-place ci-timing ci-floorplan-cases ci-floorplan ci-equiv ci-early

.PHONY: ci ci-function $(CI_FLOW_STEPS)

# The function checks use the simulator alone, so they run beside the flow steps, which keeps
# CI near 20 minutes. Their logs are printed when they end.
ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & checks_pid=$$!; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	for job in function:$$checks_pid; do \
		echo "== ci-$${job%%:*}"; \
		if wait $${job##*:}; then status=0; else status=1; fi; \
		cat $(CI_OUT)/$${job%%:*}.log; \
		if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED ci-$${job%%:*}"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/flit_dll.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function

# the unit testbenches, the clock gates' among them, take under a minute
ci-units: unit-tests
ci-place: place
ci-timing: timing
ci-floorplan-cases: check-floorplan-cases
ci-floorplan: check-floorplan
ci-equiv: equiv
ci-early: signoff-early
