# Release run: every configuration built, checked and signed off, in two streams

# The build stream makes one configuration after another (build, then its own checks), and
# the sign-off stream runs the sign-off command on each one once its build and checks are
# done, so at most two steps run at a time: a layout at LAYOUT_THREADS or checks at
# CHECKS_THREADS, beside one sign-off run. SIGNOFF_JOBS=1 runs the same steps one at a
# time, release by release, with the sign-off runs on the whole machine.
SIGNOFF_RELEASES := 1.0 1.1 2.0 3.0 3.1 1.2 4.0 5.0
SIGNOFF_JOBS ?= 2
SIGNOFF_LOGS := build/signoff_logs

# A sign-off run starts as many jobs as the machine has cores (15 DRC windows or mutant
# runs at once in its logs), so while the build stream goes on it gets the cores that a
# layout leaves, and the whole machine once the stream has ended.
SIGNOFF_CORES ?= 15
SIGNOFF_SHARED_CORES = $(shell echo $$(( $(SIGNOFF_CORES) - $(LAYOUT_THREADS) )))
signoff_cores = $(if $(or $(filter 1,$(SIGNOFF_JOBS)), \
  $(wildcard $(SIGNOFF_LOGS)/signoff-checks-$(lastword $(SIGNOFF_RELEASES)).status)),,-j $(SIGNOFF_SHARED_CORES))

# The final DEF of each configuration and the MD5 of the released one (first eight digits)
SIGNOFF_DEFS := 1.0:build/layout/final/6_final.def:bc65e5e8 \
  1.1:$(ECO_DIR)/layout/final/6_final.def:cfd77c97 \
  2.0:$(GRADE_DIR)/layout/final/6_final.def:615b495a \
  3.0:$(COMPACT_DIR)/layout/final/6_final.def:91a1a531 \
  3.1:$(COMPACT_ECO_DIR)/layout/final/6_final.def:0842dc53 \
  1.2:$(LOW_POWER_DIR)/layout/final/6_final.def:2f5208aa \
  4.0:$(SPLIT_SRAM_DIR)/layout/final/6_final.def:82bb21aa \
  5.0:$(THREE_LANE_DIR)/layout/final/6_final.def:

.PHONY: signoff signoff-streams signoff-summary
.PHONY: $(foreach release,$(SIGNOFF_RELEASES),signoff-build-$(release) signoff-checks-$(release) signoff-run-$(release))

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-streams
	@$(MAKE) --no-print-directory signoff-summary

signoff-streams: $(SIGNOFF_RELEASES:%=signoff-run-%)

# One step: the steps that must have passed first, the step's targets, and "stop" for a
# build, which ends at its first failure where checks go on. Each target runs in a make of
# its own, one job at a time, into the step's log. The recipe passes whatever the verdict,
# so that both streams go on after a failure, and signoff-summary judges the run.
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS); log=$(SIGNOFF_LOGS)/$@.log; begin=$$(date +%s); verdict=passed; : > $$log; \
	for need in $(1); do grep -q '^passed' $(SIGNOFF_LOGS)/$$need.status 2>/dev/null \
	  || { verdict=skipped; echo "$$need did not pass" >> $$log; }; done; \
	echo "== $@ started, log $$log"; \
	if [ $$verdict = passed ]; then for target in $(2); do \
	  echo "== $$target" >> $$log; \
	  $(MAKE) -j1 --no-print-directory $$target >> $$log 2>&1 \
	    || { verdict=failed; echo "== $$target failed" >> $$log; $(if $(3),break;) }; \
	done; fi; \
	seconds=$$(( $$(date +%s) - begin )); echo "$$verdict $$seconds" > $(SIGNOFF_LOGS)/$@.status; \
	echo "== $@ $$verdict in $$seconds s, log $$log"; \
	test $$verdict = passed || grep -v 'forced in submake' $$log | tail -n 20
endef

# Sign-off command on a configuration: release, configuration file, output name
define signoff_command
.PHONY: signoff-command-$(1)
signoff-command-$(1):
	signoff run $(2) $$(signoff_cores) --out build/signoff/$(3)
endef

$(eval $(call signoff_command,1.0,$(SIGNOFF_CONFIG),shadow_sampler))
$(eval $(call signoff_command,1.1,$(ECO_CONFIG),shadow_sampler_eco))
$(eval $(call signoff_command,2.0,$(GRADE_CONFIG),$(GRADE_SIGNOFF)))
$(eval $(call signoff_command,3.0,$(COMPACT_CONFIG),$(COMPACT_SIGNOFF)))
$(eval $(call signoff_command,3.1,$(COMPACT_ECO_CONFIG),$(COMPACT_ECO_SIGNOFF)))
$(eval $(call signoff_command,1.2,$(LOW_POWER_CONFIG),$(LOW_POWER_SIGNOFF)))
$(eval $(call signoff_command,4.0,$(SPLIT_SRAM_CONFIG),$(SPLIT_SRAM_SIGNOFF)))
$(eval $(call signoff_command,5.0,$(THREE_LANE_CONFIG),$(THREE_LANE_SIGNOFF)))

