# The compact derivative: release 1.1's sources at 1.0 GHz in 80% of 1.0's area, with
# spare cells

COMPACT_DIR ?= build/compact
COMPACT_DESIGN := compact/design.json
COMPACT_SDC := constraints/shadow_sampler_compact_func.sdc
COMPACT_FLOW_CONFIG := flow/compact.mk
COMPACT_CONFIG := signoff/shadow_sampler_compact.toml
COMPACT_SIGNOFF := shadow_sampler_compact
COMPACT_UTILIZATION := 59
COMPACT_FINAL_CHECKS := compact-final-spare-check
COMPACT_PATCHES := $(ECO_PATCHES) $(wildcard compact/rtl.patch)

# The repairs after the tree and after global routing pad only the ends that miss the hold
# margin, as the timing ECO does.
COMPACT_LAYOUT_VARS = LAYOUT_HOLD_OPTIONS="$(LAYOUT_ECO_HOLD_OPTIONS)"

# The shift models are written with scan_en held, as flat timing holds it.
COMPACT_VIEWS_VARS = VIEWS_SHIFT_WRITER=held

$(eval $(call derivative_rules,compact,COMPACT))

# Spare cells on the placed block against the floorplan, and on the final block against
# the placed one, with the specification's cluster count and distance. Release 3.0 uses
# no spare, so an empty list of used spares makes any rewiring of one fail.
COMPACT_SPARES = SPARE_MAX_DISTANCE=26 SPARE_CLUSTERS=42 SPARE_USED=/dev/null
COMPACT_LAYOUT = $(COMPACT_DIR)/layout

.PHONY: compact-spare-check compact-final-spare-check

compact-spare-check:
	$(MAKE) --no-print-directory spare-check $(COMPACT_SPARES) SPARE_DEF=$(COMPACT_LAYOUT)/shadow_sampler_placed.def \
	  SPARE_REFERENCE_DEF=$(COMPACT_LAYOUT)/shadow_sampler_floorplan.def SPARE_REPORT=$(COMPACT_DIR)/checks/spare_check.txt

compact-final-spare-check:
	$(MAKE) --no-print-directory spare-check $(COMPACT_SPARES) SPARE_DEF=$(COMPACT_LAYOUT)/final/6_final.def \
	  SPARE_REFERENCE_DEF=$(COMPACT_LAYOUT)/shadow_sampler_placed.def \
	  SPARE_REPORT=$(COMPACT_DIR)/checks/spare_check_final.txt
