# FLAT TIMING
# Both levels are timed as one design, the four partition instances from
# the routed partition's netlist and parasitics. FLAT_TOP_STAGE=4_place
# times the placed top instead, on wires estimated from its placement and
# with ideal clocks, since it has no tree yet. FLAT_TOP_DIR and
# FLAT_PART_DIR point at other copies of the two build folders.
FLAT_BUILD := $(BUILD)/timing
FLAT_TOP_DIR ?= $(TOP_BUILD)
FLAT_PART_DIR ?= $(PART_BUILD)
FLAT_TOP_STAGE ?= 6_final
FLAT_OUT := $(FLAT_BUILD)/$(FLAT_TOP_STAGE)
FLAT_LEVEL := flat-$(FLAT_TOP_STAGE)
FLAT_THREADS := 3
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_SDC := constraints/sfe_top.sdc

FLAT_TOP_NETLIST := $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).v
FLAT_PART_NETLIST := $(FLAT_PART_DIR)/6_final.v

# The kit has one set of extraction rules, so one file serves both corners.
FLAT_PART_SPEF ?= $(FLAT_PART_DIR)/6_final.spef
ifeq ($(FLAT_TOP_STAGE),4_place)
FLAT_TOP_SPEF ?= $(FLAT_OUT)/sfe_top_estimated.spef
FLAT_CLOCK_TREE := 0
else
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/6_final.spef
FLAT_CLOCK_TREE := 1
endif

# SEQUENTIAL LIBRARIES
# Run-time copies without the condition on the clock gates' CLK to GCLK arc
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LIB_DIR := $(FLAT_BUILD)/liberty
FLAT_SEQ_LIBS := $(addprefix $(FLAT_LIB_DIR)/,$(notdir $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*VT_SS_*.lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*VT_FF_*.lib)))

