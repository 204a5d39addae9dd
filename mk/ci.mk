# LANDING CHECKS
# Each step runs on its own so that one failure does not hide the others; the summary line counts them.
CI_STEPS := ci-function-slice ci-function-top ci-probes-top ci-reset-x ci-place-slice ci-floorplan-slice ci-floorplan-bad \
  ci-early-slice ci-early-top

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-slice:
	$(SIGNOFF) run signoff/ccu_slice.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/ci/ccu_slice-function

ci-function-top:
	$(SIGNOFF) run signoff/ccu_top.toml --only lock,design,bench,coverage -j 8 --out $(BUILD)/ci/ccu_top-function

# The sign-off bench sees only the pins. The issue-order check and the slice-cycle observer reach inside the top,
# so they run in the probed build of make sim-top.
ci-probes-top: sim-top

ci-reset-x: reset-x-ccu_slice reset-x-ccu_top reset-x-bad reset-crossings-ccu_top reset-crossings-bad reset-skew \
  reset-skew-bad

ci-place-slice: place-ccu_slice

ci-floorplan-slice: check-floorplan-ccu_slice

ci-floorplan-bad: check-floorplan-bad

ci-early-slice: $(BUILD)/ccu_slice/5_place.odb
	$(SIGNOFF) run signoff/ccu_slice.toml --early $< --out $(BUILD)/ci/ccu_slice-early

ci-early-top: synth-ccu_top
	$(SIGNOFF) run signoff/ccu_top.toml --early $(BUILD)/ccu_top/1_synth.v --out $(BUILD)/ci/ccu_top-early
