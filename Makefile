# Mimulus-TPG build: bench, layout of both levels, hand-off views and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
# Sign-off and simulation threads; the flow pins its own count (flow/flow.mk).
THREADS ?= 4

-include tools/tools.mk
-include flow/flow.mk
-include flow/change.mk
-include tools/equivalence.mk
-include tb/bench.mk
-include tb/sector_bench.mk
-include tests/verify.mk
-include tests/latency.mk
-include tests/limits.mk
-include tests/vote.mk
-include tests/ignore_disable.mk
-include tests/extra_bench.mk
-include scripts/targets.mk
-include scripts/spares.mk
-include model/murphi/model.mk

LEVELS = tpg_sector tpg_top
CI = $(BUILD)/ci

.PHONY: help ci ci-function ci-flow ci-early ci-floorplan ci-self-checks ci-verify signoff signoff-% handoff

help:
	@echo "make ci               checks of every landing: bench, mutants, flow to placement, equivalence, early sign-off"
	@echo "make bench            chip testbench runs in the simulator"
	@echo "make sector-bench     partition testbench runs at the partition's own ports"
	@echo "make bench-four-state chip testbench runs in the four-state simulator with the bound checkers"
	@echo "make latency          latency checkers in the chip testbench's latency and workload runs"
	@echo "make bench-bad-bounds  latency run with each end-to-end bound lowered by one, which must fail"
	@echo "make stall-limit      prim_ready held low to 97% of the lead limit (stall-limit-beyond: 103%, must fail)"
	@echo "make verify           MBIST fault injection, reset from unknown, scan shift, table reset paths"
	@echo "make table-reset-paths  no register cleared asynchronously by rst_n reaches a table SRAM's functional pins"
	@echo "make flat-timing      timing across both levels in every mode at the slow and fast corners"
	@echo "make check-targets    the targets that sign-off does not measure"
	@echo "make antenna-strict   antenna rules on the top's merged GDS, a diode counted only where its layers reach"
	@echo "make model            protocol models (outside CI)"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "make handoff-record   list of the hand-off files in runs/handoff.rst"
	@echo "make clock-latency    clock arrival at each level's registers from its clk pin, at every corner"
	@echo "make integration-figures  layout tables of the integration notes, from the hand-off"
	@echo "make signoff-extra-rules  the kit's extra DRC rules on the top, which its working runs leave out"
	@echo "make path-classes     failing and near paths of both levels by class, at each grade, mode and corner"
	@echo "make power-breakdown  each level's power by group from its 150 MHz sign-off run, in runs/power_breakdown.rst"
	@echo "make stall-limit-150  the stall-limit pair on the TDC clock of a 150 MHz part (stall-limit-beyond-150)"
	@echo "make bench-ignore-disable  channel_disable run on a tagger that ignores bit 15, which must fail on the late count"
	@echo "make sector-bench-ignore-disable  the same in the partition testbench"
	@echo "make extra-bench      write order, MBIST hold and configuration flood runs of the chip (extra-bench-four-state)"
	@echo "make signoff          every level from a clean checkout to GDS, then sign-off at both grades and the checks"

# CI
# Each step runs even when one before it fails, and the last line counts them.
CI_STEPS = ci-function ci-flow tpg_sector-equivalence ci-early ci-floorplan ci-self-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/tpg_top_150.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/tpg_top_150.function
	signoff run signoff/tpg_sector_150.toml --only lock,design,bench -j $(THREADS) --out $(CI)/tpg_sector_150.function
	signoff run signoff/tpg_top.toml --only lock,design,bench -j $(THREADS) --out $(CI)/tpg_top.function
	signoff run signoff/tpg_sector.toml --only lock,design,bench -j $(THREADS) --out $(CI)/tpg_sector.function

ci-flow: tpg_sector-place

