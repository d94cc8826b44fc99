# SOURCES
VERIFY_BUILD ?= $(BUILD)/verify
VERIFY_KIT_ROOT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VERIFY_SRAM_MODELS = $(addprefix $(VERIFY_KIT_ROOT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
VERIFY_CELL_MODELS = $(addprefix $(VERIFY_KIT_ROOT)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
VERIFY_RTL = rtl/tpg_pkg.sv $(filter-out rtl/tpg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VERIFY_TOP_FILES = $(VERIFY_RTL) $(VERIFY_SRAM_MODELS) $(VERIFY_CELL_MODELS)

# HAND-OFF NETLISTS
# A level's netlist from the stage that it hands off, then those of the partitions that it holds as black boxes.
# The benches still import the package for its constants.
VERIFY_CHIP = tpg_top
VERIFY_LEVELS = tpg_sector tpg_top
# VERIFY_NETLIST_<level> names another netlist of a level, such as a change on its hand-off layout.
handoff_netlist = $(or $(VERIFY_NETLIST_$(1)),$(BUILD)/$(1)/$(call handoff_stage,$(1)).v)
level_netlists = $(call handoff_netlist,$(1)) $(foreach box,$(call boxes_of,$(1)),$(call handoff_netlist,$(box)))
VERIFY_NETLISTS = $(addprefix --netlist ,$(call level_netlists,$(VERIFY_CHIP)))
VERIFY_NETLIST_FILES = rtl/tpg_pkg.sv $(VERIFY_SRAM_MODELS) $(VERIFY_CELL_MODELS)

.PHONY: verify verify-bad-input scan-shift scan-shift-bad-input
.PHONY: mbist-faults mbist-faults-bad-input mbist-faults-netlist mbist-faults-netlist-bad-input
.PHONY: reset-x reset-x-bad-input reset-x-netlist reset-x-netlist-bad-input

verify: mbist-faults mbist-faults-netlist reset-x reset-x-netlist $(addprefix scan-shift-,$(VERIFY_LEVELS)) \
	table-reset-paths

verify-bad-input: mbist-faults-bad-input mbist-faults-netlist-bad-input reset-x-bad-input reset-x-netlist-bad-input \
	$(addsuffix -bad-input,$(addprefix scan-shift-,$(VERIFY_LEVELS))) table-reset-paths-bad-input

# A bad input's run (the third argument) must fail, and print a line that matches the second.
define must_fail
@mkdir -p $(1)
@{ $(3); echo "exit $$?"; } 2>&1 | tee $(1)/result.txt
@! grep -q '^exit 0$$' $(1)/result.txt
@grep -q -E '$(2)' $(1)/result.txt || { echo "no line matches '$(2)'"; exit 1; }
@echo "$@: failed as expected"
endef

# MBIST FAULT INJECTION
# The defaults rewrite the committed logs; a run that must leave the checkout alone sets MBIST_LOG and
# MBIST_NETLIST_LOG.
MBIST_LOG ?= runs/mbist_faults.log
MBIST_NETLIST_LOG ?= runs/mbist_faults_netlist.log

mbist-faults:
	python3 scripts/mbist_faults.py --simulator '$(CHECK_SIMULATION)' --build $(VERIFY_BUILD)/mbist \
		--log $(MBIST_LOG) --target $@ $(VERIFY_TOP_FILES) tests/mbist_fault_tb.sv

# Every expected id is shifted by one, so every fault run must fail.
mbist-faults-bad-input:
	$(call must_fail,$(VERIFY_BUILD)/mbist_bad,^faults: 0 of 36 reported,python3 scripts/mbist_faults.py \
		--simulator '$(CHECK_SIMULATION)' --build $(VERIFY_BUILD)/mbist_bad \
		--log $(VERIFY_BUILD)/mbist_bad/mbist_faults.log --shift-expected-id 1 $(VERIFY_TOP_FILES) tests/mbist_fault_tb.sv)

mbist-faults-netlist:
	python3 scripts/mbist_faults.py --simulator '$(NETLIST_SIMULATION)' --build $(VERIFY_BUILD)/mbist_netlist \
		--log $(MBIST_NETLIST_LOG) --target $@ $(VERIFY_NETLISTS) $(VERIFY_NETLIST_FILES) tests/mbist_fault_tb.sv

# The fail flags of partition 1 are tied low in the run's copy of the top netlist, so its eight faults go unreported.
mbist-faults-netlist-bad-input:
	$(call must_fail,$(VERIFY_BUILD)/mbist_netlist_bad,^faults: 28 of 36 reported,python3 scripts/mbist_faults.py \
		--simulator '$(NETLIST_SIMULATION)' --build $(VERIFY_BUILD)/mbist_netlist_bad \
		--log $(VERIFY_BUILD)/mbist_netlist_bad/mbist_faults.log --target $@ --tie-low u_sector1.bist_fail \
		$(VERIFY_NETLISTS) $(VERIFY_NETLIST_FILES) tests/mbist_fault_tb.sv)

# RESET FROM UNKNOWN
reset-x:
	python3 scripts/reset_x.py --simulator '$(CHECK_SIMULATION)' --build $(VERIFY_BUILD)/reset_x \
		$(VERIFY_TOP_FILES) tests/reset_x_tb.sv

# prim_ready stays unknown, so prim_valid must turn unknown once a primitive waits.
reset-x-bad-input:
	$(call must_fail,$(VERIFY_BUILD)/reset_x_bad,prim_valid bit 0 is x,python3 scripts/reset_x.py \
		--simulator '$(CHECK_SIMULATION)' --build $(VERIFY_BUILD)/reset_x_bad --undriven prim_ready \
		$(VERIFY_TOP_FILES) tests/reset_x_tb.sv)

reset-x-netlist:
	python3 scripts/reset_x.py --simulator '$(NETLIST_SIMULATION)' --build $(VERIFY_BUILD)/reset_x_netlist \
		$(VERIFY_NETLISTS) $(VERIFY_NETLIST_FILES) tests/reset_x_tb.sv

reset-x-netlist-bad-input:
	$(call must_fail,$(VERIFY_BUILD)/reset_x_netlist_bad,prim_valid bit 0 is x,python3 scripts/reset_x.py \
		--simulator '$(NETLIST_SIMULATION)' --build $(VERIFY_BUILD)/reset_x_netlist_bad --undriven prim_ready \
		$(VERIFY_NETLISTS) $(VERIFY_NETLIST_FILES) tests/reset_x_tb.sv)

# SCAN SHIFT
# Each level's hand-off netlist, with its partitions' for the top.
scan_arguments = --simulator '$(NETLIST_SIMULATION)' --top $(1) --bench tests/scan_shift_tb.sv \
	$(addprefix --netlist ,$(call level_netlists,$(1))) $(addprefix --cells ,$(VERIFY_CELL_MODELS) $(VERIFY_SRAM_MODELS))

# In the bad input, one flop of the level itself, in the middle of its first chain that holds any, gets its scan
# enable tied low in the run's copy, so it takes D in shift.
define scan_targets
.PHONY: scan-shift-$(1) scan-shift-$(1)-bad-input

scan-shift-$(1):
	python3 scripts/scan_shift.py --build $$(VERIFY_BUILD)/scan_$(1) $$(call scan_arguments,$(1))

scan-shift-$(1)-bad-input:
	$$(call must_fail,$$(VERIFY_BUILD)/scan_$(1)_bad,^chain +[0-9]+: .* [1-9][0-9]* mismatches  FAIL,python3 \
		scripts/scan_shift.py --build $$(VERIFY_BUILD)/scan_$(1)_bad --break-enable $$(call scan_arguments,$(1)))
endef
$(foreach level,$(VERIFY_LEVELS),$(eval $(call scan_targets,$(level))))

BLOCK ?= tpg_sector
scan-shift: scan-shift-$(BLOCK)
scan-shift-bad-input: scan-shift-$(BLOCK)-bad-input

# TABLE RESET PATHS
# No register that rst_n clears asynchronously may reach a functional pin of a table SRAM, in the hand-off netlists
# or, in CI, the synthesized ones. Each netlist is taken as it stands, so a missing one fails in the check. The top
# reads the partition's Liberty view, which carries no clear arcs.
TABLE_RESET_MACROS_tpg_sector = u_tables/g_bank[0].u_offset/u_macro=RM_IHPSG13_2P_256x16_c2_bm_bist \
	u_tables/g_bank[1].u_offset/u_macro=RM_IHPSG13_2P_256x16_c2_bm_bist \
	u_tables/g_bank[0].u_mask/u_macro=RM_IHPSG13_2P_256x32_c2_bm_bist \
	u_tables/g_bank[1].u_mask/u_macro=RM_IHPSG13_2P_256x32_c2_bm_bist
TABLE_RESET_MACROS_tpg_top = u_ring_table/u_sram/u_macro=RM_IHPSG13_1P_256x48_c2_bm_bist
TABLE_RESET_LIBS_tpg_sector = $(tpg_sector_MACRO_LIBS_SLOW)
TABLE_RESET_LIBS_tpg_top = $(tpg_top_MACRO_LIBS_SLOW)
table_reset_check = python3 scripts/table_reset_paths.py --timer '$(LAYOUT)' --top $(1) --netlist $(2) \
	$(addprefix --lib ,$(CELL_LIBS_SLOW) $(TABLE_RESET_LIBS_$(1))) $(foreach macro,$(TABLE_RESET_MACROS_$(1)),--macro '$(macro)') \
	--build $(VERIFY_BUILD)/$(3) --results $(VERIFY_BUILD)/$(3)/results.txt

.PHONY: table-reset-paths table-reset-paths-synth table-reset-paths-bad-input

table-reset-paths:
	@failed=0; \
	$(foreach level,$(VERIFY_LEVELS),$(call table_reset_check,$(level),$(call handoff_netlist,$(level)),table_reset_$(level)) \
	    || failed=1;) [ $$failed -eq 0 ]

table-reset-paths-synth:
	@failed=0; \
	$(foreach level,$(VERIFY_LEVELS),$(call table_reset_check,$(level),$(BUILD)/$(level)/synth.v,table_reset_synth_$(level)) \
	    || failed=1;) [ $$failed -eq 0 ]

# A hand-written netlist in which a write enable register, cleared by the synchronized reset, drives A_MEN and A_WEN
# of a 2P SRAM. The read enable register beside it takes its reset on the clock and must not be listed.
TABLE_RESET_MACROS_table_reset_hazard = u_table/u_macro=RM_IHPSG13_2P_256x16_c2_bm_bist
TABLE_RESET_LIBS_table_reset_hazard = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
TABLE_RESET_BAD = $(VERIFY_BUILD)/table_reset_bad
TABLE_RESET_HAZARD = $(call table_reset_check,table_reset_hazard,tests/cases/table_reset_hazard/table_reset_hazard.v,table_reset_bad)
TABLE_RESET_LINES = '^FAIL  register u_table/write_enable clears through RESET_B into u_table/u_macro/A_MEN, u_table/u_macro/A_WEN$$' \
	'^FAIL  2 paths from rst_n to 86 functional pins of 1 table SRAM, 1 register '

table-reset-paths-bad-input:
	@mkdir -p $(TABLE_RESET_BAD)
	@{ $(TABLE_RESET_HAZARD); echo "exit $$?"; } 2>&1 | tee $(TABLE_RESET_BAD)/result.txt
	@! grep -q '^exit 0$$' $(TABLE_RESET_BAD)/result.txt
	@for line in $(TABLE_RESET_LINES); do \
	    grep -q -E "$$line" $(TABLE_RESET_BAD)/result.txt || { echo "no line matches '$$line'"; exit 1; }; \
	done
	@echo "$@: failed as expected"
