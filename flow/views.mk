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
