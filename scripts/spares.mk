# SPARE CELLS
# Each level's clusters held to the plan on its placed layout, and again on the layout that it hands off. The reach
# is the farthest a standard-cell site may lie from a cluster, in um.
SPARES_REACH_tpg_sector = 300
SPARES_REACH_tpg_top = 400
SPARES_BAD = $(BUILD)/spares_bad
spares_check = python3 scripts/check_spares.py --def $(2) --setup flow/$(1)/setup.tcl \
    $(addprefix --lef ,$(CELL_LEF) $($(1)_MACRO_LEFS)) --reach $(SPARES_REACH_$(1))

.PHONY: tpg_sector-spares tpg_top-spares spares-routed spares-bad-inputs tpg_sector-change-spares \
    change-spares-bad-inputs

tpg_sector-spares: $(BUILD)/tpg_sector/place.odb
	$(call spares_check,tpg_sector,$(BUILD)/tpg_sector/place.def)

tpg_top-spares: $(BUILD)/tpg_top/place.odb
	$(call spares_check,tpg_top,$(BUILD)/tpg_top/place.def)

# The hand-off layouts are taken as they stand, so that this target never starts a layout run. A missing layout
# fails in the check.
SPARES_ROUTED_tpg_sector = $(BUILD)/tpg_sector/$(call handoff_stage,tpg_sector).def
SPARES_ROUTED_tpg_top = $(BUILD)/tpg_top/$(call handoff_stage,tpg_top).def
spares-routed:
	@failed=0; \
	$(foreach level,tpg_sector tpg_top,echo "== $(SPARES_ROUTED_$(level))"; \
	    $(call spares_check,$(level),$(SPARES_ROUTED_$(level))) || failed=1;) \
	[ $$failed -eq 0 ]

# BAD INPUTS
# Copies of the partition's placed DEF, each with one fault, and the line of the check that must catch it.
spares-bad-inputs: $(BUILD)/tpg_sector/place.odb
	@python3 scripts/spares_bad_inputs.py --def $(BUILD)/tpg_sector/place.def --setup flow/tpg_sector/setup.tcl \
	    $(addprefix --lef ,$(CELL_LEF) $(tpg_sector_MACRO_LEFS)) --out $(SPARES_BAD)
	@! $(call spares_check,tpg_sector,$(SPARES_BAD)/missing_cell.def) > $(SPARES_BAD)/missing_cell.txt
	@grep '^FAIL  cluster spare_[0-9]*_[0-9]* holds 32 cells' $(SPARES_BAD)/missing_cell.txt
	@! $(call spares_check,tpg_sector,$(SPARES_BAD)/supply_input.def) > $(SPARES_BAD)/supply_input.txt
	@grep '^FAIL  spare input spare_\S* on supply net VSS' $(SPARES_BAD)/supply_input.txt
	@! $(call spares_check,tpg_sector,$(SPARES_BAD)/off_chain.def) > $(SPARES_BAD)/off_chain.txt
	@grep '^FAIL  spare flop spare_\S* on no scan chain' $(SPARES_BAD)/off_chain.txt
	@! $(call spares_check,tpg_sector,$(SPARES_BAD)/pin_rows.def) > $(SPARES_BAD)/pin_rows.txt
	@grep "^FAIL  spare_[0-9]*_[0-9]* lies in the rows in front of \S*'s address, clock and enable pins" $(SPARES_BAD)/pin_rows.txt
	@! $(call spares_check,tpg_sector,$(SPARES_BAD)/tie_fanout.def) > $(SPARES_BAD)/tie_fanout.txt
	@grep '^FAIL  tie net spare_\S* of spare_\S* drives 9 loads' $(SPARES_BAD)/tie_fanout.txt
	@! $(call spares_check,tpg_sector,$(SPARES_BAD)/far_cluster.def) > $(SPARES_BAD)/far_cluster.txt
	@grep '^FAIL  farthest of [0-9]* sites' $(SPARES_BAD)/far_cluster.txt

# METAL-ONLY CHANGE
# The changed layout is held to the plan with the spares that its change file names taken as used. Like the hand-off
# layouts, it is taken as it stands, and a missing layout fails in the check.
CHANGE_SPARES_DEF ?= $(BUILD)/tpg_sector/change/change.def
CHANGE_SPARES_FILE ?= eco/tpg_sector_trial.change
SPARES_CHANGE_BAD = $(BUILD)/spares_change_bad
change_spares_check = $(call spares_check,tpg_sector,$(1)) --change $(CHANGE_SPARES_FILE)

tpg_sector-change-spares:
	$(call change_spares_check,$(CHANGE_SPARES_DEF))

# Copies of the changed DEF: a named spare's input back on its tie, and an unnamed spare of the same cluster that
# drives a load.
change-spares-bad-inputs:
	@python3 scripts/spares_bad_inputs.py --def $(CHANGE_SPARES_DEF) --change $(CHANGE_SPARES_FILE) \
	    --setup flow/tpg_sector/setup.tcl $(addprefix --lef ,$(CELL_LEF) $(tpg_sector_MACRO_LEFS)) \
	    --out $(SPARES_CHANGE_BAD)
	@! $(call change_spares_check,$(SPARES_CHANGE_BAD)/named_on_tie.def) > $(SPARES_CHANGE_BAD)/named_on_tie.txt
	@grep '^FAIL  named spare spare_\S* input \S* still on tie net spare_\S*' $(SPARES_CHANGE_BAD)/named_on_tie.txt
	@! $(call change_spares_check,$(SPARES_CHANGE_BAD)/unnamed_taken.def) > $(SPARES_CHANGE_BAD)/unnamed_taken.txt
	@grep '^FAIL  spare spare_\S* taken but not named in the change file' $(SPARES_CHANGE_BAD)/unnamed_taken.txt
