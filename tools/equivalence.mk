# EQUIVALENCE
# make BLOCK-equivalence STAGE=synth|place|cts|route|final proves that stage's netlist against the RTL.
STAGE ?= place
EQUIVALENCE = python3 tools/equivalence.py
EQUIVALENCE_THREADS = 4
EQUIVALENCE_BUDGET = 90

# Scan flops come in after the floorplan, so later netlists are compared with scan_en held low and without
# the chain outputs, which the RTL ties to 0.
equivalence_scan = $(if $(filter synth,$(STAGE)),,--remove-port scan_out --constant scan_en=0)

%-equivalence: $(BUILD)/%/$(if $(filter synth,$(STAGE)),synth.v,$(STAGE).odb)
	@echo "$*: equivalence of $(STAGE).v"
	@$(EQUIVALENCE) --top $* --netlist $(BUILD)/$*/$(STAGE).v --stages $(BUILD)/$*/stages \
	    --work $(BUILD)/$*/equivalence/$(STAGE) $(addprefix --lib ,$(CELL_LIBS_SLOW) $($*_MACRO_LIBS_SLOW)) \
	    --clock clk --static-input test_mode $(equivalence_scan) \
	    --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) $($*_RTL)
