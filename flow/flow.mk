DESIGN ?= tsa
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
FLOW_OUT ?= $(BUILD)/flow
KIT_DIR ?= $(BUILD)/kit
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SYNCHRONISERS ?= tsa_sync tsa_reset_sync

DIE_HEIGHT ?= 146.88
VIEW_CHANNEL ?= 7
COLUMN_CHANNEL ?= 14
MACRO_ROWS_HALO ?= 2
PLACE_DENSITY ?= 0.5
CTS_MAX_SKEW ?= 40
CTS_MAX_SLEW ?= 70
CTS_MAX_WIRE ?=
CTS_MEMORY_MAX_WIRE ?=
SETUP_MARGIN ?= 15
HOLD_MARGIN ?= 8
ECO_SEED ?= 1
ROUTE_BOTTOM_LAYER ?= M1
ECO_INPUT ?= $(FLOW_OUT)/5_2_route.odb
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 3
LAYOUT_PYTHON ?= python3
# clock gates inferred by synthesis: off unless a layout sets CLOCK_GATING
CLOCK_GATING ?=
CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_L
CLOCK_GATE_MIN_BITS ?= 8
CLOCK_GATE_MAX_BITS ?= 32
CLOCK_GATE_EXCEPT_MODULES ?= u_csr_cdc
CLOCK_GATE_STATIC_INPUTS ?= rst_n clk csr_rst_n csr_clk scan_mode clk
GATING_REFERENCE ?= $(BUILD)/flow/1_synth.v
# scan chains that begin and end on flops outside every clock gate: off unless a layout sets it
SCAN_UNGATED_ENDS ?=

export FLOW_HOME DESIGN THREADS KIT_DIR SDC_FILE SHIFT_SDC
export FLOW_DIR := flow

STAMPS := $(FLOW_OUT)/stamps
LOGS := $(FLOW_OUT)/logs
REPORTS := $(FLOW_OUT)/reports

.PHONY: setup synth floorplan pdn place check_floorplan cts groute route timing-eco eco finish gds image views flow_clean FORCE

# content of an input, rewritten only when the content changes
$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sums = $(patsubst %,$(STAMPS)/%.sum,$(1))
.PRECIOUS: $(STAMPS)/%.sum

# settings of a stage, rewritten only when one changes
define stage_settings
$(STAMPS)/$(1).settings: FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

GATING_SETTINGS = $(if $(CLOCK_GATING), gating $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) $(CLOCK_GATE_STATIC_INPUTS))
$(eval $(call stage_settings,synth,$(DESIGN) $(RTL_FILES) $(SYNTH_EFFORT) $(SYNCHRONISERS)$(GATING_SETTINGS)))
$(eval $(call stage_settings,gating,$(CLOCK_GATE_EXCEPT_MODULES)))
$(eval $(call stage_settings,stitch,$(if $(SCAN_UNGATED_ENDS),ungated ends)))
$(eval $(call stage_settings,floorplan,$(DIE_HEIGHT) $(VIEW_CHANNEL) $(COLUMN_CHANNEL) $(MACRO_ROWS_HALO)))
$(eval $(call stage_settings,place,$(PLACE_DENSITY)))
$(eval $(call stage_settings,timing-eco,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)))
$(eval $(call stage_settings,cts,$(strip $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(filter-out M1,$(ROUTE_BOTTOM_LAYER)) $(CTS_MAX_WIRE) $(CTS_MEMORY_MAX_WIRE))))

KIT_FILES := $(KIT_DIR)/tech_m7.lef $(KIT_DIR)/setRC.tcl $(KIT_DIR)/tracks.tcl $(KIT_DIR)/routing_layers.tcl
KIT_INPUTS := $(call sums,flow/kit.tcl $(KIT_FILES))

# seven-layer set-up
setup: $(KIT_DIR)/tech_m7.lef

$(KIT_FILES) &: $(call sums,flow/layers.tcl)
	@mkdir -p $(LOGS)
	tclsh flow/layers.tcl > $(LOGS)/0_setup.log

