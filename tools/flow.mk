SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck

.PHONY: part-synth part-floorplan part-pdn part-place part-views part-lanes
.PHONY: top-synth top-floorplan top-pdn top-place eqcheck-part eqcheck-top

SYNTH_SCRIPTS := tools/synth.tcl flow/config/asap7.tcl
LANES_TRIALS := 6 8 10 12 14

# SYNTHESIS
# $(1) top, $(2) folder, $(3) constraints, $(4) parameters, $(5) black boxes,
# $(6) macro Liberty
define synthesize
	@mkdir -p $(2)
	@rm -rf $(2)/stages
	@start=$$(date +%s); \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_PARAMS="$(4)" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }; \
	echo "synthesis $$(( $$(date +%s) - start )) s" >> $(2)/../stage_times.txt
	@grep FLOW-040 $(2)/synth.log
endef

$(PART_BUILD)/synth/inputs.sha256: $(PART_SDC) FORCE
	$(call content_stamp,$(RTL_FILES) $(SYNTH_SCRIPTS) $(PART_SDC) $(SRAM_LIB),LANES=$(LANES))

$(PART_BUILD)/synth/sfe_part.v: $(PART_BUILD)/synth/inputs.sha256
	$(call synthesize,sfe_part,$(@D),$(PART_SDC),$(if $(LANES),LANES=$(LANES)),,$(SRAM_LIB))

part-synth: $(PART_BUILD)/synth/sfe_part.v

$(PART_BUILD)/lanes/%/sfe_part.v: $(PART_SDC) $(RTL_FILES) $(SYNTH_SCRIPTS)
	$(call synthesize,sfe_part,$(@D),$(PART_SDC),LANES=$*,,$(SRAM_LIB))

part-lanes: $(foreach lanes,$(LANES_TRIALS),$(PART_BUILD)/lanes/$(lanes)/sfe_part.v)
	@for lanes in $(LANES_TRIALS); do \
	  printf 'LANES %2d  ' $$lanes; grep -o '[0-9]* cells, [0-9]* of them registers, area [0-9.]*' $(PART_BUILD)/lanes/$$lanes/synth.log; \
	done | tee $(PART_BUILD)/lanes/summary.txt

$(TOP_BUILD)/synth/inputs.sha256: $(TOP_SDC) FORCE
	$(call content_stamp,$(RTL_FILES) $(SYNTH_SCRIPTS) $(TOP_SDC) $(SRAM_LIB) $(PHY_LIB),)

# laypnr refuses the signed parameter value that gatesyn writes on the
# partition's black-box instances, so the override is dropped from the
# netlist. The partition is built with the same LANES.
$(TOP_BUILD)/synth/sfe_top.v: $(TOP_BUILD)/synth/inputs.sha256
	$(call synthesize,sfe_top,$(@D),$(TOP_SDC),,sfe_part,$(SRAM_LIB) $(PHY_LIB))
	@sed -i -E 's/^( *sfe_part) #\(\.LANES\([^)]*\)\) /\1 /' $@

top-synth: $(TOP_BUILD)/synth/sfe_top.v

# PLACE AND ROUTE
# $(1) level, $(2) folder, $(3) script, $(4) netlist, $(5) constraints,
# $(6) corner (ss when empty)
define place_and_route
	@start=$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=$(2) NETLIST=$(4) SDC=$(5) THREADS=$(PNR_THREADS) CORNER=$(or $(6),ss) \
	PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB) PART_VIEWS=$(PART_VIEWS) PART_CHAINS=$(PART_CHAINS) \
	PLACE_REPORT_HOOK=tools/place_reports.tcl ROUTE_CHECK_HOOK=tools/route_checks.tcl NET_LAYER_HOOK=tools/trunk_layers.tcl \
	$(PNR) -exit flow/scripts/$(3).tcl > $(2)/$(3)$(if $(6),_$(6)).log 2>&1 \
	  || { tail -20 $(2)/$(3)$(if $(6),_$(6)).log; exit 1; }; \
	echo "$(3)$(if $(6), $(6)) $$(( $$(date +%s) - start )) s" >> $(2)/stage_times.txt
endef

