# The vote threshold change of release 1.2, made on the routed top of release 1.1. The frozen flow builds
# build/tpg_top as before; this file adds the patched RTL, its synthesis and the change stage on the frozen database.
# The module keeps the name tpg_top, so the stages run with BLOCK=tpg_top in a build folder of their own.
VOTE = tpg_top_vote
VOTE_BUILD = $(BUILD)/$(VOTE)
VOTE_TREE = $(VOTE_BUILD)/tree
VOTE_PATCH = eco/vote_threshold.patch
VOTE_START = $(BUILD)/tpg_top/final

# PATCHED COPY
# RTL, model, bench and case generator are copied and patched. The bench cases stay where the bench reads them.
VOTE_COPIED = rtl model tb tests/gen_cases.py tests/checks
VOTE_COPIED_FILES = $(shell find $(VOTE_COPIED) -type f -not -path '*/__pycache__/*' | sort)

$(VOTE_TREE).stamp: FORCE
	$(call stamp,$(VOTE_PATCH) $(VOTE_COPIED_FILES),patch -p1)

$(VOTE_TREE)/applied: $(VOTE_TREE).stamp
	@rm -rf $(VOTE_TREE)
	@mkdir -p $(VOTE_TREE)/tests
	@cp -r rtl model tb $(VOTE_TREE)/
	@cp -r tests/gen_cases.py tests/checks $(VOTE_TREE)/tests/
	@ln -s $(CURDIR)/tests/cases $(VOTE_TREE)/tests/cases
	@patch -d $(VOTE_TREE) -p1 --no-backup-if-mismatch --quiet < $(VOTE_PATCH)
	@echo "$(VOTE): $(VOTE_PATCH) applied to a copy in $(VOTE_TREE)"
	@touch $@

.PHONY: vote-tree
vote-tree: $(VOTE_TREE)/applied

tpg_top_vote_RTL = $(patsubst rtl/%,$(VOTE_TREE)/rtl/%,$(tpg_top_RTL))

# SYNTHESIS
$(VOTE_BUILD)/synth.stamp: $(VOTE_TREE)/applied FORCE
	$(call stamp,$(tpg_top_vote_RTL) constraints/tpg_top.func.sdc tools/synth.tcl \
	    $(call kit_files,tpg_top),$(SYNTHESIS) $(SYNTHESIS_EFFORT))

$(VOTE_BUILD)/synth.v: $(VOTE_BUILD)/synth.stamp
	@mkdir -p $(@D)/logs
	@echo "$(VOTE): synthesis of the patched RTL"
	@$(call block_env,tpg_top) BUILD_DIR=$(VOTE_BUILD) $(SYNTHESIS) tpg_top constraints/tpg_top.func.sdc $(@D) \
	    $(tpg_top_vote_RTL) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/logs/synth.log || true

.PHONY: $(VOTE)-synth
$(VOTE)-synth: $(VOTE_BUILD)/synth.v

# CHANGE
# The change's cells and their connections, from the frozen and the patched synthesized netlists.
VOTE_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
VOTE_SCAN_FLOPS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

$(VOTE_BUILD)/change_edits.tcl: $(BUILD)/tpg_top/synth.v $(VOTE_BUILD)/synth.v scripts/netlist_change.py scripts/scan_shift.py
	@mkdir -p $(@D)/logs
	@python3 scripts/netlist_change.py --start $(BUILD)/tpg_top/synth.v --netlist $(VOTE_BUILD)/synth.v \
	    --cells $(VOTE_CELL_MODELS) --prefix vote --scan-flops "$(VOTE_SCAN_FLOPS)" --out $@ | tee $(@D)/logs/change_edits.log

