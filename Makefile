# Schongau-AVU build

include tools/tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
include mk/grade.mk
include $(filter-out mk/grade.mk,$(wildcard mk/*.mk))
