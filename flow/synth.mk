# Synthesis and equivalence

SYNTH_DIR := $(BUILD)/1_synth
SYNTH_NETLIST := $(SYNTH_DIR)/rsq_top.v
SYNTH_FLOW_SDC := $(SYNTH_DIR)/rsq.sdc

# Kept out: flops without a scan twin, falling-edge flops, the scan flops
# themselves (the layout swaps them in after the floorplan) and the cells
# that the kit's own flow bars.
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* DFFLQN* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS := 8
SYNTH_PARAMS ?=
SYNTH_SETTINGS = $(TOP) $(SYNTH_PARAMS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS) \
    $(notdir $(LIBS_SLOW)) $(SYNTH_RUN) $(shell $(SYNTH_VERSION_CMD) 2>/dev/null)

$(eval $(call stamp_rule,synth,$(RTL) $(CONSTRAINTS) $(SYNTH_INPUTS) flow/synth.mk,$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST) $(SYNTH_FLOW_SDC) &: $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL)' SYNTH_PARAMS='$(SYNTH_PARAMS)' SYNTH_LIBS='$(LIBS_SLOW)' \
	SYNTH_SDC=constraints/rsq_flow.sdc SYNTH_OUT='$(SYNTH_DIR)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_CLOCK_GATE_MIN_BITS='$(SYNTH_CLOCK_GATE_MIN_BITS)' \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp constraints/rsq_flow.sdc $(SYNTH_FLOW_SDC)
	cat $(SYNTH_DIR)/results.txt

synth: $(SYNTH_NETLIST) $(SYNTH_FLOW_SDC)

# Equivalence of a netlist with the RTL
EQUIV := $(BUILD)/equivalence
EQUIV_INPUTS := $(EQUIV_FILES) $(RTL)

$(EQUIV)/synth/passed: $(SYNTH_NETLIST) $(EQUIV_INPUTS)
	$(call EQUIV_RUN,$(SYNTH_NETLIST),$(EQUIV)/synth,$(SYNTH_DIR)/hints)

# The placed netlist, with its scan chains stitched
$(BUILD)/5_place.v: $(BUILD)/5_place.odb
	mkdir -p $(EQUIV)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(EQUIV)/write_place_netlist.tcl
	$(PNR) -log $(EQUIV)/write_place_netlist.log $(EQUIV)/write_place_netlist.tcl

$(EQUIV)/place/passed: $(BUILD)/5_place.v $(SYNTH_NETLIST) $(EQUIV_INPUTS)
	$(call EQUIV_RUN,$(BUILD)/5_place.v,$(EQUIV)/place,$(SYNTH_DIR)/hints)

# The routed netlist, with its clock trees and repair buffers
$(BUILD)/8_route.v: $(BUILD)/8_route.odb
	mkdir -p $(EQUIV)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(EQUIV)/write_route_netlist.tcl
	$(PNR) -log $(EQUIV)/write_route_netlist.log $(EQUIV)/write_route_netlist.tcl

$(EQUIV)/route/passed: $(BUILD)/8_route.v $(SYNTH_NETLIST) $(EQUIV_INPUTS)
	$(call EQUIV_RUN,$(BUILD)/8_route.v,$(EQUIV)/route,$(SYNTH_DIR)/hints)

.PHONY: equivalence-synth equivalence-place equivalence-route
equivalence-synth: $(EQUIV)/synth/passed
equivalence-place: $(EQUIV)/place/passed
equivalence-route: $(EQUIV)/route/passed

# The last netlist that the flow makes
ifneq ($(wildcard flow/route.tcl),)
equivalence: equivalence-route
else ifneq ($(wildcard flow/layout.mk),)
equivalence: equivalence-place
else
equivalence: equivalence-synth
endif