# The stage reads the frozen top's routed database and follows the content of every file that it reads.
$(VOTE_BUILD)/change.stamp: $(VOTE_BUILD)/change_edits.tcl $(BUILD)/tpg_top/final.odb FORCE
	$(call stamp,$(VOTE_START).odb $(VOTE_BUILD)/change_edits.tcl flow/common/stage.tcl flow/common/kit.tcl \
	    flow/common/scan.tcl flow/tpg_top/setup.tcl flow/tpg_top_vote/setup.tcl flow/tpg_top_vote/change.tcl \
	    $(call kit_files,tpg_top) constraints/tpg_top.func.sdc $(LAYOUT_HOOKS),$(LAYOUT))

$(VOTE_BUILD)/change.odb: $(VOTE_BUILD)/change.stamp
	@mkdir -p $(@D)/logs
	@echo "$(VOTE): change on the routed top"
	@$(call block_env,tpg_top) BUILD_DIR=$(VOTE_BUILD) CHANGE_START=$(VOTE_START).odb \
	    CHANGE_EDITS=$(VOTE_BUILD)/change_edits.tcl $(LAYOUT) flow/tpg_top_vote/change.tcl \
	    > $(@D)/logs/change.log 2>&1 || { tail -20 $(@D)/logs/change.log; exit 1; }
	@grep -E '^(SCAN|CHANGE|CHECK|TIMING)' $(@D)/logs/change.log || true

# GDS
$(VOTE_BUILD)/change_gds.stamp: $(VOTE_BUILD)/change.odb FORCE
	$(call stamp,$(VOTE_BUILD)/change.def flow/common/gds.py $(LAYER_MAP) $(TECH_LEF) $(CELL_LEF) $(tpg_top_MACRO_LEFS) \
	    $(CELL_GDS) $(tpg_top_MACRO_GDS),$(GDS_MERGE))

$(VOTE_BUILD)/change.gds: $(VOTE_BUILD)/change_gds.stamp
	@echo "$(VOTE): GDS of change"
	@$(GDS_MERGE) --def $(VOTE_BUILD)/change.def --top tpg_top --map $(LAYER_MAP) --out $@ \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(tpg_top_MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(tpg_top_MACRO_GDS)) \
	    > $(VOTE_BUILD)/logs/change_gds.log 2>&1 || { tail -5 $(VOTE_BUILD)/logs/change_gds.log; exit 1; }
	@grep '^GDS' $(VOTE_BUILD)/logs/change_gds.log

.PHONY: $(VOTE)-change $(VOTE)-gds
$(VOTE)-change: $(VOTE_BUILD)/change.odb
$(VOTE)-gds: $(VOTE_BUILD)/change.gds

# SIGN-OFF EXTRA RULES
# As for the frozen top, the kit's extra DRC rules run alone from a copy of the configuration.
VOTE_EXTRA_BUILD ?= $(VOTE_BUILD)/signoff_extra
.PHONY: $(VOTE)-extra-rules
$(VOTE)-extra-rules:
	@mkdir -p $(VOTE_EXTRA_BUILD)
	@sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(VOTE).toml > $(VOTE_EXTRA_BUILD)/$(VOTE).toml
	@grep -q '^extra_rules = true$$' $(VOTE_EXTRA_BUILD)/$(VOTE).toml
	signoff run $(VOTE_EXTRA_BUILD)/$(VOTE).toml --only drc -j $(THREADS) --out $(VOTE_EXTRA_BUILD)/$(VOTE)

# THE PROJECT'S CHECKS ON THE CHANGED TOP
# The same targets as for release 1.1, pointed at the change's layout, its sign-off run and the patched copy of the
# RTL, bench and checkers. The bench cases stay in tests/cases, which the bench reads from the project's root.
VOTE_SIGNOFF = $(BUILD)/signoff/$(VOTE)
vote_copy = $(patsubst rtl/%,$(VOTE_TREE)/rtl/%,$(patsubst tb/%,$(VOTE_TREE)/tb/%,$(patsubst tests/checks/%,$(VOTE_TREE)/tests/checks/%,$(1))))
VOTE_BENCH = BENCH_RTL="$(call vote_copy,$(BENCH_RTL))" BENCH_TB="$(call vote_copy,$(BENCH_TB))" \
    BENCH_CHECKS="$(call vote_copy,$(BENCH_CHECKS))"
