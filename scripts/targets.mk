TARGETS_BUILD ?= $(BUILD)/targets
FLAT_TOP = tpg_top
FLAT_PARTITION = tpg_sector

.PHONY: flat-timing flat-timing-137 flat-timing-handoff flat-timing-bad-input flat-timing-annotation-bad-input

# FLAT TIMING
# Each level's netlist and parasitics come from its own full sign-off run, which extracts every corner from the
# netlist it exports. FLAT_FROM=flow takes the flow's final netlists and their one extraction for both corners.
# FLAT_FROM=handoff takes the netlist and each corner's SPEF from the hand-off folders, as an integrator reads them
# (FLAT_HANDOFF_<level> names another folder of a level).
FLAT_FROM ?= signoff
FLAT_SIGNOFF_tpg_top ?= $(BUILD)/signoff/tpg_top_150
FLAT_SIGNOFF_tpg_sector ?= $(BUILD)/signoff/tpg_sector_150
FLAT_HANDOFF ?= $(HANDOFF)
FLAT_CORNERS = slow fast
FLAT_MODES = func mbist shift
FLAT_EXTRACTION_slow = slow_1p08V_125C
FLAT_EXTRACTION_typ = typ_1p20V_25C
FLAT_EXTRACTION_fast = fast_1p32V_m40C
flat_netlist_signoff = $(FLAT_SIGNOFF_$(1))/layout/final.v
flat_netlist_flow = $(BUILD)/$(1)/$(call handoff_stage,$(1)).v
flat_handoff_folder = $(or $(FLAT_HANDOFF_$(1)),$(FLAT_HANDOFF)/$(1))
flat_netlist_handoff = $(call flat_handoff_folder,$(1))/$(1).v
flat_spef_signoff = $(FLAT_SIGNOFF_$(1))/parasitics/$(FLAT_EXTRACTION_$(2)).spef
flat_spef_flow = $(BUILD)/$(1)/$(call handoff_stage,$(1)).spef
flat_spef_handoff = $(call flat_handoff_folder,$(1))/$(1)_$(2).spef
flat_netlist = $(or $(call flat_netlist_$(FLAT_FROM),$(1)),$(error FLAT_FROM is signoff, flow or handoff))
flat_spef = $(or $(call flat_spef_$(FLAT_FROM),$(1),$(2)),$(error FLAT_FROM is signoff, flow or handoff))

# The partition is linked from its netlist, so its own timing views stay out of the libraries.
flat_macro_libs = $(tpg_sector_MACRO_LIBS_$(1)) $(filter-out $(PARTITION_VIEWS)/%,$(tpg_top_MACRO_LIBS_$(1)))
FLAT_LIBRARIES_slow = $(CELL_LIBS_SLOW) $(call flat_macro_libs,SLOW)
FLAT_LIBRARIES_typ = $(CELL_LIBS_TYP) $(call flat_macro_libs,TYP)
FLAT_LIBRARIES_fast = $(CELL_LIBS_FAST) $(call flat_macro_libs,FAST)
FLAT_LIBS = $(foreach corner,$(FLAT_CORNERS),$(foreach lib,$(FLAT_LIBRARIES_$(corner)),--lib $(corner)=$(lib)))

FLAT_TOP_SDC ?= $(foreach mode,$(FLAT_MODES),--sdc $(mode)=constraints/$(FLAT_TOP).$(mode).sdc)
FLAT_ARGUMENTS = --timer '$(LAYOUT)' --top $(FLAT_TOP) --partition $(FLAT_PARTITION) $(FLAT_LIBS) \
    --top-netlist $(call flat_netlist,$(FLAT_TOP)) --partition-netlist $(call flat_netlist,$(FLAT_PARTITION)) \
    $(foreach corner,$(FLAT_CORNERS),--top-spef $(corner)=$(call flat_spef,$(FLAT_TOP),$(corner)) \
        --partition-spef $(corner)=$(call flat_spef,$(FLAT_PARTITION),$(corner)))

flat-timing:
	@python3 scripts/flat_timing.py $(FLAT_ARGUMENTS) $(FLAT_TOP_SDC) \
	    --build $(TARGETS_BUILD)/flat --results $(TARGETS_BUILD)/flat_timing.txt

