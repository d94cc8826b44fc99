# KIT
# The cells' views are the flow platform's, which sign-off reads too, and the SRAMs' come from the kit.
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_VIEWS = $(KIT)/sg13g2_sram
export TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef
export CELL_LIBS_SLOW = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_LIBS_FAST = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export CELL_LIBS_TYP = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export RC_FILE = $(PLATFORM)/setRC.tcl
export RCX_RULES = $(PLATFORM)/rcx_patterns.rules
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS = $(PLATFORM)/gds/sg13g2_stdcell.gds
export FLOW_DIR = flow
# Synthesis, layout and extraction give the same result again only at the same thread count, so the flow pins the
# count that builds the release, whatever THREADS gives sign-off and the simulations.
FLOW_THREADS = 8

FLOORPLAN_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl corner_spef.tcl spares.tcl scan.tcl grid.tcl floorplan.tcl)
PLACE_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl corner_spef.tcl spares.tcl scan.tcl port_registers.tcl reset_tree.tcl place.tcl)
CTS_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl corner_spef.tcl spares.tcl cts.tcl sram_lead.tcl)
ROUTE_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl corner_spef.tcl spares.tcl route.tcl)
FINAL_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl corner_spef.tcl spares.tcl final.tcl)
VIEW_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl corner_spef.tcl spares.tcl views.tcl constraints.tcl) constraints/grade_137.sdc
ECO_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl corner_spef.tcl spares.tcl eco.tcl)
SRAM_SCRIPTS = $(addprefix flow/common/,stage.tcl kit.tcl corner_spef.tcl spares.tcl sram.tcl)

