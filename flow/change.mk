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

# STAGE
# $(1) names the change, $(2) is its change file and $(3) its build folder. The stage and the frozen check read a
# copy of the start, so that both keep it while the flow rebuilds its own. A stage that fails leaves no database, so
# that make runs it again.
define metal_change
$(3)/start.stamp: $(CHANGE_START).odb FORCE
	$$(call stamp,$(CHANGE_START).odb $(CHANGE_START).def,copy)

$(3)/start.odb: $(3)/start.stamp
	@cp $(CHANGE_START).def $(3)/start.def
	@cp $(CHANGE_START).odb $$@
	@echo "$(CHANGE_LEVEL): $(1) starts from $(CHANGE_START).odb"

$(3)/change.stamp: $(3)/start.odb FORCE
	$$(call stamp,$$< $(2) $(CHANGE_SCRIPTS) $(call kit_files,$(CHANGE_LEVEL)) flow/$(CHANGE_LEVEL)/setup.tcl \
	    constraints/$(CHANGE_LEVEL).func.sdc $(LAYOUT_HOOKS),$(LAYOUT) $(CHANGE_THREADS))

$(3)/change.odb: $(3)/change.stamp
	@mkdir -p $(3)/logs
	@echo "$(CHANGE_LEVEL): metal-only change $(2)"
	@rm -f $$@
	@$(call block_env,$(CHANGE_LEVEL)) BUILD_DIR=$(3) THREADS=$(CHANGE_THREADS) \
	    CHANGE_START=$(3)/start.odb CHANGE_FILE=$(2) $(LAYOUT) flow/common/metal_change.tcl \
	    > $(3)/logs/change.log 2>&1 || { rm -f $$@; tail -20 $(3)/logs/change.log; exit 1; }
	@grep -E '^(CHANGE|ANTENNA|SPARES|CHECK|TIMING)' $(3)/logs/change.log

$(3)/change.gds: $(3)/change.odb flow/common/gds.py
	@echo "$(CHANGE_LEVEL): GDS of $(1)"
	@$(GDS_MERGE) --def $(3)/change.def --top $(CHANGE_LEVEL) --map $(LAYER_MAP) --out $$@ \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $($(CHANGE_LEVEL)_MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS) $($(CHANGE_LEVEL)_MACRO_GDS)) \
	    > $(3)/logs/change_gds.log 2>&1 || { tail -5 $(3)/logs/change_gds.log; exit 1; }
	@grep '^GDS' $(3)/logs/change_gds.log
endef

$(eval $(call metal_change,the trial,$(CHANGE_FILE),$(CHANGE_BUILD)))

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
