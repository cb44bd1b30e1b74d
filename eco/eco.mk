# Release 1.1 sources and bench runs: the released RTL and testbench with the ECO's patches

ECO_SRC ?= build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN := eco/design.json
ECO_SIM_DIR ?= build/eco/sim

# File lists and runs of the ECO's configuration
ECO_SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SIM_BENCH ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_SIM_RUNS ?= $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: eco-src eco-sim eco-bench

# A patch must apply as written. An offset or fuzz means that the released sources
# have moved under it, so either one fails the target as a reject does.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  folder=$$(basename $$patch .patch); \
	  if grep '^+++ ' $$patch | grep -v "^+++ b/$$folder/"; then \
	    echo "eco-src: $$patch touches files outside $$folder/"; exit 1; fi; \
	  echo "applying $$patch"; \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch > $(ECO_SRC)/$$folder.log 2>&1; \
	  status=$$?; cat $(ECO_SRC)/$$folder.log; \
	  if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|reversed|reject' $(ECO_SRC)/$$folder.log; then \
	    echo "eco-src: $$patch does not apply cleanly"; exit 1; fi; \
	done

# Every run of the ECO's configuration on fresh patched sources
eco-sim: eco-src
	$(MAKE) --no-print-directory eco-bench

# The same runs on the sources as they stand, which the mutant script changes
eco-bench: RTL_FILES = $(ECO_SIM_RTL)
eco-bench: SIM_BENCH = $(ECO_SIM_BENCH)
eco-bench: SIM_RUNS = $(ECO_SIM_RUNS)
eco-bench: SIM_DIR = $(ECO_SIM_DIR)
eco-bench:
	$(call sim_run,rtl,)