# registers kept out of inferred clock gates, found on the netlist synthesised without them
$(FLOW_OUT)/1_synth.except: $(call sums,$(GATING_REFERENCE) flow/gating_except.tcl $(SDC_FILE)) $(STAMPS)/gating.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS)
	GATING_REFERENCE=$(GATING_REFERENCE) GATING_EXCEPT_MODULES="$(CLOCK_GATE_EXCEPT_MODULES)" RESULT_LIST=$@ \
	$(CHECK_RUN) flow/gating_except.tcl > $(LOGS)/1_except.log 2>&1 || (tail -20 $(LOGS)/1_except.log; exit 1)
	@grep '^gating_except:' $(LOGS)/1_except.log

# synthesis
synth: $(FLOW_OUT)/1_synth.v

$(FLOW_OUT)/1_synth.v $(FLOW_OUT)/1_synth.synchronisers &: $(call sums,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl \
	$(if $(CLOCK_GATING),$(FLOW_OUT)/1_synth.except)) $(STAMPS)/synth.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/synth
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS)/synth \
	SYNTH_SYNCHRONISERS=$(FLOW_OUT)/1_synth.synchronisers SYNCHRONISERS="$(SYNCHRONISERS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_STAGES=$(FLOW_OUT)/1_synth.stages \
	$(if $(CLOCK_GATING),CLOCK_GATING=1 CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) CLOCK_GATE_STATIC_INPUTS="$(CLOCK_GATE_STATIC_INPUTS)" CLOCK_GATE_EXCEPT=$(FLOW_OUT)/1_synth.except SYNTH_HINTS=$(FLOW_OUT)/1_synth.hints) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib
SYNTH_LEFS = $(KIT_DIR)/tech_m7.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x256.lef

# floorplan, then scan flops in place of plain ones
floorplan: $(FLOW_OUT)/2_2_scan.odb

$(FLOW_OUT)/2_1_floorplan.odb: $(call sums,$(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(SDC_FILE)) $(STAMPS)/floorplan.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS)
	SYNTH_NETLIST=$(FLOW_OUT)/1_synth.v DIE_HEIGHT=$(DIE_HEIGHT) VIEW_CHANNEL=$(VIEW_CHANNEL) \
	COLUMN_CHANNEL=$(COLUMN_CHANNEL) MACRO_ROWS_HALO=$(MACRO_ROWS_HALO) \
	RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) RESULT_NETLIST=$(@:.odb=.v) \
	$(PNR_RUN) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_1_floorplan.log; exit 1)

$(FLOW_OUT)/2_2_scan.odb: $(call sums,$(FLOW_OUT)/2_1_floorplan.odb $(FLOW_OUT)/1_synth.synchronisers flow/scan.tcl) $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/place
	INPUT_ODB=$(FLOW_OUT)/2_1_floorplan.odb SCAN_STEP=swap SYNTH_SYNCHRONISERS=$(FLOW_OUT)/1_synth.synchronisers \
	RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) RESULT_NETLIST=$(@:.odb=.v) \
	$(PNR_RUN) flow/scan.tcl > $(LOGS)/2_2_scan.log 2>&1 || (tail -20 $(LOGS)/2_2_scan.log; exit 1)

# power grid
pdn: $(FLOW_OUT)/3_pdn.odb

$(FLOW_OUT)/3_pdn.odb: $(call sums,$(FLOW_OUT)/2_2_scan.odb flow/pdn.tcl) $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/place
	INPUT_ODB=$(FLOW_OUT)/2_2_scan.odb RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) RESULT_NETLIST=$(@:.odb=.v) \
	$(PNR_RUN) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

# global placement, scan stitching by location, then repair and detailed placement
place: $(FLOW_OUT)/4_3_place.odb

$(FLOW_OUT)/4_1_global.odb: $(call sums,$(FLOW_OUT)/3_pdn.odb flow/place.tcl $(SDC_FILE)) $(STAMPS)/place.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/place
	INPUT_ODB=$(FLOW_OUT)/3_pdn.odb PLACE_STEP=global PLACE_DENSITY=$(PLACE_DENSITY) REPORT_PREFIX=$(REPORTS)/place/4_1_global \
	RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) RESULT_NETLIST=$(@:.odb=.v) \
	$(PNR_RUN) flow/place.tcl > $(LOGS)/4_1_global.log 2>&1 || (tail -20 $(LOGS)/4_1_global.log; exit 1)

