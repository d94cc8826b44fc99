FLOW_BLOCKS += tpg_sector

tpg_sector_RTL = rtl/tpg_pkg.sv rtl/tpg_clock_gate.sv rtl/tpg_reset_sync.sv \
    rtl/tpg_sram_2p_256x16.sv rtl/tpg_sram_2p_256x32.sv $(sort $(wildcard rtl/sector_*.sv)) rtl/tpg_sector.sv
tpg_sector_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
tpg_sector_MACRO_LEFS = $(foreach macro,$(tpg_sector_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
tpg_sector_MACRO_LIBS_SLOW = $(foreach macro,$(tpg_sector_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
tpg_sector_MACRO_LIBS_FAST = $(foreach macro,$(tpg_sector_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
tpg_sector_MACRO_LIBS_TYP = $(foreach macro,$(tpg_sector_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
tpg_sector_MACRO_GDS = $(foreach macro,$(tpg_sector_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)

# FLOORPLAN CHECK
.PHONY: tpg_sector-check
tpg_sector-check: $(BUILD)/tpg_sector/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/tpg_sector/place.def --setup flow/tpg_sector/setup.tcl \
	    $(addprefix --lef ,$(CELL_LEF) $(tpg_sector_MACRO_LEFS))

# HAND-OFF
# The partition is handed off from the stage after its ECO round, which puts delay cells at the SRAM inputs that the
# routed round leaves short of hold.
tpg_sector_HANDOFF_STAGE = sram
$(BUILD)/tpg_sector/views.stamp: $(BUILD)/tpg_sector/$(call handoff_stage,tpg_sector).odb

