# The 1.2 GHz grade: release 1.1's sources with the grade's RTL patch, once one exists

GRADE_DIR ?= build/grade
GRADE_DESIGN := grade/design.json
GRADE_SDC := constraints/shadow_sampler_1200_func.sdc
GRADE_FLOW_CONFIG := flow/grade.mk
GRADE_CONFIG := signoff/shadow_sampler_1200.toml
GRADE_SIGNOFF := shadow_sampler_1200
GRADE_PATCHES := $(ECO_PATCHES) $(wildcard grade/rtl.patch)

$(eval $(call derivative_rules,grade,GRADE))