# OPEN TOOLS
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
GDS_MERGE = $(PYTHON_EXE) flow/common/gds.py
FLOW_BLOCKS :=
# The stage whose layout a block hands off: the ECO round where the block has one, else the final stage.
handoff_stage = $(or $($(1)_HANDOFF_STAGE),final)
include $(wildcard flow/*/block.mk)

# Views of the kit and the block's macros, and its layout budgets, which every stage reads.
kit_files = $(TECH_LEF) $(CELL_LEF) $(CELL_LIBS_SLOW) $(CELL_LIBS_FAST) $(RC_FILE) $(RCX_RULES) \
    $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS_SLOW) $($(1)_MACRO_LIBS_FAST) $(wildcard flow/$(1)/budgets.sdc)

# The settings of one block for a tool run.
block_env = THREADS=$(FLOW_THREADS) BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=constraints/$(1).func.sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
    MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_SLOW)" \
    MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" MACRO_LIBS_TYP="$($(1)_MACRO_LIBS_TYP)" SYNTH_EFFORT=$(SYNTHESIS_EFFORT)

# HARDENED BLOCKS
# A block of the flow that another one reads as a macro is hardened there: it gets timing views and an abstract,
# and the level above can be synthesized with it as a black box.
boxes_of = $(filter-out $(1),$(filter $(FLOW_BLOCKS),$(basename $(notdir $($(1)_MACRO_LEFS)))))
HARDENED_BLOCKS = $(sort $(foreach block,$(FLOW_BLOCKS),$(call boxes_of,$(block))))
box_views = $(foreach box,$(call boxes_of,$(1)),$(box).% $(box)_%)
without_boxes = $(foreach file,$(2),$(if $(filter $(call box_views,$(1)),$(notdir $(file))),,$(file)))
box_sources = $(foreach box,$(call boxes_of,$(1)),$(shell grep -l -E '^module $(box)\b' $($(box)_RTL)))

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
@grep -E '^(OUTLINE|MACRO|PINS|PORTS|SCAN|RESET|CLOCK|ANTENNA|CHECK|TIMING|ECO|SRAM)' $(BUILD)/$(1)/logs/$(2).log || true
endef

# What a merge reads. Its stamp follows the content of a hardened block's GDS and abstract as well, which make
# never builds from the level above.
gds_inputs = $(BUILD)/$(1)/$(2).def flow/common/gds.py $(LAYER_MAP) $(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEFS) \
    $(CELL_GDS) $($(1)_MACRO_GDS)

# Merges the GDS of a stage's DEF with the cells and macros.
define gds_merge
@echo "$(1): GDS of $(2)"
@$(GDS_MERGE) --def $(BUILD)/$(1)/$(2).def --top $(1) --map $(LAYER_MAP) --out $@ \
    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS) $($(1)_MACRO_GDS)) \
    > $(BUILD)/$(1)/logs/$(2)_gds.log 2>&1 || { tail -5 $(BUILD)/$(1)/logs/$(2)_gds.log; exit 1; }
@grep '^GDS' $(BUILD)/$(1)/logs/$(2)_gds.log
endef

.PHONY: FORCE
.PRECIOUS: $(foreach stage,synth synth_boxed floorplan place cts route final views spef eco sram final_gds eco_gds \
    sram_gds, \
    $(BUILD)/%/$(stage).stamp) \
    $(BUILD)/%/synth.v $(foreach stage,floorplan place cts route final eco sram,$(BUILD)/%/$(stage).odb) \
    $(BUILD)/%/nodrive.sdc

# SYNTHESIS
$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$($*_RTL) constraints/$*.func.sdc tools/synth.tcl $(call kit_files,$*),$(SYNTHESIS) $(SYNTHESIS_EFFORT) $(FLOW_THREADS))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)/logs
	@echo "$*: synthesis"
	@$(call block_env,$*) $(SYNTHESIS) $* constraints/$*.func.sdc $(@D) $($*_RTL) > $(@D)/logs/synth.log 2>&1 \
	    || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/logs/synth.log || true

# SYNTHESIS WITH BLACK BOXES
# The level above a hardened block can be synthesized before that block has views. Each block that it reads as a
# macro then stays a black box with the ports of its RTL, and the boxes' views are left out.
boxed_env = $(call block_env,$(1)) SYNTH_BOXES="$(call boxes_of,$(1))" \
    MACRO_LEFS="$(call without_boxes,$(1),$($(1)_MACRO_LEFS))" \
    MACRO_LIBS_SLOW="$(call without_boxes,$(1),$($(1)_MACRO_LIBS_SLOW))"

$(BUILD)/%/synth_boxed.stamp: FORCE
	$(call stamp,$($*_RTL) $(call box_sources,$*) constraints/$*.func.sdc tools/synth.tcl \
	    $(call without_boxes,$*,$(call kit_files,$*)),$(SYNTHESIS) $(SYNTHESIS_EFFORT) $(FLOW_THREADS) $(call boxes_of,$*))

$(BUILD)/%/synth_boxed.v: $(BUILD)/%/synth_boxed.stamp
	@mkdir -p $(@D)/boxed/logs
	@echo "$*: synthesis with $(call boxes_of,$*) as black boxes"
	@$(call boxed_env,$*) $(SYNTHESIS) $* constraints/$*.func.sdc $(@D)/boxed $($*_RTL) $(call box_sources,$*) \
	    > $(@D)/boxed/logs/synth.log 2>&1 || { tail -20 $(@D)/boxed/logs/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/boxed/logs/synth.log || true
	@cp $(@D)/boxed/synth.v $@

# FLOORPLAN
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(call kit_files,$*) \
	    flow/$*/setup.tcl flow/$*/floorplan.tcl $(wildcard flow/$*/grid.tcl) \
	    constraints/$*.func.sdc $(LAYOUT_HOOKS),$(LAYOUT))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout_stage,$*,floorplan)

# PLACEMENT
$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(call kit_files,$*) flow/$*/setup.tcl constraints/$*.func.sdc $(LAYOUT_HOOKS))

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call layout_stage,$*,place)

# CLOCK TREE AND REPAIR
$(BUILD)/%/cts.stamp: $(BUILD)/%/place.odb FORCE
	$(call stamp,$< $(CTS_SCRIPTS) $(call kit_files,$*) flow/$*/setup.tcl flow/$*/clock.tcl $(wildcard constraints/$*.*.sdc) \
	    $(LAYOUT_HOOKS) $($*_CTS_INPUTS),$(LAYOUT))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call layout_stage,$*,cts)

