TB_OUT ?= build/tb
TB_JOBS ?= 4
TB_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)

TB_DESIGN_LIST = python3 -c 'import json, sys; design = json.load(open("design.json")); print("\n".join(eval(sys.argv[1])))'
TB_RTL = $(shell $(TB_DESIGN_LIST) 'design["files"]')
TB_FILES = $(shell $(TB_DESIGN_LIST) 'design["bench"]["files"]')
TB_MACROS = $(TB_OUT)/fakeram_256x64.v $(sort $(wildcard macros/*.sv))
TB_PROGRAM = $(TB_OUT)/obj/bench

.PHONY: bench bench-build bench-four-state bench-late-serve

# the kit's model ORs each write into the old word, so a copy with plain writes is simulated
$(TB_OUT)/fakeram_256x64.v: $(TB_FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	mkdir -p $(TB_OUT)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q '<= wd_in;' $@

# the own runs bind the bench's observers into the design, which the sign-off's bench leaves out
TB_DEFINES ?= +define+BENCH_OBSERVERS

TB_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(TB_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique $(TB_DEFINES) \
	  --top-module tsa_tb -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(TB_PROGRAM): $(TB_RTL) $(TB_FILES) $(TB_MACROS) design.json tb/tb.mk
	mkdir -p $(TB_OUT)
	$(TB_VERILATOR) --Mdir $(TB_OUT)/obj \
	  $(TB_MACROS) $(TB_RTL) $(TB_FILES) > $(TB_OUT)/build.log 2>&1 || (tail -20 $(TB_OUT)/build.log; exit 1)

bench-build: $(TB_PROGRAM)

# every run of design.json, each judged by its last line
bench: $(TB_PROGRAM)
	@$(TB_DESIGN_LIST) 'design["bench"]["plusargs"]' > $(TB_OUT)/runs.txt
	@failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '_-'); \
	  start=$$(date +%s.%N); \
	  $(TB_PROGRAM) +verilator+seed+1 $$arguments +period_ns=1.176 > $(TB_OUT)/run.$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^$$' $(TB_OUT)/run.$$name.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error\|%Fatal\|BENCH FAIL' $(TB_OUT)/run.$$name.log; then \
	    echo "FAIL $$arguments ($$seconds s): $$verdict"; failed=1; \
	  else \
	    echo "pass $$arguments ($$seconds s)"; \
	  fi; \
	  grep '^FIGURE ' $(TB_OUT)/run.$$name.log | sed 's/^/  /'; \
	done < $(TB_OUT)/runs.txt; \
	exit $$failed

# the reset run in the four-state simulator, whose command line the tool layer gives
TB_FOUR_STATE_RUN ?= $(CHECK_SIM_RUN)

bench-four-state: $(TB_MACROS)
	@test -n "$(TB_FOUR_STATE_RUN)" || (echo "no four-state simulator command is set"; exit 1)
	$(TB_FOUR_STATE_RUN) tsa_tb $(TB_MACROS) $(TB_RTL) $(TB_FILES) +test=resets +seed=1 +period_ns=1.176 > $(TB_OUT)/four_state.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep '^BENCH ' $(TB_OUT)/four_state.log | tail -1); \
	  echo "$$verdict"; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(TB_OUT)/four_state.log

# The sweep run on a design that serves a raise late (tests/cases/late_serve): the case's sed script
# changes one copy of one RTL file, and every run must end in BENCH FAIL with an error of case F1.
TB_LATE_CASE = tests/cases/late_serve
TB_LATE_OUT ?= $(BUILD)/tb-late-serve
TB_LATE_UNIT = $(shell cat $(TB_LATE_CASE)/unit)
TB_LATE_COPY = $(TB_LATE_OUT)/rtl/$(notdir $(TB_LATE_UNIT))
TB_LATE_PERIODS ?= 1.176 1.0

bench-late-serve: $(TB_MACROS) $(TB_LATE_CASE)/unit $(TB_LATE_CASE)/mutant.sed
	mkdir -p $(TB_LATE_OUT)/rtl
	sed -f $(TB_LATE_CASE)/mutant.sed $(TB_LATE_UNIT) > $(TB_LATE_COPY)
	@if cmp -s $(TB_LATE_UNIT) $(TB_LATE_COPY); then echo "$(TB_LATE_CASE)/mutant.sed changes nothing in $(TB_LATE_UNIT)"; exit 1; fi
	$(TB_VERILATOR) --Mdir $(TB_LATE_OUT)/obj \
	  $(TB_MACROS) $(patsubst $(TB_LATE_UNIT),$(TB_LATE_COPY),$(TB_RTL)) $(TB_FILES) > $(TB_LATE_OUT)/build.log 2>&1 || (tail -20 $(TB_LATE_OUT)/build.log; exit 1)
	@missed=0; \
	for period in $(TB_LATE_PERIODS); do \
	  log=$(TB_LATE_OUT)/sweep.$$period.log; \
	  $(TB_LATE_OUT)/obj/bench +verilator+seed+1 +test=sweep +seed=1 +period_ns=$$period > $$log 2>&1; \
	  line=$$(grep '^ERROR .*: F1: ' $$log | head -1); \
	  if grep -q '^BENCH FAIL' $$log && [ -n "$$line" ]; then echo "caught at $$period ns: $$line"; \
	  else echo "MISSED at $$period ns: $$(tail -1 $$log)"; missed=1; fi; \
	done; \
	exit $$missed

# The port_recovery run sets the register port's flops to states that a scan shift can leave, then
# gives a core reset alone. On the released crossing the read of INFO must go unanswered, and on the
# mended copy of release 1.7 every run must pass.
TB_PORT_OUT ?= $(BUILD)/tb-port-recovery
TB_PORT_PERIODS ?= 1.176 1.0
TB_PORT_MENDED_FILES ?= $(R17_RTL_FILES)

.PHONY: bench-port-recovery

bench-port-recovery: $(TB_MACROS) $(TB_RTL) $(TB_FILES) $(R17_RTL_DIR)/$(notdir $(R17_UNIT))
	mkdir -p $(TB_PORT_OUT)/released $(TB_PORT_OUT)/mended
	$(TB_VERILATOR) --Mdir $(TB_PORT_OUT)/released/obj \
	  $(TB_MACROS) $(TB_RTL) $(TB_FILES) > $(TB_PORT_OUT)/released/build.log 2>&1 || (tail -20 $(TB_PORT_OUT)/released/build.log; exit 1)
	$(TB_VERILATOR) --Mdir $(TB_PORT_OUT)/mended/obj \
	  $(TB_MACROS) $(TB_PORT_MENDED_FILES) $(TB_FILES) > $(TB_PORT_OUT)/mended/build.log 2>&1 || (tail -20 $(TB_PORT_OUT)/mended/build.log; exit 1)
	@failed=0; \
	for period in $(TB_PORT_PERIODS); do \
	  log=$(TB_PORT_OUT)/released/run.$$period.log; \
	  $(TB_PORT_OUT)/released/obj/bench +verilator+seed+1 +test=port_recovery +seed=1 +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  line=$$(grep '^ERROR .*: read of INFO unanswered' $$log | head -1); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH FAIL' $$log && [ -n "$$line" ]; then echo "caught on the released RTL at $$period ns: $$line"; \
	  else echo "MISSED on the released RTL at $$period ns: $$(tail -1 $$log)"; failed=1; fi; \
	  log=$(TB_PORT_OUT)/mended/run.$$period.log; \
	  $(TB_PORT_OUT)/mended/obj/bench +verilator+seed+1 +test=port_recovery +seed=1 +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -v '^- \|^$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR \|%Error\|%Fatal\|BENCH FAIL' $$log; then echo "pass on the mended RTL at $$period ns"; \
	  else echo "FAIL on the mended RTL at $$period ns: $$(grep '^ERROR ' $$log | head -1) $$verdict"; failed=1; fi; \
	done; \
	exit $$failed
