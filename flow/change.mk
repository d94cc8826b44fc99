# METAL-ONLY CHANGE
# A change of wires and spare cells on a copy of the partition's routed hand-off database, with its own sign-off
# configuration, signoff/tpg_sector_change.toml. It stays outside make signoff. CHANGE_START names the start's
# database and DEF without their suffix.
CHANGE_LEVEL = tpg_sector
CHANGE_START ?= $(BUILD)/$(CHANGE_LEVEL)/eco
CHANGE_FILE ?= eco/tpg_sector_trial.change
CHANGE_BUILD ?= $(BUILD)/$(CHANGE_LEVEL)/change
# The route depends on the thread count, so the stage pins its own.
CHANGE_THREADS = 4
CHANGE_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl corner_spef.tcl spares.tcl metal_change.tcl)

# START
# The stage and the frozen check read a copy, so that both keep their start while the flow rebuilds its own.
$(CHANGE_BUILD)/start.stamp: $(CHANGE_START).odb FORCE
	$(call stamp,$(CHANGE_START).odb $(CHANGE_START).def,copy)

$(CHANGE_BUILD)/start.odb: $(CHANGE_BUILD)/start.stamp
	@cp $(CHANGE_START).def $(CHANGE_BUILD)/start.def
	@cp $(CHANGE_START).odb $@
	@echo "$(CHANGE_LEVEL): change starts from $(CHANGE_START).odb"

# CHANGE
# A stage that fails leaves no database, so that make runs it again.
$(CHANGE_BUILD)/change.stamp: $(CHANGE_BUILD)/start.odb FORCE
	$(call stamp,$< $(CHANGE_FILE) $(CHANGE_SCRIPTS) $(call kit_files,$(CHANGE_LEVEL)) flow/$(CHANGE_LEVEL)/setup.tcl \
	    constraints/$(CHANGE_LEVEL).func.sdc $(LAYOUT_HOOKS),$(LAYOUT) $(CHANGE_THREADS))

$(CHANGE_BUILD)/change.odb: $(CHANGE_BUILD)/change.stamp
	@mkdir -p $(CHANGE_BUILD)/logs
	@echo "$(CHANGE_LEVEL): metal-only change $(CHANGE_FILE)"
	@rm -f $@
	@$(call block_env,$(CHANGE_LEVEL)) BUILD_DIR=$(CHANGE_BUILD) THREADS=$(CHANGE_THREADS) \
	    CHANGE_START=$(CHANGE_BUILD)/start.odb CHANGE_FILE=$(CHANGE_FILE) $(LAYOUT) flow/common/metal_change.tcl \
	    > $(CHANGE_BUILD)/logs/change.log 2>&1 || { rm -f $@; tail -20 $(CHANGE_BUILD)/logs/change.log; exit 1; }
	@grep -E '^(CHANGE|ANTENNA|SPARES|CHECK|TIMING)' $(CHANGE_BUILD)/logs/change.log

# GDS
$(CHANGE_BUILD)/change.gds: $(CHANGE_BUILD)/change.odb flow/common/gds.py
	@echo "$(CHANGE_LEVEL): GDS of the change"
	@$(GDS_MERGE) --def $(CHANGE_BUILD)/change.def --top $(CHANGE_LEVEL) --map $(LAYER_MAP) --out $@ \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $($(CHANGE_LEVEL)_MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $($(CHANGE_LEVEL)_MACRO_GDS)) \
	    > $(CHANGE_BUILD)/logs/change_gds.log 2>&1 || { tail -5 $(CHANGE_BUILD)/logs/change_gds.log; exit 1; }
	@grep '^GDS' $(CHANGE_BUILD)/logs/change_gds.log

# SIGN-OFF OF THE CHANGE
# The checks that judge a metal-only change, each run in a folder of its own: the frozen table and placement, whose
# figures the goals read, antennas, routing, the timing group and equivalence.
CHANGE_CHECKS = frozen,placement,goals antenna routing timing equiv
CHANGE_SIGNOFF = $(CHANGE_BUILD)/signoff
CHANGE_SYNTH ?= $(BUILD)/$(CHANGE_LEVEL)/synth.v

.PHONY: tpg_sector-change-trial tpg_sector-change-signoff
tpg_sector-change-trial: $(CHANGE_BUILD)/change.gds

tpg_sector-change-signoff: $(CHANGE_BUILD)/change.gds
	@failed=0; \
	for checks in $(CHANGE_CHECKS); do \
	    signoff run signoff/tpg_sector_change.toml --only $$checks -D change=$(CHANGE_BUILD) \
	        -D synthesis=$(CHANGE_SYNTH) -j $(THREADS) \
	        --out $(CHANGE_SIGNOFF)/$$(echo $$checks | tr , _) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
