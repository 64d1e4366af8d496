# TESTBENCH RUNS IN POPPY
# The same runs as 'make sim', in four states. Poppy compiles and runs in one step.
SIM_BUILD ?= build/sim
POPPY_BUILD := $(SIM_BUILD)/poppy
POPPY_SEED ?= 1
POPPY_JOBS := 4
POPPY_SIM := poppy sim -f $(SIM_BUILD)/files.f -I. --timescale 1ns/1ps --top sfe_tb --threads 1

.PHONY: sim-poppy xcheck

sim-poppy: $(SIM_BUILD)/files.f $(wildcard tests/cases/*.hex)
	@mkdir -p $(POPPY_BUILD)
	@rm -f $(POPPY_BUILD)/*.result
	@printf '%s\n' $(SIM_RUNS) | xargs -P $(POPPY_JOBS) -I RUN sh -c '\
	  start=$$(date +%s.%N); \
	  $(POPPY_SIM) --seed $(POPPY_SEED) +seed=$(POPPY_SEED) +test=RUN +period_ns=$(SIM_PERIOD_NS) > $(POPPY_BUILD)/RUN.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  verdict=$$(grep -v "^$$\|^poppy:" $(POPPY_BUILD)/RUN.log | tail -1); \
	  [ $$code -eq 0 ] || verdict="exit $$code: $$verdict"; \
	  printf "%-14s %6.1f s  %s\n" RUN $$(echo "$$end - $$start" | bc) "$$verdict" > $(POPPY_BUILD)/RUN.result'
	@cat $(POPPY_BUILD)/*.result
	@grep -h '^FIGURE' $(POPPY_BUILD)/*.log || true
	@! grep -L 'BENCH PASS$$' $(POPPY_BUILD)/*.result | grep -q .

# No control output is unknown once the resets have acted: the bench judges
# every one of them in four states from an unknown start. The same run without
# the controller's reset must fail, which shows that the check can.
xcheck: $(SIM_BUILD)/files.f
	@mkdir -p $(POPPY_BUILD)
	$(POPPY_SIM) --seed $(POPPY_SEED) +seed=$(POPPY_SEED) +test=passthrough +period_ns=$(SIM_PERIOD_NS) > $(POPPY_BUILD)/xcheck.log 2>&1 \
	  && grep -v '^poppy:' $(POPPY_BUILD)/xcheck.log | tail -1 | grep -qx 'BENCH PASS' \
	  || { echo "xcheck: FAIL, see $(POPPY_BUILD)/xcheck.log"; exit 1; }
	@if $(POPPY_SIM) --seed $(POPPY_SEED) +seed=$(POPPY_SEED) +test=passthrough +period_ns=$(SIM_PERIOD_NS) +skip_resets \
	  > $(POPPY_BUILD)/xcheck_unreset.log 2>&1 && grep -v '^poppy:' $(POPPY_BUILD)/xcheck_unreset.log | tail -1 | grep -qx 'BENCH PASS'; then \
	  echo "xcheck: a run without resets passed, so the check sees nothing"; exit 1; \
	fi
	@grep -m1 'unknown\|during mc_rst_n\|Error' $(POPPY_BUILD)/xcheck_unreset.log || true
	@echo "xcheck: PASS, and the run without resets fails as it must"
