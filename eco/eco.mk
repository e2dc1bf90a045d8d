# ==============================================================================
# eco.mk : dose limit ECO of release 1.3 on the routed top
# ==============================================================================

# Release 1.2 is commit 78f6d61.  Its RTL, constraints and layout scripts are
# this tree's, unchanged, so the rules of flow.mk build its routed top, which
# the ECO starts from.  The ECO's RTL and bench are a patch to a copy.
ECO_BASE_COMMIT := 78f6d61
ECO_DIR         := build/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_TOP         := $(PNR_DIR)/tonalite_dnu_eco
# Release 1.2's routed top, named here so that the ECO's own calls of the
# top's rules, which set TOP to the ECO's folder, still find it
ECO_START       := $(PNR_DIR)/tonalite_dnu
ECO_PATCH       := eco/dose_limit.patch
ECO_RTL          = $(call design_files,eco/design.json)
ECO_NETLIST     := $(ECO_DIR)/synth/tonalite_dnu/tonalite_dnu.v
ECO_SDC         := eco/tonalite_dnu_eco.sdc
ECO_LOGIC       := dnu_eco_register dnu_eco_status dnu_eco_stage dnu_eco_load dnu_eco_limit dnu_eco_follow \
                   dnu_eco_flag dnu_eco_ceiling
ECO_LOGIC_TCL   := $(foreach block,$(ECO_LOGIC),$(ECO_DIR)/logic/$(block).tcl)

# The top's later rules, run again on the ECO's folder.  The top's final
# rule there takes none of the stages before, which the ECO's folder lacks.
ECO_MAKE        := $(MAKE) --no-print-directory TOP=$(ECO_TOP) TOP_SDC=$(ECO_SDC) TOP_FINAL_INPUTS=

.PHONY: eco-source eco-bench eco-unit-test eco-synth eco-equiv eco-logic eco-layout eco-finish eco-views eco-timing \
        eco-checks eco-flat-timing eco-ir-maps signoff-eco eco-assertion-check

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL, bench and unit tests of release 1.2 with the patch applied, and
# the tool scripts that run the unit tests from the copy
eco-source: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCH) $(TOP_RTL) $(wildcard tb/*.sv tests/unit/*/* tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests tools $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

ECO_BENCH_RUNS  = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("eco/design.json"))["bench"]["plusargs"]))')
ECO_BENCH_FILES = $(ECO_SRC)/tb/fakeram_models.sv $(ECO_SRC)/tb/dnu_tb_pkg.sv $(ECO_SRC)/tb/tonalite_dnu_tb.sv

eco-bench: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory bench TOP_RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)" \
	  BENCH_RUNS="$(ECO_BENCH_RUNS)" BENCH_DIR=$(ECO_DIR)/bench

eco-unit-test: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && $(call unit_tests,$(CURDIR)/$(ECO_DIR)/unit)

# The lane output's assertion on the working limit, seen to fail on a bad
# input: a copy of the new RTL whose upper working limit inverts at every
# edge runs the bench's limits run.  The target passes only if the
# assertion's own message stops that run.  An early load of the lower copy
# at every transfer, which the bench's checks of the pixels catch, did not
# serve: in that run no word loaded in the cycle after the limit changed,
# and the assertion watches only that cycle, the one that the two-cycle
# exception leaves untimed.
ECO_PLANTED     := $(ECO_DIR)/planted
ECO_ASSERTION   := the working dose limit changed in the cycle before a word loaded
ECO_FOLLOW      := upper_dose_limit <= lower_dose_limit;

eco-assertion-check: $(ECO_SRC)/.patched
	rm -rf $(ECO_PLANTED)
	mkdir -p $(ECO_PLANTED)
	sed 's/$(ECO_FOLLOW)/upper_dose_limit <= ~upper_dose_limit;/' $(ECO_SRC)/rtl/dnu_reg_crossing.sv \
	  > $(ECO_PLANTED)/dnu_reg_crossing.sv
	@test "$$(grep -c '$(ECO_FOLLOW)' $(ECO_SRC)/rtl/dnu_reg_crossing.sv)" = 1 \
	  && ! grep -q '$(ECO_FOLLOW)' $(ECO_PLANTED)/dnu_reg_crossing.sv \
	  || { echo "ASSERTION CHECK FAIL: the fault was not planted"; exit 1; }
	-$(call simulate,tonalite_dnu_tb,$(filter-out %/dnu_reg_crossing.sv,$(ECO_RTL)) \
	  $(ECO_PLANTED)/dnu_reg_crossing.sv $(ECO_BENCH_FILES),+test=limits,$(ECO_PLANTED)/limits.log)
	@if grep -q "$(ECO_ASSERTION)" $(ECO_PLANTED)/limits.log && ! grep -q "^BENCH PASS" $(ECO_PLANTED)/limits.log; then \
	  echo "ASSERTION CHECK PASS: $$(grep -c "$(ECO_ASSERTION)" $(ECO_PLANTED)/limits.log) failures of the lane" \
	    "outputs' assertion on the planted fault ($(ECO_PLANTED)/limits.log)"; \
	else \
	  echo "ASSERTION CHECK FAIL: the planted fault ran without the assertion's message" \
	    "($(ECO_PLANTED)/limits.log)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------

# The new RTL synthesized whole, which sign-off compares with the ECO's netlist
eco-synth: $(ECO_NETLIST)