# ROUTING
# A block's own step in the routing stage, flow/BLOCK/route.tcl, counts into this stage alone.
$(BUILD)/%/route.stamp: $(BUILD)/%/cts.odb FORCE
	$(call stamp,$< $(ROUTE_SCRIPTS) $(call kit_files,$*) flow/$*/setup.tcl $(wildcard flow/$*/route.tcl) \
	    constraints/$*.func.sdc $(LAYOUT_HOOKS),$(LAYOUT))

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	$(call layout_stage,$*,route)

# FINAL
$(BUILD)/%/final.stamp: $(BUILD)/%/route.odb FORCE
	$(call stamp,$< $(FINAL_SCRIPTS) $(call kit_files,$*) flow/$*/setup.tcl constraints/$*.func.sdc $(LAYOUT_HOOKS),$(LAYOUT))

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call layout_stage,$*,final)

$(BUILD)/%/final_gds.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$(call gds_inputs,$*,final),$(GDS_MERGE))

$(BUILD)/%/final.gds: $(BUILD)/%/final_gds.stamp
	$(call gds_merge,$*,final)

# VIEWS
# Timing views for a level above come from constraints without the driving cells at the ports, which would
# otherwise count into every arc of the view.
$(BUILD)/%/nodrive.sdc: constraints/%.func.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

VIEW_CORNERS = slow typ fast

view_modes = $(patsubst constraints/$(1).%.sdc,%,$(wildcard constraints/$(1).*.sdc))
# The modes whose constraints change with the speed grade get a second file at 137.5 MHz.
GRADE_137_MODES = func mbist

# The prerequisite on the hand-off stage's database is named for each block under TARGETS.
$(BUILD)/%/views.stamp: $(BUILD)/%/nodrive.sdc FORCE
	$(call stamp,$(BUILD)/$*/$(call handoff_stage,$*).odb $(BUILD)/$*/$(call handoff_stage,$*).spef $(BUILD)/$*/$(call handoff_stage,$*).v $(BUILD)/$*/nodrive.sdc \
	    $(wildcard constraints/$*.*.sdc) $(VIEW_SCRIPTS) $(call kit_files,$*) $(CELL_LIBS_TYP) $($*_MACRO_LIBS_TYP) \
	    $(LAYOUT_HOOKS),$(LAYOUT) $(VIEW_CORNERS))

# Every block gets Liberty at each corner, each written in a session of its own, its abstract, its netlist and the
# constraints of each mode.
$(BUILD)/%/views/done: $(BUILD)/%/views.stamp
	@mkdir -p $(BUILD)/$*/logs
	@echo "$*: views"
	@rm -f $@
	@for corner in $(VIEW_CORNERS); do \
	    $(call block_env,$*) SDC=$(BUILD)/$*/nodrive.sdc VIEW_STAGE=$(call handoff_stage,$*) VIEW_CORNER=$$corner \
	        $(LAYOUT) flow/common/views.tcl \
	        > $(BUILD)/$*/logs/views_$$corner.log 2>&1 || { tail -20 $(BUILD)/$*/logs/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(call view_modes,$*); do \
	    $(call block_env,$*) SDC=constraints/$*.$$mode.sdc VIEW_STAGE=$(call handoff_stage,$*) VIEW_MODE=$$mode \
	        $(LAYOUT) flow/common/constraints.tcl \
	        > $(BUILD)/$*/logs/views_$$mode.log 2>&1 || { tail -20 $(BUILD)/$*/logs/views_$$mode.log; exit 1; }; \
	done
	@for mode in $(GRADE_137_MODES); do \
	    $(call block_env,$*) SDC=constraints/$*.$$mode.sdc VIEW_STAGE=$(call handoff_stage,$*) VIEW_MODE=$$mode \
	        VIEW_GRADE=137 VIEW_GRADE_SDC=constraints/grade_137.sdc $(LAYOUT) flow/common/constraints.tcl \
	        > $(BUILD)/$*/logs/views_$${mode}_137.log 2>&1 || { tail -20 $(BUILD)/$*/logs/views_$${mode}_137.log; exit 1; }; \
	done
	@cp $(BUILD)/$*/$(call handoff_stage,$*).v $(BUILD)/$*/views/$*.v
	@touch $@

# Each corner's SPEF comes from an extraction of the hand-off stage's DEF of its own, at the corner's capacitance.
# The stage's own extraction, which the Liberty views and the clock latency read, stays as the layout made it.
# OpenROAD extracts here because the layout tool's extraction put 1.9% more capacitance on the partition than the
# sign-off extraction, which cost the flat run 57 ps of setup slack at the slow corner.
EXTRACTION = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
SPEF_INPUTS = flow/common/parasitics.tcl flow/common/corner_spef.tcl $(TECH_LEF) $(CELL_LEF) $(RCX_RULES)

$(BUILD)/%/spef.stamp: FORCE
	$(call stamp,$(BUILD)/$*/$(call handoff_stage,$*).def $(SPEF_INPUTS) $($*_MACRO_LEFS),$(EXTRACTION) $(VIEW_CORNERS))

$(BUILD)/%/views/spef.done: $(BUILD)/%/spef.stamp
	@mkdir -p $(BUILD)/$*/logs
	@echo "$*: SPEF at $(VIEW_CORNERS)"
	@rm -f $@
	@$(call block_env,$*) VIEW_STAGE=$(call handoff_stage,$*) VIEW_CORNERS="$(VIEW_CORNERS)" \
	    $(EXTRACTION) flow/common/parasitics.tcl > $(BUILD)/$*/logs/parasitics.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/parasitics.log; exit 1; }
	@grep '^SPEF: $* [a-z]* from' $(BUILD)/$*/logs/parasitics.log
	@touch $@

