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
RESULTS         := synth pnr-place equiv

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

.PHONY: all rtl-check bench synth synth-band synth-top equiv equiv-band equiv-top test model-test unit-test clean

all: $(RESULTS)

# RTL check
rtl-check:
	$(call lint_level,dnu_band,$(BAND_RTL))
	$(call lint_level,tonalite_dnu,$(TOP_RTL))

# Top testbench, every run that the design lists
BENCH_FILES     := tb/dnu_tb_pkg.sv tb/tonalite_dnu_tb.sv
BENCH_RUNS      := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

bench:
	mkdir -p build/ci/bench
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run//[+=,]/_}; \
	  plusargs=$$(echo $$run | tr "$(comma)" " "); \
	  if $(call simulate,tonalite_dnu_tb,$(TOP_RTL) $(BENCH_FILES),$$plusargs,build/ci/bench/$$name.log) \
	     && grep -q "^BENCH PASS" build/ci/bench/$$name.log; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run (build/ci/bench/$$name.log)"; failed=1; \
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

clean:
	rm -rf build/synth build/ci build/model
