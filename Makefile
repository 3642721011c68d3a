# Schongau-AVU build

include tools/tools.mk
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
include $(wildcard mk/*.mk)