# ECO
# A repair round on the routed database and its final extraction, in the block's own eco.tcl. Files that a round
# reads beyond these are listed in BLOCK_ECO_INPUTS, so that the stage follows them too.
$(BUILD)/%/eco.stamp: $(BUILD)/%/final.odb FORCE
	$(call stamp,$< $(BUILD)/$*/final.spef $(ECO_SCRIPTS) flow/$*/eco.tcl $(call kit_files,$*) flow/$*/setup.tcl \
	    constraints/$*.func.sdc $(LAYOUT_HOOKS) $($*_ECO_INPUTS),$(LAYOUT))

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.stamp
	$(call layout_stage,$*,eco)

$(BUILD)/%/eco_gds.stamp: $(BUILD)/%/eco.odb FORCE
	$(call stamp,$(call gds_inputs,$*,eco),$(GDS_MERGE))

$(BUILD)/%/eco.gds: $(BUILD)/%/eco_gds.stamp
	$(call gds_merge,$*,eco)

# SRAM INPUTS
# Delay cells at the macros' inputs, chosen on the extraction of the block's last routed stage (BLOCK_SRAM_FROM), and
# the routes of their nets.
# The stage that it starts from is a prerequisite named for each block under TARGETS.
sram_from = $(or $($(1)_SRAM_FROM),eco)

$(BUILD)/%/sram.stamp: FORCE
	$(call stamp,$(addprefix $(BUILD)/$*/$(call sram_from,$*).,odb spef) $(SRAM_SCRIPTS) $(call kit_files,$*) flow/$*/setup.tcl \
	    constraints/$*.func.sdc $(LAYOUT_HOOKS),$(LAYOUT) $(call sram_from,$*))

$(BUILD)/%/sram.odb: $(BUILD)/%/sram.stamp
	@mkdir -p $(BUILD)/$*/logs
	@echo "$*: sram"
	@$(call block_env,$*) SRAM_FROM=$(call sram_from,$*) $(LAYOUT) flow/common/sram.tcl > $(BUILD)/$*/logs/sram.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/sram.log; exit 1; }
	@grep -E '^(CHECK|TIMING|SRAM)' $(BUILD)/$*/logs/sram.log || true

$(BUILD)/%/sram_gds.stamp: $(BUILD)/%/sram.odb FORCE
	$(call stamp,$(call gds_inputs,$*,sram),$(GDS_MERGE))

$(BUILD)/%/sram.gds: $(BUILD)/%/sram_gds.stamp
	$(call gds_merge,$*,sram)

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
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-picture
.PHONY: $(1)-synth-boxed $(1)-eco $(1)-handoff
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-synth-boxed: $(BUILD)/$(1)/synth_boxed.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-views: $(BUILD)/$(1)/views/done
$(1)-picture: doc/images/$(1)_placed.png
$(1)-eco: $(BUILD)/$(1)/eco.gds
$(1)-handoff: $(HANDOFF)/$(1)/stage

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/$(call handoff_stage,$(1)).odb
$(BUILD)/$(1)/sram.stamp: $(BUILD)/$(1)/$(call sram_from,$(1)).odb
$(BUILD)/$(1)/spef.stamp: $(BUILD)/$(1)/$(call handoff_stage,$(1)).odb

