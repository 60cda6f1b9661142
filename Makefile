# Mantelet top-level make file

.DEFAULT_GOAL := ci
BUILD ?= build
export BUILD

include $(sort $(wildcard mk/*.mk))

# The planted faults go first, because their copies build on their own and take longest
.PHONY: ci
ci: faults-plant $(CI_TARGETS)
	@echo "ci: all stages passed"