$(FLOW_OUT)/4_2_stitch.odb $(FLOW_OUT)/scan_chains.tsv &: $(call sums,$(FLOW_OUT)/4_1_global.odb $(FLOW_OUT)/1_synth.synchronisers flow/scan.tcl) $(STAMPS)/stitch.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/place
	INPUT_ODB=$(FLOW_OUT)/4_1_global.odb SCAN_STEP=stitch SYNTH_SYNCHRONISERS=$(FLOW_OUT)/1_synth.synchronisers \
	SCAN_UNGATED_ENDS=$(SCAN_UNGATED_ENDS) \
	SCAN_CHAINS=$(FLOW_OUT)/scan_chains.tsv RESULT_ODB=$(FLOW_OUT)/4_2_stitch.odb RESULT_DEF=$(FLOW_OUT)/4_2_stitch.def \
	RESULT_NETLIST=$(FLOW_OUT)/4_2_stitch.v \
	$(PNR_RUN) flow/scan.tcl > $(LOGS)/4_2_stitch.log 2>&1 || (tail -20 $(LOGS)/4_2_stitch.log; exit 1)

$(FLOW_OUT)/4_3_place.odb: $(call sums,$(FLOW_OUT)/4_2_stitch.odb flow/place.tcl $(SDC_FILE)) $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/place
	INPUT_ODB=$(FLOW_OUT)/4_2_stitch.odb PLACE_STEP=detail REPORT_PREFIX=$(REPORTS)/place/4_3_place \
	RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) RESULT_NETLIST=$(@:.odb=.v) \
	$(PNR_RUN) flow/place.tcl > $(LOGS)/4_3_place.log 2>&1 || (tail -20 $(LOGS)/4_3_place.log; exit 1)

# clock tree, then setup and hold repair in both modes at the slow and fast corners
FAST_LIBS = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
export FAST_LIBS

cts: $(FLOW_OUT)/5_1_cts.odb

$(FLOW_OUT)/5_1_cts.odb: $(call sums,$(FLOW_OUT)/4_3_place.odb flow/cts.tcl flow/scenes.tcl $(SDC_FILE) $(SHIFT_SDC)) $(STAMPS)/cts.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/cts
	INPUT_ODB=$(FLOW_OUT)/4_3_place.odb REPORT_PREFIX=$(REPORTS)/cts/5_1_cts \
	CTS_TREE_OPTIONS="$(CTS_TREE_OPTIONS)" SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) CTS_MAX_WIRE=$(CTS_MAX_WIRE) \
	CTS_MEMORY_MAX_WIRE=$(CTS_MEMORY_MAX_WIRE) \
	RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) RESULT_NETLIST=$(@:.odb=.v) \
	$(PNR_RUN) flow/cts.tcl > $(LOGS)/5_1_cts.log 2>&1 || (tail -20 $(LOGS)/5_1_cts.log; exit 1)

# global routing, repair on its wires, fill and detailed routing
route: $(FLOW_OUT)/5_2_route.odb

$(FLOW_OUT)/5_2_route.odb $(FLOW_OUT)/rcx_m7.rules &: $(call sums,$(FLOW_OUT)/5_1_cts.odb flow/route.tcl flow/path_classes.tcl flow/scenes.tcl $(SDC_FILE) $(SHIFT_SDC)) $(STAMPS)/cts.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/route
	INPUT_ODB=$(FLOW_OUT)/5_1_cts.odb REPORT_PREFIX=$(REPORTS)/route/5_2_route RCX_RULES=$(FLOW_OUT)/rcx_m7.rules \
	SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) EXTRACT_OPTIONS="$(EXTRACT_OPTIONS)" \
	ROUTE_BOTTOM_LAYER=$(ROUTE_BOTTOM_LAYER) ROUTE_STOP=none \
	RESULT_ODB=$(FLOW_OUT)/5_2_route.odb RESULT_DEF=$(FLOW_OUT)/5_2_route.def RESULT_NETLIST=$(FLOW_OUT)/5_2_route.v \
	$(PNR_RUN) flow/route.tcl > $(LOGS)/5_2_route.log 2>&1 || (tail -20 $(LOGS)/5_2_route.log; exit 1)

