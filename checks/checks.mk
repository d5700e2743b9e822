CHECKS_OUT ?= $(BUILD)/checks
CHECK_MODELS := $(CHECKS_OUT)/models
CHECK_TIMEOUT ?= 1800
SIM_TIMEOUT ?= 1200
PYTHON_EXE ?= python3

# layouts and netlists under check
FLOORPLAN_DEF ?= $(FLOW_OUT)/2_2_scan.def
FINAL_DEF ?= $(FLOW_OUT)/6_final.def
FINAL_GDS ?= $(FLOW_OUT)/6_final.gds
FINAL_LEF ?= $(FLOW_OUT)/6_final.lef
# The scan shift takes the final netlist once routing has written it, and the placed one before.
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.v) $(FLOW_OUT)/4_3_place.v)
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.tsv
FAKERAM_MODEL ?= $(CHECK_MODELS)/fakeram_256x64.v
CLOCK_RULES ?= $(FLOW_OUT)/rcx_m7.rules
CLOCK_SPEF ?=
CLOCK_PARASITICS ?= extracted
RESET_SPEF ?= $(basename $(FINAL_DEF))_slow.spef

# targets of the specification
# 52 % at the RTL freeze, and up to 5 points more from the release sweep in the same outline
UTILIZATION_LOW := 52
UTILIZATION_HIGH := 57
SLVT_LIMIT := 35
GRID_TRACK_LIMIT := 25
CLOCK_SKEW_LIMIT := 40
CLOCK_MEMORY_OFFSET := -100:0
# The slew target that the flow builds the clock trees to is a limit only where a layout sets it. Released layouts,
# built before the check, show the figure alone.
CLOCK_SLEW_LIMIT ?=
# Port registers within this many ps of the flops' mean arrival, where a layout sets it; else the figure alone.
CLOCK_PORT_OFFSET ?=

OWN_CHECK_NAMES := scan_shift xprop utilization slvt_share grid_tracks upper_layers clock_trees_func clock_trees_shift \
	abstract_match reset_ports
OWN_CHECK_TARGETS := check-scan-shift check-xprop check-utilization check-slvt check-grid-tracks check-upper-layers \
	check-clock-trees-func check-clock-trees-shift check-abstract check-reset-ports

.PHONY: own-checks $(OWN_CHECK_TARGETS) check-clock-trees

# simulation models
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
CELL_MODEL_FILES := $(addprefix $(KIT_VERILOG)/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

# The kit has RVT models only, so each threshold gets a copy under its own cell names. The primitives of the second
# copy are skipped by the kit's own include guards.
$(CHECK_MODELS)/cells_%.v: $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.new
	@grep -q 'module SDFHx1_ASAP7_75t_$* ' $@.new || (echo "no SDFHx1_ASAP7_75t_$* in $@.new"; exit 1)
	mv $@.new $@

# The kit's 256x64 model ORs a write into the old word, so the copy writes the word as given.
$(CHECK_MODELS)/fakeram_256x64.v: $(KIT_VERILOG)/fakeram_256x64.v
	@mkdir -p $(@D)
	sed -E 's/mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);/mem[addr_in] <= wd_in;/' $< > $@.new
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.new || (echo "the write of $< was not found"; exit 1)
	mv $@.new $@

# one check, its verdict lines echoed
# A time-out, a non-zero exit without a verdict, or no verdict at all is recorded in the log as a failure.
define run_check
@mkdir -p $(CHECKS_OUT)
@log=$(CHECKS_OUT)/$(1).log; \
timeout $(CHECK_TIMEOUT) env $(2) > $$log 2>&1; status=$$?; \
if [ $$status -eq 124 ]; then echo "FAIL $(1): ran past $(CHECK_TIMEOUT) s" >> $$log; fi; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $$log; then echo "FAIL $(1): exit $$status, $$(tail -1 $$log)" >> $$log; fi; \
if ! grep -q '^\(PASS\|FAIL\) ' $$log; then echo "FAIL $(1): no verdict in $$log" >> $$log; fi; \
grep '^\(FIGURE\|LIMIT\|PASS\|FAIL\) ' $$log; \
! grep -q '^FAIL ' $$log
endef

LAYOUT_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) KIT_DIR=$(KIT_DIR) CHECKS_OUT=$(CHECKS_OUT)

# scan shift through every chain of the netlist
check-scan-shift: $(CHECK_MODELS)/cells_L.v $(CHECK_MODELS)/cells_SL.v $(FAKERAM_MODEL)
	$(call run_check,scan_shift,CHECKS_OUT=$(CHECKS_OUT) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) \
	CELL_MODELS_L=$(CHECK_MODELS)/cells_L.v CELL_MODELS_SL=$(CHECK_MODELS)/cells_SL.v FAKERAM_MODEL=$(FAKERAM_MODEL) \
	SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_NETLIST_RUN="$(CHECK_NETLIST_SIM_RUN)" checks/scan_shift.sh)

# no unknown control output after either reset
check-xprop: $(FAKERAM_MODEL)
	$(call run_check,xprop,CHECKS_OUT=$(CHECKS_OUT) RTL_FILES="$(RTL_FILES)" FAKERAM_MODEL=$(FAKERAM_MODEL) \
	SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_RUN="$(CHECK_SIM_RUN)" checks/xprop.sh)

