# Metal-only ECO: the trial change, built on the release's final layout

TRIAL_OUT ?= build/trial
RELEASE_OUT ?= $(LAYOUT_OUT)
TRIAL_PATCH := tests/metal_eco_trial/rtl.patch
TRIAL_RTL := $(patsubst rtl/%,$(TRIAL_OUT)/rtl/%,$(RTL))
TRIAL_ECO := $(TRIAL_OUT)/eco
TRIAL_LOGS := $(TRIAL_OUT)/logs
TRIAL_FINAL := $(addprefix $(TRIAL_OUT)/final.,odb def v spef gds)
ECO_CONE_OUT := $(TRIAL_ECO)/cone_mapped.v

include tools/eco.mk

# The spare cells of the base layers, all of regular Vt
SPARE_GATES := INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
    XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
SPARE_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %INVBUF_RVT_SS_nldm_220122.lib.gz,$(LIBS_SLOW))

.PHONY: trial trial-synth trial-layout trial-views trial-equivalence trial-signoff

# The layout waits for synthesis in a make of its own, so that it sees the
# netlist only once synthesis has decided whether to write it anew
trial:
	$(MAKE) --no-print-directory trial-synth
	$(MAKE) --no-print-directory trial-layout

ifneq ($(abspath $(LAYOUT_OUT)),$(abspath $(TRIAL_OUT)))

trial-layout: $(TRIAL_FINAL) $(TRIAL_OUT)/reports/final_slack.txt trial-views
	@cat $(TRIAL_OUT)/reports/metal_eco.txt $(TRIAL_OUT)/reports/final_slack.txt

# The trial's RTL: the release's, patched
$(TRIAL_OUT)/rtl/patched: $(RTL) $(TRIAL_PATCH)
	rm -rf $(TRIAL_OUT)/rtl
	mkdir -p $(TRIAL_OUT)/rtl
	cp $(RTL) $(TRIAL_OUT)/rtl/
	patch --quiet --batch -p1 -d $(TRIAL_OUT) < $(TRIAL_PATCH)
	touch $@

# Synthesis of the trial by the release's own step, in the trial's folder
trial-synth: $(TRIAL_OUT)/rtl/patched
	$(MAKE) --no-print-directory synth BUILD=$(TRIAL_OUT) RTL='$(TRIAL_RTL)'

# Changed points and the cones they need. The scan outputs are left out,
# since the RTL holds them low and the layout stitches the chains.
$(TRIAL_ECO)/cone.v $(TRIAL_ECO)/plan.json &: flow/eco_patch.py $(RELEASE_OUT)/final.v $(TRIAL_OUT)/1_synth/rsq_top.v
	@mkdir -p $(TRIAL_ECO)
	python3 flow/eco_patch.py diff --release $(RELEASE_OUT)/final.v --trial $(TRIAL_OUT)/1_synth/rsq_top.v \
	    --lib $(LIBS_SLOW) --const scan_en=0 --ignore-port 'scan_out*' --exclude 'spare_*' --out $(TRIAL_ECO)

# The cones on the spare masters alone
$(ECO_CONE_OUT): $(TRIAL_ECO)/cone.v tools/eco_cone.tcl tools/eco.mk
	ECO_CONE_RTL=$< ECO_CONE_TOP=eco_cone ECO_CONE_LIBS='$(SPARE_LIBS)' ECO_SPARE_MASTERS='$(SPARE_GATES)' \
	ECO_CONE_OUT=$@ THREADS=$(THREADS) $(ECO_CONE_RUN) > $(TRIAL_ECO)/cone_mapped.log 2>&1 \
	    || { tail -n 20 $(TRIAL_ECO)/cone_mapped.log; exit 1; }

$(TRIAL_ECO)/patch.tcl: $(TRIAL_ECO)/cone_mapped.v $(TRIAL_ECO)/plan.json flow/eco_patch.py
	python3 flow/eco_patch.py patch --out $(TRIAL_ECO) --mapped $< --lib $(SPARE_LIBS) \
	    --spare-master $(SPARE_GATES) --tcl $@

