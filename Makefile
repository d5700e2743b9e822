.DEFAULT_GOAL := gds

include tools/tools.mk
include flow/flow.mk
-include tb/tb.mk
-include checks/checks.mk

SIGNOFF_CONFIG := signoff/tsa.toml
SIGNOFF_OUT := build/signoff
CI_OUT := build/ci

.PHONY: ci ci-function ci-early signoff signoff-run clean

# landing checks
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_OUT)/function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/4_3_place.def --out $(CI_OUT)/early

# full rebuild and sign-off
signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/tsa

signoff: signoff-run own-checks

clean:
	rm -rf build/*