# The folder is written afresh, so that it never keeps a file of an earlier layout, and its file stage names the
# stage that the layout came from.
$(HANDOFF)/$(1)/stage: $(BUILD)/$(1)/views/done $(BUILD)/$(1)/views/spef.done $(BUILD)/$(1)/$(call handoff_stage,$(1)).gds
	@echo "$(1): hand-off from $(call handoff_stage,$(1)) in $$(@D)"
	@rm -rf $$(@D).new
	@mkdir -p $$(@D).new
	@cp $(addprefix $(BUILD)/$(1)/views/,$(call view_files,$(1))) $$(@D).new/
	@cp $(BUILD)/$(1)/$(call handoff_stage,$(1)).gds $$(@D).new/$(1).gds
	@echo $(call handoff_stage,$(1)) > $$(@D).new/stage
	@rm -rf $$(@D)
	@mv $$(@D).new $$(@D)

# A rule for the same files in the block's own make file is read earlier and is taken in place of this one.
$(BUILD)/$(1)/views/$(1)_clock_%.txt: $(HANDOFF)/$(1)/stage $(BUILD)/$(1)/nodrive.sdc flow/common/clock_latency.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@$(call block_env,$(1)) SDC=$(BUILD)/$(1)/nodrive.sdc VIEW_STAGE=$(call handoff_stage,$(1)) VIEW_CORNER=$$* \
	    $(LAYOUT) flow/common/clock_latency.tcl > $(BUILD)/$(1)/logs/clock_latency_$$*.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/clock_latency_$$*.log; exit 1; }
	@grep '^CLOCK' $(BUILD)/$(1)/logs/clock_latency_$$*.log
endef

# HAND-OFF
# Each block's GDS and views from its hand-off stage, in build/handoff/BLOCK under the names that the level above
# reads.
HANDOFF = $(BUILD)/handoff
view_files = $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(foreach mode,$(call view_modes,$(1)),$(1)_$(mode).sdc) $(foreach mode,$(GRADE_137_MODES),$(1)_$(mode)_137.sdc)

$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_targets,$(block))))

# The list of what the hand-off folders hold, for the run records.
.PHONY: handoff-record
handoff-record: handoff
	@python3 scripts/handoff_record.py --out runs/handoff.rst $(addprefix $(HANDOFF)/,$(FLOW_BLOCKS) )

# CLOCK LATENCY
# Each block's mean latency from its clk pin to its registers at each corner, on the hand-off layout, a corner a
# session. A hardened block's is what the level above balances against.
clock_latency_files = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_clock_$(corner).txt)

.PHONY: clock-latency
clock-latency: $(foreach block,$(FLOW_BLOCKS),$(call clock_latency_files,$(block)))
	@echo "block corner registers mean earliest latest (ns)"
	@$(foreach block,$(FLOW_BLOCKS),sed 's/^/$(block) /' $(call clock_latency_files,$(block));)

# INTEGRATION FIGURES
# The layout's tables in the integration notes, from the hand-off files and the measured clock latency. Hand-off and
# latency run in turn, because the latency rules read the views that the hand-off writes.
.PHONY: integration-figures
integration-figures:
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory clock-latency
	@python3 scripts/integration_figures.py --doc doc/integration.rst --handoff $(HANDOFF) \
	    --core $(filter-out $(HARDENED_BLOCKS),$(FLOW_BLOCKS)) \
	    $(addprefix --level ,$(filter-out $(HARDENED_BLOCKS),$(FLOW_BLOCKS)) $(HARDENED_BLOCKS)) \
	    $(addprefix --latency ,$(foreach block,$(FLOW_BLOCKS),$(call clock_latency_files,$(block)))) \
	    $(addprefix --spares ,$(foreach block,$(FLOW_BLOCKS),$(BUILD)/$(block)/reports/spares.txt))
