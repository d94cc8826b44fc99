# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_EFFORT ?= medium

# LAYOUT
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl

# CHECK SIMULATION
# {files} is a command file and {top} the bench module; the scripts add only plusargs.
CHECK_SIMULATION = poppy sim --threads 1 --timescale 1ns/1ps -f {files} --top {top}
NETLIST_SIMULATION = poppy sim --threads 4 --timescale 1ns/1ps -nospecify -f {files} --top {top}
