# Hand-off views of the final layout: a Liberty model for each corner, each
# written in a session of its own, and the LEF abstract with the slow one.

VIEW_CORNERS := slow typical fast
VIEW_FILES := $(VIEW_CORNERS:%=$(LAYOUT_OUT)/views/rsq_top_%.lib) $(LAYOUT_OUT)/views/rsq_top.lef

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_FILES) &: flow/common.tcl flow/views.tcl $(wildcard constraints/*.sdc) \
		$(LAYOUT_OUT)/final.odb $(LAYOUT_OUT)/final.spef
	@mkdir -p $(LAYOUT_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(LAYOUT_ENV) $(PNR) -log $(LAYOUT_LOGS)/views_$$corner.log flow/views.tcl > /dev/null \
	        || { tail -20 $(LAYOUT_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@ls $(VIEW_FILES)

# Hand-off folder for the chip
HANDOFF := $(LAYOUT_OUT)/handoff
HANDOFF_MODES := func mbist shift

# Constraints of each mode at each corner, with the port budgets as numbers
# from the clocks' mean arrival there, one session each
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF)/$(TOP)_$(mode)_%.sdc))
HANDOFF_SDC_INPUTS := flow/common.tcl flow/handoff_sdc.tcl $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl \
    $(LAYOUT_OUT)/final.odb $(LAYOUT_OUT)/final.spef
$(eval $(call stamp_rule,handoff_sdc,$(HANDOFF_SDC_INPUTS),$(HANDOFF_MODES) $(VIEW_CORNERS)))

$(HANDOFF_SDC) $(HANDOFF)/clock_arrival.csv &: $(STAMPS)/handoff_sdc
	@mkdir -p $(LAYOUT_LOGS) $(HANDOFF)
	@echo "mode,corner,clock,mean_arrival_ps,registers,min_arrival_ps,max_arrival_ps" > $(HANDOFF)/clock_arrival.csv.new
	@for mode in $(HANDOFF_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(LAYOUT_ENV) \
	            $(PNR) -log $(LAYOUT_LOGS)/handoff_sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl > /dev/null \
	            || { tail -20 $(LAYOUT_LOGS)/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	        cat $(LAYOUT_OUT)/views/clock_arrival_$${mode}_$$corner.csv >> $(HANDOFF)/clock_arrival.csv.new; \
	    done; \
	done
	@mv $(HANDOFF)/clock_arrival.csv.new $(HANDOFF)/clock_arrival.csv
