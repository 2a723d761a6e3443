# continuous integration: sign-off's function checks, the flow through placement and its checks

CI_OUT = build/ci
CI_STEPS = ci-function ci-place ci-timing ci-floorplan-cases ci-floorplan ci-equiv ci-early

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/flit_dll.toml --only lock,design,bench,mutants --out $(CI_OUT)/function

ci-place: place
ci-timing: timing
ci-floorplan-cases: check-floorplan-cases
ci-floorplan: check-floorplan
ci-equiv: equiv
ci-early: signoff-early
