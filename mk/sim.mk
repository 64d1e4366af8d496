# RTL SIMULATION OF THE TESTBENCH
SIM_BUILD := build/sim
SIM_THREADS := 4
SIM_PERIOD_NS := 0.357
SIM_RUNS := workload scan_select full_select ecc fields constants backpressure passthrough handover apb reset_engine reset_apb reset_mc reset_random

SIM_RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
SIM_RTL_FILES := $(SIM_RTL_PACKAGES) $(sort $(filter-out $(SIM_RTL_PACKAGES),$(wildcard rtl/*.sv)))
SIM_BENCH_PACKAGES := tb/tb_phy_pkg.sv tb/tb_ref_pkg.sv tb/tb_bench_pkg.sv
SIM_MODELS := tb/ddr5_phy_model.sv tb/models/fakeram_256x128.sv tb/models/asap7_cells.sv
SIM_BENCH_FILES := tb/tb_controller.sv tb/tb_result_sink.sv tb/sfe_tb.sv
SIM_FILES := $(SIM_BENCH_PACKAGES) $(SIM_RTL_FILES) $(SIM_MODELS) $(SIM_BENCH_FILES)
SIM_CASES := $(wildcard tests/cases/*.hex)

.PHONY: sim sim-build model-selftest sim-cases

# The list is rewritten only when it changes, so that a new file rebuilds the bench.
SIM_LIST_STAMP := $(shell mkdir -p $(SIM_BUILD) && printf '%s\n' $(SIM_FILES) > $(SIM_BUILD)/files.f.$$$$ && \
  { cmp -s $(SIM_BUILD)/files.f.$$$$ $(SIM_BUILD)/files.f && rm $(SIM_BUILD)/files.f.$$$$ || mv $(SIM_BUILD)/files.f.$$$$ $(SIM_BUILD)/files.f; })

$(SIM_BUILD)/obj/sfe_tb: $(SIM_BUILD)/files.f $(SIM_FILES) tb/sfe_tb_runs.svh
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module sfe_tb -I. -j $(SIM_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(SIM_BUILD)/obj -o sfe_tb \
	  -f $(SIM_BUILD)/files.f > $(SIM_BUILD)/build.log 2>&1 || { grep -m5 '%Error' $(SIM_BUILD)/build.log; exit 1; }

sim-build: $(SIM_BUILD)/obj/sfe_tb

# The random-reset run also starts from random register contents.
SIM_ARGS_reset_random := +verilator+rand+reset+2 +verilator+seed+7

# Every run, at most SIM_THREADS at a time. A run passes only when its last line is BENCH PASS.
sim: $(SIM_BUILD)/obj/sfe_tb $(SIM_CASES)
	@rm -f $(SIM_BUILD)/*.result
	@{ $(foreach run,$(SIM_RUNS),echo $(run) $(SIM_ARGS_$(run));) } | xargs -P $(SIM_THREADS) -L 1 sh -c '\
	  run=$$0; start=$$(date +%s.%N); \
	  $(SIM_BUILD)/obj/sfe_tb +test=$$run "$$@" +period_ns=$(SIM_PERIOD_NS) +verilator+error+limit+20 > $(SIM_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v "^- \|^$$" $(SIM_BUILD)/$$run.log | tail -1); \
	  printf "%-14s %6.1f s  %s\n" $$run $$(echo "$$end - $$start" | bc) "$$verdict" > $(SIM_BUILD)/$$run.result'
	@cat $(SIM_BUILD)/*.result
	@cat $(SIM_BUILD)/*.log | grep '^FIGURE' || true
	@! grep -L 'BENCH PASS$$' $(SIM_BUILD)/*.result | grep -q .

# PARTITION BENCH
# Built with the RTL's own LANES for every run, and with the largest LANES for
# the rate runs, whose words then hold 14 field ends.
PART_SIM_BUILD := $(SIM_BUILD)/part
PART_SIM_PERIOD_NS := 0.714
PART_SIM_RUNS := overflow stalls test_mode filter_rate filter_lanes open_records long_records long_passing
PART_WIDE_LANES := 14
PART_WIDE_RUNS := filter_rate filter_lanes long_records long_passing
PART_SIM_FILES := tb/tb_phy_pkg.sv tb/tb_ref_pkg.sv $(SIM_RTL_FILES) $(SIM_MODELS) tb/sfe_part_tb.sv

.PHONY: sim-part

# $(1) is the build folder, $(2) more options.
define part_verilate
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module sfe_part_tb $(2) -I. -j $(SIM_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(1)/obj -o sfe_part_tb \
	  $(PART_SIM_FILES) > $(1)/build.log 2>&1 || { grep -m5 '%Error' $(1)/build.log; exit 1; }
endef

$(PART_SIM_BUILD)/own/obj/sfe_part_tb: $(PART_SIM_FILES)
	$(call part_verilate,$(PART_SIM_BUILD)/own,)

$(PART_SIM_BUILD)/lanes$(PART_WIDE_LANES)/obj/sfe_part_tb: $(PART_SIM_FILES)
	$(call part_verilate,$(PART_SIM_BUILD)/lanes$(PART_WIDE_LANES),+define+PART_LANES=$(PART_WIDE_LANES))

sim-part: $(PART_SIM_BUILD)/own/obj/sfe_part_tb $(PART_SIM_BUILD)/lanes$(PART_WIDE_LANES)/obj/sfe_part_tb
	@rm -f $(PART_SIM_BUILD)/*.result
	@{ $(foreach run,$(PART_SIM_RUNS),echo own $(run);) $(foreach run,$(PART_WIDE_RUNS),echo lanes$(PART_WIDE_LANES) $(run);) } | \
	  xargs -P $(SIM_THREADS) -L 1 sh -c '\
	  build=$$0; run=$$1; name=$$run.$$build; start=$$(date +%s.%N); \
	  $(PART_SIM_BUILD)/$$build/obj/sfe_part_tb +test=$$run +period_ns=$(PART_SIM_PERIOD_NS) +verilator+error+limit+20 > $(PART_SIM_BUILD)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v "^- \|^$$" $(PART_SIM_BUILD)/$$name.log | tail -1); \
	  printf "%-20s %6.1f s  %s\n" $$name $$(echo "$$end - $$start" | bc) "$$verdict" > $(PART_SIM_BUILD)/$$name.result'
	@cat $(PART_SIM_BUILD)/*.result
	@cd $(PART_SIM_BUILD) && grep '^FIGURE' *.log || true
	@! grep -L 'BENCH PASS$$' $(PART_SIM_BUILD)/*.result | grep -q .

# REFERENCE MODEL
model-selftest:
	python3 model/test_model.py tests/cases/model_known.txt
	@mkdir -p $(SIM_BUILD)
	@sed 's/^filter pattern_l16 2048 512 6144/filter pattern_l16 2048 511 6144/' tests/cases/model_known.txt > $(SIM_BUILD)/known_bad.txt
	@if python3 model/test_model.py $(SIM_BUILD)/known_bad.txt > $(SIM_BUILD)/known_bad.log; then \
	  echo "model self-test passed a wrong answer"; exit 1; \
	else echo "model self-test fails on a wrong answer, as it must"; fi

sim-cases:
	python3 model/gen_cases.py tests/cases