# Reset paths of a signed-off derivative: release, output name of its sign-off run, its
# build folder and further settings
define signoff_reset_paths
.PHONY: signoff-reset-paths-$(1)
signoff-reset-paths-$(1):
	$$(MAKE) --no-print-directory reset-paths RESET_SIGNOFF=build/signoff/$(2) RESET_DIR=$(3)/checks $(4)
endef

$(eval $(call signoff_reset_paths,2.0,$(GRADE_SIGNOFF),$(GRADE_DIR)))
$(eval $(call signoff_reset_paths,3.0,$(COMPACT_SIGNOFF),$(COMPACT_DIR)))
$(eval $(call signoff_reset_paths,3.1,$(COMPACT_ECO_SIGNOFF),$(COMPACT_ECO_DIR)))
$(eval $(call signoff_reset_paths,1.2,$(LOW_POWER_SIGNOFF),$(LOW_POWER_DIR)))
$(eval $(call signoff_reset_paths,4.0,$(SPLIT_SRAM_SIGNOFF),$(SPLIT_SRAM_DIR), \
  SRAM_MACRO=$(SPLIT_SRAM_MACRO) SRAM_MODEL=$(SPLIT_SRAM_MODEL)))
$(eval $(call signoff_reset_paths,5.0,$(THREE_LANE_SIGNOFF),$(THREE_LANE_DIR)))

# The property check of 1.2's surviving mutant at two lanes, from a zero start and with
# reset at the first edge, with the failing variant; make was-read-proof runs every case.
SIGNOFF_WAS_READ_CASES := drawn_zero_2 drawn_reset_2 forced_zero_2 forced_reset_2

.PHONY: signoff-was-read-proof
signoff-was-read-proof:
	$(MAKE) --no-print-directory was-read-proof WAS_READ_CASES="$(SIGNOFF_WAS_READ_CASES)"

# Checks of a derivative's placed block, which CI runs on 1.0's
SIGNOFF_PLACED_CHECKS := placed-checks exceptions-kept equiv-placed floorplan-check

# Release 1.0. The early sign-off of each build and the grade's bench, coverage and mutants
# are partial sign-off runs, so they keep to the sign-off stream.
signoff-build-1.0:
	$(call signoff_step,,layout views clock-report,stop)

signoff-checks-1.0: signoff-build-1.0
	$(call signoff_step,signoff-build-1.0,own-checks final-floorplan-check)

signoff-run-1.0: signoff-checks-1.0
	$(call signoff_step,signoff-build-1.0,early signoff-command-1.0)

# Release 1.1, the ECO on 1.0's routed database
signoff-build-1.1: signoff-checks-1.0
	$(call signoff_step,signoff-build-1.0,eco-all eco-views,stop)

signoff-checks-1.1: signoff-build-1.1
	$(call signoff_step,signoff-build-1.1,eco-own-checks eco-final-floorplan-check)

signoff-run-1.1: signoff-checks-1.1 signoff-run-1.0
	$(call signoff_step,signoff-build-1.1,signoff-command-1.1)

# Every sign-off run from here on but 5.0's compares the layout with 1.0's final DEF, or
# 3.1's with 3.0's, which the build stream has written by then.

# Release 2.0, the 1.2 GHz grade
signoff-build-2.0: signoff-checks-1.1
	$(call signoff_step,,grade-src grade-layout grade-views grade-clock-report,stop)

signoff-checks-2.0: signoff-build-2.0
	$(call signoff_step,signoff-build-2.0,$(SIGNOFF_PLACED_CHECKS:%=grade-%) grade-own-checks \
	  grade-final-floorplan-check $(GRADE_FINAL_CHECKS))

signoff-run-2.0: signoff-checks-2.0 signoff-run-1.1
	$(call signoff_step,signoff-build-2.0,grade-early grade-function signoff-command-2.0 signoff-reset-paths-2.0)

# Release 3.0, the compact derivative
signoff-build-3.0: signoff-checks-2.0
	$(call signoff_step,,compact-src compact-layout compact-views compact-clock-report,stop)

signoff-checks-3.0: signoff-build-3.0
	$(call signoff_step,signoff-build-3.0,$(SIGNOFF_PLACED_CHECKS:%=compact-%) compact-spare-check \
	  compact-own-checks compact-final-floorplan-check $(COMPACT_FINAL_CHECKS))

signoff-run-3.0: signoff-checks-3.0 signoff-run-2.0
	$(call signoff_step,signoff-build-3.0,compact-early signoff-command-3.0 signoff-reset-paths-3.0)

