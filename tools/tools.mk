THREADS ?= 8
SYNTH_EFFORT ?= medium

# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route, with OpenROAD's command line and Tcl
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)

# checks of the placed design, in the open OpenROAD, which reads the DEF
CHECK_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

# checks beside the sign-off command, with at most four threads
CHECK_THREADS ?= 4
# simulation in four states, the bench's top module following
CHECK_SIM_RUN = poppy sim --threads $(CHECK_THREADS) --top
# netlist simulation with the kit's cell models, their specify blocks left out
CHECK_NETLIST_SIM_RUN = poppy sim -nospecify --threads $(CHECK_THREADS) --top
# checks of the layout in the open OpenROAD
OWN_CHECK_RUN = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

# options of the router's own clock tree and extraction commands
CTS_TREE_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
EXTRACT_OPTIONS = -for_timing

# design tools that the machine provides, each one failing the check when missing
DESIGN_TOOLS = signoff gatesyn laypnr poppy eqcheck openroad verilator klayout tclsh

.PHONY: tools-check

tools-check:
	@missing=0; \
	for tool in $(DESIGN_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	exit $$missing

# reduced case of the registers that synthesis left ungated in release 1.6: the reset's bypass by kit cells, then the
# same logic as an assignment
.PHONY: gating-probe
gating-probe:
	@for cells in 1 0; do \
	  printf 'KIT_CELLS=%s: ' $$cells; \
	  gatesyn tools/gating_probe.tcl $$cells 2>&1 | grep 'SEQ-011' || { echo "no note SEQ-011"; exit 1; }; \
	done
