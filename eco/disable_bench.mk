# CHANNEL DISABLE BENCHES
# The chip and partition testbenches of the patched copy run from the project root and read their cases from the
# copy. The release 2.1 targets build the same benches with release 2.1's RTL, and pass only when the
# channel_disable run fails on the late count.
DISABLE_SRC ?= $(BUILD)/disable/src
RELEASE_RTL ?= rtl
# The file that marks a finished copy, made by its own rule. A run on a tree that is already patched sets it empty.
DISABLE_SRC_TARGET ?= $(DISABLE_SRC)/done
DISABLE_BENCH_BUILD ?= $(BUILD)/disable_bench

# SOURCES
# The lists are expanded in the recipes, after the copy has been made.
disable_chip_rtl = $(1)/tpg_pkg.sv $(filter-out $(1)/tpg_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
disable_sector_rtl = $(addprefix $(1)/,tpg_pkg.sv tpg_clock_gate.sv tpg_reset_sync.sv tpg_sram_2p_256x16.sv \
	tpg_sram_2p_256x32.sv) $(sort $(wildcard $(1)/sector_*.sv)) $(1)/tpg_sector.sv
DISABLE_CHIP_TB = $(addprefix $(DISABLE_SRC)/tb/,tpg_tb_link.sv tpg_tb_monitor.sv tpg_tb.sv)
DISABLE_CHIP_CHECKS = $(addprefix $(DISABLE_SRC)/tests/checks/,sram_enable_rule.sv invariant.sv ring_tag_check.sv \
	estimate_rule.sv sector_result_check.sv bind_checks.sv)

# The chip bench of the copy, built in folder $(1) with the RTL of folder $(2), making target $(3).
disable_chip_bench = $(MAKE) --no-print-directory -f $(DISABLE_SRC)/tb/bench.mk $(3) BENCH_BUILD=$(1) \
	BENCH_RTL='$(call disable_chip_rtl,$(2))' BENCH_TB='$(DISABLE_CHIP_TB)' BENCH_CHECKS='$(DISABLE_CHIP_CHECKS)' \
	BENCH_CASES=$(DISABLE_SRC)/tests/cases

disable_sector_bench = $(MAKE) --no-print-directory -f $(DISABLE_SRC)/tb/sector_bench.mk sector-bench \
	SECTOR_BENCH_BUILD=$(1) SECTOR_BENCH_RTL='$(call disable_sector_rtl,$(2))' \
	SECTOR_BENCH_TB=$(DISABLE_SRC)/tb/sector_tb.sv SECTOR_BENCH_CASES=$(DISABLE_SRC)/tests/sector_cases

# A run that must fail: the bench target of $(2) must fail, and the first error of its log in folder $(1) must
# match $(3).
define disable_must_fail
@mkdir -p $(1)
@{ $(2); echo "exit $$?"; } 2>&1 | tee $(1)/result.txt
@! grep -q '^exit 0$$' $(1)/result.txt
@first=$$(grep -h -m 1 -E '^ERROR|%Error' $(1)/logs/*channel_disable.log); echo "first error: $$first"; \
	echo "$$first" | grep -q -E '$(3)' || { echo "the first error does not name the late count"; exit 1; }
@echo "$@: failed on the late count as expected"
endef

.PHONY: disable-src-check disable-bench disable-sector-bench disable-bench-four-state disable-bench-release21 \
	disable-sector-bench-release21

disable-src-check: $(DISABLE_SRC_TARGET)
	@test -f $(DISABLE_SRC)/tb/bench.mk -a -f $(DISABLE_SRC)/rtl/sector_tagger.sv \
		|| { echo "no patched copy at $(DISABLE_SRC)"; exit 1; }

# RUNS
# Every run of each bench's list, channel_disable included, on the patched RTL.
disable-bench: disable-src-check
	@$(call disable_chip_bench,$(DISABLE_BENCH_BUILD)/chip,$(DISABLE_SRC)/rtl,bench)

disable-sector-bench: disable-src-check
	@$(call disable_sector_bench,$(DISABLE_BENCH_BUILD)/sector,$(DISABLE_SRC)/rtl)

disable-bench-four-state: disable-src-check
	@$(call disable_chip_bench,$(DISABLE_BENCH_BUILD)/chip,$(DISABLE_SRC)/rtl,bench-four-state) \
		BENCH_RUNS=test=channel_disable

# RELEASE 2.1
# Release 2.1 counts every hit of a disabled channel late, so its results differ in the late count alone. The top's
# ports do not show that count, so the chip bench sees it through the partition result checker.
DISABLE_CHIP_RELEASE21 = $(DISABLE_BENCH_BUILD)/chip_release21
DISABLE_CHIP_RELEASE21_RUN = $(call disable_chip_bench,$(DISABLE_CHIP_RELEASE21),$(RELEASE_RTL),bench) \
	BENCH_RUNS=test=channel_disable
DISABLE_CHIP_LATE = differs from the model: late count [0-9]+, expected [0-9]+$$
DISABLE_SECTOR_RELEASE21 = $(DISABLE_BENCH_BUILD)/sector_release21
DISABLE_SECTOR_RELEASE21_RUN = $(call disable_sector_bench,$(DISABLE_SECTOR_RELEASE21),$(RELEASE_RTL)) \
	SECTOR_BENCH_RUNS=channel_disable
DISABLE_SECTOR_LATE = differs in the late count$$

disable-bench-release21: disable-src-check
	$(call disable_must_fail,$(DISABLE_CHIP_RELEASE21),$(DISABLE_CHIP_RELEASE21_RUN),$(DISABLE_CHIP_LATE))

disable-sector-bench-release21: disable-src-check
	$(call disable_must_fail,$(DISABLE_SECTOR_RELEASE21),$(DISABLE_SECTOR_RELEASE21_RUN),$(DISABLE_SECTOR_LATE))