$(FLAT_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@awk '/timing_type : combinational_fall;/ {print; fall = 1; next} fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {fall = 0; next} {fall = 0; print}' $< > $@
	@test "$$(diff $< $@ | grep -c '^<')" -gt 0 || { echo "$@: no clock gate condition found"; rm -f $@; exit 1; }

.PHONY: flat-timing flat-timing-fails flat-timing-inputs

# Only the placed top needs its wires estimated first.
flat-timing-inputs: $(FLAT_SEQ_LIBS)
ifeq ($(FLAT_TOP_STAGE),4_place)
	@$(call estimate_top_wires,$(FLAT_TOP_DIR)/4_place.def,$(FLAT_PART_DIR)/views/sfe_part.lef,$(FLAT_TOP_SPEF))
endif

# Every session runs, two at a time, and the summary fails on any session
# that stopped or failed a check, and on negative slack.
FLAT_SESSION_PAIRS := "func_ss shift_ss" "func_ff shift_ff"

flat-timing: flat-timing-inputs
	@status=0; \
	for pair in $(FLAT_SESSION_PAIRS); do \
	  pids=""; \
	  for session in $$pair; do \
	    ( start=$$(date +%s); \
	      $(call flat_timing_session,$${session%_*},$${session#*_},$(FLAT_OUT)/$$session,$(FLAT_SDC),$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF)); \
	      code=$$?; \
	      echo "$$session $$(( $$(date +%s) - start )) s"; \
	      exit $$code ) & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do \
	    wait $$pid || status=1; \
	  done; \
	done; \
	tclsh checks/timing/summary.tcl $(FLAT_BUILD)/summary.txt $(addprefix $(FLAT_OUT)/,$(FLAT_SESSIONS)) || status=1; \
	exit $$status

# BAD INPUTS
# Each case plants one fault in a copy of an input and runs the functional
# SS session on it. The target passes only where the check fails, and for
# that fault.
FLAT_BAD := $(FLAT_BUILD)/bad
FLAT_DROPPED_NET := row_data[5]

flat-timing-fails: flat-timing-inputs
	@rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD)
	@status=0; \
	echo "missing partition parasitics"; \
	if $(call flat_timing_session,func,ss,$(FLAT_BAD)/missing_spef/func_ss,$(FLAT_SDC),$(FLAT_TOP_SPEF),$(FLAT_BAD)/absent.spef); then \
	  echo "  the check passed"; \
	  status=1; \
	elif grep -qx "error missing input $(FLAT_BAD)/absent.spef" $(FLAT_BAD)/missing_spef/func_ss/result.txt; then \
	  echo "  failed: $$(grep '^error' $(FLAT_BAD)/missing_spef/func_ss/result.txt)"; \
	else \
	  echo "  failed for another reason: $$(grep -E '^(error|fault)' $(FLAT_BAD)/missing_spef/func_ss/result.txt)"; \
	  status=1; \
	fi; \
	echo "clock period cut from 714 to 500 ps"; \
	sed 's/-name ck_ref -period 357 /-name ck_ref -period 250 /' $(FLAT_SDC) > $(FLAT_BAD)/short_period.sdc; \
	if cmp -s $(FLAT_SDC) $(FLAT_BAD)/short_period.sdc; then \
	  echo "  no ck_ref period found to cut"; \
	  status=1; \
	else \
	  $(call flat_timing_session,func,ss,$(FLAT_BAD)/short_period/func_ss,$(FLAT_BAD)/short_period.sdc,$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF)); \
	  if tclsh checks/timing/summary.tcl $(FLAT_BAD)/short_period/summary.txt $(FLAT_BAD)/short_period/func_ss > /dev/null; then \
	    echo "  the check passed"; \
	    status=1; \
	  elif grep -q '^FAIL func_ss: setup WNS -' $(FLAT_BAD)/short_period/summary.txt; then \
	    echo "  failed: $$(grep '^FAIL func_ss: setup WNS' $(FLAT_BAD)/short_period/summary.txt)"; \
	  else \
	    echo "  failed for another reason: $$(grep '^FAIL' $(FLAT_BAD)/short_period/summary.txt)"; \
	    status=1; \
	  fi; \
	fi; \
	echo "partition side of $(FLAT_DROPPED_NET) left out of the parasitics"; \
	if ! tclsh checks/timing/drop_net.tcl '$(FLAT_DROPPED_NET)' $(FLAT_PART_SPEF) $(FLAT_BAD)/dropped_net.spef; then \
	  echo "  no net $(FLAT_DROPPED_NET) found to leave out"; \
	  status=1; \
	elif $(call flat_timing_session,func,ss,$(FLAT_BAD)/dropped_net/func_ss,$(FLAT_SDC),$(FLAT_TOP_SPEF),$(FLAT_BAD)/dropped_net.spef); then \
	  echo "  the check passed"; \
	  status=1; \
	elif grep -qxF 'u_part0/$(FLAT_DROPPED_NET) (partition side)' $(FLAT_BAD)/dropped_net/func_ss/unannotated.txt; then \
	  echo "  failed: $$(grep '^fault' $(FLAT_BAD)/dropped_net/func_ss/result.txt), u_part0/$(FLAT_DROPPED_NET) among them"; \
	else \
	  echo "  failed for another reason: $$(grep -E '^(error|fault)' $(FLAT_BAD)/dropped_net/func_ss/result.txt)"; \
	  status=1; \
	fi; \
	exit $$status

# PARTITION PORT BUDGETS
# The partition's budgets against what the routed top asks of them, in each
# mode at SS (-max) and FF (-min). A session of the partition gives its
# budgets and the register they count from, and a session of the top, with
# the partition's views, gives the figures at the four instances' pins.
# Both read sign-off's netlists and parasitics, so sign-off must have run on
# the same routed levels. BUDGET_TOP_DIR and BUDGET_PART_DIR point at other
# copies of the two build folders, BUDGET_*_SIGNOFF at other sign-off runs.
BUDGET_BUILD := $(BUILD)/budgets
BUDGET_TOP_DIR ?= $(TOP_BUILD)
BUDGET_PART_DIR ?= $(PART_BUILD)
BUDGET_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
BUDGET_PART_SIGNOFF ?= $(PART_SIGNOFF)
BUDGET_PART_VIEWS ?= $(BUDGET_PART_DIR)/views
BUDGET_THREADS := 4
BUDGET_SESSIONS := func_ss func_ff shift_ss shift_ff
BUDGET_TABLE := $(BUDGET_BUILD)/part_budgets.txt

# Both sessions of the shell's $$session, side by side. $(1) output folder,
# $(2) partition constraints
define budget_pair
mode=$${session%_*}; \
corner=$${session#*_}; \
spef=$$(echo $$corner | tr a-z A-Z).spef; \
( $(call port_budget_session,partition,$$mode,$$corner,$(1)/partition_$$session,$(BUDGET_PART_SIGNOFF)/layout/final.v,$(BUDGET_PART_SIGNOFF)/parasitics/$$spef,$(2)) ) & \
part_pid=$$!; \
( $(call port_budget_session,top,$$mode,$$corner,$(1)/top_$$session,$(BUDGET_TOP_SIGNOFF)/layout/final.v,$(BUDGET_TOP_SIGNOFF)/parasitics/$$spef,$(TOP_SDC)) ) & \
top_pid=$$!; \
wait $$part_pid; \
wait $$top_pid
endef

.PHONY: part-budgets part-budgets-fails

part-budgets: $(FLAT_SEQ_LIBS)
	@cmp -s $(BUDGET_TOP_SIGNOFF)/layout/final.def $(BUDGET_TOP_DIR)/6_final.def \
	  || { echo "$(BUDGET_TOP_SIGNOFF) is not a sign-off run of $(BUDGET_TOP_DIR)/6_final.def"; exit 1; }
	@cmp -s $(BUDGET_PART_SIGNOFF)/layout/final.def $(BUDGET_PART_DIR)/6_final.def \
	  || { echo "$(BUDGET_PART_SIGNOFF) is not a sign-off run of $(BUDGET_PART_DIR)/6_final.def"; exit 1; }
	@mkdir -p $(BUDGET_BUILD)
	@for session in $(BUDGET_SESSIONS); do \
	  start=$$(date +%s); \
	  $(call budget_pair,$(BUDGET_BUILD),$(PART_SDC)); \
	  echo "$$session $$(( $$(date +%s) - start )) s"; \
	done
	@tclsh flow/scripts/budget_table.tcl $(BUDGET_TABLE) \
	  $(foreach session,$(BUDGET_SESSIONS),$(BUDGET_BUILD)/partition_$(session) $(BUDGET_BUILD)/top_$(session))

# BAD INPUTS
# Each case moves one budget in a copy of the partition's constraints so
# that it is looser than the routed top needs, runs that session of the
# partition on it and compares with the top's session of part-budgets. The
# target passes only where the comparison fails, and for that group.
BUDGET_BAD := $(BUDGET_BUILD)/bad
BUDGET_BAD_CASES := "func_ss input_latest cfg_* 400" "func_ff output_hold out_* 20"

part-budgets-fails: $(FLAT_SEQ_LIBS)
	@rm -rf $(BUDGET_BAD)
	@mkdir -p $(BUDGET_BAD)
	@set -f; \
	status=0; \
	for case in $(BUDGET_BAD_CASES); do \
	  set -- $$case; \
	  session=$$1; table=$$2; group=$$3; value=$$4; \
	  mode=$${session%_*}; \
	  corner=$${session#*_}; \
	  side=$$([ $$corner = ff ] && echo min || echo max); \
	  echo "$$group -$$side moved to $$value ps in $$session"; \
	  if [ ! -f $(BUDGET_BUILD)/top_$$session/result.txt ]; then \
	    echo "  no top session $(BUDGET_BUILD)/top_$$session: run make part-budgets first"; \
	    status=1; \
	    continue; \
	  fi; \
	  awk -v table=$$table -v group="$$group" -v value=$$value \
	    '$$1 == "set" && $$2 == table { for (i = 3; i < NF; i++) { word = $$i; sub(/^{/, "", word); if (word == group) { end = $$(i + 1) ~ /}$$/ ? "}" : ""; $$(i + 1) = value end } } } { print }' \
	    $(PART_SDC) > $(BUDGET_BAD)/$$session.sdc; \
	  if cmp -s $(PART_SDC) $(BUDGET_BAD)/$$session.sdc; then \
	    echo "  no $$group figure found in $$table"; \
	    status=1; \
	    continue; \
	  fi; \
	  $(call port_budget_session,partition,$$mode,$$corner,$(BUDGET_BAD)/partition_$$session,$(BUDGET_PART_SIGNOFF)/layout/final.v,$(BUDGET_PART_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef,$(BUDGET_BAD)/$$session.sdc); \
	  expected="LOOSER $$mode $$group -$$side: the partition is given $$value.0 ps"; \
	  if tclsh flow/scripts/budget_table.tcl $(BUDGET_BAD)/$$session.txt $(BUDGET_BAD)/partition_$$session $(BUDGET_BUILD)/top_$$session > /dev/null; then \
	    echo "  the check passed"; \
	    status=1; \
	  elif grep -qF "$$expected" $(BUDGET_BAD)/$$session.txt; then \
	    echo "  failed: $$(grep -F "$$expected" $(BUDGET_BAD)/$$session.txt)"; \
	  else \
	    echo "  failed for another reason: $$(grep -E '^(FAIL|LOOSER)' $(BUDGET_BAD)/$$session.txt)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
