# EXTRA CHIP RUNS
# The write order runs play in the chip testbench. The runs that hold mbist_mode high from power-up or flood the
# top with configuration writes play in tb/tpg_tb_ready.sv, which reuses its link drivers and primitive monitor.
EXTRA_BENCH_BUILD ?= $(BUILD)/extra_bench
ORDER_RUNS ?= test=top_write_order test=table_write_order
READY_RUNS ?= test=mbist_held test=write_flood
READY_TB := tb/tpg_tb_link.sv tb/tpg_tb_monitor.sv tb/tpg_tb_ready.sv
READY_FILES = $(BENCH_RTL) $(BENCH_KIT) $(READY_TB) $(BENCH_CHECKS)
READY_BINARY = $(EXTRA_BENCH_BUILD)/verilator/tpg_tb_ready

$(READY_BINARY): $(READY_FILES) tests/extra_bench.mk
	@mkdir -p $(EXTRA_BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tpg_tb_ready --timescale 1ns/1ps \
		-DFUNCTIONAL -j $(BENCH_THREADS) --Mdir $(EXTRA_BENCH_BUILD)/verilator -o tpg_tb_ready $(READY_FILES) \
		> $(EXTRA_BENCH_BUILD)/verilator/build.log 2>&1 || (tail -40 $(EXTRA_BENCH_BUILD)/verilator/build.log; exit 1)

# $(1) is the binary, $(2) the runs. A run passes when BENCH PASS is its last line and no error was printed.
define extra_bench_runs
@mkdir -p $(EXTRA_BENCH_BUILD)/logs
@failed=0; \
for run in $(2); do \
	log=$(EXTRA_BENCH_BUILD)/logs/$$run.log; \
	$(1) $(call bench_plusargs,$$run) > $$log 2>&1; \
	last=$$(grep -v "^- " $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
		printf "%-26s PASS  %s\n" $$run "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	else \
		printf "%-26s FAIL  %s\n" $$run "$$(grep -m 1 '^ERROR\|%Error' $$log)"; failed=1; \
	fi; \
done; \
exit $$failed
endef

.PHONY: extra-bench extra-bench-order extra-bench-ready extra-bench-four-state extra-bench-bad-bound \
	write-order-model-bad-input

extra-bench: extra-bench-order extra-bench-ready

extra-bench-order: $(BENCH_BINARY)
	$(call extra_bench_runs,$(BENCH_BINARY),$(ORDER_RUNS))

extra-bench-ready: $(READY_BINARY)
	$(call extra_bench_runs,$(READY_BINARY),$(READY_RUNS))

# The same runs in the four-state simulator of tools/simulation.mk
extra-bench-four-state:
	@test -n "$(FOUR_STATE_SIMULATION)" || (echo "tools/simulation.mk gives no four-state simulator"; exit 1)
	@mkdir -p $(EXTRA_BENCH_BUILD)/four_state
	@printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(BENCH_FILES) > $(EXTRA_BENCH_BUILD)/four_state/order.f
	@printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(READY_FILES) > $(EXTRA_BENCH_BUILD)/four_state/ready.f
	@failed=0; \
	for entry in $(addprefix tpg_tb:order:,$(ORDER_RUNS)) $(addprefix tpg_tb_ready:ready:,$(READY_RUNS)); do \
		top=$${entry%%:*}; rest=$${entry#*:}; list=$${rest%%:*}; run=$${rest#*:}; \
		log=$(EXTRA_BENCH_BUILD)/four_state/$$run.log; \
		$(FOUR_STATE_SIMULATION) -f $(EXTRA_BENCH_BUILD)/four_state/$$list.f --top $$top \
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

# The flood run with its bound on hit_ready low set one below the longest stretch that it measures must fail.
extra-bench-bad-bound: extra-bench-ready
	@measured=$$(grep -h '^FIGURE ready_low' $(EXTRA_BENCH_BUILD)/logs/test=write_flood.log | cut -d ' ' -f 3); \
	lowered=$$((measured - 1)); log=$(EXTRA_BENCH_BUILD)/logs/write_flood_bound.log; \
	$(READY_BINARY) +test=write_flood +ready_low_bound=$$lowered +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] && grep -q "bound $$lowered$$" $$log; then \
		echo "bound lowered to $$lowered: caught, $$(grep -m 1 "bound $$lowered$$" $$log)"; \
	else \
		echo "bound lowered to $$lowered: not caught, see $$log"; exit 1; \
	fi

# A copy of the model that orders the events of one time by link before stream position must fail its write
# order check.
BAD_ORDER_MODEL = $(EXTRA_BENCH_BUILD)/model_bad

write-order-model-bad-input:
	@rm -rf $(BAD_ORDER_MODEL)
	@mkdir -p $(EXTRA_BENCH_BUILD)
	@cp -r model $(BAD_ORDER_MODEL)
	@sed -i 's/^    events.sort(key=lambda event: (event\[0\], event\[2\], event\[1\]))$$/    events.sort()/' \
		$(BAD_ORDER_MODEL)/sector.py
	@! cmp -s model/sector.py $(BAD_ORDER_MODEL)/sector.py
	$(call must_fail,$(BAD_ORDER_MODEL),^FAIL test_write_order,python3 $(BAD_ORDER_MODEL)/tpg_model.py --selftest)
