# Tool commands, included by the top Makefile
#
# Names that the other makefiles may use:
#   THREADS        threads for one run (pinned, 4)
#   SYNTH_RUN      synthesis of the RTL, driven by the SYNTH_* variables below
#   SYNTH_REF      reference netlist of the RTL for the equivalence check
#   EQUIV_RUN      equivalence check: $(call EQUIV_RUN,netlist,folder,log)
#   PNR            place and route, one Tcl script: $(PNR) -log LOG SCRIPT
#   OPENROAD       OpenROAD itself (pictures, DEF hand-over): $(OPENROAD) SCRIPT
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
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_REF = $(SYNTH_TOOL) ref

PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION_CMD := laypnr --version

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STA := sta -no_init -exit

SIM := poppy
SIM_VERSION_CMD := poppy --version
VERILATOR := verilator

EQUIV_TOOL := eqcheck
EQUIV_VERSION_CMD := $(EQUIV_TOOL) --version

SIGNOFF := signoff
