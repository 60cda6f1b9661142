# Mantelet top-level make file

.DEFAULT_GOAL := ci
BUILD ?= build
export BUILD

include $(sort $(wildcard mk/*.mk))

# The planted faults and the synthesis go first, because they take longest and the checks after
# them wait for nothing else
.PHONY: ci
ci: faults-plant synth tb-short $(CI_TARGETS)
	@echo "ci: all stages passed"
