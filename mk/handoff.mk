# HAND-OFF VIEWS
# Every view of both levels comes from the level's final database as it
# stands in build/, so make handoff never starts a layout stage. A level's
# views are stamped with the hashes of its database, DEF and GDS and of the
# scripts and settings that write them, and are written again when one of
# these changes.
HANDOFF_LEVELS := sfe_part sfe_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
HANDOFF_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

handoff_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_pg.v $(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

HANDOFF_SCRIPTS := flow/scripts/handoff_views.tcl flow/scripts/part_views.tcl flow/scripts/load.tcl \
  flow/scripts/corners.tcl flow/config/asap7.tcl tools/handoff.mk tools/view_timer.tcl
HANDOFF_INPUTS_sfe_part := constraints/sfe_part.sdc flow/config/sfe_part.tcl
HANDOFF_INPUTS_sfe_top := constraints/sfe_top.sdc flow/config/sfe_top.tcl $(PHY_LEF) $(PHY_LIB) \
  $(subst _ss.lib,_tt.lib,$(PHY_LIB)) $(subst _ss.lib,_ff.lib,$(PHY_LIB))

.PHONY: handoff check-handoff check-handoff-fails

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_PYTHON) checks/handoff/manifest.py --root $(HANDOFF) --manifest $(HANDOFF)/manifest.tsv --levels $(HANDOFF_LEVELS) \
	  --run $(foreach level,$(HANDOFF_LEVELS),$(level):$(BUILD)/$(level)/6_final.odb:$(BUILD)/$(level)/final.log)

$(HANDOFF)/%/inputs.sha256: FORCE
	@for file in $(addprefix $(BUILD)/$*/6_final.,odb def gds) $(BUILD)/$*/final.log; do \
	  test -s $$file || { echo "$$file is missing: make handoff reads the final layout and never builds it"; exit 1; }; \
	done
	$(call content_stamp,$(addprefix $(BUILD)/$*/6_final.,odb def gds) $(HANDOFF_SCRIPTS) $(HANDOFF_INPUTS_$*),)

$(HANDOFF)/sfe_part/sfe_part.gds: $(HANDOFF)/sfe_part/inputs.sha256
	cp $(PART_BUILD)/6_final.gds $@

$(HANDOFF)/sfe_top/sfe_top.gds: $(HANDOFF)/sfe_top/inputs.sha256
	cp $(TOP_BUILD)/6_final.gds $@

# READ-BACK CHECKS
# Each view is read back once, in a session of its own, for what chip
# integration relies on and sign-off does not judge. Every check prints
# one verdict line, and one that cannot run fails.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_TIMER := sta -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_READER := openroad -no_splash -threads $(HANDOFF_THREADS)

HANDOFF_BLOCK_LEFS_sfe_part :=
HANDOFF_BLOCK_LEFS_sfe_top := $(PHY_LEF) $(HANDOFF)/sfe_part/sfe_part.lef
handoff_block_libs = $(if $(filter sfe_top,$(1)),$(subst _ss.lib,_$(2).lib,$(PHY_LIB)) $(HANDOFF)/sfe_part/sfe_part_$(2).lib)

# Clocks each mode must define, with their periods in ps
HANDOFF_CLOCKS_sfe_part_func := clk_core:714
HANDOFF_CLOCKS_sfe_part_shift := scan_clk:10000
HANDOFF_CLOCKS_sfe_top_func := ck_ref:357 clk_core:714 pclk:5000 ctrl_clk:714
HANDOFF_CLOCKS_sfe_top_shift := ck_ref:357 scan_clk:10000 ctrl_clk:10000

# The partition's arcs, view against layout. Both sides are timed in one
# timer from the same constraints, so the view's table lookups at the
# constraints' load and the layout's 0 ps port slews are all that may
# differ. 5 ps is below the 8 ps hold uncertainty that the top counts on
# and 0.7% of the period. A share of the arc would allow 20 ps on a
# 400 ps clock-to-output, more than that uncertainty.
HANDOFF_ARC_TOLERANCE_PS := 5
HANDOFF_ARC_INPUTS := row_* cfg_* out_ready rst_n
HANDOFF_ARC_OUTPUTS := out_* row_free*

