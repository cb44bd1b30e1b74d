# Bench runs in the simulator, four-state, at every LANES value

SIM_DIR ?= build/sim
SIM_MODELS := tb/kit_cells.sv tb/fakeram_256x64_model.sv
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
