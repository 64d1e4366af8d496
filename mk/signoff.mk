# TARGET CHECKS
# The targets of the specification that sign-off does not measure. Each
# check prints one verdict line, and one that cannot run fails.
TARGETS_BUILD := $(BUILD)/targets
TARGETS_SCRIPTS := checks/targets
TARGETS_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
TARGETS_SO_PART ?= $(BUILD)/signoff/sfe_part
TARGETS_SO_TOP ?= $(BUILD)/signoff/sfe_top
TARGETS_PART_FLOORPLAN ?= $(PART_BUILD)/2_floorplan.def
TARGETS_PART_PLACE ?= $(PART_BUILD)/4_place.def
TARGETS_PART_DEF ?= $(PART_BUILD)/6_final.def
TARGETS_TOP_DEF ?= $(TOP_BUILD)/6_final.def
TARGETS_PART_NETLIST ?= $(PART_BUILD)/6_final.v
TARGETS_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
TARGETS_PART_LEF ?= $(PART_VIEWS)/sfe_part.lef
TARGETS_TOP_CONFIG ?= signoff/sfe_top.toml

TARGETS := slvt utilization channels clock_part clock_top latency phy_pins ir_split clock_slew

TARGET_slvt := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/slvt.py --part-def $(TARGETS_PART_DEF) --top-def $(TARGETS_TOP_DEF)
TARGET_utilization := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/utilization.py --floorplan-def $(TARGETS_PART_FLOORPLAN) \
  --place-def $(TARGETS_PART_PLACE) --final-def $(TARGETS_PART_DEF)
TARGET_channels := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/channels.py --top-def $(TARGETS_TOP_DEF) --part-lef $(TARGETS_PART_LEF)
TARGET_clock_part := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/clock_tree.py --level sfe_part --config signoff/sfe_part.toml \
  --signoff-dir $(TARGETS_SO_PART) --out $(TARGETS_BUILD)/clock_part.tsv
TARGET_clock_top := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/clock_tree.py --level sfe_top --config $(TARGETS_TOP_CONFIG) \
  --signoff-dir $(TARGETS_SO_TOP) --out $(TARGETS_BUILD)/clock_top.tsv
TARGET_latency := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/latency.py --top-netlist $(TARGETS_TOP_NETLIST) \
  --part-netlist $(TARGETS_PART_NETLIST) --phy-lef $(PHY_LEF)
TARGET_phy_pins := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/phy_pins.py --config $(TARGETS_TOP_CONFIG) --signoff-dir $(TARGETS_SO_TOP)
TARGET_ir_split := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_split.py --part-signoff-dir $(TARGETS_SO_PART) --top-signoff-dir $(TARGETS_SO_TOP)
TARGET_clock_slew := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/clock_slew.py signoff/sfe_part.toml $(TARGETS_TOP_CONFIG)

# $(1) log, $(2) command. Prints the verdict line and counts a failure in
# the shell variable failed. A check that stops without a verdict fails.
define target_verdict
{ $(2) > $(1) 2>&1; status=$$?; \
  verdict=$$(grep '^target ' $(1) | tail -n 1); \
  if [ -z "$$verdict" ]; then verdict="target $(notdir $(basename $(1))): FAIL, no verdict (exit $$status), see $(1)"; fi; \
  if [ $$status -ne 0 ] && ! echo "$$verdict" | grep -q ': FAIL,'; then verdict="$$verdict (but exit $$status: FAIL)"; fi; \
  echo "$$verdict"; \
  if [ $$status -ne 0 ] || echo "$$verdict" | grep -q ': FAIL,'; then failed=$$((failed + 1)); fi; }
endef

.PHONY: targets targets-fails $(addprefix target-,$(TARGETS))

targets:
	@mkdir -p $(TARGETS_BUILD)
	@failed=0; \
	$(foreach target,$(TARGETS),$(call target_verdict,$(TARGETS_BUILD)/$(target).log,$(TARGET_$(target)));) \
	echo "targets: $$failed of $(words $(TARGETS)) failed, logs in $(TARGETS_BUILD)"; \
	[ $$failed -eq 0 ]

$(addprefix target-,$(TARGETS)): target-%:
	@mkdir -p $(TARGETS_BUILD)
	@failed=0; $(call target_verdict,$(TARGETS_BUILD)/$*.log,$(TARGET_$*)); [ $$failed -eq 0 ]

# BAD INPUTS
# Each case plants one fault in a copy of a real input, runs the check on
# it and must see the check fail with the given words. The fixtures of the
# top's sign-off output are made from the top's final netlist, and each is
# also run clean, where its check must pass.
TARGETS_BAD := $(TARGETS_BUILD)/bad
BREAK := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/break_inputs.py

