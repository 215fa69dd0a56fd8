# Tool commands of the metal-only ECO, included by flow/metal_eco.mk
#
#   ECO_CONE_RUN   maps the ECO's cones onto the spare masters, driven by
#                  ECO_CONE_RTL, ECO_CONE_TOP, ECO_CONE_LIBS, ECO_SPARE_MASTERS
#                  and ECO_CONE_OUT (the mapped netlist)

ECO_CONE_RUN = $(SYNTH_TOOL) --run-record $(ECO_CONE_OUT).json tools/eco_cone.tcl