# global routing and its repair alone, for a trial judged before detailed routing
groute: $(FLOW_OUT)/5_2_global.odb

$(FLOW_OUT)/5_2_global.odb: $(call sums,$(FLOW_OUT)/5_1_cts.odb flow/route.tcl flow/path_classes.tcl flow/scenes.tcl $(SDC_FILE) $(SHIFT_SDC)) $(STAMPS)/cts.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/route
	INPUT_ODB=$(FLOW_OUT)/5_1_cts.odb REPORT_PREFIX=$(REPORTS)/route/5_2_global RCX_RULES=$(FLOW_OUT)/rcx_m7.rules \
	SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) EXTRACT_OPTIONS="$(EXTRACT_OPTIONS)" \
	ROUTE_BOTTOM_LAYER=$(ROUTE_BOTTOM_LAYER) ROUTE_STOP=global RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) \
	$(PNR_RUN) flow/route.tcl > $(LOGS)/5_2_global.log 2>&1 || (tail -20 $(LOGS)/5_2_global.log; exit 1)

# setup and hold repair on the extracted wires of the routed design
timing-eco: $(FLOW_OUT)/5_2_timing.odb

$(FLOW_OUT)/5_2_timing.odb: $(call sums,$(FLOW_OUT)/5_2_route.odb $(FLOW_OUT)/rcx_m7.rules flow/timing_eco.tcl flow/scenes.tcl $(SDC_FILE) $(SHIFT_SDC)) $(STAMPS)/cts.settings $(STAMPS)/timing-eco.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/route
	INPUT_ODB=$(FLOW_OUT)/5_2_route.odb REPORT_PREFIX=$(REPORTS)/route/5_2_timing RCX_RULES=$(FLOW_OUT)/rcx_m7.rules \
	EXTRACT_OPTIONS="$(EXTRACT_OPTIONS)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ROUTE_BOTTOM_LAYER=$(ROUTE_BOTTOM_LAYER) RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) RESULT_NETLIST=$(@:.odb=.v) \
	$(PNR_RUN) flow/timing_eco.tcl > $(LOGS)/5_2_timing.log 2>&1 || (tail -20 $(LOGS)/5_2_timing.log; exit 1)
	@grep '^eco:' $(LOGS)/5_2_timing.log

# routing again where router markers remain
eco: $(FLOW_OUT)/5_3_eco.odb

$(FLOW_OUT)/5_3_eco.odb: $(call sums,$(ECO_INPUT) flow/eco.tcl) $(STAMPS)/cts.settings $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/route
	INPUT_ODB=$(ECO_INPUT) REPORT_PREFIX=$(REPORTS)/route/5_3_eco ECO_SEED=$(ECO_SEED) \
	ROUTE_BOTTOM_LAYER=$(ROUTE_BOTTOM_LAYER) \
	RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) RESULT_NETLIST=$(@:.odb=.v) \
	$(PNR_RUN) flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 || (tail -20 $(LOGS)/5_3_eco.log; exit 1)

# final DEF and netlist, block abstract and parasitics
finish: $(FLOW_OUT)/6_final.def

FINAL_VIEWS := $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.lef \
	$(FLOW_OUT)/6_final_slow.spef $(FLOW_OUT)/6_final_fast.spef

$(FLOW_OUT)/6_final.odb $(FINAL_VIEWS) &: $(call sums,$(FLOW_OUT)/5_3_eco.odb $(FLOW_OUT)/rcx_m7.rules flow/finish.tcl) $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(REPORTS)/finish
	INPUT_ODB=$(FLOW_OUT)/5_3_eco.odb FINISH_STEP=final REPORT_PREFIX=$(REPORTS)/finish/6_final RCX_RULES=$(FLOW_OUT)/rcx_m7.rules \
	RESULT_ODB=$(FLOW_OUT)/6_final.odb RESULT_DEF=$(FLOW_OUT)/6_final.def RESULT_NETLIST=$(FLOW_OUT)/6_final.v \
	RESULT_LEF=$(FLOW_OUT)/6_final.lef RESULT_SPEF=$(FLOW_OUT)/6_final_%s.spef \
	$(PNR_RUN) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)