PART_NETLIST := $(PART_BUILD)/synth/sfe_part.v
TOP_NETLIST := $(TOP_BUILD)/synth/sfe_top.v

$(PART_BUILD)/2_floorplan.sha256: $(PART_NETLIST) FORCE
	$(call content_stamp,$(PART_NETLIST) $(PART_SDC) $(FLOW_CONFIG) flow/config/sfe_part.tcl flow/scripts/floorplan_part.tcl flow/scripts/scan_swap.tcl,)

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/2_floorplan.sha256
	$(call place_and_route,sfe_part,$(@D),floorplan_part,$(PART_NETLIST),$(PART_SDC))

$(PART_BUILD)/3_pdn.sha256: $(PART_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$(PART_BUILD)/2_floorplan.def $(FLOW_CONFIG) flow/config/sfe_part.tcl flow/scripts/pdn_part.tcl,)

$(PART_BUILD)/3_pdn.odb: $(PART_BUILD)/3_pdn.sha256
	$(call place_and_route,sfe_part,$(@D),pdn_part,$(PART_NETLIST),$(PART_SDC))

$(PART_BUILD)/4_place.sha256: $(PART_BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$(PART_BUILD)/3_pdn.def $(PART_SDC) $(FLOW_CONFIG) flow/config/sfe_part.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl tools/place_reports.tcl,)

$(PART_BUILD)/4_place.odb: $(PART_BUILD)/4_place.sha256
	$(call place_and_route,sfe_part,$(@D),place,$(PART_NETLIST),$(PART_SDC))

# Views of the routed partition, on propagated clocks and extracted wires,
# for the top. The LEF and the SS view come from one session, and each other
# corner's view from a session with that corner alone.
$(PART_VIEWS_BUILT)/sfe_part.lef: $(PART_BUILD)/6_final.odb flow/scripts/part_views.tcl tools/view_timer.tcl
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	VIEWS_FROM=6_final DESIGN=sfe_part BUILD_DIR=$(PART_BUILD) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) \
	THREADS=$(LAYOUT_THREADS) CORNER=ss PART_VIEWS=$(PART_VIEWS_BUILT) VIEW_TIMER_HOOK=tools/view_timer.tcl \
	$(PNR) -exit flow/scripts/part_views.tcl > $(PART_BUILD)/part_views_ss.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/part_views_ss.log; exit 1; }; \
	echo "part_views ss $$(( $$(date +%s) - start )) s" >> $(PART_BUILD)/stage_times.txt

$(PART_VIEWS_BUILT)/sfe_part_%.lib: $(PART_VIEWS_BUILT)/sfe_part.lef
	@start=$$(date +%s); \
	VIEWS_FROM=6_final DESIGN=sfe_part BUILD_DIR=$(PART_BUILD) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) \
	THREADS=$(LAYOUT_THREADS) CORNER=$* PART_VIEWS=$(PART_VIEWS_BUILT) VIEW_TIMER_HOOK=tools/view_timer.tcl \
	$(PNR) -exit flow/scripts/part_views.tcl > $(PART_BUILD)/part_views_$*.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/part_views_$*.log; exit 1; }; \
	echo "part_views $* $$(( $$(date +%s) - start )) s" >> $(PART_BUILD)/stage_times.txt

part-floorplan: $(PART_BUILD)/2_floorplan.odb
part-pdn: $(PART_BUILD)/3_pdn.odb
part-place: $(PART_BUILD)/4_place.odb
part-views: $(PART_VIEWS_BUILT)/sfe_part.lef $(PART_VIEWS_BUILT)/sfe_part_tt.lib $(PART_VIEWS_BUILT)/sfe_part_ff.lib

$(TOP_BUILD)/2_floorplan.sha256: $(TOP_NETLIST) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) $(PHY_LEF) $(PART_VIEWS)/sfe_part.lef $(FLOW_CONFIG) flow/config/sfe_top.tcl flow/scripts/floorplan_top.tcl flow/scripts/scan_swap.tcl,)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.sha256
	$(call place_and_route,sfe_top,$(@D),floorplan_top,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_BUILD)/3_pdn.sha256: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/2_floorplan.def $(FLOW_CONFIG) flow/config/sfe_top.tcl flow/scripts/pdn_top.tcl,)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.sha256
	$(call place_and_route,sfe_top,$(@D),pdn_top,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_BUILD)/4_place.sha256: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/3_pdn.def $(TOP_SDC) $(addprefix $(PART_VIEWS)/sfe_part_,ss.lib tt.lib ff.lib) $(PART_CHAINS) $(FLOW_CONFIG) flow/config/sfe_top.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl tools/place_reports.tcl,)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.sha256
	$(call place_and_route,sfe_top,$(@D),place,$(TOP_NETLIST),$(TOP_SDC))

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb

