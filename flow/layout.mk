# Layout stages, included by the top Makefile

ifndef PNR
include tools/tools.mk
endif
THREADS ?= 4
ROUTE_THREADS ?= 6

LAYOUT_OUT ?= build/rsq
LAYOUT_NETLIST ?= $(LAYOUT_OUT)/1_synth/rsq_top.v
LAYOUT_SDC ?= $(LAYOUT_OUT)/1_synth/rsq.sdc
LAYOUT_ENV = LAYOUT_OUT=$(LAYOUT_OUT) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) THREADS=$(THREADS) \
    LAYOUT_HOOKS=$(LAYOUT_HOOKS)
LAYOUT_LOGS = $(LAYOUT_OUT)/logs
# The shared settings, and the tool's own options for every stage, if any
LAYOUT_COMMON = flow/common.tcl $(wildcard $(LAYOUT_HOOKS)/common.tcl)
LAYOUT_TIMES = $(LAYOUT_OUT)/reports/stage_times.txt
PICTURE = doc/layout.png
FINAL_FILES = $(addprefix $(LAYOUT_OUT)/final.,odb def v spef gds)

.PHONY: floorplan scan pdn place cts groute route fill eco final picture floorplan-picture check-floorplan clock-report place-seed layout-force

floorplan: $(LAYOUT_OUT)/2_floorplan.odb
scan: $(LAYOUT_OUT)/3_scan.odb
pdn: $(LAYOUT_OUT)/4_pdn.odb
place: $(LAYOUT_OUT)/5_place.odb
cts: $(LAYOUT_OUT)/6_cts.odb $(LAYOUT_OUT)/reports/6_cts_slack.txt
groute: $(LAYOUT_OUT)/7_groute.odb $(LAYOUT_OUT)/reports/7_groute_slack.txt
route: $(LAYOUT_OUT)/8_route.odb $(LAYOUT_OUT)/reports/8_route_slack.txt
fill: $(LAYOUT_OUT)/9_fill.odb
eco: $(LAYOUT_OUT)/10_eco.odb $(LAYOUT_OUT)/reports/10_eco_slack.txt
final: $(FINAL_FILES)
picture: $(PICTURE)

# Each stage hangs on a .sum file holding the hash of its inputs' content.
# The file is rewritten only when the hash changes, so a stage is redone
# when an input's content changes and not when only its date does.
define layout_sum
	@mkdir -p $(@D)
	@sum=$$(cat $(filter-out layout-force,$^) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

# Run one stage script, logging it and its wall time; a third argument
# gives the stage another thread count
define layout_stage
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_OUT)/reports
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(if $(3),THREADS=$(3)) $(PNR) -log $(LAYOUT_LOGS)/$(1).log flow/$(2) > /dev/null \
	    || { tail -20 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_TIMES); \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

$(LAYOUT_OUT)/2_floorplan.sum: $(LAYOUT_COMMON) flow/floorplan.tcl flow/spares.tcl $(LAYOUT_NETLIST) layout-force
	$(layout_sum)
$(LAYOUT_OUT)/2_floorplan.odb $(LAYOUT_OUT)/2_floorplan.def &: $(LAYOUT_OUT)/2_floorplan.sum
	$(call layout_stage,2_floorplan,floorplan.tcl)

$(LAYOUT_OUT)/3_scan.sum: $(LAYOUT_COMMON) flow/scan_swap.tcl $(LAYOUT_OUT)/2_floorplan.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/3_scan.odb $(LAYOUT_OUT)/3_scan.def &: $(LAYOUT_OUT)/3_scan.sum
	$(call layout_stage,3_scan,scan_swap.tcl)

$(LAYOUT_OUT)/4_pdn.sum: $(LAYOUT_COMMON) flow/pdn.tcl $(LAYOUT_OUT)/3_scan.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/4_pdn.odb $(LAYOUT_OUT)/4_pdn.def &: $(LAYOUT_OUT)/4_pdn.sum
	$(call layout_stage,4_pdn,pdn.tcl)

