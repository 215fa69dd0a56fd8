# Scan, BIST and spare-cell maps of the final layout for the hand-off

LAYOUT_OUT ?= build/rsq
MAPS_NETLIST ?= $(LAYOUT_OUT)/final.v
MAPS_DEF ?= $(LAYOUT_OUT)/final.def
MAPS_CHAIN_MAP ?= $(LAYOUT_OUT)/reports/scan_chains.map
MAPS_CHAIN_REPORT ?= $(LAYOUT_OUT)/reports/scan_chains.txt
MAPS_LEFS ?= $(CELL_LEFS) $(MACRO_LEFS)
HANDOFF := $(LAYOUT_OUT)/handoff
HANDOFF_MAPS := $(HANDOFF)/scan_chains.csv $(HANDOFF)/scan_flops.csv $(HANDOFF)/bist_map.csv $(HANDOFF)/spare_cells.csv

SCAN_MAP_INPUTS := scripts/scan_map.py scripts/layout_reader.py scripts/check_scan_chains.py \
    $(MAPS_NETLIST) $(MAPS_DEF) $(MAPS_CHAIN_MAP) $(MAPS_CHAIN_REPORT)
BIST_MAP_INPUTS := scripts/bist_map.py scripts/layout_reader.py $(MAPS_NETLIST) $(MAPS_DEF)
SCAN_MAP = scripts/scan_map.py --netlist $(MAPS_NETLIST) --def $(MAPS_DEF) --map $(MAPS_CHAIN_MAP) \
    --report $(MAPS_CHAIN_REPORT) --lef $(MAPS_LEFS)
BIST_MAP = scripts/bist_map.py --netlist $(MAPS_NETLIST) --def $(MAPS_DEF) --lef $(MAPS_LEFS)
SPARE_MAP_INPUTS := scripts/spare_map.py scripts/layout_reader.py $(MAPS_NETLIST) $(MAPS_DEF)
SPARE_MAP = scripts/spare_map.py --netlist $(MAPS_NETLIST) --def $(MAPS_DEF) --lef $(MAPS_LEFS)

.PHONY: maps doc-maps

maps: $(HANDOFF_MAPS)

$(HANDOFF)/scan_chains.csv $(HANDOFF)/scan_flops.csv &: $(SCAN_MAP_INPUTS)
	@mkdir -p $(HANDOFF)
	$(SCAN_MAP) --chains-csv $(HANDOFF)/scan_chains.csv --flops-csv $(HANDOFF)/scan_flops.csv

$(HANDOFF)/bist_map.csv: $(BIST_MAP_INPUTS)
	@mkdir -p $(HANDOFF)
	$(BIST_MAP) --csv $@

$(HANDOFF)/spare_cells.csv: $(SPARE_MAP_INPUTS)
	@mkdir -p $(HANDOFF)
	$(SPARE_MAP) --csv $@

# The tables in doc/ name the commit that the layout was built from, which
# the build folder does not record, so it must be given.
doc-maps: $(SCAN_MAP_INPUTS) $(BIST_MAP_INPUTS)
	@if [ -z "$(LAYOUT_COMMIT)" ]; then \
	    echo "doc-maps: give the commit of the layout, as in 'make doc-maps LAYOUT_COMMIT=5dbd4a8'"; exit 1; \
	fi
	$(SCAN_MAP) --doc doc/scan_chains.rst --commit $(LAYOUT_COMMIT)
	$(BIST_MAP) --doc doc/bist_map.rst --commit $(LAYOUT_COMMIT)
