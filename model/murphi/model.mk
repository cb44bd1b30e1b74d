# Protocol models, checked with Rumur outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := miss_fill tag_pipeline commit
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC ?= cc

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out or any error leaves no log, so make stops on that model.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) ./$< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	grep -E 'states|rules fired|seconds' $@