# The 137.5 MHz grade of the same layout, from that grade's sign-off runs, with the grade's period read first.
FLAT_137 = $(TARGETS_BUILD)/flat_137
flat-timing-137:
	@mkdir -p $(FLAT_137)
	@for mode in func mbist; do cat constraints/grade_137.sdc constraints/$(FLAT_TOP).$$mode.sdc > $(FLAT_137)/$$mode.sdc; done
	@python3 scripts/flat_timing.py $(subst _150/,/,$(FLAT_ARGUMENTS)) --sdc func=$(FLAT_137)/func.sdc \
	    --sdc mbist=$(FLAT_137)/mbist.sdc --sdc shift=constraints/$(FLAT_TOP).shift.sdc \
	    --build $(FLAT_137) --results $(TARGETS_BUILD)/flat_timing_137.txt

# The hand-off folders alone, at all three corners of their SPEF files, after make handoff.
flat-timing-handoff: FLAT_FROM = handoff
flat-timing-handoff: FLAT_CORNERS = $(VIEW_CORNERS)
flat-timing-handoff:
	@python3 scripts/flat_timing.py $(FLAT_ARGUMENTS) $(FLAT_TOP_SDC) \
	    --build $(TARGETS_BUILD)/flat_handoff --results $(TARGETS_BUILD)/flat_timing_handoff.txt

# The run's copy of the functional constraints has its period cut to 5 ns, which the design cannot meet.
flat-timing-bad-input:
	@mkdir -p $(TARGETS_BUILD)/flat_bad
	@{ echo 'set ::grade_period 5.0'; cat constraints/$(FLAT_TOP).func.sdc; } > $(TARGETS_BUILD)/flat_bad/func.sdc
	@grep -q '^set ::grade_period 5.0' $(TARGETS_BUILD)/flat_bad/func.sdc
	@! python3 scripts/flat_timing.py $(FLAT_ARGUMENTS) --sdc func=$(TARGETS_BUILD)/flat_bad/func.sdc \
	    --build $(TARGETS_BUILD)/flat_bad --results $(TARGETS_BUILD)/flat_bad/flat_timing.txt
	@grep '^problem: func slow: setup slack -' $(TARGETS_BUILD)/flat_bad/flat_timing.txt

# The partition's extraction at each corner without the parasitics of its first net inside, which must count as an
# unannotated driver in each partition, while the spare gates' open outputs do not.
FLAT_ANNOTATION_BAD = $(TARGETS_BUILD)/flat_annotation_bad
flat-timing-annotation-bad-input:
	@mkdir -p $(FLAT_ANNOTATION_BAD)
	@$(foreach corner,$(FLAT_CORNERS),awk '/^\*D_NET/ { net = 1; block = ""; port = 0 } \
	    net { block = block $$0 "\n"; if ($$1 == "*P") port = 1; if ($$1 == "*END") { net = 0; \
	    if (!done && !port) done = 1; else printf "%s", block }; next } { print }' \
	    $(call flat_spef,$(FLAT_PARTITION),$(corner)) > $(FLAT_ANNOTATION_BAD)/$(corner).spef;)
	@! python3 scripts/flat_timing.py $(subst =$(call flat_spef,$(FLAT_PARTITION),slow),=$(FLAT_ANNOTATION_BAD)/slow.spef,$(subst \
	    =$(call flat_spef,$(FLAT_PARTITION),fast),=$(FLAT_ANNOTATION_BAD)/fast.spef,$(FLAT_ARGUMENTS))) $(FLAT_TOP_SDC) \
	    --build $(FLAT_ANNOTATION_BAD) --results $(FLAT_ANNOTATION_BAD)/flat_timing.txt > /dev/null
	@grep '^problem: func slow: 4 unannotated drivers' $(FLAT_ANNOTATION_BAD)/flat_timing.txt

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Both levels' final layouts and netlists (TARGETS_LAYOUT_<level> names another stage, such as an ECO), the
# partition's own floorplan check, each level's sign-off report for the IR drop and the bench's latency run in a
# build folder of its own.
TARGETS_SIGNOFF_tpg_top ?= $(BUILD)/signoff/tpg_top_150
TARGETS_SIGNOFF_tpg_sector ?= $(BUILD)/signoff/tpg_sector_150
TARGETS_LAYOUT_tpg_top ?= $(BUILD)/tpg_top/$(call handoff_stage,tpg_top)
TARGETS_LAYOUT_tpg_sector ?= $(BUILD)/tpg_sector/$(call handoff_stage,tpg_sector)
TARGETS_PARTITION_CHECK = python3 scripts/check_floorplan.py --def $(TARGETS_LAYOUT_$(FLAT_PARTITION)).def \
    --utilization-band 0.015 --setup flow/$(FLAT_PARTITION)/setup.tcl $(addprefix --lef ,$(CELL_LEF) $($(FLAT_PARTITION)_MACRO_LEFS))