$(LAYOUT_OUT)/5_place.sum: $(LAYOUT_COMMON) flow/place.tcl flow/place_seed.txt flow/scan_stitch.tcl $(LAYOUT_SDC) \
		$(wildcard constraints/*.sdc) $(LAYOUT_OUT)/4_pdn.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/5_place.odb $(LAYOUT_OUT)/5_place.def &: $(LAYOUT_OUT)/5_place.sum
	$(call layout_stage,5_place,place.tcl)

$(LAYOUT_OUT)/6_cts.sum: $(LAYOUT_COMMON) flow/cts.tcl $(wildcard $(LAYOUT_HOOKS)/cts.tcl $(LAYOUT_HOOKS)/estimates.tcl) $(LAYOUT_SDC) \
		$(wildcard constraints/*.sdc) $(LAYOUT_OUT)/5_place.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/6_cts.odb $(LAYOUT_OUT)/6_cts.def &: $(LAYOUT_OUT)/6_cts.sum
	$(call layout_stage,6_cts,cts.tcl)

$(LAYOUT_OUT)/7_groute.sum: $(LAYOUT_COMMON) flow/groute.tcl $(LAYOUT_OUT)/6_cts.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/7_groute.odb: $(LAYOUT_OUT)/7_groute.sum
	$(call layout_stage,7_groute,groute.tcl)

# Detailed routing runs on its own thread count
$(LAYOUT_OUT)/8_route.sum: $(LAYOUT_COMMON) flow/route.tcl flow/droute.tcl $(LAYOUT_OUT)/7_groute.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/8_route.odb $(LAYOUT_OUT)/8_route.def $(LAYOUT_OUT)/8_route.spef &: $(LAYOUT_OUT)/8_route.sum
	$(call layout_stage,8_route,route.tcl,$(ROUTE_THREADS))

$(LAYOUT_OUT)/9_fill.sum: $(LAYOUT_COMMON) flow/fill.tcl $(LAYOUT_OUT)/8_route.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/9_fill.odb $(LAYOUT_OUT)/9_fill.def &: $(LAYOUT_OUT)/9_fill.sum
	$(call layout_stage,9_fill,fill.tcl)

$(LAYOUT_OUT)/10_eco.sum: $(LAYOUT_COMMON) flow/eco.tcl flow/droute.tcl signoff/pending $(wildcard $(LAYOUT_HOOKS)/eco*.tcl) $(wildcard constraints/*.sdc) \
		$(LAYOUT_OUT)/9_fill.odb layout-force
	$(layout_sum)
$(LAYOUT_OUT)/10_eco.odb $(LAYOUT_OUT)/10_eco.def $(LAYOUT_OUT)/10_eco.spef &: $(LAYOUT_OUT)/10_eco.sum
	$(call layout_stage,10_eco,eco.tcl,$(ROUTE_THREADS))

# Slack of a stage in every mode, one session each, since the modes differ
# in more than case analysis
$(LAYOUT_OUT)/reports/%_slack.txt: $(LAYOUT_OUT)/%.odb flow/mode_timing.tcl $(wildcard constraints/*.sdc)
	@rm -f $@
	@for mode in func mbist shift; do \
	    TIMING_STAGE=$* TIMING_MODE=$$mode $(LAYOUT_ENV) $(PNR) -log $(LAYOUT_LOGS)/$*_$$mode.log flow/mode_timing.tcl > /dev/null \
	        || { tail -20 $(LAYOUT_LOGS)/$*_$$mode.log; exit 1; }; \
	done
	@cat $@

# Clock skew and insertion delay at the tree stage and once routed, with
# the two compared group by group
CLOCK_STAGES ?= 6_cts 8_route
clock-report: $(foreach stage,$(CLOCK_STAGES),$(LAYOUT_OUT)/$(stage).odb)
	@mkdir -p $(LAYOUT_LOGS)
	@for stage in $(CLOCK_STAGES); do \
	    CLOCK_STAGE=$$stage $(LAYOUT_ENV) $(PNR) -log $(LAYOUT_LOGS)/clock_report_$$stage.log flow/clock_report.tcl > /dev/null \
	        || { tail -20 $(LAYOUT_LOGS)/clock_report_$$stage.log; exit 1; }; \
	    cat $(LAYOUT_OUT)/reports/clock_$$stage.txt; \
	done
	@cat $(LAYOUT_OUT)/reports/clock_groups.txt

# Hand-off views of the last stage
$(FINAL_FILES) &: $(LAYOUT_COMMON) flow/final.tcl flow/gds_merge.py $(LAYOUT_OUT)/10_eco.odb
	$(call layout_stage,final,final.tcl)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd in_def=$(LAYOUT_OUT)/final.def -rd out_gds=$(LAYOUT_OUT)/final.gds \
	    -rd platform=$(PLATFORM_DIR) -rd top=$(TOP) > $(LAYOUT_LOGS)/gds_merge.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/gds_merge.log; exit 1; }
	@tail -2 $(LAYOUT_LOGS)/gds_merge.log

# The picture is committed for the README, so it is drawn only on request
PICTURE_DEF ?= $(firstword $(wildcard $(LAYOUT_OUT)/final.def $(LAYOUT_OUT)/8_route.def) $(LAYOUT_OUT)/5_place.def)
$(PICTURE): flow/picture.tcl $(PICTURE_DEF)
	@mkdir -p $(LAYOUT_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$@ $(LAYOUT_ENV) LAYOUT_HOOKS= \
		$(OPENROAD) -log $(LAYOUT_LOGS)/picture.log flow/picture.tcl > /dev/null

FLOORPLAN_PICTURE = doc/floorplan.png

floorplan-picture: $(FLOORPLAN_PICTURE)

# The labelled floorplan is committed for the documents and drawn only on
# request. KLayout runs the script for its Qt painter and fonts, which its
# Python module lacks.
$(FLOORPLAN_PICTURE): scripts/floorplan_picture.py $(LAYOUT_OUT)/final.def
	@mkdir -p $(LAYOUT_LOGS)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -r scripts/floorplan_picture.py -rd in_def=$(LAYOUT_OUT)/final.def \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd out_png=$@ > $(LAYOUT_LOGS)/floorplan_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/floorplan_picture.log; exit 1; }
	@tail -1 $(LAYOUT_LOGS)/floorplan_picture.log

check-floorplan: $(LAYOUT_OUT)/2_floorplan.def $(LAYOUT_OUT)/5_place.def
	python3 scripts/check_floorplan.py --settings flow/common.tcl \
		--floorplan $(LAYOUT_OUT)/2_floorplan.def --placed $(LAYOUT_OUT)/5_place.def

# The registers' and the RTL's clock gates' places that the placement starts from,
# taken from a placed layout: make place-seed SEED_DB=FOLDER/5_place.odb
# SEED_NAME='the placed layout of run NAME (COMMIT)'
place-seed:
	@test -n "$(SEED_DB)" -a -n "$(SEED_NAME)" || { echo "place-seed needs SEED_DB and SEED_NAME"; exit 1; }
	SEED_DB=$(SEED_DB) SEED_OUT=flow/place_seed.txt SEED_NAME='$(SEED_NAME)' $(PNR) flow/place_seed.tcl

layout-force:
