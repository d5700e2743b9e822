EQUIV_NETLIST ?= $(FLOW_OUT)/4_3_place.v
EQUIV_OUT ?= $(BUILD)/equiv
EQUIV_DIR = $(EQUIV_OUT)/$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_THREADS ?= 8
EQUIV_WALL ?= 300
# Synthesis with inferred clock gates writes hints that hold its stages and lead the check through each gate, which
# it then proves as an enable; the key for that changes nothing with these hints, and the check refuses such a key.
EQUIV_HINTS ?= $(if $(CLOCK_GATING),$(FLOW_OUT)/1_synth.hints,$(FLOW_OUT)/1_synth.stages)

# reference from the RTL, and the check against it
EQUIV_REF_RUN = gatesyn ref --threads $(EQUIV_THREADS) --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out
EQUIV_CHECK_RUN = eqcheck --config

comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

.PHONY: equiv

# netlists of the layout stages, written with their databases
$(FLOW_OUT)/%.v: $(FLOW_OUT)/%.odb ;

# netlist against the RTL, with the macros compared at their pins
equiv: $(EQUIV_NETLIST) $(FLOW_OUT)/1_synth.v
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	@$(EQUIV_REF_RUN) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/out/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/out/ref.log; echo "FAIL equiv: no reference from the RTL, see $(EQUIV_DIR)/out/ref.log"; exit 1)

# The chains drive scan_out in the netlist alone, so the copy keeps it as a wire. Cells without connections are
# tap, fill and decap cells, which the libraries do not describe.
	@sed -E -e '/^ +scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' -e '/^ \w+ \S+ +\(\);$$/d' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@grep -q '^ wire \[15:0\] scan_out;$$' $(EQUIV_DIR)/in/net.v && ! grep -q '^ *scan_out[,)]' $(EQUIV_DIR)/in/net.v \
	  || (echo "FAIL equiv: scan_out is still a port of $(EQUIV_DIR)/in/net.v"; exit 1)

	@cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	@{ cat tools/equiv.yaml; \
	  echo "liberty_files: [$(EQUIV_LIBERTY)]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; } > $(EQUIV_DIR)/in/job.yaml

# The checker refuses a path through a symbolic link, as the build folder is, so it runs in the real folder with
# its inputs one folder below. Only exit 0 passes, since a real difference can also end without an answer.
	@cd "$$(realpath $(EQUIV_DIR))" || exit 1; \
	start=$$(date +%s); \
	timeout $$(($(EQUIV_WALL) + 60)) $(EQUIV_CHECK_RUN) in/job.yaml > out/eqcheck.txt 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	verdict=$$(sed -n 's/.*Verdict: \([^():]*([^)]*)\).*/\1/p' out/eqcheck.txt | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "EQUIVALENT (exit 0)" ]; then \
	  echo "PASS equiv: $(EQUIV_NETLIST) equals the RTL with scan_en low, $$seconds s"; \
	else \
	  echo "FAIL equiv: $(EQUIV_NETLIST) exit $$status, $${verdict:-no verdict}, $$seconds s, see $(EQUIV_DIR)/out/eqcheck.txt"; \
	  exit 1; \
	fi