TARGETS_LATENCY_RUN = $(MAKE) -s --no-print-directory -f tb/bench.mk bench-run RUN=test=latency \
    BENCH_BUILD=$(TARGETS_BUILD)/bench
TARGETS_ARGUMENTS = --top $(FLAT_TOP) --partition $(FLAT_PARTITION) \
    --top-def $(TARGETS_LAYOUT_$(FLAT_TOP)).def --partition-def $(TARGETS_LAYOUT_$(FLAT_PARTITION)).def \
    --top-netlist $(TARGETS_LAYOUT_$(FLAT_TOP)).v --partition-netlist $(TARGETS_LAYOUT_$(FLAT_PARTITION)).v \
    $(addprefix --cells ,$(VERIFY_CELL_MODELS)) --partition-check '$(TARGETS_PARTITION_CHECK)' \
    --ir partition=$(TARGETS_SIGNOFF_$(FLAT_PARTITION))/report.json --ir top=$(TARGETS_SIGNOFF_$(FLAT_TOP))/report.json

.PHONY: check-targets check-targets-bad-input

check-targets:
	@python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --latency-run '$(TARGETS_LATENCY_RUN)' \
	    --latency-log $(TARGETS_BUILD)/latency.log --results $(TARGETS_BUILD)/targets.txt

# The run's copy of the top DEF has u_sector1 moved 10 um east, which widens its west channel past 30 um.
check-targets-bad-input:
	@mkdir -p $(TARGETS_BUILD)/targets_bad
	@perl -pe 's/^(\s*- u_sector1 \S+ \+ FIXED \( )(\d+)/$$1.($$2 + 10000)/e' $(TARGETS_LAYOUT_$(FLAT_TOP)).def \
	    > $(TARGETS_BUILD)/targets_bad/$(FLAT_TOP).def
	@! python3 scripts/check_targets.py $(TARGETS_ARGUMENTS) --top-def $(TARGETS_BUILD)/targets_bad/$(FLAT_TOP).def \
	    --latency-log $(TARGETS_BUILD)/latency.log --results $(TARGETS_BUILD)/targets_bad/targets.txt > /dev/null
	@grep '^FAIL  channels between partitions' $(TARGETS_BUILD)/targets_bad/targets.txt

# STRICT ANTENNA RULES
# The kit's antenna deck on the top's merged GDS, with a diode counted only on the layers that reach it. The bad
# input removes the top's own antenna cells, which guard the nets into the partitions.
ANTENNA_GDS ?= $(HANDOFF)/$(FLAT_TOP)/$(FLAT_TOP).gds
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= 4
ANTENNA_ARGUMENTS = --gds $(ANTENNA_GDS) --top $(FLAT_TOP) --kit-deck $(ANTENNA_KIT_DECK) --threads $(ANTENNA_THREADS)

.PHONY: antenna-strict antenna-strict-bad-input

antenna-strict:
	@$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_ARGUMENTS) --build $(TARGETS_BUILD)/antenna \
	    --results $(TARGETS_BUILD)/antenna_strict.txt

antenna-strict-bad-input:
	@mkdir -p $(TARGETS_BUILD)/antenna_bad
	@! $(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_ARGUMENTS) --strip-cell sg13g2_antennanp \
	    --build $(TARGETS_BUILD)/antenna_bad --results $(TARGETS_BUILD)/antenna_bad/antenna_strict.txt
	@grep '^antenna-strict FAIL' $(TARGETS_BUILD)/antenna_bad/antenna_strict.txt

