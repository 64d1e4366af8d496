# OpenSTA times the flat design: laypnr's timer removes no clock
# reconvergence pessimism on paths from ports whose delay counts from a
# register's clock pin, and read the pass-through inputs 10.5 ps short
# where sta and sign-off pass them (run 36).
TIMER := sta -no_splash

# FLAT TIMING SESSION
# One mode and one corner a session. The script writes result.txt into the
# folder and exits non-zero when it cannot finish or a check fails. A
# session takes about 25 minutes in sta beside other jobs, so one still
# running after an hour is stopped and counts as failed.
# $(1) mode, $(2) corner, $(3) folder, $(4) constraints, $(5) top's
# parasitics, $(6) partition's parasitics
define flat_timing_session
rm -rf $(3); \
mkdir -p $(3); \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_LEVEL=$(FLAT_LEVEL) TOP_SDC=$(4) TOP_SPEF=$(5) PART_SPEF=$(6) \
TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) PHY_LIB=$(PHY_LIB) FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
CLOCK_TREE=$(FLAT_CLOCK_TREE) THREADS=$(FLAT_THREADS) \
timeout 3600 $(TIMER) -exit checks/timing/flat.tcl > $(3)/session.log 2>&1
endef

# TOP WIRES FROM PLACEMENT
# $(1) placed DEF, $(2) partition LEF, $(3) parasitics written
define estimate_top_wires
mkdir -p $(dir $(3)); \
THREADS=$(FLAT_THREADS) TOP_DEF=$(1) PART_LEF=$(2) PHY_LEF=$(PHY_LEF) PHY_LIB=$(PHY_LIB) TOP_SPEF=$(3) \
laypnr -exit checks/timing/estimate_top.tcl > $(3:.spef=.log) 2>&1 || { tail -20 $(3:.spef=.log); exit 1; }
endef

# PORT BUDGET SESSION
# One level, mode and corner a session. The script writes result.txt into
# the folder and exits non-zero when it cannot finish.
# $(1) level (partition or top), $(2) mode, $(3) corner, $(4) folder,
# $(5) netlist, $(6) parasitics, $(7) constraints
define port_budget_session
rm -rf $(4); \
mkdir -p $(4); \
BUDGET_LEVEL=$(1) BUDGET_MODE=$(2) BUDGET_CORNER=$(3) BUDGET_OUT=$(4) NETLIST=$(5) SPEF=$(6) SDC=$(7) \
PHY_LIB=$(PHY_LIB) PART_LIB=$(BUDGET_PART_VIEWS)/sfe_part_$(3).lib FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
timeout 1800 $(TIMER) -threads $(BUDGET_THREADS) -exit flow/scripts/port_budgets.tcl > $(4)/session.log 2>&1
endef