# EQUIVALENCE
# $(1) level, $(2) folder, $(3) black boxes, $(4) clocks, $(5) macro Liberty,
# $(6) resets, $(7) inputs held at 0, $(8) cuts (macro:INSTANCE:MASTER:LEF or
# unhook:MASTER:PIN)
define equivalence
	@start=$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=$(2) RTL_FILES="$(RTL_FILES)" EQCHECK_BOXES="$(3)" EQCHECK_CLOCKS="$(4)" EQCHECK_RESETS="$(6)" \
	EQCHECK_CONSTANTS="$(7)" EQCHECK_CUTS="$(8)" \
	EQCHECK_LIBS="$(5)" EQCHECK_PARAMS="$(if $(filter sfe_part,$(1)),$(if $(LANES),LANES=$(LANES)))" THREADS=$(SYNTH_THREADS) \
	PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB) PART_VIEWS=$(PART_VIEWS) tools/eqcheck.sh; status=$$?; \
	echo "eqcheck $$(( $$(date +%s) - start )) s" >> $(2)/stage_times.txt; exit $$status
endef

eqcheck-part: $(PART_BUILD)/6_final.odb
	$(call equivalence,sfe_part,$(PART_BUILD),,clk,$(SRAM_LIB),rst_n,scan_en)

# The PHY is cut out, since its clk_core pin clocks the top, and the
# partitions' scan_in pins are left open, since the top's chains reach them
# through top flops.
TOP_CUTS := macro:u_phy:ddr5_phy:$(PHY_LEF) unhook:sfe_part:scan_in

eqcheck-top: $(TOP_BUILD)/6_final.odb
	$(call equivalence,sfe_top,$(TOP_BUILD),sfe_part,ck_ref pclk scan_clk cut_phy_clk_core,$(SRAM_LIB) $(PHY_LIB),rst_n presetn mc_rst_n,scan_en test_mode,$(TOP_CUTS))

# CI
# The whole flow from a clean build at full size, with its checks
.PHONY: ci-flow
ci-flow:
	@tools/ci_flow.sh

# PARTITION AFTER PLACEMENT
# Stages from the clock tree on run on 6 threads, since other jobs share the
# machine. Each reads the previous checkpoint.
LAYOUT_THREADS := 6
PART_ROUTED_STAGES := $(PART_BUILD)/5_cts.odb $(PART_BUILD)/5_1_grt.odb $(PART_BUILD)/5_route.odb \
  $(PART_BUILD)/6_final.odb $(PART_BUILD)/6_eco.odb
$(PART_ROUTED_STAGES): private PNR_THREADS := $(LAYOUT_THREADS)

.PHONY: part-cts part-global-route part-route part-final part-eco part-views-routed

$(PART_BUILD)/5_cts.odb: $(PART_BUILD)/4_place.odb flow/scripts/cts.tcl flow/scripts/corners.tcl
	$(call place_and_route,sfe_part,$(@D),cts,$(PART_NETLIST),$(PART_SDC))

$(PART_BUILD)/5_1_grt.odb: $(PART_BUILD)/5_cts.odb flow/scripts/route_global.tcl flow/scripts/corners.tcl
	$(call place_and_route,sfe_part,$(@D),route_global,$(PART_NETLIST),$(PART_SDC))

$(PART_BUILD)/5_route.odb: $(PART_BUILD)/5_1_grt.odb flow/scripts/route_detail.tcl flow/scripts/corners.tcl
	$(call place_and_route,sfe_part,$(@D),route_detail,$(PART_NETLIST),$(PART_SDC))

$(PART_BUILD)/6_final.odb: $(PART_BUILD)/5_route.odb flow/scripts/final.tcl tools/route_checks.tcl flow/scripts/corners.tcl
	$(call place_and_route,sfe_part,$(@D),final,$(PART_NETLIST),$(PART_SDC))

