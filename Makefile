.PHONY: all synth synth-lane synth-top model unit

all: synth

synth: synth-lane synth-top

# SYNTHESIS AND LAYOUT RULES
ifneq ($(wildcard tools/synth.mk),)
include tools/synth.mk
else
synth-lane synth-top:
	@echo "tools/synth.mk is missing, so $@ has no rule" >&2; exit 1
endif

-include tools/pnr.mk

# PROJECT CHECKS
-include tools/checks.mk

# MODELS
model:
	$(MAKE) -C model/murphi

# UNIT TESTS
ifneq ($(wildcard tests/unit/unit.mk),)
include tests/unit/unit.mk
else
unit:
	@echo "tests/unit/unit.mk is missing, so there are no unit tests to run" >&2; exit 1
endif
