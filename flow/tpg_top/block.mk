FLOW_BLOCKS += tpg_top

tpg_top_RTL = rtl/tpg_pkg.sv rtl/tpg_clock_gate.sv rtl/tpg_reset_sync.sv \
    rtl/tpg_sram_1p_256x48.sv rtl/tpg_sram_1p_256x64.sv $(sort $(wildcard rtl/top_*.sv)) rtl/tpg_top.sv
tpg_top_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# HAND-OFF
# The top is handed off from the stage that puts delay cells at the SRAM inputs that its routed ECO round leaves
# short of hold.
tpg_top_HANDOFF_STAGE = sram

# The partition enters the top as a hardened block, by its abstract and its timing views at each corner.
PARTITION_VIEWS ?= $(BUILD)/tpg_sector/views
tpg_top_MACRO_LEFS = $(foreach macro,$(tpg_top_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) $(PARTITION_VIEWS)/tpg_sector.lef
tpg_top_MACRO_LIBS_SLOW = $(foreach macro,$(tpg_top_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib) \
    $(PARTITION_VIEWS)/tpg_sector_slow.lib
tpg_top_MACRO_LIBS_FAST = $(foreach macro,$(tpg_top_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib) \
    $(PARTITION_VIEWS)/tpg_sector_fast.lib
tpg_top_MACRO_LIBS_TYP = $(foreach macro,$(tpg_top_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib) \
    $(PARTITION_VIEWS)/tpg_sector_typ.lib

# The partition's GDS is named by its full path, which no stage rule matches, so that the top's GDS is merged
# again when it changes but make never runs the partition's own stages from here.
PARTITION_GDS ?= $(abspath $(BUILD)/tpg_sector/$(call handoff_stage,tpg_sector).gds)
tpg_top_MACRO_GDS = $(foreach macro,$(tpg_top_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds) $(PARTITION_GDS)
$(BUILD)/tpg_top/final.gds $(BUILD)/tpg_top/sram.gds: $(tpg_top_MACRO_GDS)

# The clock step aims each partition's clk pin with the partition's measured latency.
tpg_top_CTS_INPUTS = $(PARTITION_VIEWS)/tpg_sector_clock_slow.txt
$(BUILD)/tpg_top/cts.stamp: $(tpg_top_CTS_INPUTS)

# ROUTED PICTURE
doc/images/tpg_top_routed.png: $(BUILD)/tpg_top/$(call handoff_stage,tpg_top).odb flow/tpg_top/picture_routed.tcl
	@mkdir -p $(@D)
	@$(call block_env,tpg_top) DEF=$(BUILD)/tpg_top/$(call handoff_stage,tpg_top).def IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	    $(PICTURE) flow/tpg_top/picture_routed.tcl > $(BUILD)/tpg_top/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(BUILD)/tpg_top/logs/picture_routed.log; exit 1; }
	@magick $@ -colors 16 -strip PNG8:$@
	@echo "tpg_top: $@"
