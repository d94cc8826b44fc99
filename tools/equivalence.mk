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

# The channel disable's netlist, written from its metal-only change, against the patched RTL. The netlist is release
# 2.1's synthesis with the change's cells, so the hints are that synthesis run's.
.PHONY: tpg_sector-disable-equivalence
tpg_sector-disable-equivalence: $(DISABLE_BUILD)/tpg_sector/change.odb $(DISABLE_SRC)/done
	@echo "tpg_sector: equivalence of the channel disable's change.v"
	@$(EQUIVALENCE) --top tpg_sector --netlist $(DISABLE_BUILD)/tpg_sector/change.v --stages $(BUILD)/tpg_sector/stages \
	    --work $(DISABLE_BUILD)/tpg_sector/equivalence/change $(addprefix --lib ,$(CELL_LIBS_SLOW) $(tpg_sector_MACRO_LIBS_SLOW)) \
	    --clock clk --static-input test_mode --remove-port scan_out --constant scan_en=0 \
	    --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) $(DISABLE_SECTOR_RTL)

# The same netlist against release 2.1's RTL, which has no disable, must be found different.
.PHONY: tpg_sector-disable-equivalence-release21
tpg_sector-disable-equivalence-release21: $(DISABLE_BUILD)/tpg_sector/change.odb
	@mkdir -p $(DISABLE_BUILD)/tpg_sector/equivalence
	@{ $(EQUIVALENCE) --top tpg_sector --netlist $(DISABLE_BUILD)/tpg_sector/change.v --stages $(BUILD)/tpg_sector/stages \
	    --work $(DISABLE_BUILD)/tpg_sector/equivalence/release21 $(addprefix --lib ,$(CELL_LIBS_SLOW) $(tpg_sector_MACRO_LIBS_SLOW)) \
	    --clock clk --static-input test_mode --remove-port scan_out --constant scan_en=0 \
	    --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) $(tpg_sector_RTL); echo "exit $$?"; } 2>&1 \
	    | tee $(DISABLE_BUILD)/tpg_sector/equivalence/release21.txt
	@! grep -q '^exit 0$$' $(DISABLE_BUILD)/tpg_sector/equivalence/release21.txt
	@grep -q 'jobs did not pass' $(DISABLE_BUILD)/tpg_sector/equivalence/release21.txt
	@echo "$@: failed as expected"
