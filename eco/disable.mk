# RELEASE 2.2: CHANNEL DISABLE
# A metal-only change on release 2.1's partition hand-off database. Main keeps release 2.1's RTL, testbench and
# cases; the change's own versions come from eco/channel_disable.patch, applied to a copy in DISABLE_SRC.
DISABLE_BUILD = $(BUILD)/disable
DISABLE_SRC = $(DISABLE_BUILD)/src
DISABLE_PATCH = eco/channel_disable.patch
DISABLE_CHANGE = eco/tpg_sector_disable.change
DISABLE_TREES = rtl tb tests model
disable_tree_files = $(shell find $(DISABLE_TREES) -type f -not -path '*/__pycache__/*' | sort)

# PATCHED SOURCES
# The copy is made again only when the patch or a file that it is applied to changes in content.
$(DISABLE_BUILD)/src.stamp: FORCE
	$(call stamp,$(DISABLE_PATCH) $(disable_tree_files),patch -p1)

$(DISABLE_SRC)/done: $(DISABLE_BUILD)/src.stamp
	@echo "release 2.2: sources patched in $(DISABLE_SRC)"
	@rm -rf $(DISABLE_SRC).new
	@mkdir -p $(DISABLE_SRC).new
	@cp -r $(DISABLE_TREES) $(DISABLE_SRC).new/
	@patch -p1 --quiet --no-backup-if-mismatch -d $(DISABLE_SRC).new < $(DISABLE_PATCH)
	@touch $(DISABLE_SRC).new/done
	@rm -rf $(DISABLE_SRC)
	@mv $(DISABLE_SRC).new $(DISABLE_SRC)

DISABLE_SECTOR_RTL = $(addprefix $(DISABLE_SRC)/,$(tpg_sector_RTL))

# RESYNTHESIS
# The patched partition RTL synthesized as release 2.1's was, for the equivalence of the change's netlist.
DISABLE_SYNTH = $(DISABLE_BUILD)/tpg_sector/synth.v

$(DISABLE_BUILD)/tpg_sector/synth.stamp: $(DISABLE_SRC)/done FORCE
	$(call stamp,$(DISABLE_SECTOR_RTL) constraints/tpg_sector.func.sdc tools/synth.tcl $(call kit_files,tpg_sector),$(SYNTHESIS) $(SYNTHESIS_EFFORT) $(FLOW_THREADS))

$(DISABLE_SYNTH): $(DISABLE_BUILD)/tpg_sector/synth.stamp
	@mkdir -p $(@D)/logs
	@echo "tpg_sector: synthesis of the patched RTL"
	@$(call block_env,tpg_sector) BUILD_DIR=$(@D) $(SYNTHESIS) tpg_sector constraints/tpg_sector.func.sdc $(@D) \
	    $(DISABLE_SECTOR_RTL) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(@D)/logs/synth.log || true

# CHANGE
$(eval $(call metal_change,the channel disable,$(DISABLE_CHANGE),$(DISABLE_BUILD)/tpg_sector))

# PARTITION HAND-OFF
# The change's database is release 2.2's partition hand-off stage. Its views are written by the same rules as
# release 2.1's, in a build tree of their own.
DISABLE_HANDOFF = $(DISABLE_BUILD)/handoff

.PHONY: disable-change disable-synth disable-handoff disable-top-gds disable-sources

disable-sources: $(DISABLE_SRC)/done
disable-synth: $(DISABLE_SYNTH)
disable-change: $(DISABLE_BUILD)/tpg_sector/change.gds

disable-handoff: $(DISABLE_BUILD)/tpg_sector/change.gds
	@$(MAKE) --no-print-directory BUILD=$(DISABLE_BUILD) tpg_sector_HANDOFF_STAGE=change tpg_sector-handoff

# TOP
# The top's own layout is release 2.1's. Its DEF of release 2.2 is that DEF with a comment line that names the
# changed partition, beside copies of its database, extraction and netlist. The top's views, its SPEF and its GDS
# are then written by the rules that write release 2.1's, with the changed partition's views and GDS, in the
# release's own build tree; -o keeps make from running a layout stage of the top there. A copy of release 2.1's DEF
# is the frozen check's start, which sign-off refuses when it is byte for byte the layout that it judges.
DISABLE_TOP = $(DISABLE_BUILD)/tpg_top
DISABLE_TOP_DEF = $(DISABLE_TOP)/final.def
DISABLE_TOP_GDS = $(DISABLE_TOP)/final.gds
DISABLE_HISTORY = \# release 2.2 holds the partition tpg_sector of the channel disable, a metal-only change, in the top \
    layout of release 2.1

$(DISABLE_TOP)/def.stamp: FORCE
	$(call stamp,$(addprefix $(BUILD)/tpg_top/final.,def odb spef v),$(DISABLE_HISTORY))

