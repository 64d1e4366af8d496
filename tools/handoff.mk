# HAND-OFF VIEWS
# laypnr writes each level's views from its final database, one corner a
# session. The partition's abstract and timing views come from the flow's
# own flow/scripts/part_views.tcl, the rest from handoff_views.tcl. Every
# session reads the partition's views from the hand-off folder, so the
# top's views rest on the partition's hand-off Liberty.

# $(1) level, $(2) script, $(3) session, $(4) step and corner variables
define handoff_session
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	@start=$$(date +%s); \
	$(4) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$(HANDOFF)/$(1) SDC=constraints/$(1).sdc \
	THREADS=$(HANDOFF_THREADS) PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB) PART_VIEWS=$(HANDOFF)/sfe_part \
	$(PNR) -exit flow/scripts/$(2) > $(HANDOFF)/logs/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/stage_times.txt
endef

# PARTITION
$(HANDOFF)/sfe_part/sfe_part.lef $(HANDOFF)/sfe_part/sfe_part_ss.lib &: $(HANDOFF)/sfe_part/inputs.sha256
	$(call handoff_session,sfe_part,part_views.tcl,sfe_part_views_ss,VIEWS_FROM=6_final CORNER=ss VIEW_TIMER_HOOK=tools/view_timer.tcl)

$(HANDOFF)/sfe_part/sfe_part_tt.lib $(HANDOFF)/sfe_part/sfe_part_ff.lib: $(HANDOFF)/sfe_part/sfe_part_%.lib: $(HANDOFF)/sfe_part/inputs.sha256
	$(call handoff_session,sfe_part,part_views.tcl,sfe_part_views_$*,VIEWS_FROM=6_final CORNER=$* VIEW_TIMER_HOOK=tools/view_timer.tcl)

$(HANDOFF)/sfe_part/sfe_part.v $(HANDOFF)/sfe_part/sfe_part_pg.v $(HANDOFF)/sfe_part/sfe_part.spef &: $(HANDOFF)/sfe_part/inputs.sha256
	$(call handoff_session,sfe_part,handoff_views.tcl,sfe_part_netlist,HANDOFF_STEP=netlist CORNER=ss)

$(HANDOFF)/sfe_part/sfe_part_func.sdc $(HANDOFF)/sfe_part/sfe_part_shift.sdc: $(HANDOFF)/sfe_part/sfe_part_%.sdc: $(HANDOFF)/sfe_part/sfe_part.spef
	$(call handoff_session,sfe_part,handoff_views.tcl,sfe_part_sdc_$*,HANDOFF_STEP=sdc MODE=$* CORNER=ss)

# TOP
$(HANDOFF)/sfe_top/sfe_top.v $(HANDOFF)/sfe_top/sfe_top_pg.v $(HANDOFF)/sfe_top/sfe_top.spef &: $(HANDOFF)/sfe_top/inputs.sha256 \
    $(HANDOFF)/sfe_part/sfe_part_ss.lib
	$(call handoff_session,sfe_top,handoff_views.tcl,sfe_top_netlist,HANDOFF_STEP=netlist CORNER=ss)

$(HANDOFF)/sfe_top/sfe_top.lef $(HANDOFF)/sfe_top/sfe_top_ss.lib &: $(HANDOFF)/sfe_top/sfe_top.spef $(HANDOFF)/sfe_part/sfe_part_ss.lib
	$(call handoff_session,sfe_top,handoff_views.tcl,sfe_top_views_ss,HANDOFF_STEP=views CORNER=ss)

$(HANDOFF)/sfe_top/sfe_top_tt.lib $(HANDOFF)/sfe_top/sfe_top_ff.lib: $(HANDOFF)/sfe_top/sfe_top_%.lib: $(HANDOFF)/sfe_top/sfe_top.spef \
    $(HANDOFF)/sfe_part/sfe_part_%.lib
	$(call handoff_session,sfe_top,handoff_views.tcl,sfe_top_views_$*,HANDOFF_STEP=views CORNER=$*)

$(HANDOFF)/sfe_top/sfe_top_func.sdc $(HANDOFF)/sfe_top/sfe_top_shift.sdc: $(HANDOFF)/sfe_top/sfe_top_%.sdc: $(HANDOFF)/sfe_top/sfe_top.spef \
    $(HANDOFF)/sfe_part/sfe_part_ss.lib $(HANDOFF)/sfe_part/sfe_part_ff.lib
	$(call handoff_session,sfe_top,handoff_views.tcl,sfe_top_sdc_$*,HANDOFF_STEP=sdc MODE=$* CORNER=ss)