# utilization over the L
check-utilization:
	$(call run_check,utilization,$(LAYOUT_CHECK_ENV) FLOORPLAN_DEF=$(FLOORPLAN_DEF) FINAL_DEF=$(FINAL_DEF) \
	UTILIZATION_LOW=$(UTILIZATION_LOW) UTILIZATION_HIGH=$(UTILIZATION_HIGH) \
	$(OWN_CHECK_RUN) checks/utilization.tcl)

# SLVT share of the standard cells
check-slvt:
	$(call run_check,slvt_share,$(LAYOUT_CHECK_ENV) FINAL_DEF=$(FINAL_DEF) SLVT_LIMIT=$(SLVT_LIMIT) \
	$(OWN_CHECK_RUN) checks/slvt.tcl)

# M6 and M7 tracks taken by the grid
check-grid-tracks:
	$(call run_check,grid_tracks,$(LAYOUT_CHECK_ENV) FINAL_DEF=$(FINAL_DEF) GRID_TRACK_LIMIT=$(GRID_TRACK_LIMIT) \
	$(OWN_CHECK_RUN) checks/grid_tracks.tcl)

# no shape above M7 in the GDS
check-upper-layers:
	$(call run_check,upper_layers,FLOW_HOME=$(FLOW_HOME) FINAL_GDS=$(FINAL_GDS) $(PYTHON_EXE) checks/layers.py)

# pins, layers and outline of the built abstract against the committed one, which the chip's floorplan uses
check-abstract:
	$(call run_check,abstract_match,python3 checks/abstract_match.py $(FINAL_LEF) views/$(DESIGN).lef)

# insertion and skew at the flops, memory clock offsets and slew on the trees in each mode
check-clock-trees: check-clock-trees-func check-clock-trees-shift

check-clock-trees-func check-clock-trees-shift: check-clock-trees-%:
	$(call run_check,clock_trees_$*,$(LAYOUT_CHECK_ENV) FINAL_DEF=$(FINAL_DEF) CLOCK_MODE=$* \
	CLOCK_SDC=$(dir $(SDC_FILE))$*.sdc CLOCK_RULES=$(CLOCK_RULES) CLOCK_SPEF=$(CLOCK_SPEF) \
	CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_MEMORY_OFFSET=$(CLOCK_MEMORY_OFFSET) \
	CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_PORT_OFFSET=$(CLOCK_PORT_OFFSET) $(OWN_CHECK_RUN) checks/clock_trees.tcl)

# reset assertion from rst_n and csr_rst_n through the synchronisers' clear arcs to dmd_ready and csr_ack, at the slow
# corner
check-reset-ports:
	$(call run_check,reset_ports,$(LAYOUT_CHECK_ENV) FINAL_DEF=$(FINAL_DEF) RESET_SDC=$(SDC_FILE) \
	RESET_SPEF=$(RESET_SPEF) $(OWN_CHECK_RUN) checks/reset_ports.tcl)

# every check, whatever the others give, then the table of figures
own-checks:
	@rm -f $(addprefix $(CHECKS_OUT)/,$(addsuffix .log,$(OWN_CHECK_NAMES))) $(CHECKS_OUT)/figures.tsv
	@status=0; \
	for target in $(OWN_CHECK_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	mkdir -p $(CHECKS_OUT); \
	python3 checks/figures.py $(CHECKS_OUT) $(OWN_CHECK_NAMES) > $(CHECKS_OUT)/figures.tsv || status=1; \
	cat $(CHECKS_OUT)/figures.tsv; \
	exit $$status

# power by part of each signed-off layout, from its sign-off run's folder, and the bounds of the recovery means
POWER_OUT ?= $(BUILD)/power
POWER_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
POWER_LIMITS_tsa-1.1 := signoff/tsa.limits.toml
POWER_LIMITS_tsa-1ghz := signoff/tsa-1ghz.limits.toml
POWER_LIMITS_tsa-1.6 := signoff/tsa.limits.toml
POWER_LAYOUTS := tsa-1.1 tsa-1ghz tsa-1.6

.PHONY: power-breakdown $(addprefix power-breakdown-,$(POWER_LAYOUTS))

power-breakdown: $(addprefix power-breakdown-,$(POWER_LAYOUTS))

power-breakdown-%: CHECKS_OUT = $(POWER_OUT)

$(addprefix power-breakdown-,$(POWER_LAYOUTS)): power-breakdown-%:
	$(call run_check,power_breakdown_$*,FLOW_HOME=$(FLOW_HOME) SIGNOFF_DIR=$(POWER_SIGNOFF_OUT)/$* \
	LIMITS=$(POWER_LIMITS_$*) CLOCK_PORTS="clk csr_clk" SUPPLY_V=0.7 POWER_OUT=$(POWER_OUT)/$* \
	POWER_RUN="$(OWN_CHECK_RUN)" checks/power_breakdown.sh)
	@cat $(POWER_OUT)/$*/breakdown.rst
