# Project checks of the targets that sign-off does not measure

BUILD ?= build/rsq
THREADS ?= 4
export THREADS

# The last layout stage with a netlist, the chain map and summary that
# placement writes, and the floorplan and last layout DEF files
CHECKS_NETLIST ?= $(BUILD)/5_place.v
CHECKS_CHAIN_MAP ?= $(BUILD)/reports/scan_chains.map
CHECKS_CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt
CHECKS_FLOORPLAN_DEF ?= $(BUILD)/2_floorplan.def
CHECKS_DEF ?= $(BUILD)/5_place.def
CHECKS_LEFS ?= $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The hand-off views, their SDC files and the netlist whose ports they must
# carry. VIEWS_LIB_CORNER and VIEWS_SDC_CORNER name one corner's files.
VIEWS_DIR ?= $(BUILD)/handoff
VIEWS_LEF ?= $(VIEWS_DIR)/rsq_top.lef
VIEWS_NETLIST ?= $(BUILD)/final.v
VIEWS_CORNERS ?= slow typical fast
VIEWS_WORK ?= $(BUILD)/checks/views
VIEWS_REPORT ?= $(BUILD)/reports/views_readback.txt
views_lib = $(or $(VIEWS_LIB_$(1)),$(VIEWS_DIR)/rsq_top_$(1).lib)
views_sdc = $(or $(VIEWS_SDC_$(1)),$(VIEWS_DIR)/rsq_top_func_$(1).sdc)

CHECKS := check-xstate check-vt check-scan check-chains check-utilization check-floorplan check-views check-maps

.PHONY: checks checks-selftest check-xstate check-vt check-scan check-chains check-utilization check-views check-maps

$(CHECKS_CHAIN_MAP) $(CHECKS_CHAIN_REPORT): $(BUILD)/5_place.odb ;

# Each check runs even when one before it failed
checks:
	@failed=0; \
	for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "$(words $(CHECKS)) checks, $$failed failed"; \
	test $$failed -eq 0

check-xstate: $(CHECKS_NETLIST)
	@status=0; \
	echo "== RTL"; scripts/check_xstate.sh || status=1; \
	echo "== $<"; scripts/check_xstate.sh $< || status=1; \
	exit $$status

check-vt: $(CHECKS_NETLIST)
	scripts/check_vt.py $<

check-scan: $(CHECKS_NETLIST) $(CHECKS_CHAIN_MAP)
	scripts/scan_shift_sim.sh $(CHECKS_NETLIST) $(CHECKS_CHAIN_MAP)

check-chains: $(CHECKS_CHAIN_MAP) $(CHECKS_CHAIN_REPORT)
	scripts/check_scan_chains.py $(CHECKS_CHAIN_MAP) $(CHECKS_CHAIN_REPORT)

check-utilization: $(CHECKS_FLOORPLAN_DEF) $(CHECKS_DEF)
	@status=0; \
	scripts/check_utilization.py --start $(CHECKS_FLOORPLAN_DEF) $(CHECKS_LEFS) || status=1; \
	scripts/check_utilization.py $(CHECKS_DEF) $(CHECKS_LEFS) || status=1; \
	exit $$status

# One run of the layout tool a corner, since with several corners loaded the
# fast corner would take the slow one's delays; then the table of all of them
check-views:
	@rm -rf $(VIEWS_WORK)
	@mkdir -p $(VIEWS_WORK)
	@status=0; \
	$(foreach corner,$(VIEWS_CORNERS),\
	VIEWS_CORNER=$(corner) VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIB=$(call views_lib,$(corner)) \
	    VIEWS_SDC=$(call views_sdc,$(corner)) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_WORK=$(VIEWS_WORK) \
	    $(PNR) -log $(VIEWS_WORK)/$(corner).log scripts/check_views.tcl > /dev/null || status=1;) \
	VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_WORK=$(VIEWS_WORK) VIEWS_REPORT=$(VIEWS_REPORT) \
	    $(PNR) -log $(VIEWS_WORK)/table.log scripts/check_views.tcl 2> /dev/null | grep -v '^generated-by:' || status=1; \
	exit $$status

# Every check on inputs made bad on purpose, each of which it must fail
checks-selftest: $(CHECKS_NETLIST) $(CHECKS_CHAIN_MAP) $(CHECKS_CHAIN_REPORT) $(CHECKS_FLOORPLAN_DEF) $(CHECKS_DEF)
	VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIB=$(call views_lib,slow) VIEWS_SDC=$(call views_sdc,slow) \
	scripts/selftest.sh $(CHECKS_NETLIST) $(CHECKS_CHAIN_MAP) $(CHECKS_CHAIN_REPORT) \
	    $(CHECKS_FLOORPLAN_DEF) $(CHECKS_DEF) $(CHECKS_LEFS)

# Scan chains, BIST controllers and spare cells traced in the final netlist,
# held to the placement map, the register map and the spare clusters
check-maps: $(SCAN_MAP_INPUTS) $(BIST_MAP_INPUTS) $(SPARE_MAP_INPUTS)
	@mkdir -p $(BUILD)/checks/maps
	@status=0; \
	$(SCAN_MAP) --chains-csv $(BUILD)/checks/maps/scan_chains.csv --flops-csv $(BUILD)/checks/maps/scan_flops.csv || status=1; \
	$(BIST_MAP) --csv $(BUILD)/checks/maps/bist_map.csv || status=1; \
	$(SPARE_MAP) --csv $(BUILD)/checks/maps/spare_cells.csv || status=1; \
	exit $$status
