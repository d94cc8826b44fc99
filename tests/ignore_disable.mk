# BIT 15 IGNORED
# A copy of the tagger whose tag_valid takes valid alone, as release 2.1's did, so that bit 15 of an offset entry
# disables nothing. The channel_disable run of each bench must fail on it, and its first error must name the late
# count, the only figure at a partition's ports that the disable changes.
IGNORE_DISABLE_BUILD ?= $(BUILD)/ignore_disable
IGNORE_DISABLE_TAGGER = $(IGNORE_DISABLE_BUILD)/rtl/sector_tagger.sv
ignore_disable_rtl = $(patsubst rtl/sector_tagger.sv,$(IGNORE_DISABLE_TAGGER),$(1))

# The copy must differ from the tagger in its tag_valid line alone, or the target fails.
$(IGNORE_DISABLE_TAGGER): rtl/sector_tagger.sv
	@mkdir -p $(@D)
	@sed 's/^\( *tag_valid <= valid\) && !offset\[offset_parity\]\[15\];.*$$/\1;/' $< > $@.new
	@[ "$$(diff $< $@.new | grep -c '^[<>]')" -eq 2 ] \
	    || { echo "no tag_valid line of the disable in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# RUNS THAT MUST FAIL
# $(1) is the run's build folder, $(2) the bench command and $(3) what the first error of its log must match.
define ignore_disable_must_fail
@rm -rf $(1)/logs
@mkdir -p $(1)
@{ $(2); echo "exit $$?"; } 2>&1 | tee $(1)/result.txt
@! grep -q '^exit 0$$' $(1)/result.txt || { echo "$@: channel_disable passed with bit 15 ignored"; exit 1; }
@first=$$(grep -h -m 1 -E '^ERROR|%Error' $(1)/logs/*channel_disable.log); echo "first error: $$first"; \
    echo "$$first" | grep -q -E '$(3)' || { echo "$@: the first error does not name the late count"; exit 1; }
@echo "$@: failed on the late count as it must"
endef

IGNORE_DISABLE_CHIP_LATE = differs from the model: late count [0-9]+, expected [0-9]+$$
IGNORE_DISABLE_SECTOR_LATE = differs in the late count$$
IGNORE_DISABLE_CHIP_RUN = $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_BUILD=$(IGNORE_DISABLE_BUILD)/chip \
    BENCH_RUNS=test=channel_disable BENCH_RTL='$(call ignore_disable_rtl,$(BENCH_RTL))'
IGNORE_DISABLE_SECTOR_RUN = $(MAKE) --no-print-directory -f tb/sector_bench.mk sector-bench \
    SECTOR_BENCH_BUILD=$(IGNORE_DISABLE_BUILD)/sector SECTOR_BENCH_RUNS=channel_disable \
    SECTOR_BENCH_RTL='$(call ignore_disable_rtl,$(SECTOR_BENCH_RTL))'

.PHONY: bench-ignore-disable sector-bench-ignore-disable

bench-ignore-disable: $(IGNORE_DISABLE_TAGGER)
	$(call ignore_disable_must_fail,$(IGNORE_DISABLE_BUILD)/chip,$(IGNORE_DISABLE_CHIP_RUN),$(IGNORE_DISABLE_CHIP_LATE))

sector-bench-ignore-disable: $(IGNORE_DISABLE_TAGGER)
	$(call ignore_disable_must_fail,$(IGNORE_DISABLE_BUILD)/sector,$(IGNORE_DISABLE_SECTOR_RUN),$(IGNORE_DISABLE_SECTOR_LATE))
