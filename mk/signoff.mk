# FULL SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on each and then the project's own checks. Each level's
# sign-off writes its figures into runs/signoff.csv (--record), which is then committed with the run's record. Every step runs
# even when an earlier one fails, and the summary line counts them. It takes hours and stays out of CI.
SIGNOFF_STEPS := signoff-ccu_slice views-for-top signoff-ccu_top views-ccu_top check-floorplan-ccu_slice check-floorplan-ccu_top \
  clock-report-ccu_slice clock-report-ccu_top scan-shift-ccu_slice scan-shift-ccu_top reset-x-ccu_slice reset-x-ccu_top \
  reset-x-gate-ccu_slice reset-x-gate-ccu_top flat-timing budget-table

.PHONY: signoff $(filter signoff-% views-for-top,$(SIGNOFF_STEPS))
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-ccu_slice: $(BUILD)/ccu_slice/6_final.gds $(BUILD)/ccu_slice/6_final.odb
	$(SIGNOFF) run signoff/ccu_slice.toml --record --out $(BUILD)/signoff/ccu_slice

# The top is built on the views of the routed slice before its ECO and timed with those of the finished slice.
views-for-top:
	$(MAKE) --no-print-directory abstract-ccu_slice final-views-ccu_slice

signoff-ccu_top: $(BUILD)/ccu_top/6_final.gds
	$(SIGNOFF) run signoff/ccu_top.toml --record --out $(BUILD)/signoff/ccu_top
