MODEL_DIR := model/murphi
MODEL_BUILD ?= build/murphi
MODELS := link_merge ring
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODELS))
MODEL_LOGS := $(addsuffix .log,$(MODEL_BINARIES))

.PHONY: model model-setup

model: $(MODEL_LOGS)

model-setup:
	apt-get install -y rumur

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --deadlock-detection off --pack-state off --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run past five minutes fails, as does any run without the verifier's own pass line.
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout 300 $< > $@.run
	grep -q "No error found" $@.run
	mv $@.run $@
	grep "states, " $@
