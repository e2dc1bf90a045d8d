# ==============================================================================
# Makefile : Tonalite-DNU builds, checks and hand-off views
# ==============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
.DEFAULT_GOAL   := all

design_files     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

TOP_RTL         := $(call design_files,design.json)
BAND_RTL        := $(call design_files,designs/dnu_band.json)

# Results that the default goal rebuilds
RESULTS         := synth band-views top-views equiv views

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

.PHONY: all rtl-check bench synth synth-band synth-top equiv equiv-band equiv-top test model-test unit-test clean \
        signoff signoff-band signoff-top

all: $(RESULTS)

# RTL check
rtl-check:
	$(call lint_level,dnu_band,$(BAND_RTL))
	$(call lint_level,tonalite_dnu,$(TOP_RTL))

# Top testbench, every run that the design lists
# The kit's SRAM models OR each write into the old word, so the bench takes
# models with plain writes, which stand ahead of the library models
BENCH_FILES     ?= tb/fakeram_models.sv tb/dnu_tb_pkg.sv tb/tonalite_dnu_tb.sv
BENCH_DIR       ?= build/ci/bench
BENCH_RUNS      ?= $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

bench:
	mkdir -p $(BENCH_DIR)
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run//[+=,]/_}; \
	  plusargs=$$(echo $$run | tr "$(comma)" " "); \
	  if $(call simulate,tonalite_dnu_tb,$(TOP_RTL) $(BENCH_FILES),$$plusargs,$(BENCH_DIR)/$$name.log) \
	     && grep -q "^BENCH PASS" $(BENCH_DIR)/$$name.log; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run ($(BENCH_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Synthesis of both levels; the top holds the partitions as black boxes
synth: synth-band synth-top
synth-band: $(BAND_NETLIST)
synth-top: $(TOP_NETLIST)

# Equivalence of each level's last netlist with its RTL
BAND_LAST_NETLIST ?= $(BAND_NETLIST)
TOP_LAST_NETLIST  ?= $(TOP_NETLIST)

equiv: equiv-band equiv-top

equiv-band: $(BAND_NETLIST) $(BAND_LAST_NETLIST)
	$(call equivalence,dnu_band,$(BAND_RTL),$(BAND_LAST_NETLIST),build/synth/dnu_band/stages,clk_core clk_scan_res clk_scan_ctl,build/synth/equiv/dnu_band,)

equiv-top: $(TOP_NETLIST) $(TOP_LAST_NETLIST)
	$(call equivalence,tonalite_dnu,$(TOP_RTL),$(TOP_LAST_NETLIST),build/synth/tonalite_dnu/stages,clk_core clk_reg clk_scan_a clk_scan_b clk_scan_c,build/synth/equiv/tonalite_dnu,dnu_band)

# Model tests and unit testbenches
test: model-test unit-test

model-test:
	PYTHONPYCACHEPREFIX=build/model/pycache python3 -m pytest -q -o cache_dir=build/model/pytest_cache model

unit-test:
	$(call unit_tests,build/ci/unit)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level whole, the partition first because the top reads its report, then
# the shift workload's power and IR at each level, then the project's own
# checks.  Every step runs, and the goal fails if any of them failed.
SIGNOFF         ?= signoff
SIGNOFF_JOBS    ?= 8
SIGNOFF_DIR     ?= build/signoff

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-band || failed=1; \
	$(MAKE) --no-print-directory signoff-top || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	$(MAKE) --no-print-directory top-flat-timing || failed=1; \
	exit $$failed

signoff-band: band-views
	@failed=0; \
	$(SIGNOFF) run signoff/dnu_band.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(SIGNOFF) run signoff/dnu_band.toml -j $(SIGNOFF_JOBS) -D power_run=shift --only power,ir \
	  --out $(SIGNOFF_DIR)/dnu_band_shift || failed=1; \
	exit $$failed

signoff-top: top-views
	@failed=0; \
	$(SIGNOFF) run signoff/tonalite_dnu.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	$(SIGNOFF) run signoff/tonalite_dnu.toml -j $(SIGNOFF_JOBS) -D power_run=shift --only power,ir \
	  --out $(SIGNOFF_DIR)/tonalite_dnu_shift || failed=1; \
	exit $$failed

clean:
	rm -rf build/synth build/ci build/model
