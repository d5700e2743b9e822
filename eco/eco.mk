# release 1.1: metal-only repair of release 1.0's final layout
ECO_OUT ?= $(BUILD)/eco
ECO_LOGS := $(ECO_OUT)/logs
ECO_REPORTS := $(ECO_OUT)/reports
ECO_START := $(FLOW_OUT)/6_final.odb

.PHONY: eco-repair eco-finish eco-gds eco-image eco-views eco-compare-views eco-handoff eco-update-views eco-repair-picture

# V0 cuts of the kit's cells, which their abstracts leave out
$(ECO_OUT)/cell_v0.tsv: $(call sums,eco/cell_cuts.py)
	@mkdir -p $(@D)
	CELL_GDS="$(CELL_GDS)" RESULT_TSV=$@ $(LAYOUT_PYTHON) eco/cell_cuts.py

# nets whose M1 closes a V0 routed again
eco-repair: $(ECO_OUT)/7_1_repair.odb

$(ECO_OUT)/7_1_repair.odb: $(call sums,$(ECO_START) $(ECO_OUT)/cell_v0.tsv eco/metal_repair.tcl) $(KIT_INPUTS)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	INPUT_ODB=$(ECO_START) CELL_CUTS=$(ECO_OUT)/cell_v0.tsv REPORT_PREFIX=$(ECO_REPORTS)/7_1_repair \
	RESULT_ODB=$@ RESULT_DEF=$(@:.odb=.def) RESULT_NETLIST=$(@:.odb=.v) \
	$(PNR_RUN) eco/metal_repair.tcl > $(ECO_LOGS)/7_1_repair.log 2>&1 || (tail -20 $(ECO_LOGS)/7_1_repair.log; exit 1)
	@grep '^repair:' $(ECO_LOGS)/7_1_repair.log

# final database, abstract and parasitics, by the flow's own finish script
eco-finish: $(ECO_OUT)/7_final.def

ECO_FINAL_VIEWS := $(ECO_OUT)/7_final.def $(ECO_OUT)/7_final.v $(ECO_OUT)/7_final.lef \
	$(ECO_OUT)/7_final_slow.spef $(ECO_OUT)/7_final_fast.spef

$(ECO_OUT)/7_final.odb $(ECO_FINAL_VIEWS) &: $(call sums,$(ECO_OUT)/7_1_repair.odb $(FLOW_OUT)/rcx_m7.rules flow/finish.tcl) $(KIT_INPUTS)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	INPUT_ODB=$(ECO_OUT)/7_1_repair.odb FINISH_STEP=final REPORT_PREFIX=$(ECO_REPORTS)/7_final RCX_RULES=$(FLOW_OUT)/rcx_m7.rules \
	RESULT_ODB=$(ECO_OUT)/7_final.odb RESULT_DEF=$(ECO_OUT)/7_final.def RESULT_NETLIST=$(ECO_OUT)/7_final.v \
	RESULT_LEF=$(ECO_OUT)/7_final.lef RESULT_SPEF=$(ECO_OUT)/7_final_%s.spef \
	$(PNR_RUN) flow/finish.tcl > $(ECO_LOGS)/7_final.log 2>&1 || (tail -20 $(ECO_LOGS)/7_final.log; exit 1)

# timing models and constraints of both modes, one session a corner and a kind
ECO_VIEWS := $(ECO_FINAL_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/7_final_$(corner).lib \
	$(ECO_OUT)/7_final_func_$(corner).sdc $(ECO_OUT)/7_final_shift_$(corner).sdc)

eco-views: $(ECO_VIEWS)

$(ECO_OUT)/7_final_views.sdc: $(call sums,$(SDC_FILE))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC_FILE) > $@

$(ECO_OUT)/7_final_%.lib: $(call sums,$(ECO_OUT)/7_final.odb $(ECO_OUT)/7_final_%.spef $(ECO_OUT)/7_final_views.sdc flow/finish.tcl) $(KIT_INPUTS)
	@mkdir -p $(ECO_LOGS)
	INPUT_ODB=$(ECO_OUT)/7_final.odb FINISH_STEP=views CORNER=$* VIEW_SDC=$(ECO_OUT)/7_final_views.sdc \
	RESULT_SPEF=$(ECO_OUT)/7_final_%s.spef RESULT_LIB=$(ECO_OUT)/7_final_%s.lib \
	$(PNR_RUN) flow/finish.tcl > $(ECO_LOGS)/7_final_$*.log 2>&1 || (tail -20 $(ECO_LOGS)/7_final_$*.log; exit 1)

