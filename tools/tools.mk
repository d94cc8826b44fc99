# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_EFFORT ?= medium

# LAYOUT
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
