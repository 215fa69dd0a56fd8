# Project checks of the targets that sign-off does not measure

BUILD ?= build/rsq
THREADS ?= 4
export THREADS

# The last layout stage with a netlist, and the chain map that placement writes
CHECKS_NETLIST ?= $(BUILD)/5_place.v
CHECKS_CHAIN_MAP ?= $(BUILD)/reports/scan_chains.map

.PHONY: checks check-xstate check-vt check-scan

$(CHECKS_CHAIN_MAP): $(BUILD)/5_place.odb ;

# Each check runs even when one before it failed
checks:
	@failed=0; \
	for check in check-xstate check-vt check-scan; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "3 checks, $$failed failed"; \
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
