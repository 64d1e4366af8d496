# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the closing line
# counts them. A step passes only on exit 0 and, for sign-off runs, on a
# verdict line that is SIGNOFF PASS, OPEN or PARTIAL.
CI_BUILD := build/ci_steps
CI_CORES := 6

.PHONY: ci ci-signoff-top ci-signoff-part

# Coverage is judged from the RTL freeze on.
ci-signoff-top:
	signoff run signoff/sfe_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/so/ci_top

ci-signoff-part:
	signoff run signoff/sfe_part.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/so/ci_part

# The flow runs beside the other steps, on its own 8 threads.
CI_STEPS := check-views check-views-fails model-selftest sim-part ci-signoff-top ci-signoff-part
CI_BACKGROUND := ci-flow

ci:
	@mkdir -p $(CI_BUILD)
	@{ $(MAKE) --no-print-directory $(CI_BACKGROUND) > $(CI_BUILD)/$(CI_BACKGROUND).log 2>&1; echo $$? > $(CI_BUILD)/$(CI_BACKGROUND).status; } & \
	passed=0; failed=0; \
	for step in $(CI_STEPS) $(CI_BACKGROUND); do \
	  if [ $$step = $(CI_BACKGROUND) ]; then \
	    wait; \
	  fi; \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if [ $$step = $(CI_BACKGROUND) ]; then \
	    status=$$(cat $(CI_BUILD)/$$step.status 2>/dev/null || echo 1); \
	  else \
	    $(MAKE) --no-print-directory $$step > $(CI_BUILD)/$$step.log 2>&1; status=$$?; \
	  fi; \
	  if [ "$$status" = 0 ]; then \
	    verdict=pass; \
	  else \
	    verdict=fail; \
	  fi; \
	  if grep -q '^SIGNOFF ' $(CI_BUILD)/$$step.log && ! grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' $(CI_BUILD)/$$step.log; then \
	    verdict=fail; \
	  fi; \
	  tail -n 25 $(CI_BUILD)/$$step.log; \
	  echo "== $$step: $$verdict in $$(( $$(date +%s) - start )) s"; \
	  if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
