# BENCH SOURCES
BENCH_ROOT ?= .
BENCH_BUILD ?= $(BENCH_ROOT)/build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 7.2727
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_RTL := rtl/tpg_pkg.sv $(filter-out rtl/tpg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_KIT := \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(CELL_MODELS)/sg13g2_udp.v
BENCH_TB := tb/tpg_tb_link.sv tb/tpg_tb_monitor.sv tb/tpg_tb.sv
# The design's invariants, the SRAM enable rule, the estimate's rule and the partitions' results, bound into the
# design for the project's own runs
BENCH_CHECKS := tests/checks/sram_enable_rule.sv tests/checks/invariant.sv tests/checks/ring_tag_check.sv \
	tests/checks/estimate_rule.sv tests/checks/sector_result_check.sv tests/checks/bind_checks.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_KIT) $(BENCH_TB) $(BENCH_CHECKS)

# RUNS
# One entry per run, words joined by commas; the period is added last as sign-off does.
BENCH_RUNS ?= \
	test=workload \
	test=burst_gap \
	test=wrap \
	test=latency \
	test=reset \
	test=silent \
	test=watchdog \
	test=backpressure,seed=1 \
	test=backpressure,seed=2 \
	test=mbist \
	test=config \
	test=model_trace \
	test=vote_threshold \
	test=estimate_step \
	test=channel_disable

bench_plusargs = $$(echo +$(1) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)

# VERILATOR
BENCH_BINARY := $(BENCH_BUILD)/verilator/tpg_tb

$(BENCH_BINARY): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tpg_tb --timescale 1ns/1ps \
		-DFUNCTIONAL -j $(BENCH_THREADS) --Mdir $(BENCH_BUILD)/verilator -o tpg_tb $(BENCH_FILES) \
		> $(BENCH_BUILD)/verilator/build.log 2>&1 || (tail -40 $(BENCH_BUILD)/verilator/build.log; exit 1)

.PHONY: bench bench-build bench-run bench-four-state bench-cases bench-bad-input bench-wrong-rule bench-flipped \
	bench-checks-bad-input bench-bad-bounds bench-step-bad-input bench-step-rule-bad-input bench-step-after \
	bench-step-after-bad-input

bench-build: $(BENCH_BINARY)

# Every run, each with its own log; the target fails if any run lacks BENCH PASS on its last line.
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/logs/$$run.log; \
		start=$$(date +%s%N); \
		$(BENCH_BINARY) $(call bench_plusargs,$$run) > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
			printf "%-26s PASS %6d ms  %s\n" $$run $$milliseconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
		else \
			printf "%-26s FAIL %6d ms  %s\n" $$run $$milliseconds "$$last"; failed=1; \
		fi; \
	done; \
	exit $$failed

# One run: make -f tb/bench.mk bench-run RUN=test=reset
bench-run: $(BENCH_BINARY)
	$(BENCH_BINARY) $(call bench_plusargs,$(RUN))

# Four-state runs in the simulator whose command tools/simulation.mk gives
-include tools/simulation.mk

bench-four-state:
	@test -n "$(FOUR_STATE_SIMULATION)" || (echo "tools/simulation.mk gives no four-state simulator"; exit 1)
	@mkdir -p $(BENCH_BUILD)/four_state
	@printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(BENCH_FILES) > $(BENCH_BUILD)/four_state/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/four_state/$$run.log; \
		$(FOUR_STATE_SIMULATION) -f $(BENCH_BUILD)/four_state/files.f --top tpg_tb \
			$(call bench_plusargs,$$run) > $$log 2>&1; \
		status=$$?; \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			echo "$$run PASS"; \
		else \
			echo "$$run FAIL ($$last)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# CASES
bench-cases:
	python3 tests/gen_cases.py

# A copy of one case with its first expected primitive flipped must fail.
BAD_CASE ?= backpressure
bench-bad-input: $(BENCH_BINARY)
	@rm -rf $(BENCH_BUILD)/bad_input
	@mkdir -p $(BENCH_BUILD)/bad_input/tests/cases
	@cp -r tests/cases/$(BAD_CASE) $(BENCH_BUILD)/bad_input/tests/cases/
	@python3 -c "import sys; path = sys.argv[1]; lines = open(path).read().splitlines(True); \
		lines[1] = lines[1][:-2] + ('0' if lines[1][-2] != '0' else '1') + '\n'; open(path, 'w').writelines(lines)" \
		$(BENCH_BUILD)/bad_input/tests/cases/$(BAD_CASE)/expected.hex
	@cd $(BENCH_BUILD)/bad_input && $(abspath $(BENCH_BINARY)) +test=$(BAD_CASE) +period_ns=$(BENCH_PERIOD_NS) \
		> run.log 2>&1; grep -m 1 "ERROR" run.log; grep -v "^- " run.log | tail -n 1; \
		if [ "$$(grep -v '^- ' run.log | tail -n 1)" = "BENCH PASS" ]; then echo "the flipped primitive was not caught"; exit 1; fi
	@echo "the flipped primitive was caught"

