# KIT
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_VIEWS = $(KIT)/sg13g2_sram
export TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export CELL_LIBS_SLOW = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_LIBS_FAST = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export RC_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export FLOW_DIR = flow
export THREADS

FLOORPLAN_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl scan.tcl grid.tcl floorplan.tcl)
PLACE_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl scan.tcl place.tcl)
FLOW_BLOCKS :=
include $(wildcard flow/*/block.mk)

# The settings of one block for a tool run.
block_env = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=constraints/$(1).func.sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
    MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_SLOW)" \
    MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" SYNTH_KEEP_MODULES="$($(1)_KEEP)" SYNTH_EFFORT=$(SYNTHESIS_EFFORT)

# Rewrites a stamp only when the digest of its inputs changes, so that a stage follows the content of what it
# reads and not its date.
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Runs one layout stage and prints its summary lines.
define layout_stage
@mkdir -p $(BUILD)/$(1)/logs
@echo "$(1): $(2)"
@$(call block_env,$(1)) $(LAYOUT) flow/common/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
    || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
@grep -E '^(OUTLINE|MACRO|PINS|SCAN|TIMING)' $(BUILD)/$(1)/logs/$(2).log || true
endef

.PHONY: FORCE
.PRECIOUS: $(foreach stage,synth floorplan place,$(BUILD)/%/$(stage).stamp) $(BUILD)/%/synth.v $(BUILD)/%/floorplan.odb $(BUILD)/%/place.odb

# SYNTHESIS
$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$($*_RTL) constraints/$*.func.sdc tools/synth.tcl,$(SYNTHESIS) $(SYNTHESIS_EFFORT) $($*_KEEP))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)/logs
	@echo "$*: synthesis"
	@$(call block_env,$*) $(SYNTHESIS) $* constraints/$*.func.sdc $(@D) $($*_RTL) > $(@D)/logs/synth.log 2>&1 \
	    || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/logs/synth.log || true

# FLOORPLAN
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(wildcard flow/$*/*.tcl) constraints/$*.func.sdc $(LAYOUT_HOOKS),$(LAYOUT))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout_stage,$*,floorplan)

# PLACEMENT
$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) flow/$*/setup.tcl constraints/$*.func.sdc $(LAYOUT_HOOKS))

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call layout_stage,$*,place)

# PICTURE
IMAGE_WIDTH ?= 600
doc/images/%_placed.png: $(BUILD)/%/place.odb
	@mkdir -p $(@D)
	@$(call block_env,$*) DEF=$(BUILD)/$*/place.def IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	    $(PICTURE) $(firstword $(wildcard flow/$*/picture.tcl) flow/common/picture.tcl) > $(BUILD)/$*/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }
	@magick $@ -colors 16 -strip PNG8:$@
	@echo "$*: $@"

# TARGETS
define block_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-picture
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-picture: doc/images/$(1)_placed.png
endef
$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_targets,$(block))))
