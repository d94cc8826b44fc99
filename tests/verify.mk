# SOURCES
VERIFY_BUILD ?= build/verify
VERIFY_KIT_ROOT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERIFY_SRAM_MODELS = $(addprefix $(VERIFY_KIT_ROOT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
VERIFY_CELL_MODELS = $(addprefix $(VERIFY_KIT_ROOT)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
VERIFY_RTL = rtl/tpg_pkg.sv $(filter-out rtl/tpg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VERIFY_TOP_FILES = $(VERIFY_RTL) $(VERIFY_SRAM_MODELS) $(VERIFY_CELL_MODELS)

.PHONY: verify mbist-faults mbist-faults-bad-input reset-x reset-x-bad-input scan-shift scan-shift-bad-input

verify: mbist-faults reset-x scan-shift

# MBIST FAULT INJECTION
# The default rewrites the committed log; a run that must leave the checkout alone sets MBIST_LOG.
MBIST_LOG ?= runs/mbist_faults.log

mbist-faults:
	python3 scripts/mbist_faults.py --simulator '$(CHECK_SIMULATION)' --build $(VERIFY_BUILD)/mbist \
		--log $(MBIST_LOG) $(VERIFY_TOP_FILES) tests/mbist_fault_tb.sv

# Every expected id is shifted by one, so every fault run must fail.
mbist-faults-bad-input:
	! python3 scripts/mbist_faults.py --simulator '$(CHECK_SIMULATION)' --build $(VERIFY_BUILD)/mbist_bad \
		--log $(VERIFY_BUILD)/mbist_bad/mbist_faults.log --shift-expected-id 1 $(VERIFY_TOP_FILES) \
		tests/mbist_fault_tb.sv

# RESET FROM UNKNOWN
reset-x:
	python3 scripts/reset_x.py --simulator '$(CHECK_SIMULATION)' --build $(VERIFY_BUILD)/reset_x \
		$(VERIFY_TOP_FILES) tests/reset_x_tb.sv

# prim_ready stays unknown, so prim_valid must turn unknown once a primitive waits.
reset-x-bad-input:
	! python3 scripts/reset_x.py --simulator '$(CHECK_SIMULATION)' --build $(VERIFY_BUILD)/reset_x_bad \
		--undriven prim_ready $(VERIFY_TOP_FILES) tests/reset_x_tb.sv

# SCAN SHIFT
# The newest stitched netlist of the level, and of its partitions for the top.
BLOCK ?= tpg_sector
SCAN_PARTITIONS_tpg_top = tpg_sector
scan_netlist = $(firstword $(wildcard $(addprefix build/$(1)/,final.v route.v cts.v place.v)) build/$(1)/route.v)
SCAN_NETLISTS ?= $(foreach level,$(BLOCK) $(SCAN_PARTITIONS_$(BLOCK)),$(call scan_netlist,$(level)))
SCAN_ARGUMENTS = --simulator '$(NETLIST_SIMULATION)' --top $(BLOCK) --bench tests/scan_shift_tb.sv \
	$(addprefix --netlist ,$(SCAN_NETLISTS)) $(addprefix --cells ,$(VERIFY_CELL_MODELS) $(VERIFY_SRAM_MODELS))

scan-shift:
	python3 scripts/scan_shift.py --build $(VERIFY_BUILD)/scan_$(BLOCK) $(SCAN_ARGUMENTS)

# One flop in the middle of chain 0 gets its scan enable tied low in the run's copy, so it takes D in shift.
scan-shift-bad-input:
	! python3 scripts/scan_shift.py --build $(VERIFY_BUILD)/scan_$(BLOCK)_bad --break-enable $(SCAN_ARGUMENTS)