# timing models and constraints of both modes, one session a corner and a kind
VIEW_CORNERS := slow fast
VIEWS := $(FINAL_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/6_final_$(corner).lib \
	$(FLOW_OUT)/6_final_func_$(corner).sdc $(FLOW_OUT)/6_final_shift_$(corner).sdc)

views: $(VIEWS)

# constraints of the models, without a driving cell on the ports
$(FLOW_OUT)/6_final_views.sdc: $(call sums,$(SDC_FILE))
	grep -v '^set_driving_cell' $(SDC_FILE) > $@

$(FLOW_OUT)/6_final_%.lib: $(call sums,$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final_%.spef $(FLOW_OUT)/6_final_views.sdc flow/finish.tcl) $(KIT_INPUTS)
	@mkdir -p $(LOGS)
	INPUT_ODB=$(FLOW_OUT)/6_final.odb FINISH_STEP=views CORNER=$* VIEW_SDC=$(FLOW_OUT)/6_final_views.sdc \
	RESULT_SPEF=$(FLOW_OUT)/6_final_%s.spef RESULT_LIB=$(FLOW_OUT)/6_final_%s.lib \
	$(PNR_RUN) flow/finish.tcl > $(LOGS)/6_final_$*.log 2>&1 || (tail -20 $(LOGS)/6_final_$*.log; exit 1)

$(FLOW_OUT)/6_final_func_%.sdc $(FLOW_OUT)/6_final_shift_%.sdc: $(call sums,$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final_%.spef $(SDC_FILE) $(SHIFT_SDC) flow/finish.tcl) $(KIT_INPUTS)
	@mkdir -p $(LOGS)
	INPUT_ODB=$(FLOW_OUT)/6_final.odb FINISH_STEP=constraints CORNER=$* \
	RESULT_SPEF=$(FLOW_OUT)/6_final_%s.spef RESULT_SDC=$(FLOW_OUT)/6_final_%s_%s.sdc \
	$(PNR_RUN) flow/finish.tcl > $(LOGS)/6_final_sdc_$*.log 2>&1 || (tail -20 $(LOGS)/6_final_sdc_$*.log; exit 1)

# models read back against the routed block, each timed at each corner in a session of its own
VIEW_CHECK := $(REPORTS)/views
VIEW_TOLERANCE ?= 5

$(VIEW_CHECK)/block_%.tsv: $(call sums,$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final_%.spef $(FLOW_OUT)/6_final_views.sdc flow/compare_views.tcl) $(KIT_INPUTS)
	@mkdir -p $(LOGS) $(VIEW_CHECK)
	COMPARE_STEP=block CORNER=$* INPUT_ODB=$(FLOW_OUT)/6_final.odb INPUT_SPEF=$(FLOW_OUT)/6_final_$*.spef \
	VIEW_SDC=$(FLOW_OUT)/6_final_views.sdc RESULT_TSV=$@ \
	$(PNR_RUN) flow/compare_views.tcl > $(LOGS)/compare_block_$*.log 2>&1 || (tail -20 $(LOGS)/compare_block_$*.log; exit 1)

$(VIEW_CHECK)/model_%.tsv: $(call sums,$(FLOW_OUT)/6_final_%.lib $(FLOW_OUT)/6_final_views.sdc flow/compare_views.tcl)
	@mkdir -p $(LOGS) $(VIEW_CHECK)
	COMPARE_STEP=model CORNER=$* INPUT_LIB=$(FLOW_OUT)/6_final_$*.lib VIEW_SDC=$(FLOW_OUT)/6_final_views.sdc \
	WRAPPER=$(VIEW_CHECK)/wrapper_$*.v RESULT_TSV=$@ \
	$(PNR_RUN) flow/compare_views.tcl > $(LOGS)/compare_model_$*.log 2>&1 || (tail -20 $(LOGS)/compare_model_$*.log; exit 1)

compare_views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/block_$(corner).tsv $(VIEW_CHECK)/model_$(corner).tsv)
	COMPARE_STEP=table VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_CHECK=$(VIEW_CHECK) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	RESULT_REPORT=$(VIEW_CHECK)/compare.rpt tclsh flow/compare_views.tcl

