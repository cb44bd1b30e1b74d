# Bench runs in the simulator, four-state, at every LANES value

SIM_DIR ?= build/sim
SIM_MODELS := tb/kit_cells.sv $(SRAM_MODEL)
SIM_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_PERIOD := +period_ns=1.0

.PHONY: sim lanes

# One log per run; a run passes only when its last line is BENCH PASS.
define sim_run
	@mkdir -p $(SIM_DIR)/$(1)
	@failed=0; for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr '=' '_'); \
	  timeout 300 poppy sim $(2) --top shadow_sampler_tb --seed 1 \
	    $(SIM_MODELS) $(RTL_FILES) $(SIM_BENCH) $$args $(SIM_PERIOD) > $(SIM_DIR)/$(1)/$$name.log 2>&1; \
	  last=$$(grep -v '^[0-9.]* s$$' $(SIM_DIR)/$(1)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass $(1) $$run"; else echo "FAIL $(1) $$run: $$last"; failed=1; fi; \
	done; exit $$failed
endef

sim:
	$(call sim_run,default,)

lanes:
	$(call sim_run,lanes1,+define+BENCH_LANES=1)
	$(call sim_run,lanes3,+define+BENCH_LANES=3)

# The reset runs from a random start state of the design, three draws each. The
# simulator runs the design in two states from the drawn values and checks the results
# against its four-state run.
SIM_RESET_RUNS := core_reset ring_reset both_resets
SIM_RANDOM_SEEDS := 1 2 3

.PHONY: sim-random
sim-random:
	@mkdir -p $(SIM_DIR)/random
	@failed=0; for run in $(SIM_RESET_RUNS); do for seed in $(SIM_RANDOM_SEEDS); do \
	  log=$(SIM_DIR)/random/$$run.$$seed.log; \
	  timeout 300 poppy sim --top shadow_sampler_tb --seed $$seed \
	    --two-state=random:$$seed --two-state-module shadow_sampler \
	    $(SIM_MODELS) $(RTL_FILES) $(SIM_BENCH) +test=$$run $(SIM_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^[0-9.]* s$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass $$run from random start $$seed"; \
	  else echo "FAIL $$run from random start $$seed: $$last"; failed=1; fi; \
	done; done; exit $$failed
