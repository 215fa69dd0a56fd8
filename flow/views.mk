# Hand-off views of the final layout: a Liberty model for each corner, each
# written in a session of its own, and the LEF abstract with the slow one.

VIEW_CORNERS := slow typical fast
VIEW_FILES := $(VIEW_CORNERS:%=$(LAYOUT_OUT)/views/rsq_top_%.lib) $(LAYOUT_OUT)/views/rsq_top.lef

.PHONY: views handoff
views: $(VIEW_FILES)

$(LAYOUT_OUT)/views.sum: $(LAYOUT_COMMON) flow/views.tcl $(sort $(wildcard constraints/*.sdc)) \
		$(LAYOUT_OUT)/final.odb $(LAYOUT_OUT)/final.spef layout-force
	$(layout_sum)
$(VIEW_FILES) &: $(LAYOUT_OUT)/views.sum
	@mkdir -p $(LAYOUT_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(LAYOUT_ENV) $(PNR) -log $(LAYOUT_LOGS)/views_$$corner.log flow/views.tcl > /dev/null \
	        || { tail -20 $(LAYOUT_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@ls $(VIEW_FILES)

# Hand-off folder for the chip
HANDOFF := $(LAYOUT_OUT)/handoff
HANDOFF_MODES := func mbist shift
PYTHON_EXE ?= python3

# The scan and BIST maps come from their own fragment
ifeq ($(filter scripts/maps.mk,$(MAKEFILE_LIST)),)
-include scripts/maps.mk
endif

# Constraints of each mode at each corner, with the port budgets as numbers
# from the clocks' mean arrival there, one session each
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(HANDOFF)/$(TOP)_$(mode)_%.sdc))

$(LAYOUT_OUT)/handoff_sdc.sum: $(LAYOUT_COMMON) flow/handoff_sdc.tcl $(sort $(wildcard constraints/*.sdc)) \
		/opt/signoff/sdc.tcl $(LAYOUT_OUT)/final.odb $(LAYOUT_OUT)/final.spef layout-force
	$(layout_sum)
$(HANDOFF_SDC) $(HANDOFF)/clock_arrival.csv &: $(LAYOUT_OUT)/handoff_sdc.sum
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

# What the GDS holds where each SRAM goes
$(LAYOUT_OUT)/sram_gds.sum: flow/sram_gds.py $(LAYOUT_OUT)/final.gds layout-force
	$(layout_sum)
$(HANDOFF)/sram_gds.txt: $(LAYOUT_OUT)/sram_gds.sum
	@mkdir -p $(HANDOFF)
	$(PYTHON_EXE) flow/sram_gds.py --gds $(LAYOUT_OUT)/final.gds --platform $(PLATFORM_DIR) --top $(TOP) \
	    --macros $(MACROS) --out $@

# Copies of the final layout and views under the hand-off names. A copy is
# rewritten only when its content changes, so that its date stays put.
HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(TOP),.gds .v .spef .lef $(VIEW_CORNERS:%=_%.lib))
$(HANDOFF)/$(TOP).gds: $(LAYOUT_OUT)/final.gds
$(HANDOFF)/$(TOP).v: $(LAYOUT_OUT)/final.v
# One set of extraction rules serves both the slow and the fast corner, so
# one SPEF does.
$(HANDOFF)/$(TOP).spef: $(LAYOUT_OUT)/final.spef
$(HANDOFF)/$(TOP).lef: $(LAYOUT_OUT)/views/rsq_top.lef
$(foreach corner,$(VIEW_CORNERS),$(eval $(HANDOFF)/$(TOP)_$(corner).lib: $(LAYOUT_OUT)/views/rsq_top_$(corner).lib))
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_SDC) $(HANDOFF)/clock_arrival.csv $(HANDOFF)/sram_gds.txt $(HANDOFF_MAPS)

# The manifest names the commit that the folder was built from
handoff: $(HANDOFF_FILES)
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes')"; \
	    for file in $(sort $(HANDOFF_FILES)); do \
	        echo "$$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $${file#$(HANDOFF)/}"; \
	    done; } > $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST
