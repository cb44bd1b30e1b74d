# Reset assertion to the gated handshake outputs, timed in laypnr from a sign-off run's own
# layout, SS parasitics and effective functional constraints

RESET_SIGNOFF ?= build/signoff/shadow_sampler_1200
RESET_DIR ?= build/grade/checks

.PHONY: reset-paths
reset-paths: CLOSURE_LIB_DIR = $(abspath $(RESET_DIR))/liberty
reset-paths:
	@for file in $(RESET_SIGNOFF)/layout/final.def $(RESET_SIGNOFF)/timing/func/SS/effective.sdc \
	  $(RESET_SIGNOFF)/parasitics/SS.spef; do \
	  test -f $$file || { echo "reset paths: no '$$file'"; exit 1; }; done
	@mkdir -p $(RESET_DIR)
	$(call liberty_copies,$(CLOSURE_LIB_DIR))
	@TIMING_LIBS="$(call closure_libs,SS)" TIMING_LEFS="$(CLOSURE_LEFS)" TIMING_DEF=$(RESET_SIGNOFF)/layout/final.def \
	  TIMING_SDC=$(RESET_SIGNOFF)/timing/func/SS/effective.sdc TIMING_SPEF=$(RESET_SIGNOFF)/parasitics/SS.spef \
	  RESET_REPORT=$(RESET_DIR)/reset_paths.txt \
	  timeout 900 laypnr -exit -threads $(CHECKS_THREADS) -no_splash scripts/reset_paths.tcl \
	  > $(RESET_DIR)/reset_paths.log 2>&1 || { tail -n 20 $(RESET_DIR)/reset_paths.log; exit 1; }
	@cat $(RESET_DIR)/reset_paths.txt
	@tail -n 1 $(RESET_DIR)/reset_paths.txt | grep -q '^RESET PATHS PASS$$'
