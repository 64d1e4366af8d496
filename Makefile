SHELL := /bin/bash
.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:
.PHONY: flow FORCE

BUILD := build
PART_BUILD := $(BUILD)/sfe_part
TOP_BUILD := $(BUILD)/sfe_top
HANDOFF := $(BUILD)/handoff

RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES := $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))

# Left empty, the partition keeps the RTL's own LANES.
LANES ?=

SYNTH_THREADS := 4
PNR_THREADS := 8

PART_SDC := $(firstword $(wildcard constraints/sfe_part.sdc) $(PART_BUILD)/clock_only.sdc)
TOP_SDC := $(firstword $(wildcard constraints/sfe_top.sdc) $(TOP_BUILD)/clock_only.sdc)

PHY_LEF := views/ddr5_phy.lef
PHY_LIB := views/ddr5_phy_ss.lib
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
# The top is built and signed off with the committed partition abstract.
# make part-abstract copies in the views just written from the routed
# partition, and the top's sign-off compares the two.
PART_VIEWS := views
PART_VIEWS_BUILT := $(PART_BUILD)/views
PART_CHAINS := $(PART_BUILD)/reports/scan_chains.txt

FLOW_CONFIG := flow/config/asap7.tcl flow/scripts/load.tcl

# Rewrites the stamp $@ only when the files $(1) or the words $(2) change, so
# a stage reruns when its inputs change in content, not in date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Clock-only constraints stand in until the timing constraints exist.
$(PART_BUILD)/clock_only.sdc:
	@mkdir -p $(@D)
	@echo 'create_clock -name clk_core -period 714 [get_ports clk]' > $@
	@echo 'set_clock_uncertainty -setup 21 [all_clocks]' >> $@
	@echo 'set_clock_uncertainty -hold 8 [all_clocks]' >> $@

$(TOP_BUILD)/clock_only.sdc:
	@mkdir -p $(@D)
	@echo 'create_clock -name ck_ref -period 357 [get_ports ck_ref]' > $@
	@echo 'create_generated_clock -name clk_core -source [get_ports ck_ref] -divide_by 2 [get_pins u_phy/clk_core]' >> $@
	@echo 'create_clock -name pclk -period 5000 [get_ports pclk]' >> $@
	@echo 'set_clock_uncertainty -setup 21 [all_clocks]' >> $@
	@echo 'set_clock_uncertainty -hold 8 [all_clocks]' >> $@

flow: part-place top-place

# CHECKS AND PICTURES
LAYOUT_VIEWS := PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB) PART_VIEWS=$(PART_VIEWS) PART_CHAINS=$(PART_CHAINS)

.PHONY: check-floorplan pictures early-part early-top part-abstract
part-abstract: part-views
	cp $(addprefix $(PART_VIEWS_BUILT)/,sfe_part.lef sfe_part_ss.lib sfe_part_tt.lib sfe_part_ff.lib) $(PART_VIEWS)/

check-floorplan:
	@status=0; \
	for level in sfe_part sfe_top; do \
	  DESIGN=$$level CHECK_DEF=$(BUILD)/$$level/4_place.def $(LAYOUT_VIEWS) openroad -exit flow/check_floorplan.tcl \
	    > $(BUILD)/$$level/check_floorplan.log 2>&1 || status=1; \
	  grep -E '^(FAIL|check_floorplan)' $(BUILD)/$$level/check_floorplan.log || { echo "$$level: no verdict"; status=1; }; \
	done; \
	exit $$status

PICTURE_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(PHY_LEF) $(PART_VIEWS)/sfe_part.lef

runs/%_place.png: $(BUILD)/%/4_place.odb flow/scripts/picture.py
	python3 flow/scripts/picture.py $(BUILD)/$*/4_place.def $@ 480 $(PICTURE_LEFS)

pictures: runs/sfe_part_place.png runs/sfe_top_place.png runs/sfe_top_clock.png

runs/sfe_top_clock.png: $(BUILD)/sfe_top/6_final.odb flow/scripts/clock_picture.py
	python3 flow/scripts/clock_picture.py $(BUILD)/sfe_top/6_final.def $@ 480 $(PHY_LEF) $(PART_VIEWS)/sfe_part.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

early-part: $(PART_BUILD)/4_place.odb
	signoff run signoff/sfe_part.toml --early $(PART_BUILD)/4_place.def

early-top: $(TOP_BUILD)/4_place.odb
	signoff run signoff/sfe_top.toml --early $(TOP_BUILD)/4_place.def

# GDS
# KLayout streams the final DEF with the platform's layer map and puts the
# cells' own GDS under their instances. The SRAM has no layout and stays an
# empty cell.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PART_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PART_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_BUILD)/6_final.gds: $(PART_BUILD)/6_final.odb flow/scripts/def2gds.py
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/scripts/def2gds.py --def $(PART_BUILD)/6_final.def --top sfe_part \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs "$(PART_GDS_LEFS)" --gds "$(PART_CELL_GDS)" \
	  --black-boxes fakeram_256x128 --out $@ > $(PART_BUILD)/gds.log 2>&1 || { tail -20 $(PART_BUILD)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(PART_BUILD)/stage_times.txt

# The top takes the partition's GDS under its four instances. The PHY is a
# black box like the SRAM.
TOP_GDS_LEFS := $(PART_GDS_LEFS) $(PHY_LEF) $(PART_VIEWS)/sfe_part.lef

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(PART_BUILD)/6_final.gds flow/scripts/def2gds.py
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/scripts/def2gds.py --def $(TOP_BUILD)/6_final.def --top sfe_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs "$(TOP_GDS_LEFS)" --gds "$(PART_CELL_GDS) $(PART_BUILD)/6_final.gds" \
	  --black-boxes "fakeram_256x128 ddr5_phy" --blocks sfe_part --out $@ > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/stage_times.txt

runs/%_route.png: $(BUILD)/%/6_final.gds flow/scripts/layout_picture.py
	$(PYTHON_EXE) flow/scripts/layout_picture.py $< $@ 480

include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)