# PATH CLASSES
# Endpoints near or past failing, by class, at each level from its own sign-off run of the grade (CLASSES_GRADE=137
# for the 137.5 MHz runs). The top reads the partition's Liberty views, as its sign-off does.
CLASSES_GRADE ?= 150
CLASSES_BUILD ?= $(TARGETS_BUILD)/classes_$(CLASSES_GRADE)
classes_run = $(BUILD)/signoff/$(1)$(if $(filter 150,$(CLASSES_GRADE)),_150)
classes_grade_sdc = $(if $(filter 137,$(CLASSES_GRADE)),constraints/grade_137.sdc)
classes_arguments = --timer '$(LAYOUT)' --level $(1) --netlist $(call classes_run,$(1))/layout/final.v \
    --label "at the $(CLASSES_GRADE) MHz grade" \
    $(foreach corner,slow fast,--spef $(corner)=$(call classes_run,$(1))/parasitics/$(FLAT_EXTRACTION_$(corner)).spef \
        $(foreach lib,$(CELL_LIBS_$(call uc,$(corner))) $($(1)_MACRO_LIBS_$(call uc,$(corner))),--lib $(corner)=$(lib))) \
    $(foreach mode,func mbist,$(foreach file,$(call classes_grade_sdc) constraints/$(1).$(mode).sdc,--sdc $(mode)=$(file)))
uc = $(if $(filter slow,$(1)),SLOW,FAST)

.PHONY: path-classes
path-classes:
	python3 scripts/path_classes.py $(call classes_arguments,tpg_sector) --build $(CLASSES_BUILD)/tpg_sector \
	    --results $(CLASSES_BUILD)/tpg_sector.txt
	python3 scripts/path_classes.py $(call classes_arguments,tpg_top) --build $(CLASSES_BUILD)/tpg_top \
	    --results $(CLASSES_BUILD)/tpg_top.txt

# POWER BREAKDOWN
# Each level's power by group from its own sign-off run at 150 MHz, the run record's table for the release.
POWER_BREAKDOWN_RUNS ?= $(BUILD)/signoff
.PHONY: power-breakdown
power-breakdown:
	@{ echo ".. Generated by make power-breakdown (scripts/power_breakdown.py) from sign-off's power check at 150 MHz;"; \
	  echo "   do not edit."; echo; echo "Power breakdown"; echo "==============="; echo; \
	  python3 scripts/power_breakdown.py --title "Partition" --run "tpg_sector_150=$(POWER_BREAKDOWN_RUNS)/tpg_sector_150" \
	      --detail && \
	  python3 scripts/power_breakdown.py --title "Top" --run "tpg_top_150=$(POWER_BREAKDOWN_RUNS)/tpg_top_150" \
	      --partition tpg_sector=$(POWER_BREAKDOWN_RUNS)/tpg_sector_150 --detail; } > runs/power_breakdown.rst.new || { rm -f runs/power_breakdown.rst.new; exit 1; }
	@mv runs/power_breakdown.rst.new runs/power_breakdown.rst
	@echo "runs/power_breakdown.rst written"

# FLOORPLAN CHECK BAD INPUTS
# A copy of the partition's placed DEF in which the first stage of a reset synchronizer ends chain 0, and a copy of
# its settings with a first stage rule that matches no flop. The check must fail on each.
FLOORPLAN_BAD = $(BUILD)/floorplan_bad
floorplan_check = python3 scripts/check_floorplan.py --def $(1) --setup $(2) \
    $(addprefix --lef ,$(CELL_LEF) $(tpg_sector_MACRO_LEFS))

.PHONY: floorplan-bad-inputs
floorplan-bad-inputs: $(BUILD)/tpg_sector/place.odb
	@python3 scripts/floorplan_bad_inputs.py --def $(BUILD)/tpg_sector/place.def --setup flow/tpg_sector/setup.tcl \
	    --out $(FLOORPLAN_BAD)
	@! $(call floorplan_check,$(FLOORPLAN_BAD)/chain_end.def,flow/tpg_sector/setup.tcl) > $(FLOORPLAN_BAD)/chain_end.txt
	@grep '^FAIL  chain 0 ends on u_reset_\S*/stages\[0\]\S*, no synchronizer' $(FLOORPLAN_BAD)/chain_end.txt
	@! $(call floorplan_check,$(BUILD)/tpg_sector/place.def,$(FLOORPLAN_BAD)/setup_unmatched.tcl) \
	    > $(FLOORPLAN_BAD)/setup_unmatched.txt
	@grep '^FAIL  first stage rule \S* matches 0 scan flops' $(FLOORPLAN_BAD)/setup_unmatched.txt