# The edits, routing and extraction, then the GDS by the release's merge
$(TRIAL_FINAL) &: $(LAYOUT_COMMON) flow/metal_eco.tcl flow/gds_merge.py $(TRIAL_ECO)/patch.tcl $(RELEASE_OUT)/final.odb
	@mkdir -p $(TRIAL_LOGS) $(TRIAL_OUT)/reports
	ECO_START=$(RELEASE_OUT)/final.odb ECO_PATCH=$(TRIAL_ECO)/patch.tcl $(LAYOUT_ENV) LAYOUT_OUT=$(TRIAL_OUT) \
	    LAYOUT_SDC=$(TRIAL_OUT)/1_synth/rsq.sdc $(PNR) -log $(TRIAL_LOGS)/metal_eco.log flow/metal_eco.tcl > /dev/null \
	    || { tail -20 $(TRIAL_LOGS)/metal_eco.log; exit 1; }
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd in_def=$(TRIAL_OUT)/final.def -rd out_gds=$(TRIAL_OUT)/final.gds \
	    -rd platform=$(PLATFORM_DIR) -rd top=$(TOP) > $(TRIAL_LOGS)/gds_merge.log 2>&1 \
	    || { tail -20 $(TRIAL_LOGS)/gds_merge.log; exit 1; }
	@tail -2 $(TRIAL_LOGS)/gds_merge.log

# Timing and hand-off views by the release's own rules, pointed at the trial.
# The final files are given as made, or those rules would build the whole
# flow in the trial's folder; make then no longer sees them change, so what
# they feed is removed first. The chains are the release's, since a metal
# change moves no scan flop.
TRIAL_MADE := $(foreach file,$(TRIAL_FINAL),-o $(file))
$(TRIAL_OUT)/reports/final_slack.txt: $(TRIAL_FINAL) flow/mode_timing.tcl $(CONSTRAINTS)
	rm -f $@
	$(MAKE) --no-print-directory $(TRIAL_MADE) LAYOUT_OUT=$(TRIAL_OUT) LAYOUT_SDC=$(TRIAL_OUT)/1_synth/rsq.sdc $@

$(TRIAL_OUT)/handoff/MANIFEST: $(TRIAL_FINAL)
	rm -rf $(TRIAL_OUT)/handoff
	cp $(RELEASE_OUT)/reports/scan_chains.map $(RELEASE_OUT)/reports/scan_chains.txt $(TRIAL_OUT)/reports/
	$(MAKE) --no-print-directory $(TRIAL_MADE) LAYOUT_OUT=$(TRIAL_OUT) LAYOUT_SDC=$(TRIAL_OUT)/1_synth/rsq.sdc handoff

trial-views: $(TRIAL_OUT)/handoff/MANIFEST

# Equivalence of the patched layout's netlist with the trial's RTL. The
# spares that the ECO left unused have no function and are left out. The
# hints are the release's, whose clock gates the layout holds: with the
# trial's own, the check paired no registers and gave no answer.
$(TRIAL_OUT)/final_logic.v: $(TRIAL_OUT)/final.v flow/eco_patch.py
	python3 flow/eco_patch.py strip --netlist $< --spares 'spare_*' --lib $(LIBS_SLOW) --to $@

trial-equivalence: $(TRIAL_OUT)/equivalence/passed

$(TRIAL_OUT)/equivalence/passed: RTL = $(TRIAL_RTL)
$(TRIAL_OUT)/equivalence/passed: $(TRIAL_OUT)/final_logic.v $(TRIAL_OUT)/1_synth/rsq_top.v $(EQUIV_FILES)
	$(call EQUIV_RUN,$<,$(TRIAL_OUT)/equivalence,$(RELEASE_OUT)/1_synth/hints)

endif

# The trial's metal-only sign-off in one run of its own: the frozen check
# against the release's final layout, equivalence and RTL against the trial's
# RTL, and routing, DRC, LVS and slack in every mode
TRIAL_SIGNOFF_CHECKS := frozen,equiv,rtl,routing,drc,lvs,slack
trial-signoff: trial
	$(SIGNOFF) run signoff/rsq_trial.toml -j $(SIGNOFF_JOBS) --only $(TRIAL_SIGNOFF_CHECKS) --out $(SIGNOFF_OUT)/trial
