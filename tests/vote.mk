# VOTE THRESHOLD BENCH
# The bench, model and case generator of release 1.2 run in the patched copy that eco/ gives. Its bench reads the
# cases from tests/cases through the copy's link.
VOTE_BENCH_BUILD ?= $(BUILD)/tpg_top_vote/bench
VOTE_RELEASE_RTL := $(abspath rtl/tpg_pkg.sv $(filter-out rtl/tpg_pkg.sv,$(sort $(wildcard rtl/*.sv))))
vote_tree_bench = $(MAKE) --no-print-directory -C $(VOTE_TREE) -f tb/bench.mk BENCH_THREADS=$(THREADS) \
	BENCH_BUILD=$(abspath $(VOTE_BENCH_BUILD))$(1)

.PHONY: vote-bench vote-bench-bad-input vote-model-test vote-model-test-bad-input vote-cases

# Every run of release 1.1 and the vote_threshold run on the patched RTL
vote-bench: $(VOTE_TREE)/applied
	$(call vote_tree_bench) bench

# Release 1.1 RTL ignores top register 2, so the vote_threshold run must see primitives that it does not expect.
vote-bench-bad-input: $(VOTE_TREE)/applied
	$(call must_fail,$(VOTE_BENCH_BUILD)/release_rtl,^ERROR: cycle [0-9]+: primitive [0-9]+ is [0-9a-f]{16},$(call \
		vote_tree_bench,/release_rtl) bench BENCH_RUNS=test=vote_threshold BENCH_RTL='$(VOTE_RELEASE_RTL)' \
		|| { grep -m 4 '^ERROR' $(VOTE_BENCH_BUILD)/release_rtl/logs/test=vote_threshold.log; exit 1; })

vote-model-test: $(VOTE_TREE)/applied
	python3 $(VOTE_TREE)/model/tpg_model.py --selftest

# A copy of the patched model without the vote test must fail its self-test.
vote-model-test-bad-input: $(VOTE_TREE)/applied
	@rm -rf $(VOTE_BENCH_BUILD)/model_bad
	@mkdir -p $(VOTE_BENCH_BUILD)
	@cp -r $(VOTE_TREE)/model $(VOTE_BENCH_BUILD)/model_bad
	@sed -i 's/ or votes\[candidate\] < state\["vote_threshold"\]//' $(VOTE_BENCH_BUILD)/model_bad/top.py
	@! cmp -s $(VOTE_TREE)/model/top.py $(VOTE_BENCH_BUILD)/model_bad/top.py
	$(call must_fail,$(VOTE_BENCH_BUILD)/model_bad,^FAIL test_vote_threshold,python3 \
		$(VOTE_BENCH_BUILD)/model_bad/tpg_model.py --selftest)

# Writes tests/cases/vote_threshold with the patched generator.
vote-cases: $(VOTE_TREE)/applied
	python3 $(VOTE_TREE)/tests/gen_cases.py vote_threshold