TARGETS_BAD_CASES := slvt_over utilization_low utilization_no_place channels_wide clock_no_parasitics \
  latency_pass_through latency_read_path phy_fixture_clean phy_setup phy_drop ir_fixture_clean ir_over clock_slew_limit

BAD_MAKE_slvt_over := $(BREAK) slvt_everywhere --top-def $(TARGETS_TOP_DEF) --out $(TARGETS_BAD)/slvt_over/top.def
BAD_CHECK_slvt_over := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/slvt.py --part-def $(TARGETS_PART_DEF) --top-def $(TARGETS_BAD)/slvt_over/top.def
BAD_EXPECT_slvt_over := FAIL, .* over: top

BAD_MAKE_utilization_low := $(BREAK) fewer_cells --def $(TARGETS_PART_FLOORPLAN) --out $(TARGETS_BAD)/utilization_low/floorplan.def
BAD_CHECK_utilization_low := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/utilization.py --floorplan-def $(TARGETS_BAD)/utilization_low/floorplan.def \
  --place-def $(TARGETS_PART_PLACE) --final-def $(TARGETS_PART_DEF)
BAD_EXPECT_utilization_low := FAIL, partition utilization [0-9.]+% at the floorplan

BAD_MAKE_utilization_no_place := true
BAD_CHECK_utilization_no_place := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/utilization.py --floorplan-def $(TARGETS_PART_FLOORPLAN) \
  --place-def $(TARGETS_BAD)/utilization_no_place/absent.def --final-def $(TARGETS_PART_DEF)
BAD_EXPECT_utilization_no_place := FAIL, cannot run: DEF .*absent.def does not exist

BAD_MAKE_channels_wide := $(BREAK) wider_channel --top-def $(TARGETS_TOP_DEF) --out $(TARGETS_BAD)/channels_wide/top.def
BAD_CHECK_channels_wide := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/channels.py --top-def $(TARGETS_BAD)/channels_wide/top.def --part-lef $(TARGETS_PART_LEF)
BAD_EXPECT_channels_wide := FAIL, .* failing: u_part0-u_part2

BAD_MAKE_clock_no_parasitics := $(BREAK) without_parasitics --signoff-dir $(TARGETS_SO_PART) --out $(TARGETS_BAD)/clock_no_parasitics/signoff
BAD_CHECK_clock_no_parasitics := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/clock_tree.py --level sfe_part --config signoff/sfe_part.toml \
  --signoff-dir $(TARGETS_BAD)/clock_no_parasitics/signoff --out $(TARGETS_BAD)/clock_no_parasitics/clock.tsv
BAD_EXPECT_clock_no_parasitics := FAIL, cannot run: sign-off SS parasitics

BAD_LATENCY_INPUTS := --top-netlist $(TARGETS_TOP_NETLIST) --part-netlist $(TARGETS_PART_NETLIST) --phy-lef $(PHY_LEF)
BAD_MAKE_latency_pass_through := $(BREAK) bypass_command_register $(BAD_LATENCY_INPUTS) --out $(TARGETS_BAD)/latency_pass_through/top.v
BAD_CHECK_latency_pass_through := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/latency.py --top-netlist $(TARGETS_BAD)/latency_pass_through/top.v \
  --part-netlist $(TARGETS_PART_NETLIST) --phy-lef $(PHY_LEF)
BAD_EXPECT_latency_pass_through := FAIL, .*to PHY dfi_cs_n_a_p0 through 0 registers

BAD_MAKE_latency_read_path := $(BREAK) bypass_row_register $(BAD_LATENCY_INPUTS) --out $(TARGETS_BAD)/latency_read_path/part.v
BAD_CHECK_latency_read_path := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/latency.py --top-netlist $(TARGETS_TOP_NETLIST) \
  --part-netlist $(TARGETS_BAD)/latency_read_path/part.v --phy-lef $(PHY_LEF)
BAD_EXPECT_latency_read_path := FAIL, .*through 4(\+5)? registers

BAD_PHY_FIXTURE := $(BREAK) top_signoff_fixture --top-netlist $(TARGETS_TOP_NETLIST) --config $(TARGETS_TOP_CONFIG)
BAD_MAKE_phy_fixture_clean := $(BAD_PHY_FIXTURE) --out $(TARGETS_BAD)/phy_fixture_clean/signoff
BAD_CHECK_phy_fixture_clean := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/phy_pins.py --config $(TARGETS_TOP_CONFIG) --signoff-dir $(TARGETS_BAD)/phy_fixture_clean/signoff
BAD_EXPECT_phy_fixture_clean := PASS, PHY pins