# $(1) level, $(2) LEF, $(3) GDS
handoff_lef = $(HANDOFF_PYTHON) checks/handoff/check_lef.py --name $(1)/lef --lef $(2) --netlist $(HANDOFF)/$(1)/$(1).v \
  --pg-netlist $(HANDOFF)/$(1)/$(1)_pg.v --def $(BUILD)/$(1)/6_final.def --gds $(3)

# $(1) level, $(2) netlist, $(3) session log
handoff_netlist_session = DESIGN=$(1) NETLIST=$(2) BLOCK_LEFS="$(HANDOFF_BLOCK_LEFS_$(1))" BLOCK_LIBS="$(call handoff_block_libs,$(1),ss)" \
  $(HANDOFF_READER) -exit checks/handoff/netlist.tcl > $(3) 2>&1

# $(1) level, $(2) netlist, $(3) supply netlist, $(4) and $(5) their session logs
handoff_netlists = $(HANDOFF_PYTHON) checks/handoff/check_netlists.py --name $(1)/netlists --plain $(2) --supply $(3) \
  --plain-log $(4) --supply-log $(5) --def $(BUILD)/$(1)/6_final.def

# $(1) level, $(2) SPEF
handoff_spef = $(HANDOFF_PYTHON) checks/handoff/check_spef.py --name $(1)/spef --spef $(2) --netlist $(HANDOFF)/$(1)/$(1).v \
  --def $(BUILD)/$(1)/6_final.def

# $(1) level, $(2) mode, $(3) corner, $(4) constraints, $(5) session log
handoff_sdc = CORNER=$(3) DESIGN=$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v BLOCK_LIBS="$(call handoff_block_libs,$(1),$(3))" SDC_FILE=$(4) \
  $(HANDOFF_TIMER) -exit checks/handoff/sdc.tcl > $(5) 2>&1; \
  $(HANDOFF_PYTHON) checks/handoff/check_sdc.py --name $(1)/sdc_$(2)_$(3) --sdc $(4) --log $(5) --clocks $(HANDOFF_CLOCKS_$(1)_$(2))

# $(1) corner, $(2) netlist, $(3) design, $(4) SPEF or nothing, $(5) view, $(6) arcs
handoff_arcs_session = CORNER=$(1) NETLIST=$(2) DESIGN=$(3) SPEF=$(4) VIEW_LIBS="$(5)" SDC=constraints/sfe_part.sdc CLOCK=clk_core \
  ARC_INPUTS="$(HANDOFF_ARC_INPUTS)" ARC_OUTPUTS="$(HANDOFF_ARC_OUTPUTS)" ARCS_OUT=$(6) ARCS_REPORT=$(6:.tsv=.txt) \
  $(HANDOFF_TIMER) -exit checks/handoff/liberty_arcs.tcl > $(6:.tsv=.log) 2>&1

# $(1) corner, $(2) view, $(3) layout's arcs, $(4) view's arcs
handoff_liberty = $(HANDOFF_PYTHON) checks/handoff/wrapper.py $(HANDOFF)/sfe_part/sfe_part.v $(HANDOFF_CHECK)/sfe_part/view.v && \
  $(call handoff_arcs_session,$(1),$(HANDOFF_CHECK)/sfe_part/view.v,sfe_part_view,,$(2),$(4)); \
  $(HANDOFF_PYTHON) checks/handoff/check_arcs.py --name sfe_part/liberty_$(1) --layout $(3) --view $(4) \
  --tolerance-ps $(HANDOFF_ARC_TOLERANCE_PS)

handoff_manifest = $(HANDOFF_PYTHON) checks/handoff/manifest.py --verify --root $(HANDOFF) --manifest $(1) --levels $(HANDOFF_LEVELS)