$(ECO_OUT)/7_final_func_%.sdc $(ECO_OUT)/7_final_shift_%.sdc: $(call sums,$(ECO_OUT)/7_final.odb $(ECO_OUT)/7_final_%.spef $(SDC_FILE) $(SHIFT_SDC) flow/finish.tcl) $(KIT_INPUTS)
	@mkdir -p $(ECO_LOGS)
	INPUT_ODB=$(ECO_OUT)/7_final.odb FINISH_STEP=constraints CORNER=$* \
	RESULT_SPEF=$(ECO_OUT)/7_final_%s.spef RESULT_SDC=$(ECO_OUT)/7_final_%s_%s.sdc \
	$(PNR_RUN) flow/finish.tcl > $(ECO_LOGS)/7_final_sdc_$*.log 2>&1 || (tail -20 $(ECO_LOGS)/7_final_sdc_$*.log; exit 1)

# models read back against the repaired block
ECO_VIEW_CHECK := $(ECO_REPORTS)/views

$(ECO_VIEW_CHECK)/block_%.tsv: $(call sums,$(ECO_OUT)/7_final.odb $(ECO_OUT)/7_final_%.spef $(ECO_OUT)/7_final_views.sdc flow/compare_views.tcl) $(KIT_INPUTS)
	@mkdir -p $(ECO_LOGS) $(ECO_VIEW_CHECK)
	COMPARE_STEP=block CORNER=$* INPUT_ODB=$(ECO_OUT)/7_final.odb INPUT_SPEF=$(ECO_OUT)/7_final_$*.spef \
	VIEW_SDC=$(ECO_OUT)/7_final_views.sdc RESULT_TSV=$@ \
	$(PNR_RUN) flow/compare_views.tcl > $(ECO_LOGS)/compare_block_$*.log 2>&1 || (tail -20 $(ECO_LOGS)/compare_block_$*.log; exit 1)

$(ECO_VIEW_CHECK)/model_%.tsv: $(call sums,$(ECO_OUT)/7_final_%.lib $(ECO_OUT)/7_final_views.sdc flow/compare_views.tcl)
	@mkdir -p $(ECO_LOGS) $(ECO_VIEW_CHECK)
	COMPARE_STEP=model CORNER=$* INPUT_LIB=$(ECO_OUT)/7_final_$*.lib VIEW_SDC=$(ECO_OUT)/7_final_views.sdc \
	WRAPPER=$(ECO_VIEW_CHECK)/wrapper_$*.v RESULT_TSV=$@ \
	$(PNR_RUN) flow/compare_views.tcl > $(ECO_LOGS)/compare_model_$*.log 2>&1 || (tail -20 $(ECO_LOGS)/compare_model_$*.log; exit 1)

eco-compare-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_CHECK)/block_$(corner).tsv $(ECO_VIEW_CHECK)/model_$(corner).tsv)
	COMPARE_STEP=table VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_CHECK=$(ECO_VIEW_CHECK) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	RESULT_REPORT=$(ECO_VIEW_CHECK)/compare.rpt tclsh flow/compare_views.tcl

# layout with the kit's cells, and its picture
eco-gds: $(ECO_OUT)/7_final.gds

$(ECO_OUT)/7_final.gds: $(call sums,$(ECO_OUT)/7_final.def flow/gds.py) $(KIT_INPUTS)
	@mkdir -p $(ECO_LOGS)
	FINAL_DEF=$(ECO_OUT)/7_final.def GDS_LEFS="$(GDS_LEFS)" CELL_GDS="$(CELL_GDS)" \
	MEMORIES="fakeram_256x64 fakeram7_64x256" LAYER_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt RESULT_GDS=$@ \
	$(LAYOUT_PYTHON) flow/gds.py > $(ECO_LOGS)/7_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/7_gds.log; exit 1)

eco-image: $(ECO_OUT)/7_final.png

$(ECO_OUT)/7_final.png: $(call sums,$(ECO_OUT)/7_final.gds flow/image.py)
	FINAL_GDS=$(ECO_OUT)/7_final.gds MEMORY_LEFS="$(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x256.lef" RESULT_IMAGE=$@ \
	$(LAYOUT_PYTHON) flow/image.py

eco-handoff: eco-gds eco-views eco-compare-views eco-image

# committed abstract and models of release 1.1
eco-update-views: $(ECO_OUT)/7_final.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/7_final_$(corner).lib)
	@mkdir -p views
	cp $(ECO_OUT)/7_final.lef views/$(DESIGN).lef
	$(foreach corner,$(VIEW_CORNERS),cp $(ECO_OUT)/7_final_$(corner).lib views/$(DESIGN)_$(corner).lib;)

# picture of the first repaired place, before and after, for the run record
eco-repair-picture: $(FLOW_OUT)/6_final.gds $(ECO_OUT)/7_final.gds
	$(LAYOUT_PYTHON) eco/repair_picture.py $(FLOW_OUT)/6_final.gds $(ECO_OUT)/7_final.gds 138.681 71.145 runs/026-repair.png