BAD_MAKE_phy_setup := $(BAD_PHY_FIXTURE) --setup-ps -5 --out $(TARGETS_BAD)/phy_setup/signoff
BAD_CHECK_phy_setup := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/phy_pins.py --config $(TARGETS_TOP_CONFIG) --signoff-dir $(TARGETS_BAD)/phy_setup/signoff
BAD_EXPECT_phy_setup := FAIL, .*setup -5.0 ps at PHY inputs at SS

BAD_MAKE_phy_drop := $(BAD_PHY_FIXTURE) --phy-drop-mv 12 --out $(TARGETS_BAD)/phy_drop/signoff
BAD_CHECK_phy_drop := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/phy_pins.py --config $(TARGETS_TOP_CONFIG) --signoff-dir $(TARGETS_BAD)/phy_drop/signoff
BAD_EXPECT_phy_drop := FAIL, .*VDD drop 1.71% at the PHY

BAD_MAKE_ir_fixture_clean := $(BREAK) top_ir_fixture --part-drop-mv 2 --out $(TARGETS_BAD)/ir_fixture_clean/signoff
BAD_CHECK_ir_fixture_clean := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_split.py --part-signoff-dir $(TARGETS_SO_PART) \
  --top-signoff-dir $(TARGETS_BAD)/ir_fixture_clean/signoff
BAD_EXPECT_ir_fixture_clean := PASS, IR drop over both levels

BAD_MAKE_ir_over := $(BREAK) top_ir_fixture --part-drop-mv 12 --out $(TARGETS_BAD)/ir_over/signoff
BAD_CHECK_ir_over := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/ir_split.py --part-signoff-dir $(TARGETS_SO_PART) --top-signoff-dir $(TARGETS_BAD)/ir_over/signoff
BAD_EXPECT_ir_over := FAIL, .*over on VDD

BAD_MAKE_clock_slew_limit := $(BREAK) clock_path_limit --config $(TARGETS_TOP_CONFIG) --out $(TARGETS_BAD)/clock_slew_limit/sfe_top.toml
BAD_CHECK_clock_slew_limit := $(TARGETS_PYTHON) $(TARGETS_SCRIPTS)/clock_slew.py signoff/sfe_part.toml $(TARGETS_BAD)/clock_slew_limit/sfe_top.toml
BAD_EXPECT_clock_slew_limit := FAIL, the constraints limit clock-path slew

# $(1) case. Counts a case that could not be made, or whose check gave
# another verdict, in the shell variable failed.
define bad_case
{ mkdir -p $(TARGETS_BAD)/$(1); \
  if ! $(BAD_MAKE_$(1)) > $(TARGETS_BAD)/$(1)/make.log 2>&1; then \
    echo "$(1): FAIL, the bad input could not be made, see $(TARGETS_BAD)/$(1)/make.log"; failed=$$((failed + 1)); \
  else \
    $(BAD_CHECK_$(1)) > $(TARGETS_BAD)/$(1)/check.log 2>&1; status=$$?; \
    verdict=$$(grep '^target ' $(TARGETS_BAD)/$(1)/check.log | tail -n 1); \
    case "$(BAD_EXPECT_$(1))" in PASS*) wanted=0;; *) wanted=1;; esac; \
    if [ $$status -eq $$wanted ] && echo "$$verdict" | grep -Eq ': $(BAD_EXPECT_$(1))'; then \
      echo "$(1): as expected, $$verdict"; \
    else \
      echo "$(1): FAIL, expected '$(BAD_EXPECT_$(1))', got exit $$status and '$$verdict'"; failed=$$((failed + 1)); \
    fi; \
  fi; }
endef

targets-fails:
	@rm -rf $(TARGETS_BAD)
	@failed=0; \
	$(foreach case,$(TARGETS_BAD_CASES),$(call bad_case,$(case));) \
	echo "targets-fails: $$failed of $(words $(TARGETS_BAD_CASES)) cases not as expected"; \
	[ $$failed -eq 0 ]