# Synthesis reads the top's own constraints: the ECO's two-cycle paths from
# the working limit need no different logic
$(ECO_NETLIST): $(ECO_SRC)/.patched constraints/tonalite_dnu.sdc tools/synth.tcl tools/cell_counts.py
	$(call synthesize,tonalite_dnu,$(ECO_RTL),constraints/tonalite_dnu.sdc,dnu_band,$(ECO_DIR)/synth/tonalite_dnu)

eco-equiv: $(ECO_NETLIST) $(ECO_TOP)/final.v
	$(call equivalence,tonalite_dnu,$(ECO_RTL),$(ECO_TOP)/final.v,$(ECO_DIR)/synth/tonalite_dnu/stages,clk_core clk_reg clk_scan_a clk_scan_b clk_scan_c,$(ECO_DIR)/equiv,dnu_band)

# ------------------------------------------------------------------------------
# Logic blocks
# ------------------------------------------------------------------------------

# Each block is synthesized alone and written as the cell list that the ECO
# stage makes in the database
eco-logic: $(ECO_LOGIC_TCL)

$(ECO_DIR)/logic/%.tcl: eco/logic/%.sv eco/logic/eco_logic.sdc eco/patch_netlist.py tools/synth.tcl tools/cell_counts.py
	$(call synthesize,$*,$<,eco/logic/eco_logic.sdc,,$(ECO_DIR)/logic/$*)
	$(PYTHON) eco/patch_netlist.py $(ECO_DIR)/logic/$*/$*.v --out $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

eco-layout: $(ECO_TOP)/final.odb

# The new cells, placed, repaired and routed
$(ECO_TOP)/1_insert.odb: eco/dose_limit.tcl $(TOP_SCENES) $(SETTINGS) $(ECO_SDC) $(TOP_SDC) $(ECO_START)/final.odb \
                         $(ECO_LOGIC_TCL) $(BAND_VIEWS)
	$(call run_stage,$(ECO_TOP),1_insert,$<,INPUT=$(ECO_START)/final SDC=$(ECO_SDC) BAND_VIEW=$(BAND)/dnu_band \
	  LOGIC=$(ECO_DIR)/logic CHAINS=$(ECO_START)/5_stitch.chains)

# Sizes where the cells stand, for the paths that the new wires slowed
$(ECO_TOP)/final.odb: eco/eco_repair.tcl $(TOP_SCENES) $(SETTINGS) $(ECO_SDC) $(ECO_TOP)/1_insert.odb
	$(call run_stage,$(ECO_TOP),final,$<,INPUT=$(ECO_TOP)/1_insert SDC=$(ECO_SDC) BAND_VIEW=$(BAND)/dnu_band)

$(ECO_TOP)/final.def: $(ECO_TOP)/final.odb

# Netlist, parasitics, GDS and pictures by the top's own rules
eco-finish: $(ECO_TOP)/final.odb
	$(ECO_MAKE) top-views
	$(ECO_MAKE) $(PNR_DIR)/tonalite_dnu_eco.png

$(PNR_DIR)/tonalite_dnu_eco.png: eco/picture.py $(ECO_TOP)/final.odb
	$(KLAYOUT_PYTHON) eco/picture.py --def $(ECO_TOP)/final.def --start $(ECO_START)/final.def \
	  $(addprefix --lef ,$(LEF_FILES) $(BAND)/dnu_band.lef) --out $@ > $(ECO_TOP)/picture_eco.log 2>&1 \
	  || { cat $(ECO_TOP)/picture_eco.log; exit 1; }

# Hand-off views of release 1.3: the partition's as they were, the top's
# from the ECO's layout.  make level-views gives release 1.2's.
.PHONY: views
views: eco-views

eco-views: eco-finish
	$(ECO_MAKE) level-views

# ------------------------------------------------------------------------------
# Checks and sign-off
# ------------------------------------------------------------------------------

# Every path through the new logic keeps 10 ps of setup and meets hold, on
# the extracted wires of the final layout; and the top's timing in every mode
eco-timing: eco-finish
	$(call run_stage,$(ECO_TOP),new_logic,eco/new_logic.tcl,INPUT=$(ECO_TOP)/final SDC=$(ECO_SDC) \
	  BAND_VIEW=$(BAND)/dnu_band NEW_CELLS=$(ECO_TOP)/1_insert.new_cells.txt)
	@grep -h "^[a-z]*_\(slow\|fast\) \|^NEW LOGIC" $(ECO_TOP)/new_logic.log
	$(ECO_MAKE) top-timing
	@grep -h "^scene" $(ECO_TOP)/10_timing.log

eco-checks: eco-finish $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory checks CHECK_TOP_STEM=$(ECO_TOP)/final TOP_RTL="$(ECO_RTL)" \
	  TOP_HOLD_LOGS="$(wildcard $(ECO_START)/*.log) $(ECO_TOP)/final.log"

# IR maps of release 1.3, the top's from the ECO's sign-off runs
eco-ir-maps:
	$(MAKE) --no-print-directory ir-maps IR_TOP_RUN=tonalite_dnu_eco

eco-flat-timing: eco-finish
	$(ECO_MAKE) top-flat-timing

signoff-eco: eco-views $(ECO_NETLIST)
	@failed=0; \
	$(SIGNOFF) run signoff/tonalite_dnu_eco.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(SIGNOFF) run signoff/tonalite_dnu_eco.toml -j $(SIGNOFF_JOBS) -D power_run=shift --only power,ir \
	  --out $(SIGNOFF_DIR)/tonalite_dnu_eco_shift || failed=1; \
	exit $$failed
