# TOOL COMMANDS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# SIMULATION
# Four-state simulation of a file list; the bench top and seed are appended.
SIM_RUN = $(SIM_TOOL) sim
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
include tools/sim.mk

# SYNTHESIS AND EQUIVALENCE
include tools/synth.mk