# SUPPLY BUMPS
# Sign-off feeds the top's grid at its bumps, which the committed
# signoff/sfe_top.bumps.toml places on the M9 straps. make bumps writes it
# from the top's power grid, and a clean sign-off fails if the grid has
# moved under it.
BUMP_PITCH := $(shell awk '$$1 == "set" && $$2 == "bump_pitch" {print $$3}' flow/config/sfe_top.tcl)
BUMP_PITCH_PHY := $(shell awk '$$1 == "set" && $$2 == "bump_pitch_phy" {print $$3}' flow/config/sfe_top.tcl)
BUMP_PAD := $(shell awk '$$1 == "set" && $$2 == "bump_pad" {print $$3}' flow/config/sfe_top.tcl)
BUMP_ARGS = $(TOP_BUILD)/3_pdn.def $(PHY_LEF) $(BUMP_PITCH) $(BUMP_PITCH_PHY) $(BUMP_PAD)

.PHONY: bumps bumps-unchanged
bumps: $(TOP_BUILD)/3_pdn.odb
	python3 flow/scripts/bumps.py $(BUMP_ARGS) signoff/sfe_top.bumps.toml

bumps-unchanged: $(TOP_BUILD)/3_pdn.odb
	@mkdir -p $(BUILD)/bumps
	python3 flow/scripts/bumps.py $(BUMP_ARGS) $(BUILD)/bumps/sfe_top.bumps.toml
	cmp $(BUILD)/bumps/sfe_top.bumps.toml signoff/sfe_top.bumps.toml

# SIGN-OFF FROM A CLEAN BUILD
# Every step runs, even after a failure, and the summary fails on any
# failed step. A sign-off step passes only on SIGNOFF PASS. The ECO stages
# read the parasitics of this run's sign-off of their level, so they run
# after it.
SIGNOFF_BUILD := $(BUILD)/signoff_steps
SIGNOFF_CORES ?= 8
# --release for the release run, which also holds the release bars
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_BUILD_STEPS := part-synth part-place part-cts part-route part-final part-views-routed \
  top-synth top-place bumps-unchanged top-cts top-route top-final
SIGNOFF_STEPS := signoff-clean $(SIGNOFF_BUILD_STEPS) signoff-part signoff-top part-eco top-eco eco-unchanged \
  targets flat-timing scan-shift xcheck xcheck-netlist
SIGNOFF_STEP_FLAGS := PART_SIGNOFF=$(TARGETS_SO_PART) TOP_SIGNOFF=$(TARGETS_SO_TOP)
SIGNOFF_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff signoff-clean signoff-part signoff-top eco-unchanged

signoff:
	@mkdir -p $(SIGNOFF_BUILD)
	@rm -f $(SIGNOFF_BUILD)/summary.txt
	@for step in $(SIGNOFF_STEPS); do \
	  if [ -n "$(SIGNOFF_DRY_RUN)" ]; then \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step $(SIGNOFF_STEP_FLAGS); \
	    continue; \
	  fi; \
	  start=$$(date +%s); \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_STEP_FLAGS) > $(SIGNOFF_BUILD)/$$step.log 2>&1; then \
	    verdict=pass; \
	  else \
	    verdict=fail; \
	  fi; \
	  if grep -q '^SIGNOFF ' $(SIGNOFF_BUILD)/$$step.log && ! grep '^SIGNOFF ' $(SIGNOFF_BUILD)/$$step.log | tail -n 1 | grep -q '^SIGNOFF PASS'; then \
	    verdict=fail; \
	  fi; \
	  tail -n 15 $(SIGNOFF_BUILD)/$$step.log; \
	  echo "$$step: $$verdict in $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_BUILD)/summary.txt; \
	done
	@if [ -z "$(SIGNOFF_DRY_RUN)" ]; then \
	  echo "== summary"; \
	  cat $(SIGNOFF_BUILD)/summary.txt; \
	  failed=$$(grep -c ': fail in' $(SIGNOFF_BUILD)/summary.txt); \
	  echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed, logs in $(SIGNOFF_BUILD)"; \
	  [ $$failed -eq 0 ]; \
	fi

# Both levels start from nothing, and so do their sign-off folders.
signoff-clean:
	rm -rf $(PART_BUILD) $(TOP_BUILD) $(TARGETS_SO_PART) $(TARGETS_SO_TOP)

signoff-part:
	signoff run signoff/sfe_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS)

signoff-top:
	signoff run signoff/sfe_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS)

# An ECO that repaired anything changed a database that sign-off has
# already judged, so the run is not a sign-off until it is judged again.
eco-unchanged:
	@status=0; \
	for log in $(PART_BUILD)/eco.log $(TOP_BUILD)/eco.log; do \
	  if [ ! -s $$log ]; then echo "$$log: missing"; status=1; \
	  elif grep -q 'nothing to repair' $$log; then echo "$$log: nothing repaired"; \
	  else echo "$$log: the ECO repaired the database after its sign-off"; status=1; fi; \
	done; \
	exit $$status
