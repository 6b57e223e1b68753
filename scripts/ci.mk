# Continuous integration: the eight-bank and 16-bank jobs run side by side, every step runs even
# when one fails, and the last line counts them

CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

CI_STEPS = ci-bench ci-flow check-floorplan-selftest ci-route scan-test-final reset-check \
           design-figures-final latency-check gate-rules checks-selftest

# The 16-bank derivative's routed stages stay outside continuous integration.
CI_STEPS_16 = ci-bench ci-flow check-floorplan-selftest reset-check design-figures latency-check gate-rules

CI_LOG_16 = build/ci-primula16.log

.PHONY: ci ci-bench ci-lane

ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j 6 --out build/signoff-ci$(subst primula,,$(CONFIG))

ci-lane:
	@passed=0; failed=0; failures=""; start=$$(date +%s); \
	for step in $(CI_LANE_STEPS); do \
	    echo "== ci step $(CONFIG) $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $(CONFIG) $$step: PASS"; \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci step $(CONFIG) $$step: FAIL"; fi; \
	done; \
	echo "ci $(CONFIG): $$(( ($$(date +%s) - start) / 60 )) minutes; failed:$${failures:- none}"; \
	echo "$(CONFIG): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci:
	@mkdir -p build; start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-lane CONFIG=primula16 CI_LANE_STEPS="$(CI_STEPS_16)" > $(CI_LOG_16) 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory ci-lane CONFIG=primula CI_LANE_STEPS="$(CI_STEPS)"; status=$$?; \
	wait $$lane; status16=$$?; \
	echo "== 16-bank jobs ($(CI_LOG_16))"; cat $(CI_LOG_16); \
	echo "ci: $$(( ($$(date +%s) - start) / 60 )) minutes; eight-bank jobs exit $$status, 16-bank jobs exit $$status16"; \
	test $$status -eq 0 -a $$status16 -eq 0
