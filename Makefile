# Mantelet top-level make file

.DEFAULT_GOAL := ci
BUILD ?= build
export BUILD

include $(sort $(wildcard mk/*.mk))

# The planted faults, the synthesis and the testbench go first, because they take longest. The
# unit tests with the longest builds follow, because the confirmation of the planted faults waits
# for them. Make starts the targets of each walk over the goals in this order, and a target whose
# prerequisites finish during a walk starts only in the next one.
.PHONY: ci
ci: faults-plant synth tb-short engine-test link-test threads-test cache-test $(CI_TARGETS)
	@echo "ci: all stages passed"