# The model_trace run with the primitives expected under a rule that the message model disproved must fail:
# RULE=m1 takes a link's latest time as an exclusive bound, RULE=m3 feeds the estimate from disabled links.
RULE ?= m1
bench-wrong-rule: $(BENCH_BINARY)
	@rm -rf $(BENCH_BUILD)/wrong_rule
	@python3 tests/gen_cases.py model_trace --wrong $(RULE) --out $(BENCH_BUILD)/wrong_rule/tests/cases > /dev/null
	@cd $(BENCH_BUILD)/wrong_rule && $(abspath $(BENCH_BINARY)) +test=model_trace +period_ns=$(BENCH_PERIOD_NS) \
		> run.log 2>&1; grep -m 1 "ERROR" run.log; grep -v "^- " run.log | tail -n 1; \
		if [ "$$(grep -v '^- ' run.log | tail -n 1)" = "BENCH PASS" ]; then echo "rule $(RULE) was not caught"; exit 1; fi
	@echo "rule $(RULE) was caught"

# ESTIMATE STEP
# The estimate_step run with the primitives expected at a step that is too fast (800/11, the reset value) and at one
# that is too slow (66), while its links still write 200/3, must fail with an ERROR line at each.
BAD_STEPS := 800/11 66

bench-step-bad-input: $(BENCH_BINARY)
	@failed=0; \
	for step in $(BAD_STEPS); do \
		folder=$(BENCH_BUILD)/step_bad_input/$$(echo $$step | tr / _); rm -rf $$folder; \
		python3 tests/gen_cases.py estimate_step --step $$step --out $$folder/tests/cases > /dev/null || exit 1; \
		(cd $$folder && $(abspath $(BENCH_BINARY)) +test=estimate_step +period_ns=$(BENCH_PERIOD_NS) > run.log 2>&1); \
		log=$$folder/run.log; \
		if grep -q "^ERROR" $$log && [ "$$(grep -v '^- ' $$log | tail -n 1 | cut -c 1-10)" = "BENCH FAIL" ]; then \
			echo "the step of $$step was caught, $$(grep -m 1 '^ERROR' $$log)"; \
		else \
			echo "the step of $$step was not caught, see $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed

# A copy of the merge whose carry takes > for >= lags the rule by a unit at most, which no bin shows, so the
# estimate_step run must fail on the estimate's bound checker alone.
STEP_RULE_RTL = $(patsubst rtl/sector_merge.sv,$(BENCH_BUILD)/step_rule/rtl/sector_merge.sv,$(BENCH_RTL))

bench-step-rule-bad-input:
	@mkdir -p $(BENCH_BUILD)/step_rule/rtl
	@sed 's/assign carry = fraction_sum >= /assign carry = fraction_sum > /' rtl/sector_merge.sv \
		> $(BENCH_BUILD)/step_rule/rtl/sector_merge.sv
	@! cmp -s rtl/sector_merge.sv $(BENCH_BUILD)/step_rule/rtl/sector_merge.sv
	@! $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_BUILD=$(BENCH_BUILD)/step_rule \
		BENCH_RUNS=test=estimate_step BENCH_RTL='$(STEP_RULE_RTL)'
	@log=$(BENCH_BUILD)/step_rule/logs/test=estimate_step.log; \
		if grep -q "Error.*estimate [0-9]* differs from" $$log; then \
			echo "the carry taken by > was caught, $$(grep -m 1 'differs from' $$log)"; \
		else \
			echo "the carry taken by > was not caught by the estimate's checker, see $$log"; exit 1; \
		fi

# Register 2 after a reset and after MBIST: the links write 200/3, and after the reset or each judged MBIST run
# they write nothing and play an outage judged at 800/11. The cases are generated under the names of the runs
# that reset and run MBIST, and played from the build folder.
STEP_AFTER_RUNS := reset mbist

bench-step-after: $(BENCH_BINARY)
	@rm -rf $(BENCH_BUILD)/step_after
	@for run in $(STEP_AFTER_RUNS); do \
		python3 tests/gen_cases.py estimate_step --after $$run --out $(BENCH_BUILD)/step_after/tests/cases \
			> /dev/null || exit 1; \
	done
	@failed=0; \
	for run in $(STEP_AFTER_RUNS); do \
		log=$(BENCH_BUILD)/step_after/$$run.log; start=$$(date +%s%N); \
		(cd $(BENCH_BUILD)/step_after && $(abspath $(BENCH_BINARY)) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
			$(STEP_AFTER_PLUSARGS) > $$run.log 2>&1); \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
			printf "%-26s PASS %6d ms  %s\n" "$$run after 200/3" $$milliseconds "$$(grep -h '^FIGURE cycles' $$log)"; \
		else \
			printf "%-26s FAIL %6d ms  %s\n" "$$run after 200/3" $$milliseconds "$$last"; failed=1; \
		fi; \
	done; \
	exit $$failed

