# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
# High effort also builds at medium and keeps the better netlist. At medium the partition came out 1.7% larger
# than at high and left the layout over its utilization band.
SYNTHESIS_EFFORT ?= high

# LAYOUT
LAYOUT = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl

# CHECK SIMULATION
# {files} is a command file, {top} the bench module and {work} a folder that keeps the compiled design, so that
# runs of one bench that differ only in plusargs share one build; the scripts add only plusargs.
CHECK_SIMULATION = poppy sim --threads 1 --timescale 1ns/1ps --cache {work} -f {files} --top {top}
NETLIST_SIMULATION = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
	--cache {work} -f {files} --top {top}
