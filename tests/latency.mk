# SOURCES
# The chip testbench with the latency checkers and the design's own checkers bound, run in the four-state
# simulator of tools/simulation.mk.
LATENCY_BUILD ?= $(BUILD)/latency
LATENCY_THREADS ?= 2
LATENCY_RUNS ?= latency workload
LATENCY_CHECKS := tests/checks/latency_hit_to_bin.sv tests/checks/latency_close_to_primitive.sv \
	tests/checks/latency_bind.sv
LATENCY_FILES = $(BENCH_RTL) $(BENCH_KIT) $(BENCH_TB) $(BENCH_CHECKS) $(LATENCY_CHECKS)
LATENCY_LIST = $(LATENCY_BUILD)/files.f

.PHONY: latency latency-files latency-bad-input

latency latency-bad-input: BENCH_THREADS = $(LATENCY_THREADS)

latency-files:
	@test -n "$(FOUR_STATE_SIMULATION)" || (echo "tools/simulation.mk gives no four-state simulator"; exit 1)
	@mkdir -p $(LATENCY_BUILD)/logs
	@printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(LATENCY_FILES) > $(LATENCY_LIST)

# SUMMARY
# Folds the checkers' closing lines into one line per bound. Field 5 is the worst figure, 7 the bound, 10 the
# count without contention and 11 its unit, 15 the worst and 18 the count over all. The hit line ends in its
# spread, latency:count pairs from field 23 on.
define latency_summary
awk -v name="$(1)" -v label="$(2)" '$$1 == "LATENCY" && $$2 == name { \
	lines++; if ($$5 > worst) worst = $$5; bound = $$7; count += $$10; unit = $$11; \
	if ($$15 > worst_all) worst_all = $$15; count_all += $$18; \
	if ($$22 == "spread") for (i = 23; i <= NF; i++) { split($$i, pair, ":"); spread[pair[1] + 0] += pair[2] } } \
	END { if (lines == 0) { print "LATENCY " name " " label " gave no figure"; exit 1 } \
	pairs = ""; for (latency = 0; latency < 64; latency++) if (latency in spread) \
		pairs = pairs " " latency ":" spread[latency]; \
	if (count == 0) printf "LATENCY %s %s no %s without contention against %d cycles, worst %d over all %d\n", \
		name, label, unit, bound, worst_all, count_all; \
	else printf "LATENCY %s %s worst %d of %d cycles over %d %s without contention, worst %d over all %d%s\n", \
		name, label, worst, bound, count, unit, worst_all, count_all, pairs == "" ? "" : ", spread" pairs }'
endef

# RUNS
# Each run must end in BENCH PASS with no error, and each bound must be measured at least once over the runs.
latency: latency-files
	@failed=0; \
	for run in $(LATENCY_RUNS); do \
		log=$(LATENCY_BUILD)/logs/$$run.log; \
		$(FOUR_STATE_SIMULATION) -f $(LATENCY_LIST) --top tpg_tb $(call bench_plusargs,test=$$run) > $$log 2>&1; \
		status=$$?; \
		if [ $$status != 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "^ERROR" $$log; then \
			echo "$$run run FAILED, see $$log"; grep -m 4 "^ERROR" $$log; failed=1; \
		fi; \
		for bound in hit_to_bin close_to_primitive; do \
			grep "^LATENCY $$bound " $$log | $(call latency_summary,$$bound,$$run run) || failed=1; \
		done; \
	done; \
	for bound in hit_to_bin close_to_primitive; do \
		summary=$$(cat $(addprefix $(LATENCY_BUILD)/logs/,$(addsuffix .log,$(LATENCY_RUNS))) \
			| grep "^LATENCY $$bound " | $(call latency_summary,$$bound,all runs)); \
		summary=$$(echo "$$summary" | sed 's/ all runs / /'); \
		echo "$$summary"; \
		if echo "$$summary" | grep -q " no .* without contention"; then \
			echo "LATENCY $$bound was measured in no cycle without contention"; failed=1; \
		fi; \
	done; \
	exit $$failed

# BAD INPUT
# The latency run is repeated with each bound one below the worst figure that it gives, and each repeat must
# fail on that bound.
latency-bad-input: latency-files
	@log=$(LATENCY_BUILD)/logs/bad_input.log; \
	$(FOUR_STATE_SIMULATION) -f $(LATENCY_LIST) --top tpg_tb $(call bench_plusargs,test=latency) > $$log 2>&1 \
		|| (echo "the latency run fails with its own bounds, see $$log"; exit 1); \
	failed=0; \
	for bound in hit_to_bin close_to_primitive; do \
		worst=$$(grep "^LATENCY $$bound " $$log | $(call latency_summary,$$bound,) | awk '{ print $$4 }'); \
		lowered=$$((worst - 1)); \
		plusarg=$$([ $$bound = hit_to_bin ] && echo latency_hit_bound || echo latency_close_bound); \
		$(FOUR_STATE_SIMULATION) -f $(LATENCY_LIST) --top tpg_tb $(call bench_plusargs,test=latency) \
			+$$plusarg=$$lowered > $(LATENCY_BUILD)/logs/bad_$$bound.log 2>&1; \
		status=$$?; \
		if [ $$status != 0 ] && grep -q "bound $$lowered" $(LATENCY_BUILD)/logs/bad_$$bound.log; then \
			echo "$$bound bound lowered from the worst $$worst to $$lowered was caught:"; \
			grep -m 1 "bound $$lowered" $(LATENCY_BUILD)/logs/bad_$$bound.log; \
		else \
			echo "$$bound bound lowered from the worst $$worst to $$lowered was not caught"; failed=1; \
		fi; \
	done; \
	exit $$failed