# The routed level's slack, one corner a session, in sta: laypnr's timer
# removes no clock reconvergence pessimism on paths from ports whose delay
# counts from a register's clock pin, and read the top's pass-through
# inputs 21 ps worse than sign-off (run 36).
define final_timing
	@start=$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=$(2) SDC=$(3) CORNER=$(4) PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB) PART_VIEWS=$(PART_VIEWS) \
	sta -no_splash -exit flow/scripts/final_timing.tcl > $(2)/final_timing_$(4).log 2>&1 \
	  || { tail -20 $(2)/final_timing_$(4).log; exit 1; }; \
	echo "final_timing $(4) $$(( $$(date +%s) - start )) s" >> $(2)/stage_times.txt
endef

$(PART_BUILD)/reports/final_ss.txt $(PART_BUILD)/reports/final_ff.txt: $(PART_BUILD)/reports/final_%.txt: $(PART_BUILD)/6_final.odb flow/scripts/final_timing.tcl
	$(call final_timing,sfe_part,$(PART_BUILD),$(PART_SDC),$*)

# The ECO stage reads the sign-off run's parasitics (PART_SIGNOFF).
PART_SIGNOFF ?= build/signoff/sfe_part
$(PART_BUILD)/6_eco.odb: $(PART_BUILD)/6_final.odb flow/scripts/eco.tcl flow/scripts/corners.tcl
	@start=$$(date +%s); \
	SIGNOFF_DIR=$(PART_SIGNOFF) DESIGN=sfe_part BUILD_DIR=$(@D) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) THREADS=$(PNR_THREADS) \
	$(PNR) -exit flow/scripts/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(@D)/stage_times.txt

part-cts: $(PART_BUILD)/5_cts.odb
part-global-route: $(PART_BUILD)/5_1_grt.odb
part-route: $(PART_BUILD)/5_route.odb
part-final: $(PART_BUILD)/6_final.odb $(PART_BUILD)/6_final.gds $(PART_BUILD)/reports/final_ss.txt $(PART_BUILD)/reports/final_ff.txt
part-eco: $(PART_BUILD)/6_eco.odb

part-views-routed: part-views

# TOP AFTER PLACEMENT
TOP_ROUTED_STAGES := $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_route.odb \
  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_eco.odb

.PHONY: top-cts top-global-route top-route top-final top-eco

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb flow/scripts/cts.tcl flow/scripts/clock_trunk.tcl tools/trunk_layers.tcl flow/scripts/corners.tcl
	$(call place_and_route,sfe_top,$(@D),cts,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_cts.odb flow/scripts/route_global.tcl flow/scripts/corners.tcl
	$(call place_and_route,sfe_top,$(@D),route_global,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/scripts/route_detail.tcl flow/scripts/corners.tcl
	$(call place_and_route,sfe_top,$(@D),route_detail,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_route.odb flow/scripts/final.tcl tools/route_checks.tcl flow/scripts/corners.tcl
	$(call place_and_route,sfe_top,$(@D),final,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_BUILD)/reports/final_ss.txt $(TOP_BUILD)/reports/final_ff.txt: $(TOP_BUILD)/reports/final_%.txt: $(TOP_BUILD)/6_final.odb flow/scripts/final_timing.tcl
	$(call final_timing,sfe_top,$(TOP_BUILD),$(TOP_SDC),$*)

TOP_SIGNOFF ?= build/signoff/sfe_top
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_final.odb flow/scripts/eco.tcl flow/scripts/corners.tcl
	@start=$$(date +%s); \
	SIGNOFF_DIR=$(TOP_SIGNOFF) DESIGN=sfe_top BUILD_DIR=$(@D) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) THREADS=$(PNR_THREADS) \
	PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB) PART_VIEWS=$(PART_VIEWS) \
	$(PNR) -exit flow/scripts/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(@D)/stage_times.txt

top-cts: $(TOP_BUILD)/5_cts.odb
top-global-route: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/final_ss.txt $(TOP_BUILD)/reports/final_ff.txt
top-eco: $(TOP_BUILD)/6_eco.odb