# Release 3.1, the metal-only ECO on 3.0's routed block
signoff-build-3.1: signoff-checks-3.0
	$(call signoff_step,signoff-build-3.0,compact-eco-src compact-eco-synth spare-eco compact-eco-views \
	  compact-eco-clock-report,stop)

signoff-checks-3.1: signoff-build-3.1
	$(call signoff_step,signoff-build-3.1,spare-eco-equiv-mapped spare-eco-equiv-fault compact-eco-own-checks \
	  compact-eco-final-floorplan-check $(COMPACT_ECO_FINAL_CHECKS))

signoff-run-3.1: signoff-checks-3.1 signoff-run-3.0
	$(call signoff_step,signoff-build-3.1,signoff-command-3.1 signoff-reset-paths-3.1)

# Release 1.2, the low-power build. The property check copies the build's sources afresh,
# so it runs last, after the equivalence check, which their new dates would make
# synthesize the build again, and before the sign-off run, which reads them.
signoff-build-1.2: signoff-checks-3.1
	$(call signoff_step,,low-power-src low-power-layout low-power-views low-power-clock-report,stop)

signoff-checks-1.2: signoff-build-1.2
	$(call signoff_step,signoff-build-1.2,$(SIGNOFF_PLACED_CHECKS:%=low-power-%) low-power-own-checks \
	  low-power-final-floorplan-check $(LOW_POWER_FINAL_CHECKS) signoff-was-read-proof)

signoff-run-1.2: signoff-checks-1.2 signoff-run-3.1
	$(call signoff_step,signoff-build-1.2,low-power-early signoff-command-1.2 signoff-reset-paths-1.2)

# Release 4.0, the split-SRAM build
signoff-build-4.0: signoff-checks-1.2
	$(call signoff_step,,split-sram-src split-sram-layout split-sram-views split-sram-clock-report,stop)

signoff-checks-4.0: signoff-build-4.0
	$(call signoff_step,signoff-build-4.0,$(SIGNOFF_PLACED_CHECKS:%=split-sram-%) split-sram-own-checks \
	  split-sram-final-floorplan-check $(SPLIT_SRAM_FINAL_CHECKS))

signoff-run-4.0: signoff-checks-4.0 signoff-run-1.2
	$(call signoff_step,signoff-build-4.0,split-sram-early signoff-command-4.0 signoff-reset-paths-4.0)

# Release 5.0, the three-lane build
signoff-build-5.0: signoff-checks-4.0
	$(call signoff_step,,three-lane-src three-lane-layout three-lane-views three-lane-clock-report,stop)

signoff-checks-5.0: signoff-build-5.0
	$(call signoff_step,signoff-build-5.0,$(SIGNOFF_PLACED_CHECKS:%=three-lane-%) three-lane-own-checks \
	  three-lane-final-floorplan-check $(THREE_LANE_FINAL_CHECKS))

signoff-run-5.0: signoff-checks-5.0 signoff-run-4.0
	$(call signoff_step,signoff-build-5.0,three-lane-early signoff-command-5.0 signoff-reset-paths-5.0)

# Verdict and time of every step, the sign-off verdicts, and the MD5 of every final DEF
# against the released one. Only a run in which all passed and every released DEF came
# out byte for byte ends with 0.
signoff-summary:
	@failed=0; echo "== make signoff"; \
	for release in $(SIGNOFF_RELEASES); do for stream in build checks run; do \
	  step=signoff-$$stream-$$release; \
	  seconds=; read verdict seconds 2>/dev/null < $(SIGNOFF_LOGS)/$$step.status || verdict="not run"; \
	  printf '%-20s %-8s %6s s  %s\n' $$step "$$verdict" "$${seconds:--}" $(SIGNOFF_LOGS)/$$step.log; \
	  test "$$verdict" = passed || failed=$$((failed + 1)); \
	done; done; \
	grep -h '^SIGNOFF ' $(SIGNOFF_RELEASES:%=$(SIGNOFF_LOGS)/signoff-run-%.log) 2>/dev/null; \
	echo "== final DEFs by MD5"; \
	for entry in $(SIGNOFF_DEFS); do \
	  release=$${entry%%:*}; def=$${entry#*:}; released=$${def#*:}; def=$${def%:*}; \
	  md5=$$(md5sum 2>/dev/null < $$def | cut -d' ' -f1); \
	  if [ -z "$$md5" ]; then note="missing"; failed=$$((failed + 1)); \
	  elif [ -z "$$released" ]; then note="not released"; \
	  else case $$md5 in $$released*) note="equal to the release" ;; \
	    *) note="differs from the released $$released"; failed=$$((failed + 1)) ;; esac; fi; \
	  printf '%-4s %-32s %-44s %s\n' $$release "$${md5:--}" $$def "$$note"; \
	done; \
	echo "== make signoff: $$failed failed"; \
	test $$failed -eq 0
