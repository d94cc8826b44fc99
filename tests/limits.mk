# SOURCES
# The chip testbench's stall_limit run with the design's own checkers bound, in the four-state simulator of
# tools/simulation.mk, as the latency runs take it.
STALL_BUILD ?= $(BUILD)/stall
STALL_THREADS ?= 2
STALL_FILES = $(BENCH_RTL) $(BENCH_KIT) $(BENCH_TB) $(BENCH_CHECKS)
STALL_LIST = $(STALL_BUILD)/files.f

# The run beyond the limit never drains, so it ends on the testbench's cycle limit, twice the run at the limit.
STALL_BEYOND_CYCLES ?= 60000

.PHONY: stall-limit stall-limit-beyond stall-files

stall-limit stall-limit-beyond: BENCH_THREADS = $(STALL_THREADS)

stall-files:
	@test -n "$(FOUR_STATE_SIMULATION)" || (echo "tools/simulation.mk gives no four-state simulator"; exit 1)
	@test -f tests/cases/stall_limit/stall.hex || (echo "tests/cases/stall_limit has no stall lengths"; exit 1)
	@mkdir -p $(STALL_BUILD)/logs
	@printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(STALL_FILES) > $(STALL_LIST)

# AT THE LIMIT
# prim_ready is held low until the lead reaches 97% of the limit, and the run must end in BENCH PASS.
# STALL_PLUSARGS=+stall_cycles=1500 stops the stall before the links with hits have filled, which must fail.
STALL_PLUSARGS ?=

stall-limit: stall-files
	@log=$(STALL_BUILD)/logs/stall_limit.log; \
	start=$$(date +%s); \
	$(FOUR_STATE_SIMULATION) -f $(STALL_LIST) --top tpg_tb $(call bench_plusargs,test=stall_limit) \
		$(STALL_PLUSARGS) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep "^stall: \| words and \|^FIGURE\|^BENCH" $$log; \
	if [ $$status != 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q "^ERROR" $$log; then \
		echo "stall_limit run FAILED after $$seconds s, see $$log"; grep -m 4 "^ERROR" $$log; exit 1; \
	fi; \
	echo "stall_limit run passed in $$seconds s"

# BEYOND THE LIMIT
# The same streams with prim_ready held low until the lead reaches 103% of the limit. The target passes only when
# the testbench itself reports errors, so a crash or a run that stops without its verdict fails it, and so does a
# stall that did not leave a link taking markers beside stopped links in every sector.
stall-limit-beyond: stall-files
	@log=$(STALL_BUILD)/logs/stall_limit_beyond.log; \
	start=$$(date +%s); \
	$(FOUR_STATE_SIMULATION) -f $(STALL_LIST) --top tpg_tb $(call bench_plusargs,test=stall_limit) \
		+stall=beyond +max_cycles=$(STALL_BEYOND_CYCLES) > $$log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	grep "^stall: \| words and \|^FIGURE\|^BENCH" $$log; \
	if grep -q "^BENCH FAIL" $$log && grep -q "^ERROR" $$log && ! grep -q "no link taking markers" $$log; then \
		echo "stall_limit run beyond the limit failed as it must, in $$seconds s:"; grep -m 4 "^ERROR" $$log; \
	else \
		echo "stall_limit run beyond the limit did not fail on the lead, see $$log"; exit 1; \
	fi

# AT 150 MHZ
# The same pair on the TDC clock of a 150 MHz part: markers at 200/3 units a cycle during the stall and register 2
# written to match. The case is generated into the build folder and played from there.
STALL_150 = $(STALL_BUILD)/grade_150
STALL_150_LIST = $(STALL_150)/files.f

.PHONY: stall-limit-150 stall-limit-beyond-150 stall-files-150

stall-limit-150 stall-limit-beyond-150: BENCH_THREADS = $(STALL_THREADS)
stall-limit-150 stall-limit-beyond-150: BENCH_PERIOD_NS = 6.6667

stall-files-150:
	@test -n "$(FOUR_STATE_SIMULATION)" || (echo "tools/simulation.mk gives no four-state simulator"; exit 1)
	@rm -rf $(STALL_150)
	@mkdir -p $(STALL_150)/logs
	@python3 tests/gen_cases.py stall_limit --clock 200/3 --out $(STALL_150)/tests/cases | tail -n 1
	@printf "%s\n" -DFUNCTIONAL --timescale 1ns/1ps $(abspath $(STALL_FILES)) > $(STALL_150_LIST)

stall-limit-150: stall-files-150
	@log=$(abspath $(STALL_150))/logs/stall_limit.log; \
	cd $(STALL_150) && $(FOUR_STATE_SIMULATION) -f $(abspath $(STALL_150_LIST)) --top tpg_tb \
		$(call bench_plusargs,test=stall_limit) > $$log 2>&1; \
	status=$$?; \
	grep "^stall: \| words and \|^FIGURE\|^BENCH" $$log; \
	if [ $$status != 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q "^ERROR" $$log; then \
		echo "stall_limit run at 150 MHz FAILED, see $$log"; grep -m 4 "^ERROR" $$log; exit 1; \
	fi; \
	echo "stall_limit run at 150 MHz passed"

stall-limit-beyond-150: stall-files-150
	@log=$(abspath $(STALL_150))/logs/stall_limit_beyond.log; \
	cd $(STALL_150) && $(FOUR_STATE_SIMULATION) -f $(abspath $(STALL_150_LIST)) --top tpg_tb \
		$(call bench_plusargs,test=stall_limit) +stall=beyond +max_cycles=$(STALL_BEYOND_CYCLES) > $$log 2>&1; \
	grep "^stall: \| words and \|^FIGURE\|^BENCH" $$log; \
	if grep -q "^BENCH FAIL" $$log && grep -q "^ERROR" $$log && ! grep -q "no link taking markers" $$log; then \
		echo "stall_limit run at 150 MHz beyond the limit failed as it must:"; grep -m 4 "^ERROR" $$log; \
	else \
		echo "stall_limit run at 150 MHz beyond the limit did not fail on the lead, see $$log"; exit 1; \
	fi
