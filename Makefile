# Pontefract-RSQ: RTL to placed layout, equivalence and sign-off

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all
MAKEFLAGS += --no-builtin-rules

TOP := rsq_top
BUILD := build/rsq
THREADS := 4

include tools/tools.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
VTS := LVT RVT SLVT
kit_libs = $(foreach vt,$(VTS),\
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The SRAMs have one typical view, which serves every corner.
MACROS := fakeram_256x64 fakeram_256x128 fakeram7_256x32
MACRO_LIBS := $(MACROS:%=$(KIT_LIB)/%.lib)
MACRO_LEFS := $(MACROS:%=$(KIT_LEF)/%.lef)
MACRO_MODELS := $(MACROS:%=tb/macros/%.v)

LIBS_SLOW := $(call kit_libs,SS) $(MACRO_LIBS)
LIBS_TYPICAL := $(call kit_libs,TT) $(MACRO_LIBS)
LIBS_FAST := $(call kit_libs,FF) $(MACRO_LIBS)
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
export PLATFORM_DIR LIBS_SLOW LIBS_TYPICAL LIBS_FAST TECH_LEF CELL_LEFS MACRO_LEFS THREADS

# Sources
RTL := rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# A stage waits on a stamp that holds the hash of its inputs and settings.
# The stamp is rewritten only when that hash changes, so a stage is redone
# when the content of an input changes, never for its date alone.
#   $(eval $(call stamp_rule,NAME,FILES,SETTINGS))  gives $(STAMPS)/NAME
STAMPS := $(BUILD)/stamps
define stamp_rule
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# Stages from the other fragments
-include tb/bench.mk
-include model/model.mk
-include flow/synth.mk
-include flow/layout.mk
-include scripts/maps.mk
-include flow/views.mk
-include scripts/checks.mk
-include flow/metal_eco.mk

.PHONY: all lint bench model synth floorplan place equivalence early check-floorplan signoff ci

all: synth place equivalence early

# Lint
lint: $(RTL) $(MACRO_MODELS)
	$(VERILATOR) --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	    --top-module $(TOP) $(LINT_CELLS) $(MACRO_MODELS) $(RTL)
	$(SYNTH_LINT) $(RTL)

# Fragments that are not there yet fail rather than pass unseen.
missing = @echo "$(1) is missing, so '$@' cannot run"; exit 1
ifeq ($(wildcard tb/bench.mk),)
bench: ; $(call missing,tb/bench.mk)
endif
ifeq ($(wildcard model/model.mk),)
model: ; $(call missing,model/model.mk)
endif
ifeq ($(wildcard flow/layout.mk),)
floorplan place check-floorplan: ; $(call missing,flow/layout.mk)
endif

# Sign-off
SIGNOFF_CONFIG := signoff/rsq.toml
SIGNOFF_OUT := build/signoff

early: $(BUILD)/5_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(SIGNOFF_OUT)/early

# The whole sign-off of the final layout, then the project's own checks on the
# final netlist and DEF; both run, and either failing fails the target.
# 'make signoff RECORD=1' also writes the run's main figures to
# runs/signoff.csv, to be committed after a change that moves them.
# 'make signoff RELEASE=1' judges at the release bars, where nothing may be
# open. SIGNOFF_JOBS sets the sign-off's parallel jobs apart from the
# layout's pinned thread count: its three timing audits run one thread each
# for about an hour.
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record)
SIGNOFF_RELEASE := $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_JOBS ?= $(THREADS)
signoff: handoff
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/rsq || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_NETLIST=$(BUILD)/final.v CHECKS_DEF=$(BUILD)/final.def || status=1; \
	exit $$status

# CI
# Each step runs even when an earlier one failed, so that one landing shows
# every failure. A step that cannot run counts as failed.
CI_STEPS := function synth place early check-floorplan layout slack route equivalence

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== ci: $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        passed=$$((passed + 1)); echo "=== ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "=== ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(CI_STEPS:%=ci-%)

# The forced-split cases reach inside the design, the 160-queue build sets a
# parameter, and the power-up runs repeat the bench from random states, so all
# three run apart from the bench that sign-off runs
ci-function:
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-function || status=1; \
	$(MAKE) --no-print-directory bench-split || status=1; \
	$(MAKE) --no-print-directory bench-queues-160 || status=1; \
	$(MAKE) --no-print-directory bench-power-up || status=1; \
	exit $$status

ci-synth: synth

ci-place: place

ci-early: early

ci-check-floorplan: check-floorplan

# Macro legality and supply connections of the placed layout
ci-layout: $(BUILD)/5_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only placement,macros,grid -D stage=5_place --out $(SIGNOFF_OUT)/ci-layout

ci-slack: $(BUILD)/5_place.odb
	$(MAKE) --no-print-directory placed-slack

# Clock trees, global and detailed routing; a router DRC violation, overflow
# or negative slack in any mode fails unless signoff/pending lists it
ci-route:
	$(MAKE) --no-print-directory route
	scripts/check_stage.py route $(BUILD)/reports/8_route_slack.txt $(BUILD)/reports/8_route_summary.txt

ci-equivalence: equivalence

# Setup slack after placement in every mode, clocks still ideal. A slack
# below the placement target of -48 ps (5% of the period) fails unless
# signoff/pending lists it under placed_slack_MODE; the trees, the repair at
# global route and the ECO close the rest.
SLACK := $(BUILD)/slack
SLACK_MODES := func mbist shift
PLACED_SLACK_TARGET := -48

.PHONY: placed-slack
placed-slack: $(BUILD)/5_place.odb
	@mkdir -p $(SLACK)
	@status=0; \
	for mode in $(SLACK_MODES); do \
	    PLACED_DB=$< MODE_SDC=constraints/rsq_$$mode.sdc \
	        $(PNR) -log $(SLACK)/$$mode.log .ci/placed_slack.tcl > /dev/null; \
	    slack=$$(sed -n 's/^placed setup slack \([-0-9.]*\) ps.*/\1/p' $(SLACK)/$$mode.log); \
	    if [ -z "$$slack" ]; then \
	        echo "$$mode: no slack in $(SLACK)/$$mode.log"; status=1; \
	    elif awk "BEGIN { exit !($$slack < $(PLACED_SLACK_TARGET)) }"; then \
	        if grep -q "^placed_slack_$$mode[[:space:]]" signoff/pending 2>/dev/null; then \
	            echo "$$mode: setup slack $$slack ps, beyond the $(PLACED_SLACK_TARGET) ps target, listed in signoff/pending"; \
	        else \
	            echo "$$mode: setup slack $$slack ps, beyond the $(PLACED_SLACK_TARGET) ps target, not listed in signoff/pending"; status=1; \
	        fi; \
	    else \
	        echo "$$mode: setup slack $$slack ps, target $(PLACED_SLACK_TARGET) ps"; \
	    fi; \
	done; \
	exit $$status