# A copy of the configuration unit that keeps register 2 through a reset must fail both cases with a wrong
# primitive. The estimate's checker stops the simulator at the first reset, so the error limit is raised to let
# the primitives be judged too.
STEP_KEPT_RTL = $(patsubst rtl/sector_config.sv,$(BENCH_BUILD)/step_kept/rtl/sector_config.sv,$(BENCH_RTL))

bench-step-after-bad-input:
	@mkdir -p $(BENCH_BUILD)/step_kept/rtl
	@sed 's/estimate_step <= STEP_RESET;/estimate_step <= estimate_step;/' rtl/sector_config.sv \
		> $(BENCH_BUILD)/step_kept/rtl/sector_config.sv
	@! cmp -s rtl/sector_config.sv $(BENCH_BUILD)/step_kept/rtl/sector_config.sv
	@! $(MAKE) --no-print-directory -f tb/bench.mk bench-step-after BENCH_BUILD=$(BENCH_BUILD)/step_kept \
		BENCH_RTL='$(STEP_KEPT_RTL)' STEP_AFTER_PLUSARGS=+verilator+error+limit+100
	@failed=0; \
	for run in $(STEP_AFTER_RUNS); do \
		log=$(BENCH_BUILD)/step_kept/step_after/$$run.log; \
		if grep -q -E "^ERROR: cycle [0-9]+: primitive [0-9]+ is" $$log; then \
			echo "register 2 kept through $$run: caught, $$(grep -m 1 -E '^ERROR: cycle [0-9]+: primitive' $$log)"; \
		else \
			echo "register 2 kept through $$run: no wrong primitive, see $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Each check of exact timing or of outputs between transfers, with its expectation inverted, must fail.
FLIPPED_CHECKS := close_exact:latency prim_hold:reset mbist_result:mbist mbist_time:mbist mbist_stop:mbist
bench-flipped: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/flipped
	@failed=0; \
	for entry in $(FLIPPED_CHECKS); do \
		check=$${entry%%:*}; run=$${entry#*:}; log=$(BENCH_BUILD)/flipped/$$check.log; \
		$(BENCH_BINARY) +test=$$run +flip=$$check +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "$$check inverted in $$run: not caught"; failed=1; \
		else \
			echo "$$check inverted in $$run: caught, $$(grep -m 1 ERROR $$log)"; \
		fi; \
	done; \
	exit $$failed

# The latency run reaches both end-to-end bounds of the monitor, so each one lowered by one must fail on it.
LATENCY_BOUNDS := hit_latency_bound:26 close_latency_bound:25
bench-bad-bounds: $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/bad_bounds
	@failed=0; \
	for entry in $(LATENCY_BOUNDS); do \
		bound=$${entry%%:*}; lowered=$$(( $${entry#*:} - 1 )); log=$(BENCH_BUILD)/bad_bounds/$$bound.log; \
		$(BENCH_BINARY) +test=latency +$$bound=$$lowered +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] && grep -q "bound $$lowered$$" $$log; then \
			echo "$$bound lowered to $$lowered: caught, $$(grep -m 1 "bound $$lowered$$" $$log)"; \
		else \
			echo "$$bound lowered to $$lowered: not caught, see $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Each bound checker, with a fault forced into sector 0 in mid-traffic of the workload run, must fail with its own
# message in the four-state simulator: a result credit beyond four, a BIST enable raised during table reads, and
# the vote ring's oldest bin moved four bins away.
CHECK_FAULTS := \
	"credits:result credits within four does not hold" \
	"bist_enable:SRAM access next to a BIST enable change" \
	"oldest:tag outside the open bins"

bench-checks-bad-input:
	@test -n "$(FOUR_STATE_SIMULATION)" || (echo "tools/simulation.mk gives no four-state simulator"; exit 1)
	@mkdir -p $(BENCH_BUILD)/check_faults
	@printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(BENCH_FILES) tests/checks/check_fault.sv \
		> $(BENCH_BUILD)/check_faults/files.f
	@failed=0; \
	for entry in $(CHECK_FAULTS); do \
		fault=$${entry%%:*}; message=$${entry#*:}; log=$(BENCH_BUILD)/check_faults/$$fault.log; \
		$(FOUR_STATE_SIMULATION) -f $(BENCH_BUILD)/check_faults/files.f --top tpg_tb \
			$(call bench_plusargs,test=workload) +check_fault=$$fault > $$log 2>&1; \
		status=$$?; \
		if [ $$status != 0 ] && grep -q "^FAULT $$fault forced" $$log && grep "^ERROR" $$log | head -n 1 | grep -q "$$message"; then \
			echo "$$fault: caught, $$(grep -m 1 '^ERROR' $$log)"; \
		else \
			echo "$$fault: not caught, see $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed
