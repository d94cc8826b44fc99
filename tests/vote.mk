# VOTE THRESHOLD
# Top register 2 holds the vote threshold. A copy of the RTL whose primitive stage ignores it, and a copy of the model
# without the vote test, must each fail the run or self-test that covers the register.
VOTE_BUILD ?= $(BUILD)/vote
VOTE_IGNORED_RTL = $(patsubst rtl/top_primitive.sv,$(VOTE_BUILD)/rtl/top_primitive.sv,$(BENCH_RTL))

.PHONY: vote-bench-bad-input vote-model-test-bad-input

vote-bench-bad-input:
	@mkdir -p $(VOTE_BUILD)/rtl
	@sed 's/ && read_vote >= vote_threshold;/;/' rtl/top_primitive.sv > $(VOTE_BUILD)/rtl/top_primitive.sv
	@! cmp -s rtl/top_primitive.sv $(VOTE_BUILD)/rtl/top_primitive.sv
	$(call must_fail,$(VOTE_BUILD)/ignored,^ERROR: cycle [0-9]+: primitive [0-9]+ is [0-9a-f]{16},$(MAKE) \
		--no-print-directory -f tb/bench.mk bench BENCH_BUILD=$(VOTE_BUILD)/ignored BENCH_THREADS=$(THREADS) \
		BENCH_RUNS=test=vote_threshold BENCH_RTL='$(VOTE_IGNORED_RTL)' \
		|| { grep -m 4 '^ERROR' $(VOTE_BUILD)/ignored/logs/test=vote_threshold.log; exit 1; })

vote-model-test-bad-input:
	@rm -rf $(VOTE_BUILD)/model_bad
	@mkdir -p $(VOTE_BUILD)
	@cp -r model $(VOTE_BUILD)/model_bad
	@sed -i 's/ or votes\[candidate\] < state\["vote_threshold"\]//' $(VOTE_BUILD)/model_bad/top.py
	@! cmp -s model/top.py $(VOTE_BUILD)/model_bad/top.py
	$(call must_fail,$(VOTE_BUILD)/model_bad,^FAIL test_vote_threshold,python3 $(VOTE_BUILD)/model_bad/tpg_model.py --selftest)
