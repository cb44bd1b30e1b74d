# Property check of the tag tables' survivor, outside CI

.PHONY: tag-clear-proof

# The mutant draw's survivor on the split-SRAM build, tag table 0's clear enable with its
# group compare taken as false, against the release RTL at one, two and three lanes, each
# of which must pass, and a control that loses table 0's tag write, which must fail with a
# counterexample. An undecided, timed-out or broken run fails the target like a wrong
# verdict.
TAG_CLEAR_DIR := build/formal/tag_clear
TAG_CLEAR_JOB := formal/tag_clear/tag_clear.sby
TAG_CLEAR_CASES := prove_1 prove_2 prove_3 control_1
TAG_CLEAR_SECONDS := 1900

tag-clear-proof:
	$(MAKE) --no-print-directory split-sram-src
	rm -rf $(TAG_CLEAR_DIR)
	python3 formal/tag_clear/make_sources.py $(SPLIT_SRAM_DIR)/src/rtl $(TAG_CLEAR_DIR)/src
	-$(MAKE) --no-print-directory -k -j 4 $(TAG_CLEAR_CASES:%=$(TAG_CLEAR_DIR)/%.verdict)
	@unexpected=0; \
	for case in $(TAG_CLEAR_CASES); do \
	  if [ -f $(TAG_CLEAR_DIR)/$$case.verdict ]; then cat $(TAG_CLEAR_DIR)/$$case.verdict; \
	  else echo "$$case: no verdict"; unexpected=$$((unexpected + 1)); fi; \
	  grep -q ' unexpected$$' $(TAG_CLEAR_DIR)/$$case.verdict 2>/dev/null && unexpected=$$((unexpected + 1)); \
	done; \
	echo "tag-clear-proof: $$unexpected unexpected of $(words $(TAG_CLEAR_CASES))"; \
	test $$unexpected -eq 0

$(TAG_CLEAR_DIR)/%.verdict:
	@start=$$(date +%s); \
	TMPDIR=/tmp TAG_CLEAR_RTL=$(SPLIT_SRAM_DIR)/src/rtl TAG_CLEAR_SRC=$(TAG_CLEAR_DIR)/src \
	  timeout $(TAG_CLEAR_SECONDS) sby -f -d $(TAG_CLEAR_DIR)/$* $(TAG_CLEAR_JOB) $* > $(TAG_CLEAR_DIR)/$*.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(cut -d' ' -f1 $(TAG_CLEAR_DIR)/$*/status 2>/dev/null); \
	case $* in control_*) expected=FAIL ;; *) expected=PASS ;; esac; \
	if [ "$$verdict" = FAIL ] && [ ! -f $(TAG_CLEAR_DIR)/$*/engine_0/trace.vcd ]; then verdict="FAIL-without-trace"; fi; \
	if [ "$$verdict" = "$$expected" ]; then result=expected; else result=unexpected; fi; \
	printf '%-12s %-8s expected %-4s %5d s  %s\n' $* "$${verdict:-none}" $$expected $$seconds $$result > $@; \
	test $$result = expected