# CHECK LIST
# Names are LEVEL/ITEM, with the mode and corner in the item.
HANDOFF_CHECKS ?= $(foreach level,$(HANDOFF_LEVELS),$(level)/lef $(level)/netlists $(level)/spef \
  $(foreach mode,$(HANDOFF_MODES),$(level)/sdc_$(mode)_ss $(level)/sdc_$(mode)_ff)) \
  $(foreach corner,$(HANDOFF_CORNERS),sfe_part/liberty_$(corner)) manifest

CHECK_lef = $(call handoff_lef,$(1),$(HANDOFF)/$(1)/$(1).lef,$(HANDOFF)/$(1)/$(1).gds)
CHECK_netlists = $(call handoff_netlist_session,$(1),$(HANDOFF)/$(1)/$(1).v,$(HANDOFF_CHECK)/$(1)/netlist.log); \
  $(call handoff_netlist_session,$(1),$(HANDOFF)/$(1)/$(1)_pg.v,$(HANDOFF_CHECK)/$(1)/netlist_pg.log); \
  $(call handoff_netlists,$(1),$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/$(1)/$(1)_pg.v,$(HANDOFF_CHECK)/$(1)/netlist.log,$(HANDOFF_CHECK)/$(1)/netlist_pg.log)
CHECK_spef = $(call handoff_spef,$(1),$(HANDOFF)/$(1)/$(1).spef)
CHECK_sdc = $(call handoff_sdc,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1)_$(2).sdc,$(HANDOFF_CHECK)/$(1)/sdc_$(2)_$(3).log)
CHECK_liberty = $(call handoff_arcs_session,$(2),$(HANDOFF)/sfe_part/sfe_part.v,sfe_part,$(HANDOFF)/sfe_part/sfe_part.spef,,$(HANDOFF_CHECK)/sfe_part/layout_$(2).tsv); \
  $(call handoff_liberty,$(2),$(HANDOFF)/sfe_part/sfe_part_$(2).lib,$(HANDOFF_CHECK)/sfe_part/layout_$(2).tsv,$(HANDOFF_CHECK)/sfe_part/view_$(2).tsv)
CHECK_manifest = $(call handoff_manifest,$(HANDOFF)/manifest.tsv)

# $(1) check. The level, the kind and its mode or corner come from the name.
handoff_words = $(subst _, ,$(lastword $(subst /, ,$(1))))
handoff_command = $(call CHECK_$(firstword $(call handoff_words,$(1))),$(firstword $(subst /, ,$(1))),$(word 2,$(call handoff_words,$(1))),$(word 3,$(call handoff_words,$(1))))

# $(1) name, $(2) log, $(3) commands. Prints the verdict line with the
# wall time, and counts a check that failed or gave none in the shell
# variable failed.
define handoff_verdict
{ mkdir -p $(dir $(2)); rm -f $(2); start=$$(date +%s); \
  ( $(3) ) > $(2) 2>&1; status=$$?; \
  verdict=$$(grep '^check ' $(2) | tail -n 1); \
  if [ -z "$$verdict" ]; then verdict="check $(1): FAIL, no verdict (exit $$status), see $(2)"; fi; \
  if [ $$status -ne 0 ] && echo "$$verdict" | grep -q ': PASS,'; then verdict="$$verdict (but exit $$status: FAIL)"; fi; \
  echo "$$verdict [$$(( $$(date +%s) - start )) s]"; \
  if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q ': PASS,'; then failed=$$((failed + 1)); fi; }
endef

