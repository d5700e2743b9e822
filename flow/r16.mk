# release 1.6: the 850 MHz block with clock gates inferred by synthesis, laid out anew in a build folder of its own
# with release 1.0's stage scripts and constraints
R16_OUT ?= $(BUILD)/1.6
# memory clock wires longer than this many um get a buffer halfway
R16_MEMORY_MAX_WIRE ?= 80
R16_SETTINGS = FLOW_OUT=$(R16_OUT) CLOCK_GATING=1 SCAN_UNGATED_ENDS=1 ROUTE_BOTTOM_LAYER=M2 \
	ECO_INPUT=$(R16_OUT)/5_2_timing.odb CHECKS_OUT=$(R16_OUT)/checks EQUIV_OUT=$(R16_OUT)/equiv VIEW_NAME=tsa-1.6 CLOCK_SLEW_LIMIT=70 CLOCK_PORT_OFFSET=10 CTS_MAX_WIRE=100 CTS_MEMORY_MAX_WIRE=$(R16_MEMORY_MAX_WIRE)

.PHONY: r16-% r16-handoff signoff-r16-run r16-gating-report

# any flow target of release 1.6, such as r16-place or r16-gds, after release 1.0's netlist, which names the
# registers kept out of the gates
r16-%: synth
	$(MAKE) --no-print-directory $(R16_SETTINGS) $*

# views of release 1.6 and their comparison with the block
r16-handoff:
	$(MAKE) --no-print-directory $(R16_SETTINGS) gds views compare_views image

# full rebuild and sign-off of release 1.6, which release 1.1's layout and release 1.0's netlist precede
signoff-r16-run: eco-finish r16-gds r16-views
	signoff run signoff/tsa-1.6.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tsa-1.6

# the gates that synthesis inferred, by unit, with the cell count and area against the netlist without them
r16-gating-report: r16-synth
	python3 flow/gating_report.py $(R16_OUT)/reports/synth/registers.tsv $(R16_OUT)/logs/1_synth.log \
	$(FLOW_OUT)/logs/1_synth.log
