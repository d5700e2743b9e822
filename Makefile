.DEFAULT_GOAL := gds

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include checks/checks.mk
include tools/equiv.mk
include tools/simulation.mk

SIGNOFF_CONFIG := signoff/tsa.toml
SIGNOFF_OUT := build/signoff
CI_OUT := build/ci
CI_STEPS := ci-function check_floorplan equiv ci-early

.PHONY: ci ci-function ci-early signoff signoff-run handoff clean

# landing checks, each run even after a failure
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/4_3_place.def --out $(CI_OUT)/early

# views for the chip's integration
handoff: gds views image

# full rebuild and sign-off
signoff-run: gds views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tsa

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
