# release 1.7: the register-port handshake mended by an ECO on the routed databases of release 1.1 and of the 1 GHz
# grade, with the RTL change as a patch applied to a copy
R17_PATCH := eco/port_handshake.patch
R17_RTL_DIR ?= $(BUILD)/1.7/rtl
R17_UNIT := rtl/tsa_csr_cdc.sv
R17_RTL_FILES = $(patsubst $(R17_UNIT),$(R17_RTL_DIR)/$(notdir $(R17_UNIT)),$(RTL_FILES))
R17_OUT ?= $(BUILD)/1.7
R17_GRADE_OUT ?= $(BUILD)/1ghz-1.7
# Both ECOs route their nets from M2, so that no new wire lands on M1 beside a cell's V0.
R17_BOTTOM_LAYER ?= M2
# Repair aims 30 ps inside the reset ports' bounds, and hold repair takes only real misses, so that no hold buffer
# lands off those paths.
R17_SETUP_MARGIN ?= 30
R17_HOLD_MARGIN ?= -0.001
$(eval $(call stage_settings,r17-mend,$(R17_BOTTOM_LAYER)))
$(eval $(call stage_settings,r17-timing,$(R17_SETUP_MARGIN) $(R17_HOLD_MARGIN) $(R17_BOTTOM_LAYER)))

.PHONY: r17-rtl

# mended copy of the unit that the patch changes
r17-rtl: $(R17_RTL_DIR)/$(notdir $(R17_UNIT))

$(R17_RTL_DIR)/$(notdir $(R17_UNIT)): $(R17_UNIT) $(R17_PATCH)
	@mkdir -p $(@D)
	patch --quiet -p1 -o - < $(R17_PATCH) > $@.new
	@if cmp -s $(R17_UNIT) $@.new; then echo "$(R17_PATCH) changes nothing in $(R17_UNIT)"; rm $@.new; exit 1; fi
	mv $@.new $@

# One layout's ECO: 1 target prefix, 2 build folder, 3 start database, 4 extraction rules, 5 functional and 6 shift
# constraints, 7 settings of the layout's synthesis, 8 view name, 9 own-check settings.
define r17_layout

.PHONY: $(1)-synth $(1)-mend $(1)-timing $(1)-finish $(1)-views $(1)-gds $(1)-image $(1)-compare-views $(1)-handoff $(1)-own-checks \
	$(1)-equiv $(1)-update-views signoff-$(1)-run

# the mended RTL synthesised as the layout's own was, for equivalence
$(1)-synth: $(R17_RTL_DIR)/$(notdir $(R17_UNIT))
	$$(MAKE) --no-print-directory $(7) FLOW_OUT=$(2)/synth RTL_FILES="$$(R17_RTL_FILES)" synth

# the gates of the mend, placed and routed on the released database
$(1)-mend: $(2)/8_1_mend.odb

$(2)/8_1_mend.odb: $$(call sums,$(3) eco/port_mend.tcl) $$(STAMPS)/r17-mend.settings $$(KIT_INPUTS)
	@mkdir -p $(2)/logs $(2)/reports
	INPUT_ODB=$(3) MEND_BOTTOM_LAYER=$(R17_BOTTOM_LAYER) REPORT_PREFIX=$(2)/reports/8_1_mend \
	RESULT_ODB=$$@ RESULT_DEF=$$(@:.odb=.def) RESULT_NETLIST=$$(@:.odb=.v) \
	$$(PNR_RUN) eco/port_mend.tcl > $(2)/logs/8_1_mend.log 2>&1 || (tail -20 $(2)/logs/8_1_mend.log; exit 1)
	@grep '^mend:' $(2)/logs/8_1_mend.log

# Setup and hold repair on extracted wires with the reset ports' paths through the synchronisers' clear arcs timed,
# since the released layouts missed them
$(1)-timing: $(2)/8_2_timing.odb