# The model's self-checks, and the channel_disable runs of both benches on a tagger that ignores bit 15, which must
# fail on the late count. Sign-off's bench in ci-function runs channel_disable on the RTL itself. The table reset
# check reads the synthesized netlists that ci-early leaves, and must fail on its hand-written netlist. The write
# order and MBIST hold runs of the chip, which sign-off's bench check does not run, run here with their must-fail
# runs.
ci-self-checks:
	python3 model/tpg_model.py --selftest
	$(MAKE) --no-print-directory bench-ignore-disable sector-bench-ignore-disable
	$(MAKE) --no-print-directory table-reset-paths-synth table-reset-paths-bad-input
	$(MAKE) --no-print-directory extra-bench extra-bench-bad-bound write-order-model-bad-input

# The top is not placed in CI. Its early run takes its synthesized netlist and the partition's views, which the
# partition's flow writes in a few minutes.
ci-early: tpg_sector-place tpg_sector-views tpg_top-synth
	signoff run signoff/tpg_sector_150.toml --early $(BUILD)/tpg_sector/place.def --out $(CI)/tpg_sector_150.early
	signoff run signoff/tpg_top_150.toml --early $(BUILD)/tpg_top/synth.v --out $(CI)/tpg_top_150.early

# The spare clusters are held to the plan at both levels, and each of the check's items is seen to fail on its bad
# input. The floorplan check must fail on a chain that ends on a synchronizer's first stage and on a first stage
# rule that matches no flop.
ci-floorplan: tpg_sector-check tpg_sector-spares tpg_top-spares spares-bad-inputs floorplan-bad-inputs

# HAND-OFF
# The top reads the partition's views, and make never builds the partition from the top, so the levels go in turn.
handoff:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory $$level-handoff || exit 1; done

# SIGN-OFF
# One layout, judged at 150 MHz and at 137.5 MHz. Each top reads the report of its own grade's partition run. The
# long DRC and antenna runs of the top go last, side by side.
# SIGNOFF_OPTIONS=--record writes each run's figures into runs/signoff.csv after a change that moves them.
SIGNOFF_OPTIONS ?=
signoff: handoff verify
	signoff run signoff/tpg_sector_150.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	signoff run signoff/tpg_sector.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	signoff run signoff/tpg_top_150.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	signoff run signoff/tpg_top.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) flat-timing flat-timing-137 flat-timing-handoff check-targets latency stall-limit stall-limit-beyond \
	    stall-limit-150 stall-limit-beyond-150
	$(MAKE) bench-step-bad-input bench-step-rule-bad-input bench-step-after bench-step-after-bad-input
	$(MAKE) bench-ignore-disable sector-bench-ignore-disable
	$(MAKE) extra-bench extra-bench-bad-bound write-order-model-bad-input
	$(MAKE) spares-routed spares-bad-inputs floorplan-bad-inputs flat-timing-annotation-bad-input \
	    table-reset-paths-bad-input
	$(MAKE) -j 2 antenna-strict signoff-extra-rules

signoff-%:
	signoff run signoff/$*.toml -j $(THREADS)

# The top's working runs leave out the kit's extra DRC rules, which take over an hour on its die. This runs them
# alone, from a copy of the configuration with them switched on, once the partition's sign-off has passed.
EXTRA_RULES_BUILD ?= $(BUILD)/signoff_extra
EXTRA_RULES_CONFIG ?= tpg_top
.PHONY: signoff-extra-rules
signoff-extra-rules:
	@mkdir -p $(EXTRA_RULES_BUILD)
	@sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(EXTRA_RULES_CONFIG).toml \
	    > $(EXTRA_RULES_BUILD)/$(EXTRA_RULES_CONFIG).toml
	@grep -q '^extra_rules = true$$' $(EXTRA_RULES_BUILD)/$(EXTRA_RULES_CONFIG).toml
	signoff run $(EXTRA_RULES_BUILD)/$(EXTRA_RULES_CONFIG).toml --only drc -j $(THREADS) \
	    --out $(EXTRA_RULES_BUILD)/$(EXTRA_RULES_CONFIG)
