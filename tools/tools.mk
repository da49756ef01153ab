# Tool commands for the project Makefiles

THREADS ?= 4

# simulation (Poppy), also for the unit benches
SIM ?= poppy sim
UNIT_SIM_FLAGS ?= --timescale 1ns/1ps

# synthesis (gatesyn)
SYNTH_CMD ?= gatesyn tools/synth.tcl
SYNC_LIST_CMD ?= gatesyn tools/sync_cells.tcl
SYNTH_UNITS_CMD ?= gatesyn tools/synth_units.tcl

# place and route (laypnr), one script a stage
PNR_CMD ?= laypnr -exit

# equivalence (eqcheck) of a layout netlist with the RTL
EQUIV_CMD ?= tools/equiv.sh
