# Protocol models, checked with Rumur outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := miss_fill tag_pipeline commit commit_6to1
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC ?= cc

.PHONY: model model-force
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# The commit model at the 1.2 GHz grade's ratio of six core cycles to a ring cycle
$(MODEL_BUILD)/commit_6to1.c: $(MODEL_SOURCE)/commit.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  CORE_PER_RING: 5;$$/  CORE_PER_RING: 6;/' $< > $(MODEL_BUILD)/commit_6to1.m
	@grep -q '^  CORE_PER_RING: 6;$$' $(MODEL_BUILD)/commit_6to1.m || { echo "commit_6to1: ratio not set"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $(MODEL_BUILD)/commit_6to1.m

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier that errs, times out or ends without its verdict fails the
# target, and its log stays as .part next to the verifier.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier model-force
	@rm -f $@
	@timeout $(MODEL_SECONDS) ./$< > $@.part 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	  grep -A3 -E 'error trace for|violated' $@.part | head -n 8; \
	  echo "$*: failed, trace in $@.part"; exit 1; \
	fi
	@mv $@.part $@
	@echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states,' $@ | sed 's/^[[:space:]]*//')"
