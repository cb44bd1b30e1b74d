# The compact derivative: release 1.1's sources at 1.0 GHz in 80% of 1.0's area, with
# spare cells

COMPACT_DIR ?= build/compact
COMPACT_DESIGN := compact/design.json
COMPACT_SDC := constraints/shadow_sampler_compact_func.sdc
COMPACT_FLOW_CONFIG := flow/compact.mk
COMPACT_CONFIG := signoff/shadow_sampler_compact.toml
COMPACT_SIGNOFF := shadow_sampler_compact
COMPACT_PATCHES := $(ECO_PATCHES) $(wildcard compact/rtl.patch)

$(eval $(call derivative_rules,compact,COMPACT))
