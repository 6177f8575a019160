BUILD ?= build
THREADS ?= 4

.PHONY: all
all: synth

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include handoff/handoff.mk

.PHONY: check
check:
	scripts/check.sh
