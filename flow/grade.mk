# 1 GHz grade: the stage scripts of release 1.0 in a build folder of its own, with the grade's constraints
GRADE_OUT ?= $(BUILD)/1ghz
GRADE_SDC_DIR := constraints/tsa-1ghz
GRADE_SETTINGS = FLOW_OUT=$(GRADE_OUT) SDC_FILE=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc \
	ROUTE_BOTTOM_LAYER=M2 CHECKS_OUT=$(GRADE_OUT)/checks SYNTH_EFFORT=high SETUP_MARGIN=90 \
	ECO_INPUT=$(GRADE_OUT)/5_2_timing.odb VIEW_NAME=tsa-1ghz CLOCK_SLEW_LIMIT=70 CTS_MAX_WIRE=100

.PHONY: grade-% grade-baseline grade-own-checks

# any flow target of the grade, such as grade-place or grade-gds
grade-%:
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) $*

# release 1.1's routed block timed under the grade's constraints
grade-baseline: eco-finish
	@mkdir -p $(GRADE_OUT)/baseline
	INPUT_ODB=$(ECO_OUT)/7_final.odb INPUT_SPEF=$(ECO_OUT)/7_final_slow.spef REPORT_PREFIX=$(GRADE_OUT)/baseline/release_1_1 \
	SDC_FILE=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=$(GRADE_SDC_DIR)/shift.sdc \
	$(PNR_RUN) flow/timing_report.tcl > $(GRADE_OUT)/baseline/release_1_1.log 2>&1 || (tail -20 $(GRADE_OUT)/baseline/release_1_1.log; exit 1)
	@grep '^timing:' $(GRADE_OUT)/baseline/release_1_1.log
	@cat $(GRADE_OUT)/baseline/release_1_1_classes.rpt

# the project's own checks on the grade's layout
grade-own-checks:
	$(MAKE) --no-print-directory $(GRADE_SETTINGS) own-checks