$(DISABLE_TOP_DEF): $(DISABLE_TOP)/def.stamp
	@cp $(BUILD)/tpg_top/final.def $(@D)/start.def
	@cp $(addprefix $(BUILD)/tpg_top/final.,odb spef v) $(@D)/
	@sed '/^DESIGN tpg_top ;$$/a $(DISABLE_HISTORY)' $(BUILD)/tpg_top/final.def > $@.new
	@[ $$(grep -c '^# release 2.2 ' $@.new) -eq 1 ]
	@mv $@.new $@

disable-top-gds: $(DISABLE_TOP_DEF)
	@$(MAKE) --no-print-directory BUILD=$(DISABLE_BUILD) tpg_sector_HANDOFF_STAGE=change \
	    PARTITION_VIEWS=$(DISABLE_BUILD)/tpg_sector/views -o $(DISABLE_TOP)/final.odb tpg_top-handoff

.PHONY: disable-handoff-record
disable-handoff-record:
	@python3 scripts/handoff_record.py --out runs/handoff_disable.rst --command "make disable-layout" \
	    --record "make disable-handoff-record" --title "Hand-off files of release 2.2" \
	    $(DISABLE_HANDOFF)/tpg_sector $(DISABLE_HANDOFF)/tpg_top

# PATHS OF THE CHANGE
# Worst setup and hold slack through the change's pins, before and after it, in func and mbist at both grades and at
# both corners, on the flow's extraction of each database. Each session reads its own copy of the extraction,
# because the corner copies are written beside it.
DISABLE_PATHS = $(DISABLE_BUILD)/paths
DISABLE_PATH_PINS = $(foreach bank,0 1,$(foreach port,a b,u_tables/g_bank[$(bank)].u_offset/$(port)_dout_q[15]$$_DFF_PN0_/Q)) \
    $(foreach lane,0 1,u_tables/hit_offset_parity[$(lane)]$$_DFF_PN0_/Q u_tables/hit_valid[$(lane)]$$_DFF_PN0_/Q \
        u_tagger$(lane)/tag_valid$$_DFF_PN0_/D)
DISABLE_PATH_CASES = $(foreach side,before after,$(foreach mode,func mbist,$(foreach grade,150 137,$(foreach corner,slow fast,\
    $(side)_$(mode)_$(grade)_$(corner)))))
path_stage_before = eco
path_build_before = $(BUILD)/tpg_sector
path_stage_after = change
path_build_after = $(DISABLE_BUILD)/tpg_sector
path_grade_137 = constraints/grade_137.sdc
path_word = $(word $(2),$(subst _, ,$(1)))

$(DISABLE_PATHS)/%.log: $(DISABLE_BUILD)/tpg_sector/change.odb flow/common/path_report.tcl flow/common/stage.tcl
	@mkdir -p $(DISABLE_PATHS)/$*
	@ln -sf $(abspath $(path_build_$(call path_word,$*,1))/$(path_stage_$(call path_word,$*,1)).spef) \
	    $(DISABLE_PATHS)/$*/nominal.spef
	@$(call block_env,tpg_sector) BUILD_DIR=$(path_build_$(call path_word,$*,1)) \
	    SDC=constraints/tpg_sector.$(call path_word,$*,2).sdc PATH_GRADE_SDC=$(path_grade_$(call path_word,$*,3)) \
	    PATH_STAGE=$(path_stage_$(call path_word,$*,1)) PATH_CORNER=$(call path_word,$*,4) \
	    PATH_SPEF=$(DISABLE_PATHS)/$*/nominal.spef PATH_LABEL=$* PATH_PINS='$(DISABLE_PATH_PINS)' \
	    $(LAYOUT) flow/common/path_report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

.PHONY: disable-paths
disable-paths: $(addprefix $(DISABLE_PATHS)/,$(addsuffix .log,$(DISABLE_PATH_CASES)))
	@python3 scripts/path_table.py --out runs/channel_disable_paths.rst $^

# RELEASE 2.2 LAYOUT
# The change, its hand-off, the top's GDS and the resynthesis, in turn, because the hand-off and the top's merge
# read files that the steps before them write.
.PHONY: disable-layout
disable-layout:
	@$(MAKE) --no-print-directory disable-change
	@$(MAKE) --no-print-directory disable-handoff
	@$(MAKE) --no-print-directory disable-top-gds disable-synth

# SIGN-OFF OF RELEASE 2.2
# Each top reads the report of its own grade's partition run.
.PHONY: signoff-disable
signoff-disable: disable-layout
	signoff run signoff/tpg_sector_disable_150.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	signoff run signoff/tpg_sector_disable.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	signoff run signoff/tpg_top_disable_150.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	signoff run signoff/tpg_top_disable.toml -j $(THREADS) $(SIGNOFF_OPTIONS)