VOTE_TARGETS_BUILD = $(VOTE_BUILD)/targets
VOTE_VERIFY = VERIFY_BUILD=$(VOTE_BUILD)/verify VERIFY_RTL="$(call vote_copy,$(VERIFY_RTL))" \
    VERIFY_NETLIST_tpg_top=$(VOTE_BUILD)/change.v VERIFY_NETLIST_FILES="$(call vote_copy,$(VERIFY_NETLIST_FILES))" \
    MBIST_LOG=$(VOTE_BUILD)/verify/mbist_faults.log MBIST_NETLIST_LOG=runs/mbist_faults_vote_netlist.log

.PHONY: $(VOTE)-checks $(VOTE)-flat-timing $(VOTE)-check-targets $(VOTE)-latency $(VOTE)-stall-limit $(VOTE)-verify
.PHONY: $(VOTE)-antenna-strict

$(VOTE)-checks: $(VOTE)-flat-timing $(VOTE)-check-targets $(VOTE)-latency $(VOTE)-stall-limit $(VOTE)-verify

# Flat timing from the change's sign-off extraction, then from the hand-off folders alone.
$(VOTE)-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF_tpg_top=$(VOTE_SIGNOFF) TARGETS_BUILD=$(VOTE_TARGETS_BUILD)
	$(MAKE) --no-print-directory flat-timing-handoff FLAT_HANDOFF_tpg_top=$(VOTE_HANDOFF) \
	    TARGETS_BUILD=$(VOTE_TARGETS_BUILD)

$(VOTE)-check-targets: $(VOTE_TREE)/applied
	$(MAKE) --no-print-directory check-targets TARGETS_SIGNOFF_tpg_top=$(VOTE_SIGNOFF) \
	    TARGETS_LAYOUT_tpg_top=$(VOTE_BUILD)/change TARGETS_BUILD=$(VOTE_TARGETS_BUILD) \
	    TARGETS_LATENCY_RUN='$(MAKE) -s --no-print-directory -f tb/bench.mk bench-run RUN=test=latency BENCH_BUILD=$(VOTE_TARGETS_BUILD)/bench $(VOTE_BENCH)'

$(VOTE)-latency: $(VOTE_TREE)/applied
	$(MAKE) --no-print-directory latency $(VOTE_BENCH) LATENCY_CHECKS="$(call vote_copy,$(LATENCY_CHECKS))" \
	    LATENCY_BUILD=$(VOTE_BUILD)/latency

$(VOTE)-stall-limit: $(VOTE_TREE)/applied
	$(MAKE) --no-print-directory stall-limit stall-limit-beyond $(VOTE_BENCH) STALL_BUILD=$(VOTE_BUILD)/stall

$(VOTE)-verify: $(VOTE_TREE)/applied $(VOTE_BUILD)/change.odb
	$(MAKE) --no-print-directory mbist-faults mbist-faults-netlist reset-x reset-x-netlist scan-shift-tpg_top $(VOTE_VERIFY)

$(VOTE)-antenna-strict: $(VOTE_BUILD)/change.gds
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(VOTE_BUILD)/change.gds TARGETS_BUILD=$(VOTE_TARGETS_BUILD)

# PICTURE
doc/images/tpg_top_vote_change.png: $(VOTE_BUILD)/change.odb flow/tpg_top_vote/picture.tcl
	@mkdir -p $(@D)
	@$(call block_env,tpg_top) DEF=$(VOTE_BUILD)/change.def CHANGE_CELLS=$(VOTE_BUILD)/reports/change_cells.txt \
	    IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) $(PICTURE) flow/tpg_top_vote/picture.tcl > $(VOTE_BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(VOTE_BUILD)/logs/picture.log; exit 1; }
	@grep '^PICTURE' $(VOTE_BUILD)/logs/picture.log
	@magick $@ -colors 16 -strip PNG8:$@
	@echo "$(VOTE): $@"

.PHONY: $(VOTE)-picture
$(VOTE)-picture: doc/images/tpg_top_vote_change.png

# HAND-OFF VIEWS
# The changed top keeps the module name tpg_top, so its views carry that name and go to build/handoff/tpg_top_vote.
# They are written as the frozen top's are: Liberty a corner a session, the abstract, the netlist, the constraints
# of each mode and each corner's SPEF.
VOTE_VIEW_ENV = $(call block_env,tpg_top) BUILD_DIR=$(VOTE_BUILD) VIEW_STAGE=change
# Named here from BUILD, since flow.mk sets HANDOFF only after it reads this file.
VOTE_HANDOFF = $(BUILD)/handoff/$(VOTE)

$(VOTE_BUILD)/views.stamp: $(VOTE_BUILD)/change.odb $(BUILD)/tpg_top/nodrive.sdc FORCE
	$(call stamp,$(VOTE_BUILD)/change.odb $(VOTE_BUILD)/change.spef $(VOTE_BUILD)/change.v $(VOTE_BUILD)/change.def \
	    $(BUILD)/tpg_top/nodrive.sdc $(wildcard constraints/tpg_top.*.sdc) $(VIEW_SCRIPTS) $(SPEF_INPUTS) \
	    $(call kit_files,tpg_top) $(CELL_LIBS_TYP) $(tpg_top_MACRO_LIBS_TYP) $(LAYOUT_HOOKS),$(LAYOUT) $(VIEW_CORNERS))

$(VOTE_BUILD)/views/done: $(VOTE_BUILD)/views.stamp
	@mkdir -p $(VOTE_BUILD)/logs $(VOTE_BUILD)/views
	@echo "$(VOTE): views"
	@rm -f $@
	@for corner in $(VIEW_CORNERS); do \
	    $(VOTE_VIEW_ENV) SDC=$(BUILD)/tpg_top/nodrive.sdc VIEW_CORNER=$$corner $(LAYOUT) flow/common/views.tcl \
	        > $(VOTE_BUILD)/logs/views_$$corner.log 2>&1 || { tail -20 $(VOTE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(call view_modes,tpg_top); do \
	    $(VOTE_VIEW_ENV) SDC=constraints/tpg_top.$$mode.sdc VIEW_MODE=$$mode $(LAYOUT) flow/common/constraints.tcl \
	        > $(VOTE_BUILD)/logs/views_$$mode.log 2>&1 || { tail -20 $(VOTE_BUILD)/logs/views_$$mode.log; exit 1; }; \
	done
	@$(VOTE_VIEW_ENV) VIEW_CORNERS="$(VIEW_CORNERS)" $(EXTRACTION) flow/common/parasitics.tcl \
	    > $(VOTE_BUILD)/logs/parasitics.log 2>&1 || { tail -20 $(VOTE_BUILD)/logs/parasitics.log; exit 1; }
	@grep '^SPEF: tpg_top [a-z]* from' $(VOTE_BUILD)/logs/parasitics.log
	@cp $(VOTE_BUILD)/change.v $(VOTE_BUILD)/views/tpg_top.v
	@touch $@

$(VOTE_HANDOFF)/stage: $(VOTE_BUILD)/views/done $(VOTE_BUILD)/change.gds
	@echo "$(VOTE): hand-off from change in $(@D)"
	@rm -rf $(@D).new
	@mkdir -p $(@D).new
	@cp $(addprefix $(VOTE_BUILD)/views/,$(call view_files,tpg_top)) $(@D).new/
	@cp $(VOTE_BUILD)/change.gds $(@D).new/tpg_top.gds
	@echo change > $(@D).new/stage
	@rm -rf $(@D)
	@mv $(@D).new $(@D)

.PHONY: $(VOTE)-handoff
$(VOTE)-handoff: $(VOTE_HANDOFF)/stage