# hand-off: every view and its comparison with the block
handoff: views compare_views

# committed copies of the abstract and the models, after a layout change
VIEW_NAME ?= $(DESIGN)

update_views: $(FLOW_OUT)/6_final.lef $(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/6_final_$(corner).lib)
	@mkdir -p views
	cp $(FLOW_OUT)/6_final.lef views/$(VIEW_NAME).lef
	$(foreach corner,$(VIEW_CORNERS),cp $(FLOW_OUT)/6_final_$(corner).lib views/$(VIEW_NAME)_$(corner).lib;)

.PHONY: compare_views handoff update_views

# worst path of each class on the final layout's extracted parasitics
timing_report: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final_slow.spef
	@mkdir -p $(REPORTS)/finish
	INPUT_ODB=$(FLOW_OUT)/6_final.odb INPUT_SPEF=$(FLOW_OUT)/6_final_slow.spef REPORT_PREFIX=$(REPORTS)/finish/6_final \
	$(PNR_RUN) flow/timing_report.tcl > $(LOGS)/6_final_timing.log 2>&1 || (tail -20 $(LOGS)/6_final_timing.log; exit 1)
	@grep '^timing:' $(LOGS)/6_final_timing.log
	@cat $(REPORTS)/finish/6_final_classes.rpt

.PHONY: timing_report

# layout with the kit's cells, streamed by the open layout tool
gds: $(FLOW_OUT)/6_final.gds

GDS_LEFS = $(KIT_DIR)/tech_m7.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x256.lef
CELL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_OUT)/6_final.gds: $(call sums,$(FLOW_OUT)/6_final.def flow/gds.py) $(KIT_INPUTS)
	@mkdir -p $(LOGS)
	FINAL_DEF=$(FLOW_OUT)/6_final.def GDS_LEFS="$(GDS_LEFS)" CELL_GDS="$(CELL_GDS)" \
	MEMORIES="fakeram_256x64 fakeram7_64x256" LAYER_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt RESULT_GDS=$@ \
	$(LAYOUT_PYTHON) flow/gds.py > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)

# picture of the layout
image: $(FLOW_OUT)/6_final.png

$(FLOW_OUT)/6_final.png: $(call sums,$(FLOW_OUT)/6_final.gds flow/image.py)
	FINAL_GDS=$(FLOW_OUT)/6_final.gds MEMORY_LEFS="$(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x256.lef" RESULT_IMAGE=$@ \
	$(LAYOUT_PYTHON) flow/image.py

# picture of a trial at global route, its cells streamed without wires
groute_image: $(FLOW_OUT)/5_2_global.png

$(FLOW_OUT)/5_2_global.png: $(call sums,$(FLOW_OUT)/5_2_global.def flow/gds.py flow/image.py) $(KIT_INPUTS)
	FINAL_DEF=$(FLOW_OUT)/5_2_global.def GDS_LEFS="$(GDS_LEFS)" CELL_GDS="$(CELL_GDS)" \
	MEMORIES="fakeram_256x64 fakeram7_64x256" LAYER_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	RESULT_GDS=$(FLOW_OUT)/5_2_global.gds $(LAYOUT_PYTHON) flow/gds.py > $(LOGS)/5_2_global_gds.log 2>&1 || \
	(tail -20 $(LOGS)/5_2_global_gds.log; exit 1)
	FINAL_GDS=$(FLOW_OUT)/5_2_global.gds MEMORY_LEFS="$(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x256.lef" \
	RESULT_IMAGE=$@ $(LAYOUT_PYTHON) flow/image.py

.PHONY: groute_image

# floorplan and scan targets on the placed design
check_floorplan: $(FLOW_OUT)/4_3_place.odb
	FLOORPLAN_DEF=$(FLOW_OUT)/2_2_scan.def PLACED_DEF=$(FLOW_OUT)/4_3_place.def MACRO_ROWS_HALO=$(MACRO_ROWS_HALO) \
	$(CHECK_RUN) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; status=$$?; \
	grep "^FAIL\|^floorplan:\|^grid:\|^check_floorplan:\|rror" $(LOGS)/check_floorplan.log; exit $$status

flow_clean:
	rm -rf $(FLOW_OUT)