# CHECKS OF RELEASE 2.2
# The project's own checks on the changed chip, each pointed at release 2.2's files: flat timing from sign-off's
# extraction at both grades and from the hand-off files, the targets that sign-off does not measure (with the latency
# run on the patched RTL), the netlist runs on the changed partition netlist, the spare check on the change's layout
# with its bad inputs, and the strict antenna run and the kit's extra DRC rules on the merged top.
DISABLE_TARGETS = $(DISABLE_BUILD)/targets
DISABLE_FLAT = TARGETS_BUILD=$(DISABLE_TARGETS) FLAT_SIGNOFF_tpg_top=$(BUILD)/signoff/tpg_top_disable_150 \
    FLAT_SIGNOFF_tpg_sector=$(BUILD)/signoff/tpg_sector_disable_150 FLAT_HANDOFF_tpg_sector=$(DISABLE_HANDOFF)/tpg_sector
DISABLE_CHECK_TARGETS = TARGETS_BUILD=$(DISABLE_TARGETS) TARGETS_LAYOUT_tpg_sector=$(DISABLE_BUILD)/tpg_sector/change \
    TARGETS_SIGNOFF_tpg_top=$(BUILD)/signoff/tpg_top_disable_150 \
    TARGETS_SIGNOFF_tpg_sector=$(BUILD)/signoff/tpg_sector_disable_150 \
    BENCH_RTL="$(addprefix $(DISABLE_SRC)/,$(BENCH_RTL))"
DISABLE_VERIFY = VERIFY_NETLIST_tpg_sector=$(DISABLE_HANDOFF)/tpg_sector/tpg_sector.v VERIFY_BUILD=$(DISABLE_BUILD)/verify \
    MBIST_NETLIST_LOG=runs/mbist_faults_netlist_disable.log
DISABLE_SPARES = CHANGE_SPARES_DEF=$(DISABLE_BUILD)/tpg_sector/change.def CHANGE_SPARES_FILE=$(DISABLE_CHANGE) \
    SPARES_CHANGE_BAD=$(DISABLE_BUILD)/spares_bad

.PHONY: disable-flat-timing disable-check-targets disable-verify disable-spares disable-antenna-strict
.PHONY: disable-extra-rules disable-checks

disable-flat-timing:
	@$(MAKE) --no-print-directory flat-timing flat-timing-137 flat-timing-handoff $(DISABLE_FLAT)

disable-check-targets:
	@$(MAKE) --no-print-directory check-targets $(DISABLE_CHECK_TARGETS)

disable-verify:
	@$(MAKE) --no-print-directory mbist-faults-netlist reset-x-netlist scan-shift-tpg_sector scan-shift-tpg_top \
	    $(DISABLE_VERIFY)

disable-spares:
	@$(MAKE) --no-print-directory tpg_sector-change-spares change-spares-bad-inputs $(DISABLE_SPARES)

disable-antenna-strict:
	@$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(DISABLE_TOP_GDS) TARGETS_BUILD=$(DISABLE_TARGETS)

disable-extra-rules:
	@$(MAKE) --no-print-directory signoff-extra-rules EXTRA_RULES_CONFIG=tpg_top_disable \
	    EXTRA_RULES_BUILD=$(DISABLE_BUILD)/signoff_extra

disable-checks:
	@$(MAKE) --no-print-directory disable-flat-timing disable-check-targets disable-verify disable-spares \
	    tpg_sector-disable-equivalence tpg_sector-disable-equivalence-release21 disable-paths
	@$(MAKE) --no-print-directory disable-bench disable-sector-bench disable-bench-release21 \
	    disable-sector-bench-release21
	@$(MAKE) --no-print-directory -j 2 disable-antenna-strict disable-extra-rules

# PICTURE
# The change's nets over the partition's macros, from the nets that the stage reports routing.
DISABLE_PICTURE_AREA = 0 200 1020 960
doc/images/tpg_sector_disable.png: $(DISABLE_BUILD)/tpg_sector/change.odb flow/common/picture_change.tcl
	@mkdir -p $(@D)
	@$(call block_env,tpg_sector) DEF=$(DISABLE_BUILD)/tpg_sector/change.def IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	    IMAGE_AREA="$(DISABLE_PICTURE_AREA)" CHANGE_NETS="$$(sed -n 's/^CHANGE: \(\S*\) [0-9.]* um of wire,.*/\1/p' \
	    $(DISABLE_BUILD)/tpg_sector/logs/change.log | tr -d '\\')" \
	    $(PICTURE) flow/common/picture_change.tcl > $(DISABLE_BUILD)/tpg_sector/logs/picture.log 2>&1 \
	    || { tail -20 $(DISABLE_BUILD)/tpg_sector/logs/picture.log; exit 1; }
	@magick $@ -colors 16 -strip PNG8:$@
	@echo "tpg_sector: $@"

.PHONY: disable-picture
disable-picture: doc/images/tpg_sector_disable.png
