# Layout stages up to placement, included by the top Makefile

ifndef PNR
include tools/tools.mk
endif
THREADS ?= 4

LAYOUT_OUT ?= build/rsq
LAYOUT_NETLIST ?= $(LAYOUT_OUT)/1_synth/rsq_top.v
LAYOUT_SDC ?= $(LAYOUT_OUT)/1_synth/rsq.sdc
LAYOUT_ENV = LAYOUT_OUT=$(LAYOUT_OUT) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) THREADS=$(THREADS)
LAYOUT_LOGS = $(LAYOUT_OUT)/logs
LAYOUT_TIMES = $(LAYOUT_OUT)/reports/stage_times.txt
PICTURE = doc/layout.png

.PHONY: floorplan scan pdn place picture check-floorplan layout-force

floorplan: $(LAYOUT_OUT)/2_floorplan.odb
scan: $(LAYOUT_OUT)/3_scan.odb
pdn: $(LAYOUT_OUT)/4_pdn.odb
place: $(LAYOUT_OUT)/5_place.odb
picture: $(PICTURE)

# Each stage hangs on a .sum file holding the hash of its inputs' content.
# The file is rewritten only when the hash changes, so a stage is redone
# when an input's content changes and not when only its date does.
define layout_sum
	@mkdir -p $(@D)
	@sum=$$(cat $(filter-out layout-force,$^) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

# Run one stage script, logging it and its wall time
define layout_stage
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_OUT)/reports
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_LOGS)/$(1).log flow/$(2) > /dev/null || { tail -20 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_TIMES); \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

$(LAYOUT_OUT)/2_floorplan.sum: flow/common.tcl flow/floorplan.tcl $(LAYOUT_NETLIST) layout-force
	$(layout_sum)
$(LAYOUT_OUT)/2_floorplan.odb $(LAYOUT_OUT)/2_floorplan.def &: $(LAYOUT_OUT)/2_floorplan.sum
	$(call layout_stage,2_floorplan,floorplan.tcl)

$(LAYOUT_OUT)/3_scan.sum: flow/common.tcl flow/scan_swap.tcl $(LAYOUT_OUT)/2_floorplan.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/3_scan.odb $(LAYOUT_OUT)/3_scan.def &: $(LAYOUT_OUT)/3_scan.sum
	$(call layout_stage,3_scan,scan_swap.tcl)

$(LAYOUT_OUT)/4_pdn.sum: flow/common.tcl flow/pdn.tcl $(LAYOUT_OUT)/3_scan.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/4_pdn.odb $(LAYOUT_OUT)/4_pdn.def &: $(LAYOUT_OUT)/4_pdn.sum
	$(call layout_stage,4_pdn,pdn.tcl)

$(LAYOUT_OUT)/5_place.sum: flow/common.tcl flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SDC) \
		$(wildcard constraints/*.sdc) $(LAYOUT_OUT)/4_pdn.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/5_place.odb $(LAYOUT_OUT)/5_place.def &: $(LAYOUT_OUT)/5_place.sum
	$(call layout_stage,5_place,place.tcl)

# The picture is committed for the README, so it is drawn only on request
$(PICTURE): flow/picture.tcl $(LAYOUT_OUT)/5_place.def
	@mkdir -p $(LAYOUT_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_OUT)/5_place.def PICTURE_PNG=$@ $(LAYOUT_ENV) \
		$(OPENROAD) -log $(LAYOUT_LOGS)/picture.log flow/picture.tcl > /dev/null

check-floorplan: $(LAYOUT_OUT)/2_floorplan.def $(LAYOUT_OUT)/5_place.def
	python3 scripts/check_floorplan.py --settings flow/common.tcl \
		--floorplan $(LAYOUT_OUT)/2_floorplan.def --placed $(LAYOUT_OUT)/5_place.def

layout-force:
