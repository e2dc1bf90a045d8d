# ==============================================================================
# checks.mk : implementation checks that sign-off does not make
# ==============================================================================

# The simulator and the layout tool come from the tools include

CHECKS_DIR        ?= build/checks
CHECK_BAND_STEM   ?= build/pnr/dnu_band/final
CHECK_TOP_STEM    ?= build/pnr/tonalite_dnu/final
BAND_SCAN_NETLIST ?= $(CHECK_BAND_STEM).v
TOP_SCAN_NETLIST  ?= $(CHECK_TOP_STEM).v
BAND_FINAL_DEF    ?= $(CHECK_BAND_STEM).def
TOP_FINAL_DEF     ?= $(CHECK_TOP_STEM).def
BAND_HOLD_LOGS    ?= $(wildcard build/pnr/dnu_band/*.log)
TOP_HOLD_LOGS     ?= $(wildcard build/pnr/tonalite_dnu/*.log)
CHECK_PYTHON      ?= python3

CHECK_MODELS      := $(CHECKS_DIR)/models/cells_R.v $(CHECKS_DIR)/models/cells_L.v $(CHECKS_DIR)/models/cells_SL.v
MODEL_PINS        := $(KIT_VERILOG)/stdcell/*.v $(SRAM_MODELS)
KIT_LEFS          := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS         := $(addprefix --lef ,$(KIT_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef \
                       $(KIT_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
                       $(KIT_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef \
                       $(KIT_LEFS)/fakeram_256x64.lef $(KIT_LEFS)/fakeram_256x128.lef)

CHECK_TARGETS     := check-scan-band check-scan-top check-reset check-slvt check-hold check-clock-tree

.PHONY: checks $(CHECK_TARGETS)

# Every check runs, and the goal fails if any of them failed
checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CHECK_TARGETS)

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

$(CHECK_MODELS): checks/cell_models.py
	$(CHECK_PYTHON) checks/cell_models.py --out $(CHECKS_DIR)/models $(KIT_MODELS) $(KIT_VERILOG)/stdcell/empty.v

# $(1) level, $(2) phases, $(3) folder, $(4) netlists, $(5) more options
define scan_shift
$(CHECK_PYTHON) checks/scan_chains.py prepare --level $(1) --phases $(2) $(addprefix --netlist ,$(4)) \
  --models $(MODEL_PINS) --out $(3) $(5) | tee $(3).trace.txt; \
$(call simulate,scan_testbench,$(CHECK_MODELS) $(4) $(3)/scan_testbench.sv,,$(3)/simulation.log); \
echo $$? > $(3)/simulation.status; \
$(CHECK_PYTHON) checks/scan_chains.py judge --level $(1) --out $(3) && grep -q "PASS$$" $(3).trace.txt \
  && ! grep -q "^CHECK.* FAIL" $(3).trace.txt
endef

# The partition with the phases of band 0 and of band 2, where the crossing
# from the resolvers to the rest adds one bit
check-scan-band: $(CHECK_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	$(call scan_shift,dnu_band,clk_scan_res=a$(comma)clk_scan_ctl=b,$(CHECKS_DIR)/scan/dnu_band_ab,$(BAND_SCAN_NETLIST),--chains 10)
	$(call scan_shift,dnu_band,clk_scan_res=c$(comma)clk_scan_ctl=a,$(CHECKS_DIR)/scan/dnu_band_ca,$(BAND_SCAN_NETLIST),--chains 10)

check-scan-top: $(CHECK_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	$(call scan_shift,tonalite_dnu,clk_scan_a=a$(comma)clk_scan_b=b$(comma)clk_scan_c=c,$(CHECKS_DIR)/scan/tonalite_dnu_abc,$(TOP_SCAN_NETLIST) $(BAND_SCAN_NETLIST),--chains 64 --phase-limit)

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

# $(1) level, $(2) testbench top, $(3) files
define reset_x
mkdir -p $(CHECKS_DIR)/reset/$(1)
$(call simulate,$(2),$(3),,$(CHECKS_DIR)/reset/$(1)/simulation.log); \
echo $$? > $(CHECKS_DIR)/reset/$(1)/simulation.status
$(CHECK_PYTHON) checks/reset_x.py --level $(1) --out $(CHECKS_DIR)/reset/$(1)
endef

check-reset:
	$(call reset_x,dnu_band,reset_band_tb,$(BAND_RTL) checks/reset_band_tb.sv)
	$(call reset_x,tonalite_dnu,reset_top_tb,$(TOP_RTL) checks/reset_top_tb.sv)

# ------------------------------------------------------------------------------
# SLVT share and hold buffer area
# ------------------------------------------------------------------------------

check-slvt:
	$(CHECK_PYTHON) checks/slvt_share.py --level dnu_band --def $(BAND_FINAL_DEF) $(CELL_LEFS)
	$(CHECK_PYTHON) checks/slvt_share.py --level tonalite_dnu --def $(TOP_FINAL_DEF) $(CELL_LEFS) \
	  --lef build/pnr/dnu_band/dnu_band.lef

# The layout tool names its hold buffers holdN
check-hold:
	$(CHECK_PYTHON) checks/hold_buffers.py --level dnu_band --def $(BAND_FINAL_DEF) $(CELL_LEFS) \
	  --pattern 'hold[0-9]*' $(addprefix --log ,$(BAND_HOLD_LOGS))
	$(CHECK_PYTHON) checks/hold_buffers.py --level tonalite_dnu --def $(TOP_FINAL_DEF) $(CELL_LEFS) \
	  --lef build/pnr/dnu_band/dnu_band.lef --pattern 'hold[0-9]*' $(addprefix --log ,$(TOP_HOLD_LOGS))

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# $(1) level, $(2) mode, $(3) layout without suffix, $(4) constraints, $(5) more variables
define clock_tree
@mkdir -p $(CHECKS_DIR)/clock_tree
env LEVEL=$(1) MODE=$(2) DEF=$(3).def SPEF=$(3)_slow.spef SDC=$(4) $(5) \
  $(PNR) -exit checks/clock_tree.tcl > $(CHECKS_DIR)/clock_tree/$(1)_$(2).log 2>&1; \
  status=$$?; grep -h "^CHECK\|^  unclocked" $(CHECKS_DIR)/clock_tree/$(1)_$(2).log \
  || echo "CHECK clock_tree $(1)/$(2) cannot run: see $(CHECKS_DIR)/clock_tree/$(1)_$(2).log FAIL"; \
  test $$status -eq 0 && grep -q "^CHECK clock_tree" $(CHECKS_DIR)/clock_tree/$(1)_$(2).log
endef

CLOCK_TREE_RUNS   := dnu_band_func dnu_band_shift tonalite_dnu_func tonalite_dnu_shift

check-clock-tree:
	rm -f $(CHECKS_DIR)/clock_tree/*.log
	-$(call clock_tree,dnu_band,func,$(CHECK_BAND_STEM),constraints/dnu_band.sdc,)
	-$(call clock_tree,dnu_band,shift,$(CHECK_BAND_STEM),constraints/dnu_band.sdc,)
	-$(call clock_tree,tonalite_dnu,func,$(CHECK_TOP_STEM),constraints/tonalite_dnu.sdc,BAND_LEF=build/pnr/dnu_band/dnu_band.lef BAND_LIB=build/pnr/dnu_band/dnu_band_slow.lib)
	-$(call clock_tree,tonalite_dnu,shift,$(CHECK_TOP_STEM),constraints/tonalite_dnu.sdc,BAND_LEF=build/pnr/dnu_band/dnu_band.lef BAND_LIB=build/pnr/dnu_band/dnu_band_slow.lib)
	for run in $(CLOCK_TREE_RUNS); do \
	  grep -q "^CHECK clock_tree" $(CHECKS_DIR)/clock_tree/$$run.log && ! grep -q "^CHECK.* FAIL" $(CHECKS_DIR)/clock_tree/$$run.log \
	    || { echo "clock tree check failed: $$run"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Equivalence proof of the line length mutant
# ------------------------------------------------------------------------------

# The folder is fixed because the proof tasks read the mutated copies from it
FORMAL_DIR        := build/formal
FORMAL_SBY        := checks/formal/line_words.sby
PROOF_CORES       ?= 0-$(shell echo $$(($$(nproc) - 1)))
PROOF_JOBS        ?= 4
PROOF_SECONDS     ?= 300

.PHONY: mutant-proof

# Every task runs alone, and its verdict is read from its own log afterwards
mutant-proof:
	rm -rf $(FORMAL_DIR)
	$(CHECK_PYTHON) checks/formal/line_words_mutants.py --rtl rtl --out $(FORMAL_DIR)/mutants
	for task in $$($(CHECK_PYTHON) checks/mutant_proof.py --sby $(FORMAL_SBY) --list); do \
	  start=$$SECONDS; \
	  timeout -k 30 $(PROOF_SECONDS) taskset -c $(PROOF_CORES) sby -f -j $(PROOF_JOBS) -d $(FORMAL_DIR)/$$task \
	    $(FORMAL_SBY) $$task > $(FORMAL_DIR)/$$task.log 2>&1; \
	  echo "$$? $$((SECONDS - start))" > $(FORMAL_DIR)/$$task.exit; \
	done
	$(CHECK_PYTHON) checks/mutant_proof.py --sby $(FORMAL_SBY) --out $(FORMAL_DIR)

# ------------------------------------------------------------------------------
# Working limit assertion on a planted fault
# ------------------------------------------------------------------------------

# The lane output's assertion on the working limit, seen to fail on a bad
# input: a copy of the RTL whose upper working limit inverts at every edge
# runs the bench's limits run.  The target passes only if the assertion's own
# message stops that run.  An early load of the lower copy at every transfer,
# which the bench's checks of the pixels catch, did not serve: in that run no
# word loaded in the cycle after the limit changed, and the assertion watches
# only that cycle, the one that the two-cycle exception leaves untimed.
PLANTED_DIR       := build/checks/planted
PLANTED_MESSAGE   := the working dose limit changed in the cycle before a word loaded
PLANTED_LINE      := upper_dose_limit <= lower_dose_limit;

.PHONY: assertion-check

assertion-check:
	rm -rf $(PLANTED_DIR)
	mkdir -p $(PLANTED_DIR)
	sed 's/$(PLANTED_LINE)/upper_dose_limit <= ~upper_dose_limit;/' rtl/dnu_reg_crossing.sv \
	  > $(PLANTED_DIR)/dnu_reg_crossing.sv
	@test "$$(grep -c '$(PLANTED_LINE)' rtl/dnu_reg_crossing.sv)" = 1 \
	  && ! grep -q '$(PLANTED_LINE)' $(PLANTED_DIR)/dnu_reg_crossing.sv \
	  || { echo "ASSERTION CHECK FAIL: the fault was not planted"; exit 1; }
	-$(call simulate,tonalite_dnu_tb,$(filter-out %/dnu_reg_crossing.sv,$(TOP_RTL)) \
	  $(PLANTED_DIR)/dnu_reg_crossing.sv $(BENCH_FILES),+test=limits,$(PLANTED_DIR)/limits.log)
	@if grep -q "$(PLANTED_MESSAGE)" $(PLANTED_DIR)/limits.log && ! grep -q "^BENCH PASS" $(PLANTED_DIR)/limits.log; then \
	  echo "ASSERTION CHECK PASS: $$(grep -c "$(PLANTED_MESSAGE)" $(PLANTED_DIR)/limits.log) failures of the lane" \
	    "outputs' assertion on the planted fault ($(PLANTED_DIR)/limits.log)"; \
	else \
	  echo "ASSERTION CHECK FAIL: the planted fault ran without the assertion's message" \
	    "($(PLANTED_DIR)/limits.log)"; exit 1; \
	fi
