.DEFAULT_GOAL := gds

include tools/tools.mk
include flow/flow.mk
include flow/grade.mk
include flow/r16.mk
include eco/eco.mk
include eco/r17.mk
include tb/tb.mk
include checks/checks.mk
include tools/equiv.mk
include tools/simulation.mk
include formal/formal.mk

SIGNOFF_CONFIG := signoff/tsa.toml
SIGNOFF_ECO_CONFIG := signoff/tsa-1.1.toml
SIGNOFF_GRADE_CONFIG := signoff/tsa-1ghz.toml
SIGNOFF_R16_CONFIG := signoff/tsa-1.6.toml
SIGNOFF_OUT := build/signoff
CI_OUT := build/ci
CI_STEPS := ci-function ci-eco-config ci-r16-config ci-r17-config ci-grade-function bench-late-serve check_floorplan equiv ci-early

.PHONY: ci ci-function ci-eco-config ci-r16-config ci-r17-config ci-grade-function ci-early signoff signoff-run signoff-eco-run signoff-grade-run \
	eco-own-checks reset-ports-1.0 grade-own-checks grade-handoff handoff clean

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

ci-eco-config:
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock --out $(CI_OUT)/eco-lock

# release 1.6's configuration against the locked limits
ci-r16-config:
	signoff run $(SIGNOFF_R16_CONFIG) --only lock --out $(CI_OUT)/r16-lock

# release 1.7's two configurations against the locked limits
ci-r17-config:
	signoff run signoff/tsa-1.7.toml --only lock --out $(CI_OUT)/r17-lock
	signoff run signoff/tsa-1ghz-1.7.toml --only lock --out $(CI_OUT)/r17-grade-lock

# the 1 GHz grade's configuration, and the bench at its clock
ci-grade-function:
	signoff run $(SIGNOFF_GRADE_CONFIG) --only lock,design,bench -j 8 --out $(CI_OUT)/grade-function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/4_3_place.def --out $(CI_OUT)/early

# views for the chip's integration, those of release 1.1 from the repaired layout
handoff: eco-handoff

# views of the 1 GHz grade
grade-handoff:
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) gds views compare_views image

# full rebuild and sign-off of release 1.0 and of its repair; release 1.6's is in flow/r16.mk
signoff-run: gds views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tsa

signoff-eco-run: eco-gds eco-views
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tsa-1.1

signoff-grade-run: gds grade-gds grade-views
	signoff run $(SIGNOFF_GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tsa-1ghz

# release 1.0's routed layout has no own checks of its own but this one, which every layout gets
reset-ports-1.0:
	$(MAKE) --no-print-directory check-reset-ports CHECKS_OUT=$(BUILD)/checks-1.0

eco-own-checks:
	$(MAKE) --no-print-directory own-checks FINAL_DEF=$(ECO_OUT)/7_final.def FINAL_GDS=$(ECO_OUT)/7_final.gds \
	FINAL_LEF=$(ECO_OUT)/7_final.lef SCAN_NETLIST=$(ECO_OUT)/7_final.v CHECKS_OUT=$(BUILD)/checks-1.1

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory reset-ports-1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-grade-run || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-r16-run || status=1; \
	$(MAKE) --no-print-directory r16-own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-r17-run || status=1; \
	$(MAKE) --no-print-directory r17-own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-r17-grade-run || status=1; \
	$(MAKE) --no-print-directory r17-grade-own-checks || status=1; \
	$(MAKE) --no-print-directory bench-port-recovery || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	exit $$status

clean:
	rm -rf build/*
