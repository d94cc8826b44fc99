# SOURCES
SECTOR_BENCH_BUILD ?= build/sector_bench
SECTOR_BENCH_THREADS ?= 4
SECTOR_BENCH_PERIOD_NS ?= 7.2727
SECTOR_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SECTOR_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SECTOR_BENCH_RTL := rtl/tpg_pkg.sv rtl/tpg_clock_gate.sv rtl/tpg_reset_sync.sv rtl/tpg_sram_2p_256x16.sv \
	rtl/tpg_sram_2p_256x32.sv $(sort $(wildcard rtl/sector_*.sv)) rtl/tpg_sector.sv
SECTOR_BENCH_KIT := \
	$(SECTOR_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SECTOR_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SECTOR_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SECTOR_CELL_MODELS)/sg13g2_stdcell.v \
	$(SECTOR_CELL_MODELS)/sg13g2_udp.v
SECTOR_BENCH_TB := tb/sector_tb.sv
SECTOR_BENCH_FILES := $(SECTOR_BENCH_RTL) $(SECTOR_BENCH_KIT) $(SECTOR_BENCH_TB)

# RUNS
SECTOR_BENCH_RUNS ?= workload traffic wrap watchdog credits config reset bist bursts forward timing channel_disable

# VERILATOR
SECTOR_BENCH_BINARY := $(SECTOR_BENCH_BUILD)/verilator/sector_tb

$(SECTOR_BENCH_BINARY): $(SECTOR_BENCH_FILES) tb/sector_bench.mk
	@mkdir -p $(SECTOR_BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sector_tb --timescale 1ns/1ps \
		-DFUNCTIONAL -j $(SECTOR_BENCH_THREADS) --Mdir $(SECTOR_BENCH_BUILD)/verilator -o sector_tb \
		$(SECTOR_BENCH_FILES) > $(SECTOR_BENCH_BUILD)/verilator/build.log 2>&1 \
		|| (tail -40 $(SECTOR_BENCH_BUILD)/verilator/build.log; exit 1)

.PHONY: sector-bench sector-bench-build sector-bench-run sector-bench-cases sector-bench-bad-input \
	sector-bench-bad-timing sector-bench-bad-close

sector-bench-build: $(SECTOR_BENCH_BINARY)

# Every run with its own log; the target fails if any run lacks BENCH PASS on its last line.
sector-bench: $(SECTOR_BENCH_BINARY)
	@mkdir -p $(SECTOR_BENCH_BUILD)/logs
	@failed=0; \
	for run in $(SECTOR_BENCH_RUNS); do \
		log=$(SECTOR_BENCH_BUILD)/logs/$$run.log; \
		start=$$(date +%s%N); \
		$(SECTOR_BENCH_BINARY) +test=$$run +period_ns=$(SECTOR_BENCH_PERIOD_NS) > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
			printf "%-16s PASS %6d ms  %s\n" $$run $$milliseconds "$$(grep -h 'checked in' $$log)"; \
		else \
			printf "%-16s FAIL %6d ms  %s\n" $$run $$milliseconds "$$(grep -m 1 ERROR $$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# One run: make -f tb/sector_bench.mk sector-bench-run RUN=watchdog
sector-bench-run: $(SECTOR_BENCH_BINARY)
	$(SECTOR_BENCH_BINARY) +test=$(RUN) +period_ns=$(SECTOR_BENCH_PERIOD_NS)

sector-bench-cases:
	python3 tests/gen_sector_cases.py

# A copy of one case with the vote field of its first expected result flipped must fail.
SECTOR_BAD_CASE ?= traffic
sector-bench-bad-input: $(SECTOR_BENCH_BINARY)
	@rm -rf $(SECTOR_BENCH_BUILD)/bad_input
	@mkdir -p $(SECTOR_BENCH_BUILD)/bad_input/tests/sector_cases
	@cp -r tests/sector_cases/$(SECTOR_BAD_CASE) $(SECTOR_BENCH_BUILD)/bad_input/tests/sector_cases/
	@python3 -c "import sys; path = sys.argv[1]; lines = open(path).read().splitlines(True); \
		lines[1] = lines[1][:-2] + ('0' if lines[1][-2] != '0' else '1') + '\n'; open(path, 'w').writelines(lines)" \
		$(SECTOR_BENCH_BUILD)/bad_input/tests/sector_cases/$(SECTOR_BAD_CASE)/results.hex
	@cd $(SECTOR_BENCH_BUILD)/bad_input && $(abspath $(SECTOR_BENCH_BINARY)) +test=$(SECTOR_BAD_CASE) \
		+period_ns=$(SECTOR_BENCH_PERIOD_NS) > run.log 2>&1; grep -m 1 -A 2 "ERROR" run.log; \
		if [ "$$(grep -v '^- ' run.log | tail -n 1)" = "BENCH PASS" ]; then echo "the flipped result was not caught"; exit 1; fi
	@echo "the flipped result was caught"

# The cycle model told that a result leaves one cycle later than it does must fail the timing run.
sector-bench-bad-timing: $(SECTOR_BENCH_BINARY)
	@$(SECTOR_BENCH_BINARY) +test=timing +period_ns=$(SECTOR_BENCH_PERIOD_NS) +result_delay=7 \
		> $(SECTOR_BENCH_BUILD)/bad_timing.log 2>&1; grep -m 1 "ERROR" $(SECTOR_BENCH_BUILD)/bad_timing.log; \
		if [ "$$(grep -v '^- ' $(SECTOR_BENCH_BUILD)/bad_timing.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "the late result was not caught"; exit 1; fi
	@echo "the late result was caught"

# The close bound lowered by one, from Interface, Latency's 12 cycles, must fail the timing run.
sector-bench-bad-close: $(SECTOR_BENCH_BINARY)
	@$(SECTOR_BENCH_BINARY) +test=timing +period_ns=$(SECTOR_BENCH_PERIOD_NS) +close_bound=11 \
		> $(SECTOR_BENCH_BUILD)/bad_close.log 2>&1; grep -m 1 "ERROR" $(SECTOR_BENCH_BUILD)/bad_close.log; \
		if [ "$$(grep -v '^- ' $(SECTOR_BENCH_BUILD)/bad_close.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "the late close was not caught"; exit 1; fi
	@echo "the late close was caught"
