# Tool commands, included by the top Makefile
#
# Names that the other makefiles may use:
#   THREADS        threads for one run (pinned, 4)
#   SYNTH_RUN      synthesis of the RTL, driven by the SYNTH_* variables below
#   SYNTH_INPUTS   files that SYNTH_RUN reads besides the RTL and constraints
#   SYNTH_REF      reference netlist of the RTL for the equivalence check
#   SYNTH_LINT     lint of the RTL by the synthesis reader: $(SYNTH_LINT) FILES
#   EQUIV_RUN      equivalence check: $(call EQUIV_RUN,netlist,folder,log)
#   PNR            place and route, one Tcl script: $(PNR) -log LOG SCRIPT
#   LAYOUT_HOOKS   folder of Tcl files that give the layout stages options of
#                  the place and route tool's own (hooks/STAGE.tcl)
#   OPENROAD       OpenROAD itself (pictures, DEF hand-over): $(OPENROAD) SCRIPT
#   KLAYOUT        KLayout, for the GDS merge: $(KLAYOUT) -zz -r SCRIPT
#   STA            static timing alone
#   SIM            four-state simulator: $(SIM) sim -f LIST --top TOP
#   VERILATOR      Verilator
#   SIGNOFF        the sign-off command
#
# Inputs of SYNTH_RUN, set by flow/synth.mk:
#   SYNTH_TOP, SYNTH_RTL, SYNTH_PARAMS (NAME=VALUE ..), SYNTH_LIBS, SYNTH_SDC,
#   SYNTH_OUT (stage folder), SYNTH_DONT_USE, SYNTH_CLOCK_GATE

THREADS ?= 4

SYNTH_TOOL := gatesyn
SYNTH_VERSION_CMD := $(SYNTH_TOOL) --version
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_INPUTS := tools/synth.tcl tools/synth_like.txt
SYNTH_REF = $(SYNTH_TOOL) ref
LINT_CELLS := tools/lint_cells.sv
SYNTH_LINT = $(SYNTH_TOOL) lint --rules chip --top $(TOP) --ours $(LINT_CELLS) $(addprefix --ours ,$(MACRO_MODELS))

PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION_CMD := laypnr --version
LAYOUT_HOOKS := tools/hooks

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STA := sta -no_init -exit
KLAYOUT := klayout

SIM := poppy
SIM_VERSION_CMD := poppy --version
VERILATOR := verilator

EQUIV_TOOL := eqcheck
# Files whose change calls for a new equivalence run
EQUIV_FILES := tools/tools.mk tools/eqcheck.job
EQUIV_VERSION_CMD := $(EQUIV_TOOL) --version

SIGNOFF := signoff

comma := ,
empty :=
space := $(empty) $(empty)

# $(call EQUIV_RUN,NETLIST,FOLDER,HINTS)
# The scan outputs are taken off both sides, since the RTL holds them low,
# and cells with no pins (taps) are dropped from the netlist. The job takes
# the keys that the hints ask for (clock gates as enables), and lets an x of
# the RTL (a read past the end of an array) match any value of the netlist.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
define EQUIV_RUN
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(LIBS_SLOW)) --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/s; s/\boutput\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/; s/^\s*\w+\s+\S+\s*\(\s*\)\s*;\n//mg' $(1) > $(2)/in/netlist.v
cp -r $(3) $(2)/in/hints
sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(LIBS_SLOW))))|" tools/eqcheck.job > $(2)/job.yaml
sed -n 's/^# the job needs //p' $(3)/hints.lec >> $(2)/job.yaml
if grep -q '^x ' $(2)/in/ref.findings; then echo 'golden_x: dont_care' >> $(2)/job.yaml; else echo 'golden_x: free' >> $(2)/job.yaml; fi
cd "$$(realpath $(2))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1 || { tail -n 30 eqcheck.log; exit 1; }
tail -n 3 $(2)/eqcheck.log | tee $(2)/passed
endef
