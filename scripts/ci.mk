# Continuous integration: every step runs even when one fails, and the last line counts them

CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

CI_STEPS = ci-bench ci-flow check-floorplan-selftest ci-route scan-test-final reset-check \
           design-figures-final latency-check gate-rules checks-selftest

.PHONY: ci ci-bench

ci-bench:
	$(SIGNOFF) run signoff/primula.toml --only $(CI_SIGNOFF_CHECKS) -j 8 --out build/signoff-ci

ci:
	@passed=0; failed=0; failures=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    echo "== ci step $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step: PASS"; \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci step $$step: FAIL"; fi; \
	done; \
	echo "ci: $$(( ($$(date +%s) - start) / 60 )) minutes; failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
