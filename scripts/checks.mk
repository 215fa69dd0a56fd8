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

CHECKS := check-xstate check-vt check-scan check-chains check-utilization check-floorplan

.PHONY: checks checks-selftest check-xstate check-vt check-scan check-chains check-utilization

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

# Every check on inputs made bad on purpose, each of which it must fail
checks-selftest: $(CHECKS_NETLIST) $(CHECKS_CHAIN_MAP) $(CHECKS_CHAIN_REPORT) $(CHECKS_FLOORPLAN_DEF) $(CHECKS_DEF)
	scripts/selftest.sh $(CHECKS_NETLIST) $(CHECKS_CHAIN_MAP) $(CHECKS_CHAIN_REPORT) \
	    $(CHECKS_FLOORPLAN_DEF) $(CHECKS_DEF) $(CHECKS_LEFS)
