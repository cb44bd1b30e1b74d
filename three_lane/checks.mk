# Short bench runs and lock-step runs of the three-lane build

# Runs that leave a lane idle measure fewer lanes than the build has, so every bench
# log of the folder must show all three lanes taking fragments.
define three_lane_lanes_check
	@logs=$$(ls $(1)/*.log 2>/dev/null); test -n "$$logs" || { echo "no bench logs in $(1)"; exit 1; }; \
	idle=$$(grep -L '^lane 2: [1-9]' $$logs); \
	if [ -n "$$idle" ]; then echo "lane 2 took no fragments in:" $$idle; exit 1; fi; \
	echo "every run in $(1) drove all three lanes"
endef

.PHONY: three-lane-lanes-check three-lane-sim-short

three-lane-lanes-check:
	$(call three_lane_lanes_check,$(THREE_LANE_DIR)/sim/rtl)

# A few short runs at three lanes for CI, on fresh sources in a folder of their own
THREE_LANE_SHORT_DIR := build/ci/three_lane_short
THREE_LANE_SHORT_RUNS := +test=peak +test=miss +test=stall,+then=equality +test=commit

three-lane-sim-short:
	rm -rf $(THREE_LANE_SHORT_DIR)/sim
	$(MAKE) --no-print-directory three-lane-sim THREE_LANE_DIR=$(THREE_LANE_SHORT_DIR) \
	  THREE_LANE_RUNS="$(THREE_LANE_SHORT_RUNS)"
	$(call three_lane_lanes_check,$(THREE_LANE_SHORT_DIR)/sim/rtl)
	@grep -h '^FIGURE' $(THREE_LANE_SHORT_DIR)/sim/rtl/test_peak.log

# Lock-step run of the build's RTL against 1.1's at three lanes, under the build's own
# bench: 1.1's with the three-lane patch, which reads the three-lane case set. Given to
# 1.1's bench as +cases, the folder would put a slash into the runs' log names.
THREE_LANE_LOCKSTEP_VARS = LOCKSTEP_RELEASE=release50 LOCKSTEP_DESIGN=$(THREE_LANE_DESIGN) LOCKSTEP_LANES=3 \
  LOCKSTEP_BENCH=release50

.PHONY: three-lane-lockstep three-lane-lockstep-fails

three-lane-lockstep:
	$(MAKE) --no-print-directory lockstep $(THREE_LANE_LOCKSTEP_VARS) LOCKSTEP_DIR=$(THREE_LANE_DIR)/lockstep \
	  LOCKSTEP_PATCHES="$(THREE_LANE_PATCHES)" LOCKSTEP_RUNS="$(THREE_LANE_RUNS)"
	$(call three_lane_lanes_check,$(THREE_LANE_DIR)/lockstep/lanes3)

# With the gates of the held read addresses shut, those addresses are never loaded, and
# the conflict run must stop at frag_ready.
THREE_LANE_LOCKSTEP_FAULT := tests/faults/low_power_held_shut.patch
THREE_LANE_LOCKSTEP_FAULTY = $(THREE_LANE_DIR)/lockstep/faulty

three-lane-lockstep-fails:
	rm -rf $(THREE_LANE_LOCKSTEP_FAULTY)
	mkdir -p $(THREE_LANE_LOCKSTEP_FAULTY)/low_power
	cp low_power/rtl.patch $(THREE_LANE_LOCKSTEP_FAULTY)/low_power/
	patch -p1 -F0 -N --no-backup-if-mismatch -d $(THREE_LANE_LOCKSTEP_FAULTY) -i $(CURDIR)/$(THREE_LANE_LOCKSTEP_FAULT)
	$(MAKE) --no-print-directory lockstep-src $(THREE_LANE_LOCKSTEP_VARS) LOCKSTEP_DIR=$(THREE_LANE_LOCKSTEP_FAULTY) \
	  LOCKSTEP_PATCHES="$(ECO_PATCHES) $(THREE_LANE_LOCKSTEP_FAULTY)/low_power/rtl.patch three_lane/rtl.patch three_lane/tb.patch"
	@if $(MAKE) --no-print-directory lockstep-bench $(THREE_LANE_LOCKSTEP_VARS) LOCKSTEP_DIR=$(THREE_LANE_LOCKSTEP_FAULTY) \
	    LOCKSTEP_NAME=held_shut LOCKSTEP_RUNS=+test=conflict; then \
	  echo "three-lane-lockstep-fails: no difference with the held addresses' gates shut"; exit 1; fi
	grep '^fail .* frag_ready differs' $(THREE_LANE_LOCKSTEP_FAULTY)/held_shut/summary.txt