$(2)/8_2_timing.odb: $$(call sums,$(2)/8_1_mend.odb $(4) flow/timing_eco.tcl flow/scenes.tcl $(5) $(6)) \
		$$(STAMPS)/r17-timing.settings $$(KIT_INPUTS)
	SDC_FILE=$(5) SHIFT_SDC=$(6) TIMING_CLEAR_ARCS=1 INPUT_ODB=$(2)/8_1_mend.odb REPORT_PREFIX=$(2)/reports/8_2_timing \
	RCX_RULES=$(4) EXTRACT_OPTIONS="$$(EXTRACT_OPTIONS)" ECO_SETUP_MARGIN=$(R17_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(R17_HOLD_MARGIN) ROUTE_BOTTOM_LAYER=$(R17_BOTTOM_LAYER) \
	RESULT_ODB=$$@ RESULT_DEF=$$(@:.odb=.def) RESULT_NETLIST=$$(@:.odb=.v) \
	$$(PNR_RUN) flow/timing_eco.tcl > $(2)/logs/8_2_timing.log 2>&1 || (tail -20 $(2)/logs/8_2_timing.log; exit 1)
	@grep '^eco:' $(2)/logs/8_2_timing.log

# final database, abstract and parasitics
$(1)-finish: $(2)/8_final.def

$(2)/8_final.odb $(2)/8_final.def $(2)/8_final.v $(2)/8_final.lef $(2)/8_final_slow.spef $(2)/8_final_fast.spef &: \
		$$(call sums,$(2)/8_2_timing.odb $(4) flow/finish.tcl) $$(KIT_INPUTS)
	@mkdir -p $(2)/logs $(2)/reports
	INPUT_ODB=$(2)/8_2_timing.odb FINISH_STEP=final REPORT_PREFIX=$(2)/reports/8_final RCX_RULES=$(4) \
	RESULT_ODB=$(2)/8_final.odb RESULT_DEF=$(2)/8_final.def RESULT_NETLIST=$(2)/8_final.v \
	RESULT_LEF=$(2)/8_final.lef RESULT_SPEF=$(2)/8_final_%s.spef \
	$$(PNR_RUN) flow/finish.tcl > $(2)/logs/8_final.log 2>&1 || (tail -20 $(2)/logs/8_final.log; exit 1)

# timing models and constraints of both modes, one session a corner and a kind
$(1)-views: $(foreach corner,$(VIEW_CORNERS),$(2)/8_final_$(corner).lib $(2)/8_final_func_$(corner).sdc \
	$(2)/8_final_shift_$(corner).sdc)

$(2)/8_final_views.sdc: $$(call sums,$(5))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $(5) > $$@

$(2)/8_final_%.lib: $$(call sums,$(2)/8_final.odb $(2)/8_final_%.spef $(2)/8_final_views.sdc flow/finish.tcl) $$(KIT_INPUTS)
	INPUT_ODB=$(2)/8_final.odb FINISH_STEP=views CORNER=$$* VIEW_SDC=$(2)/8_final_views.sdc \
	RESULT_SPEF=$(2)/8_final_%s.spef RESULT_LIB=$(2)/8_final_%s.lib \
	$$(PNR_RUN) flow/finish.tcl > $(2)/logs/8_final_$$*.log 2>&1 || (tail -20 $(2)/logs/8_final_$$*.log; exit 1)

$(2)/8_final_func_%.sdc $(2)/8_final_shift_%.sdc: $$(call sums,$(2)/8_final.odb $(2)/8_final_%.spef $(5) $(6) flow/finish.tcl) $$(KIT_INPUTS)
	SDC_FILE=$(5) SHIFT_SDC=$(6) INPUT_ODB=$(2)/8_final.odb FINISH_STEP=constraints CORNER=$$* \
	RESULT_SPEF=$(2)/8_final_%s.spef RESULT_SDC=$(2)/8_final_%s_%s.sdc \
	$$(PNR_RUN) flow/finish.tcl > $(2)/logs/8_final_sdc_$$*.log 2>&1 || (tail -20 $(2)/logs/8_final_sdc_$$*.log; exit 1)

# models read back against the block
$(2)/reports/views/block_%.tsv: $$(call sums,$(2)/8_final.odb $(2)/8_final_%.spef $(2)/8_final_views.sdc flow/compare_views.tcl) $$(KIT_INPUTS)
	@mkdir -p $(2)/reports/views
	COMPARE_STEP=block CORNER=$$* INPUT_ODB=$(2)/8_final.odb INPUT_SPEF=$(2)/8_final_$$*.spef \
	VIEW_SDC=$(2)/8_final_views.sdc RESULT_TSV=$$@ \
	$$(PNR_RUN) flow/compare_views.tcl > $(2)/logs/compare_block_$$*.log 2>&1 || (tail -20 $(2)/logs/compare_block_$$*.log; exit 1)

$(2)/reports/views/model_%.tsv: $$(call sums,$(2)/8_final_%.lib $(2)/8_final_views.sdc flow/compare_views.tcl)
	@mkdir -p $(2)/reports/views
	COMPARE_STEP=model CORNER=$$* INPUT_LIB=$(2)/8_final_$$*.lib VIEW_SDC=$(2)/8_final_views.sdc \
	WRAPPER=$(2)/reports/views/wrapper_$$*.v RESULT_TSV=$$@ \
	$$(PNR_RUN) flow/compare_views.tcl > $(2)/logs/compare_model_$$*.log 2>&1 || (tail -20 $(2)/logs/compare_model_$$*.log; exit 1)

$(1)-compare-views: $(foreach corner,$(VIEW_CORNERS),$(2)/reports/views/block_$(corner).tsv $(2)/reports/views/model_$(corner).tsv)
	COMPARE_STEP=table VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_CHECK=$(2)/reports/views VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	RESULT_REPORT=$(2)/reports/views/compare.rpt tclsh flow/compare_views.tcl

# layout with the kit's cells, and its picture
$(1)-gds: $(2)/8_final.gds

$(2)/8_final.gds: $$(call sums,$(2)/8_final.def flow/gds.py) $$(KIT_INPUTS)
	FINAL_DEF=$(2)/8_final.def GDS_LEFS="$$(GDS_LEFS)" CELL_GDS="$$(CELL_GDS)" \
	MEMORIES="fakeram_256x64 fakeram7_64x256" LAYER_TECH=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt RESULT_GDS=$$@ \
	$$(LAYOUT_PYTHON) flow/gds.py > $(2)/logs/8_gds.log 2>&1 || (tail -20 $(2)/logs/8_gds.log; exit 1)

$(1)-image: $(2)/8_final.png

$(2)/8_final.png: $$(call sums,$(2)/8_final.gds flow/image.py)
	FINAL_GDS=$(2)/8_final.gds MEMORY_LEFS="$$(LEF_DIR)/fakeram_256x64.lef $$(LEF_DIR)/fakeram7_64x256.lef" RESULT_IMAGE=$$@ \
	$$(LAYOUT_PYTHON) flow/image.py

$(1)-handoff: $(1)-gds $(1)-views $(1)-compare-views $(1)-image

# committed abstract and models
$(1)-update-views: $(2)/8_final.lef $(foreach corner,$(VIEW_CORNERS),$(2)/8_final_$(corner).lib)
	cp $(2)/8_final.lef views/$(8).lef
	$(foreach corner,$(VIEW_CORNERS),cp $(2)/8_final_$(corner).lib views/$(8)_$(corner).lib;)

# the project's own checks on the mended layout
$(1)-own-checks: $(2)/8_final.gds $(2)/8_final_slow.spef
	$$(MAKE) --no-print-directory own-checks $(9) FINAL_DEF=$(2)/8_final.def FINAL_GDS=$(2)/8_final.gds \
	FINAL_LEF=$(2)/8_final.lef SCAN_NETLIST=$(2)/8_final.v CHECKS_OUT=$(2)/checks RTL_FILES="$$(R17_RTL_FILES)" \
	VIEW_NAME=$(8)

# sign-off of the mended layout
signoff-$(1)-run: $(1)-synth $(1)-gds $(1)-views
	signoff run signoff/$(8).toml $$(SIGNOFF_FLAGS) --out $$(SIGNOFF_OUT)/$(8)

# The mended netlist against the mended RTL, with the hints of the mended synthesis. Both netlists are given to
# the check as made, since with another FLOW_OUT or RTL_FILES the flow's rules would make the released layout again.
$(1)-equiv: $(2)/8_final.v $(1)-synth
	$$(MAKE) --no-print-directory equiv $(7) FLOW_OUT=$(2)/synth EQUIV_NETLIST=$(2)/8_final.v RTL_FILES="$$(R17_RTL_FILES)" \
	EQUIV_OUT=$(2)/equiv -o $(2)/8_final.v -o $(2)/synth/1_synth.v

endef

$(eval $(call r17_layout,r17,$(R17_OUT),$(ECO_OUT)/7_final.odb,$(FLOW_OUT)/rcx_m7.rules,$(SDC_FILE),$(SHIFT_SDC),,tsa-1.7,))
$(eval $(call r17_layout,r17-grade,$(R17_GRADE_OUT),$(GRADE_OUT)/6_final.odb,$(GRADE_OUT)/rcx_m7.rules,$(GRADE_SDC_DIR)/func.sdc,$(GRADE_SDC_DIR)/shift.sdc,$(GRADE_SETTINGS),tsa-1ghz-1.7,$(GRADE_SETTINGS)))
