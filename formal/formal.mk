# Property checks with SymbiYosys, outside CI

.PHONY: was-read-proof

# The 1.2 mutant draw's survivor, was_read of bank 1 of group 0 reset to 1, against the
# release RTL: the drawn bank and all eight from a zero start and with reset at the first
# edge, at one, two and three lanes, each of which must pass, and was_read held at 1,
# which must fail with a counterexample. An undecided, timed-out or broken run fails the
# target like a wrong verdict.
WAS_READ_DIR := build/formal/was_read
WAS_READ_JOB := formal/was_read/was_read.sby
WAS_READ_CASES := $(foreach case,drawn all forced,$(foreach start,zero reset,$(foreach lanes,1 2 3,$(case)_$(start)_$(lanes))))
WAS_READ_JOBS := 4

# The job's own limit is 1800 s; this one stops a run that hangs outside the engine.
WAS_READ_SECONDS := 1900

was-read-proof:
	$(MAKE) --no-print-directory low-power-src
	rm -rf $(WAS_READ_DIR)
	python3 formal/was_read/make_sources.py $(LOW_POWER_DIR)/src/rtl $(WAS_READ_DIR)/src
	-$(MAKE) --no-print-directory -k -j $(WAS_READ_JOBS) $(WAS_READ_CASES:%=$(WAS_READ_DIR)/%.verdict)
	@unexpected=0; \
	for case in $(WAS_READ_CASES); do \
	  if [ -f $(WAS_READ_DIR)/$$case.verdict ]; then cat $(WAS_READ_DIR)/$$case.verdict; \
	  else echo "$$case: no verdict"; unexpected=$$((unexpected + 1)); fi; \
	  grep -q ' unexpected$$' $(WAS_READ_DIR)/$$case.verdict 2>/dev/null && unexpected=$$((unexpected + 1)); \
	done; \
	echo "was-read-proof: $$unexpected unexpected of $(words $(WAS_READ_CASES))"; \
	test $$unexpected -eq 0

# One line a case: verdict, the expected one, seconds. A failing case counts only with
# its counterexample trace.
$(WAS_READ_DIR)/%.verdict:
	@start=$$(date +%s); \
	TMPDIR=/tmp WAS_READ_RTL=$(LOW_POWER_DIR)/src/rtl WAS_READ_SRC=$(WAS_READ_DIR)/src \
	  timeout $(WAS_READ_SECONDS) sby -f -d $(WAS_READ_DIR)/$* $(WAS_READ_JOB) $* > $(WAS_READ_DIR)/$*.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(cut -d' ' -f1 $(WAS_READ_DIR)/$*/status 2>/dev/null); \
	case $* in forced_*) expected=FAIL ;; *) expected=PASS ;; esac; \
	if [ "$$verdict" = FAIL ] && [ ! -f $(WAS_READ_DIR)/$*/engine_0/trace.vcd ]; then verdict="FAIL-without-trace"; fi; \
	if [ "$$verdict" = "$$expected" ]; then result=expected; else result=unexpected; fi; \
	printf '%-16s %-8s expected %-4s %5d s  %s\n' $* "$${verdict:-none}" $$expected $$seconds $$result > $@; \
	test $$result = expected