check-handoff:
	@rm -f $(HANDOFF_CHECK)/sfe_part/*.tsv
	@failed=0; \
	$(foreach check,$(HANDOFF_CHECKS),$(call handoff_verdict,$(check),$(HANDOFF_CHECK)/$(check).log,$(call handoff_command,$(check)));) \
	echo "check-handoff: $$failed of $(words $(HANDOFF_CHECKS)) checks failed, logs in $(HANDOFF_CHECK)"; \
	[ $$failed -eq 0 ]

# PLANTED FAULTS
# Each case plants one fault in a scratch copy of a view and runs that
# view's check on it, which must fail with the given words. The cases reuse
# the arcs and session logs of the clean views from make check-handoff, so
# that runs first.
HANDOFF_BAD := $(HANDOFF)/bad
BREAK_VIEW := $(HANDOFF_PYTHON) checks/handoff/break_views.py
PART_HANDOFF := $(HANDOFF)/sfe_part
TOP_HANDOFF := $(HANDOFF)/sfe_top
PART_CHECK := $(HANDOFF_CHECK)/sfe_part

HANDOFF_BAD_CASES := liberty_setup_later liberty_arcs_dropped lef_pin_layer lef_size lef_notch_blocked \
  gds_beyond_die gds_in_notch netlist_instance_dropped netlist_supplies_in_plain spef_net_dropped spef_design \
  spef_missing sdc_unknown_port sdc_clock_dropped sdc_units_dropped manifest_stale

BAD_MAKE_liberty_setup_later := $(BREAK_VIEW) liberty_setup_later $(PART_HANDOFF)/sfe_part_ss.lib $(HANDOFF_BAD)/liberty_setup_later/sfe_part_ss.lib
BAD_CHECK_liberty_setup_later := $(call handoff_liberty,ss,$(HANDOFF_BAD)/liberty_setup_later/sfe_part_ss.lib,$(PART_CHECK)/layout_ss.tsv,$(HANDOFF_BAD)/liberty_setup_later/view_ss.tsv)
BAD_EXPECT_liberty_setup_later := row_valid setup rise: view -?[0-9.]+ ps, layout -?[0-9.]+ ps, \+(19\.9|20\.0)[0-9]* ps, pessimistic

BAD_MAKE_liberty_arcs_dropped := $(BREAK_VIEW) liberty_arcs_dropped $(PART_HANDOFF)/sfe_part_ss.lib $(HANDOFF_BAD)/liberty_arcs_dropped/sfe_part_ss.lib
BAD_CHECK_liberty_arcs_dropped := $(call handoff_liberty,ss,$(HANDOFF_BAD)/liberty_arcs_dropped/sfe_part_ss.lib,$(PART_CHECK)/layout_ss.tsv,$(HANDOFF_BAD)/liberty_arcs_dropped/view_ss.tsv)
BAD_EXPECT_liberty_arcs_dropped := out_valid clock_to_output_max rise: .* no arc in the view

BAD_MAKE_lef_pin_layer := $(BREAK_VIEW) lef_pin_layer $(PART_HANDOFF)/sfe_part.lef $(HANDOFF_BAD)/lef_pin_layer/sfe_part.lef
BAD_CHECK_lef_pin_layer := $(call handoff_lef,sfe_part,$(HANDOFF_BAD)/lef_pin_layer/sfe_part.lef,$(PART_HANDOFF)/sfe_part.gds)
BAD_EXPECT_lef_pin_layer := pin row_valid on .*M4.* in the LEF and .*M5.* in the DEF

BAD_MAKE_lef_size := $(BREAK_VIEW) lef_size $(PART_HANDOFF)/sfe_part.lef $(HANDOFF_BAD)/lef_size/sfe_part.lef
BAD_CHECK_lef_size := $(call handoff_lef,sfe_part,$(HANDOFF_BAD)/lef_size/sfe_part.lef,$(PART_HANDOFF)/sfe_part.gds)
BAD_EXPECT_lef_size := LEF SIZE 165.294 x 148.5 differs from the die

BAD_MAKE_lef_notch_blocked := $(BREAK_VIEW) lef_whole_outline $(TOP_HANDOFF)/sfe_top.lef $(HANDOFF_BAD)/lef_notch_blocked/sfe_top.lef
BAD_CHECK_lef_notch_blocked := $(call handoff_lef,sfe_top,$(HANDOFF_BAD)/lef_notch_blocked/sfe_top.lef,$(TOP_HANDOFF)/sfe_top.gds)
BAD_EXPECT_lef_notch_blocked := M5 blocked outside the die

BAD_MAKE_gds_beyond_die := $(BREAK_VIEW) gds_shape $(PART_HANDOFF)/sfe_part.gds $(HANDOFF_BAD)/gds_beyond_die/sfe_part.gds 165.5 10
BAD_CHECK_gds_beyond_die := $(call handoff_lef,sfe_part,$(PART_HANDOFF)/sfe_part.lef,$(HANDOFF_BAD)/gds_beyond_die/sfe_part.gds)
BAD_EXPECT_gds_beyond_die := GDS top cell spans .*166.5.*LEF SIZE 165.24 x 148.5

BAD_MAKE_gds_in_notch := $(BREAK_VIEW) gds_shape $(TOP_HANDOFF)/sfe_top.gds $(HANDOFF_BAD)/gds_in_notch/sfe_top.gds 300 50
BAD_CHECK_gds_in_notch := $(call handoff_lef,sfe_top,$(TOP_HANDOFF)/sfe_top.lef,$(HANDOFF_BAD)/gds_in_notch/sfe_top.gds)
BAD_EXPECT_gds_in_notch := GDS has 1 shapes outside the die polygon

BAD_MAKE_netlist_instance_dropped := $(BREAK_VIEW) netlist_instance_dropped $(PART_HANDOFF)/sfe_part_pg.v $(HANDOFF_BAD)/netlist_instance_dropped/sfe_part_pg.v
BAD_CHECK_netlist_instance_dropped := $(call handoff_netlist_session,sfe_part,$(HANDOFF_BAD)/netlist_instance_dropped/sfe_part_pg.v,$(HANDOFF_BAD)/netlist_instance_dropped/netlist_pg.log); \
  $(call handoff_netlists,sfe_part,$(PART_HANDOFF)/sfe_part.v,$(HANDOFF_BAD)/netlist_instance_dropped/sfe_part_pg.v,$(PART_CHECK)/netlist.log,$(HANDOFF_BAD)/netlist_instance_dropped/netlist_pg.log)
BAD_EXPECT_netlist_instance_dropped := [0-9]+ instances in the netlist, [0-9]+ with supplies

BAD_MAKE_netlist_supplies_in_plain := $(BREAK_VIEW) copy $(PART_HANDOFF)/sfe_part_pg.v $(HANDOFF_BAD)/netlist_supplies_in_plain/sfe_part.v
BAD_CHECK_netlist_supplies_in_plain := $(call handoff_netlist_session,sfe_part,$(HANDOFF_BAD)/netlist_supplies_in_plain/sfe_part.v,$(HANDOFF_BAD)/netlist_supplies_in_plain/netlist.log); \
  $(call handoff_netlists,sfe_part,$(HANDOFF_BAD)/netlist_supplies_in_plain/sfe_part.v,$(PART_HANDOFF)/sfe_part_pg.v,$(HANDOFF_BAD)/netlist_supplies_in_plain/netlist.log,$(PART_CHECK)/netlist_pg.log)
BAD_EXPECT_netlist_supplies_in_plain := the netlist without supplies connects [0-9]+ supply pins

BAD_MAKE_spef_net_dropped := $(BREAK_VIEW) spef_net_dropped $(PART_HANDOFF)/sfe_part.spef $(HANDOFF_BAD)/spef_net_dropped/sfe_part.spef
BAD_CHECK_spef_net_dropped := $(call handoff_spef,sfe_part,$(HANDOFF_BAD)/spef_net_dropped/sfe_part.spef)
BAD_EXPECT_spef_net_dropped := routed net .* has no .D_NET

BAD_MAKE_spef_design := $(BREAK_VIEW) spef_design $(PART_HANDOFF)/sfe_part.spef $(HANDOFF_BAD)/spef_design/sfe_part.spef
BAD_CHECK_spef_design := $(call handoff_spef,sfe_part,$(HANDOFF_BAD)/spef_design/sfe_part.spef)
BAD_EXPECT_spef_design := SPEF design sfe_other, netlist module sfe_part

BAD_MAKE_spef_missing := true
BAD_CHECK_spef_missing := $(call handoff_spef,sfe_part,$(HANDOFF_BAD)/spef_missing/absent.spef)
BAD_EXPECT_spef_missing := cannot run: .*absent.spef is missing

BAD_MAKE_sdc_unknown_port := $(BREAK_VIEW) sdc_unknown_port $(PART_HANDOFF)/sfe_part_func.sdc $(HANDOFF_BAD)/sdc_unknown_port/sfe_part_func.sdc
BAD_CHECK_sdc_unknown_port := $(call handoff_sdc,sfe_part,func,ss,$(HANDOFF_BAD)/sdc_unknown_port/sfe_part_func.sdc,$(HANDOFF_BAD)/sdc_unknown_port/sdc.log)
BAD_EXPECT_sdc_unknown_port := message on reading: .*no_such_port

BAD_MAKE_sdc_clock_dropped := $(BREAK_VIEW) sdc_clock_dropped $(PART_HANDOFF)/sfe_part_func.sdc $(HANDOFF_BAD)/sdc_clock_dropped/sfe_part_func.sdc
BAD_CHECK_sdc_clock_dropped := $(call handoff_sdc,sfe_part,func,ss,$(HANDOFF_BAD)/sdc_clock_dropped/sfe_part_func.sdc,$(HANDOFF_BAD)/sdc_clock_dropped/sdc.log)
BAD_EXPECT_sdc_clock_dropped := clock clk_core is not defined

BAD_MAKE_sdc_units_dropped := $(BREAK_VIEW) sdc_units_dropped $(PART_HANDOFF)/sfe_part_func.sdc $(HANDOFF_BAD)/sdc_units_dropped/sfe_part_func.sdc
BAD_CHECK_sdc_units_dropped := $(call handoff_sdc,sfe_part,func,ss,$(HANDOFF_BAD)/sdc_units_dropped/sfe_part_func.sdc,$(HANDOFF_BAD)/sdc_units_dropped/sdc.log)
BAD_EXPECT_sdc_units_dropped := does not state its units

BAD_MAKE_manifest_stale := $(BREAK_VIEW) manifest_hash $(HANDOFF)/manifest.tsv $(HANDOFF_BAD)/manifest_stale/manifest.tsv
BAD_CHECK_manifest_stale := $(call handoff_manifest,$(HANDOFF_BAD)/manifest_stale/manifest.tsv)
BAD_EXPECT_manifest_stale := differs from its listed size or sha256

# $(1) case. Counts a case that could not be planted, or whose check did
# not fail with the expected words, in the shell variable failed.
define handoff_bad_case
{ rm -rf $(HANDOFF_BAD)/$(1); mkdir -p $(HANDOFF_BAD)/$(1); start=$$(date +%s); \
  if ! ( $(BAD_MAKE_$(1)) ) > $(HANDOFF_BAD)/$(1)/plant.log 2>&1; then \
    echo "$(1): FAIL, the fault could not be planted, see $(HANDOFF_BAD)/$(1)/plant.log"; failed=$$((failed + 1)); \
  else \
    ( $(BAD_CHECK_$(1)) ) > $(HANDOFF_BAD)/$(1)/check.log 2>&1; status=$$?; \
    verdict=$$(grep '^check ' $(HANDOFF_BAD)/$(1)/check.log | tail -n 1); \
    line=$$(grep -E -m 1 '$(BAD_EXPECT_$(1))' $(HANDOFF_BAD)/$(1)/check.log | sed 's/^ *//'); \
    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q ': FAIL,' && [ -n "$$line" ]; then \
      echo "$(1): fails as it should [$$(( $$(date +%s) - start )) s]: $$line"; \
    else \
      echo "$(1): FAIL, expected '$(BAD_EXPECT_$(1))', got exit $$status and '$$verdict'"; failed=$$((failed + 1)); \
    fi; \
  fi; }
endef

check-handoff-fails:
	@failed=0; \
	$(foreach case,$(HANDOFF_BAD_CASES),$(call handoff_bad_case,$(case));) \
	echo "check-handoff-fails: $$failed of $(words $(HANDOFF_BAD_CASES)) cases not as expected, logs in $(HANDOFF_BAD)"; \
	[ $$failed -eq 0 ]
