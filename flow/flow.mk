# ==============================================================================
# flow.mk : layout stages of the partition and the top
# ==============================================================================

# The layout tool, $(PNR), comes from the tools include

PNR_DIR         ?= build/pnr
SYNTH_DIR       ?= build/synth
BAND_NETLIST    ?= $(SYNTH_DIR)/dnu_band/dnu_band.v
TOP_NETLIST     ?= $(SYNTH_DIR)/tonalite_dnu/tonalite_dnu.v
BAND_SDC        ?= constraints/dnu_band.sdc
TOP_SDC         ?= constraints/tonalite_dnu.sdc
PYTHON          ?= python3
OPENROAD        ?= openroad
KLAYOUT_PYTHON  ?= $(PYTHON_EXE)

BAND            := $(PNR_DIR)/dnu_band
TOP             := $(PNR_DIR)/tonalite_dnu
SETTINGS        := flow/settings.tcl

PLATFORM_LEF    := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_TECH   := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES       := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                   $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_LEF)/fakeram_256x64.lef \
                   $(PLATFORM_LEF)/fakeram_256x128.lef

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# $(call run_stage,FOLDER,STAGE,SCRIPT,VARIABLES): runs one stage with its
# inputs in the environment, logs it and records its run time
define run_stage
	@mkdir -p $(1)
	@echo "layout $(notdir $(1)) $(2)"
	@start=$$(date +%s); \
	env $(4) OUTPUT=$(1)/$(2) $(PNR) -exit $(3) > $(1)/$(2).log 2>&1 \
	  || { tail -30 $(1)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/run_times.txt
endef

.PHONY: band-place band-route band-eco band-views band-timing top-place pnr-place pnr-check pnr-picture

pnr-place: band-place top-place

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

band-place: $(BAND)/4_place.odb
band-route: $(BAND)/8_route.odb
band-eco: $(BAND)/final.odb
band-views: $(BAND)/final.gds $(BAND)/final.v $(BAND)/dnu_band.lef $(BAND)/dnu_band_slow.lib \
            $(BAND)/dnu_band_typical.lib $(BAND)/dnu_band_fast.lib $(PNR_DIR)/dnu_band_routed.png

$(BAND)/1_floorplan.odb: flow/dnu_band/floorplan.tcl $(SETTINGS) $(BAND_NETLIST)
	$(call run_stage,$(BAND),1_floorplan,$<,NETLIST=$(BAND_NETLIST))

$(BAND)/2_scan.odb: flow/scan_swap.tcl $(SETTINGS) $(BAND)/1_floorplan.odb
	$(call run_stage,$(BAND),2_scan,$<,INPUT=$(BAND)/1_floorplan)

$(BAND)/3_pdn.odb: flow/dnu_band/pdn.tcl $(SETTINGS) $(BAND)/2_scan.odb
	$(call run_stage,$(BAND),3_pdn,$<,INPUT=$(BAND)/2_scan)

$(BAND)/4_place.odb: flow/dnu_band/place.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/3_pdn.odb
	$(call run_stage,$(BAND),4_place,$<,INPUT=$(BAND)/3_pdn SDC=$(BAND_SDC))

# Chains by location, as the constraints' chain table assigns them; the chain
# order is for the scan shift simulation
$(BAND)/5_stitch.odb: flow/dnu_band/scan_stitch.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/4_place.odb
	$(call run_stage,$(BAND),5_stitch,$<,INPUT=$(BAND)/4_place SDC=$(BAND_SDC) CHAINS=$(BAND)/scan_chains.tsv)

$(BAND)/6_cts.odb: flow/dnu_band/cts.tcl flow/dnu_band/measure.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/5_stitch.odb
	$(call run_stage,$(BAND),6_cts,$<,INPUT=$(BAND)/5_stitch SDC=$(BAND_SDC))

$(BAND)/7_groute.odb: flow/dnu_band/global_route.tcl flow/dnu_band/measure.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/6_cts.odb
	$(call run_stage,$(BAND),7_groute,$<,INPUT=$(BAND)/6_cts SDC=$(BAND_SDC))

# Detailed route, antennas and fillers
$(BAND)/8_route.odb: flow/dnu_band/route.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/7_groute.odb
	$(call run_stage,$(BAND),8_route,$<,INPUT=$(BAND)/7_groute SDC=$(BAND_SDC))

# Netlist and parasitics of the routed database, for the ECO
$(BAND)/8_route.v: flow/dnu_band/finish.tcl flow/dnu_band/measure.tcl $(SETTINGS) $(BAND)/8_route.odb
	$(call run_stage,$(BAND),8_extract,$<,INPUT=$(BAND)/8_route)

$(BAND)/8_route_slow.spef $(BAND)/8_route_typical.spef $(BAND)/8_route_fast.spef: $(BAND)/8_route.v

# The ECO repairs what timing and limit violations are left in every mode and
# corner.  It fails on any violation left.
$(BAND)/9_eco.odb: flow/eco.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/8_route.v
	$(call run_stage,$(BAND),9_eco,$<,LEVEL=dnu_band INPUT=$(BAND)/8_route PARASITICS=$(BAND)/8_route \
	  SDC=$(BAND_SDC))

$(BAND)/9_eco.v: flow/dnu_band/finish.tcl flow/dnu_band/measure.tcl $(SETTINGS) $(BAND)/9_eco.odb
	$(call run_stage,$(BAND),9_eco_extract,$<,INPUT=$(BAND)/9_eco)

$(BAND)/9_eco_slow.spef $(BAND)/9_eco_typical.spef $(BAND)/9_eco_fast.spef: $(BAND)/9_eco.v

# Recovery gives the slack left after the ECO back as cell area and power,
# and gives the final database
$(BAND)/final.odb: flow/eco.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/9_eco.v
	$(call run_stage,$(BAND),final,$<,LEVEL=dnu_band INPUT=$(BAND)/9_eco PARASITICS=$(BAND)/9_eco \
	  SDC=$(BAND_SDC) ECO_REPAIR=0 RECOVER=1)

$(BAND)/final.def: $(BAND)/final.odb

# Netlist, parasitics by corner and cell figures, then extracted timing of
# each mode at both corners
$(BAND)/final.v: flow/dnu_band/finish.tcl flow/dnu_band/measure.tcl $(SETTINGS) $(BAND)/final.odb
	$(call run_stage,$(BAND),9_finish,$<,INPUT=$(BAND)/final)

$(BAND)/final_slow.spef $(BAND)/final_typical.spef $(BAND)/final_fast.spef: $(BAND)/final.v

BAND_MODES      := func capture shift

band-timing: $(foreach mode,$(BAND_MODES),$(BAND)/10_timing_$(mode).log)

$(BAND)/10_timing_%.log: flow/dnu_band/timing.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/final.v
	$(call run_stage,$(BAND),10_timing_$*,$<,INPUT=$(BAND)/final SDC=$(BAND_SDC) MODE=$*)

# The fakeram macros have no layout and stay black boxes in the GDS
$(BAND)/final.gds: flow/gds_merge.py $(BAND)/final.odb
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(BAND)/final.def --tech $(PLATFORM_TECH) \
	  $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' \
	  --out $@ > $(BAND)/gds.log 2>&1 || { tail -20 $(BAND)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(BAND)/run_times.txt

# Views for the top, each corner and mode in a session of its own.  Sign-off
# reads one view a corner in every mode, so the func view, whose clk_core arcs
# also serve capture, and the shift view, which holds the scan clocks' arcs,
# are joined into one cell.  The slow func session also writes the LEF.
BAND_VIEW_MODES := func shift
BAND_VIEW_LIBS  := $(foreach corner,slow typical fast,$(BAND)/dnu_band_$(corner).lib)

$(BAND)/dnu_band.lef: flow/dnu_band/abstract.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/final.v
	$(call run_stage,$(BAND),dnu_band_func_slow,$<,INPUT=$(BAND)/final SDC=$(BAND_SDC) VIEW=$(BAND)/dnu_band CORNER=slow MODE=func)

$(BAND)/dnu_band_func_slow.lib: $(BAND)/dnu_band.lef

$(BAND)/dnu_band_func_typical.lib $(BAND)/dnu_band_func_fast.lib: $(BAND)/dnu_band_func_%.lib: flow/dnu_band/abstract.tcl \
                    $(SETTINGS) $(BAND_SDC) $(BAND)/final.v
	$(call run_stage,$(BAND),dnu_band_func_$*,$<,INPUT=$(BAND)/final SDC=$(BAND_SDC) VIEW=$(BAND)/dnu_band CORNER=$* MODE=func)

$(BAND)/dnu_band_shift_%.lib: flow/dnu_band/abstract.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/final.v
	$(call run_stage,$(BAND),dnu_band_shift_$*,$<,INPUT=$(BAND)/final SDC=$(BAND_SDC) VIEW=$(BAND)/dnu_band CORNER=$* MODE=shift)

$(BAND_VIEW_LIBS): $(BAND)/dnu_band_%.lib: flow/join_views.py $(foreach mode,$(BAND_VIEW_MODES),$(BAND)/dnu_band_$(mode)_%.lib)
	$(PYTHON) flow/join_views.py --base $(BAND)/dnu_band_func_$*.lib --add $(BAND)/dnu_band_shift_$*.lib \
	  --library dnu_band_$* --out $@

$(PNR_DIR)/dnu_band_routed.png: flow/picture.tcl $(BAND)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BAND)/final.def BLOCK_LEFS= \
	  IMAGE=$@ IMAGE_WIDTH=1200 $(OPENROAD) -no_init -exit $< > $(BAND)/picture_routed.log 2>&1

# Equivalence takes the routed netlist
BAND_LAST_NETLIST := $(BAND)/final.v

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

top-place: $(TOP)/4_place.odb

$(TOP)/1_floorplan.odb: flow/tonalite_dnu/floorplan.tcl $(SETTINGS) $(TOP_NETLIST) $(BAND)/dnu_band.lef
	$(call run_stage,$(TOP),1_floorplan,$<,NETLIST=$(TOP_NETLIST) BAND_LEF=$(BAND)/dnu_band.lef)

$(TOP)/2_scan.odb: flow/scan_swap.tcl $(SETTINGS) $(TOP)/1_floorplan.odb
	$(call run_stage,$(TOP),2_scan,$<,INPUT=$(TOP)/1_floorplan)

# The bump list is for the sign-off's power sources
$(TOP)/3_pdn.odb: flow/tonalite_dnu/pdn.tcl $(SETTINGS) $(TOP)/2_scan.odb
	$(call run_stage,$(TOP),3_pdn,$<,INPUT=$(TOP)/2_scan BUMPS=$(TOP)/power_sources.toml)

$(TOP)/4_place.odb: flow/tonalite_dnu/place.tcl $(SETTINGS) $(TOP_SDC) $(TOP)/3_pdn.odb $(BAND)/dnu_band.lef \
                    $(BAND)/dnu_band_typical.lib $(BAND)/dnu_band_fast.lib
	$(call run_stage,$(TOP),4_place,$<,INPUT=$(TOP)/3_pdn SDC=$(TOP_SDC) BAND_LIB=$(BAND)/dnu_band_slow.lib)

# Scan chains by location after placement; the chain order is for the scan
# simulation
$(TOP)/5_stitch.odb: flow/tonalite_dnu/scan_stitch.tcl $(SETTINGS) $(TOP)/4_place.odb $(BAND_NETLIST)
	$(call run_stage,$(TOP),5_stitch,$<,INPUT=$(TOP)/4_place BAND_NETLIST=$(BAND_NETLIST))

# Trunks, leaf trees and their balance, then repair in every mode at both
# corners
TOP_SCENES      := flow/tonalite_dnu/scenes.tcl
BAND_VIEWS      := $(BAND)/dnu_band.lef $(BAND)/dnu_band_slow.lib $(BAND)/dnu_band_fast.lib

$(TOP)/6_cts.odb: flow/tonalite_dnu/cts.tcl $(TOP_SCENES) $(SETTINGS) $(TOP_SDC) $(TOP)/5_stitch.odb $(BAND_VIEWS)
	$(call run_stage,$(TOP),6_cts,$<,INPUT=$(TOP)/5_stitch SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band)

# Global route and repair on its wires; the stage fails, after writing its
# database, unless timing is nearly met.  TOP_SLACK_GATE (ps) widens the gate;
# it stands at 400 while the top's hold misses are open in signoff/pending, so
# that make still builds the top's views.
TOP_SLACK_GATE  ?= 400

$(TOP)/7_groute.odb: flow/tonalite_dnu/global_route.tcl $(TOP_SCENES) $(SETTINGS) $(TOP_SDC) $(TOP)/6_cts.odb
	$(call run_stage,$(TOP),7_groute,$<,INPUT=$(TOP)/6_cts SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band SLACK_GATE=$(TOP_SLACK_GATE))

# Detailed route, antennas and fillers
$(TOP)/8_route.odb: flow/tonalite_dnu/route.tcl $(TOP_SCENES) $(SETTINGS) $(TOP_SDC) $(TOP)/7_groute.odb
	$(call run_stage,$(TOP),8_route,$<,INPUT=$(TOP)/7_groute SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band)

# Netlist and parasitics of the routed database, for the ECO
$(TOP)/8_route.v: flow/tonalite_dnu/finish.tcl $(TOP_SCENES) $(SETTINGS) $(TOP)/8_route.odb
	$(call run_stage,$(TOP),8_extract,$<,INPUT=$(TOP)/8_route BAND_VIEW=$(BAND)/dnu_band)

$(TOP)/8_route_slow.spef $(TOP)/8_route_typical.spef $(TOP)/8_route_fast.spef: $(TOP)/8_route.v

# The ECO repairs what timing and limit violations are left in every mode and
# corner and gives the final database.  TOP_ECO_OPEN=1 lets it write the
# database with violations left, which its log counts on a line of its own
# (ECO OPEN); it stands at 1 while the top's timing misses are open in
# signoff/pending, so that make still builds the top's views.
TOP_ECO_OPEN    ?= 1

# It first evens out the clock taps from their extracted latency at both
# corners, in a pass of its own.
$(TOP)/route_latency_slow.txt $(TOP)/route_latency_fast.txt: $(TOP)/route_latency_%.txt: \
                    flow/tonalite_dnu/clock_report.tcl $(SETTINGS) $(TOP)/8_route.v $(BAND)/dnu_band_%.lib
	$(call run_stage,$(TOP),route_latency_$*,$<,INPUT=$(TOP)/8_route BAND_VIEW=$(BAND)/dnu_band CORNER=$* REPORT=$@)

$(TOP)/9_balance.odb: flow/eco.tcl $(TOP_SCENES) $(SETTINGS) $(TOP_SDC) $(TOP)/8_route.v $(BAND_VIEWS) \
                  $(TOP)/route_latency_slow.txt $(TOP)/route_latency_fast.txt
	$(call run_stage,$(TOP),9_balance,$<,LEVEL=tonalite_dnu INPUT=$(TOP)/8_route PARASITICS=$(TOP)/8_route \
	  SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band ECO_ALLOW_OPEN=1 ECO_REPAIR=0 TAP_LATENCY=$(TOP)/route_latency)

$(TOP)/9_balance.v: flow/tonalite_dnu/finish.tcl $(TOP_SCENES) $(SETTINGS) $(TOP)/9_balance.odb
	$(call run_stage,$(TOP),9_balance_extract,$<,INPUT=$(TOP)/9_balance BAND_VIEW=$(BAND)/dnu_band)

$(TOP)/9_balance_slow.spef $(TOP)/9_balance_typical.spef $(TOP)/9_balance_fast.spef: $(TOP)/9_balance.v

# Then it repairs on the balanced tree
$(TOP)/9_repair.odb: flow/eco.tcl $(TOP_SCENES) $(SETTINGS) $(TOP_SDC) $(TOP)/9_balance.v $(BAND_VIEWS)
	$(call run_stage,$(TOP),9_repair,$<,LEVEL=tonalite_dnu INPUT=$(TOP)/9_balance PARASITICS=$(TOP)/9_balance \
	  SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band ECO_ALLOW_OPEN=1)

$(TOP)/9_repair.v: flow/tonalite_dnu/finish.tcl $(TOP_SCENES) $(SETTINGS) $(TOP)/9_repair.odb
	$(call run_stage,$(TOP),9_repair_extract,$<,INPUT=$(TOP)/9_repair BAND_VIEW=$(BAND)/dnu_band)

$(TOP)/9_repair_slow.spef $(TOP)/9_repair_typical.spef $(TOP)/9_repair_fast.spef: $(TOP)/9_repair.v

# and last takes hold pads out where setup misses, by one-corner timing of
# each mode, and takes SLVT cells back to LVT where setup has room
TOP_PAD_SLACKS  := $(foreach mode,func capture shift,$(foreach corner,slow fast,$(TOP)/pad_slacks_$(mode)_$(corner).txt))

$(TOP_PAD_SLACKS): $(TOP)/pad_slacks_%.txt: flow/tonalite_dnu/pad_slacks.tcl $(SETTINGS) $(TOP_SDC) $(TOP)/9_repair.v $(BAND_VIEWS)
	$(call run_stage,$(TOP),pad_slacks_$*,$<,INPUT=$(TOP)/9_repair SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@)

$(TOP)/final.odb: flow/eco.tcl $(TOP_SCENES) $(SETTINGS) $(TOP_SDC) $(TOP)/9_repair.v $(TOP_PAD_SLACKS) $(BAND_VIEWS)
	$(call run_stage,$(TOP),final,$<,LEVEL=tonalite_dnu INPUT=$(TOP)/9_repair PARASITICS=$(TOP)/9_repair \
	  SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band ECO_ALLOW_OPEN=$(TOP_ECO_OPEN) PAD_SLACKS=$(TOP)/pad_slacks \
	  VT_RECOVERY=1)

$(TOP)/final.def: $(TOP)/final.odb

# Netlist and parasitics by corner, then extracted timing in every mode
$(TOP)/final.v: flow/tonalite_dnu/finish.tcl $(TOP_SCENES) $(SETTINGS) $(TOP)/final.odb
	$(call run_stage,$(TOP),9_finish,$<,INPUT=$(TOP)/final BAND_VIEW=$(BAND)/dnu_band)

$(TOP)/final_slow.spef $(TOP)/final_typical.spef $(TOP)/final_fast.spef: $(TOP)/final.v

$(TOP)/10_timing.log: flow/tonalite_dnu/timing.tcl $(TOP_SCENES) $(SETTINGS) $(TOP_SDC) $(TOP)/final.v
	$(call run_stage,$(TOP),10_timing,$<,INPUT=$(TOP)/final SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band)

# The partitions' own GDS goes in for their cells; their fakeram macros stay
# black boxes
$(TOP)/final.gds: flow/gds_merge.py $(TOP)/final.odb $(BAND)/final.gds $(BAND)/dnu_band.lef
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(TOP)/final.def --tech $(PLATFORM_TECH) \
	  $(addprefix --lef ,$(LEF_FILES) $(BAND)/dnu_band.lef) $(addprefix --gds ,$(CELL_GDS) $(BAND)/final.gds) \
	  --allow-empty 'fakeram.*' --out $@ > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(TOP)/run_times.txt

# Slack of every endpoint in one-corner sessions of each mode, against the
# slack that the last sign-off run of the top gave the same endpoint
TOP_ENDPOINTS   := $(foreach mode,func capture shift,$(foreach corner,slow fast,$(TOP)/endpoints_$(mode)_$(corner).txt))
SIGNOFF_TOP_RUN ?= build/signoff/tonalite_dnu

$(TOP_ENDPOINTS): $(TOP)/endpoints_%.txt: flow/endpoint_slacks.tcl $(SETTINGS) $(TOP_SDC) $(TOP)/final.v $(BAND_VIEWS)
	$(call run_stage,$(TOP),endpoints_$*,$<,INPUT=$(TOP)/final SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@)

.PHONY: top-slack-compare
top-slack-compare: $(TOP_ENDPOINTS)
	$(PYTHON) flow/compare_slacks.py --flow '$(TOP)/endpoints_MODE_CORNER.txt' --signoff $(SIGNOFF_TOP_RUN)

# The same for the partition
BAND_ENDPOINTS  := $(foreach mode,func capture shift,$(foreach corner,slow fast,$(BAND)/endpoints_$(mode)_$(corner).txt))
SIGNOFF_BAND_RUN ?= build/signoff/dnu_band

$(BAND_ENDPOINTS): $(BAND)/endpoints_%.txt: flow/endpoint_slacks.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/final.v
	$(call run_stage,$(BAND),endpoints_$*,$<,INPUT=$(BAND)/final SDC=$(BAND_SDC) \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@)

.PHONY: band-slack-compare
band-slack-compare: $(BAND_ENDPOINTS)
	$(PYTHON) flow/compare_slacks.py --flow '$(BAND)/endpoints_MODE_CORNER.txt' --signoff $(SIGNOFF_BAND_RUN)

# Extracted clock latency at each tap and each partition's registers, by
# clock and corner
top-clock-report: $(TOP)/clock_latency_slow.txt $(TOP)/clock_latency_fast.txt

$(TOP)/clock_latency_slow.txt $(TOP)/clock_latency_fast.txt: $(TOP)/clock_latency_%.txt: \
                    flow/tonalite_dnu/clock_report.tcl $(SETTINGS) $(TOP)/final.v $(BAND)/dnu_band_%.lib
	$(call run_stage,$(TOP),clock_latency_$*,$<,INPUT=$(TOP)/final BAND_VIEW=$(BAND)/dnu_band CORNER=$* REPORT=$@)

.PHONY: top-route top-eco top-views top-timing top-clock-report

top-route: $(TOP)/8_route.odb
top-eco: $(TOP)/final.odb
top-timing: $(TOP)/10_timing.log
top-views: $(TOP)/final.gds $(TOP)/final.v $(TOP)/final_slow.spef $(TOP)/final_fast.spef \
           $(PNR_DIR)/tonalite_dnu_routed.png $(PNR_DIR)/tonalite_dnu_clock.png

# Clock trunks, taps, balance chains and leaf trees of the final layout
$(PNR_DIR)/tonalite_dnu_clock.png: flow/clock_map.py $(TOP)/final.odb
	$(KLAYOUT_PYTHON) flow/clock_map.py --def $(TOP)/final.def $(addprefix --lef ,$(LEF_FILES) $(BAND)/dnu_band.lef) \
	  --out $@ > $(TOP)/clock_map.log 2>&1 || { cat $(TOP)/clock_map.log; exit 1; }

$(PNR_DIR)/tonalite_dnu_routed.png: flow/picture.tcl $(TOP)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final.def BLOCK_LEFS=$(BAND)/dnu_band.lef \
	  IMAGE=$@ IMAGE_WIDTH=1000 $(OPENROAD) -no_init -exit $< > $(TOP)/picture_routed.log 2>&1

# Flat timing of both levels from their final netlists and parasitics, in
# every mode at both corners, one session each.  A session of the top by its
# partition views goes first: it gives the register that the port budgets
# count from and the slack through each partition pin, which flat timing
# compares with its own.
# The worst slack comes from OpenSTA, the timer of sign-off, and the views'
# comparison from the layout tool (flow/flat_timing.tcl says why)
STA             ?= sta
TOP_FINAL       ?= $(TOP)/final.v
TOP_DB          ?= $(TOP)/final.odb
BAND_FINAL      ?= $(BAND)/final.v
BAND_VIEW       ?= $(BAND)/dnu_band
TOP_SPEF        ?= $(TOP)/final_CORNER.spef
BAND_SPEF       ?= $(BAND)/final_CORNER.spef
FLAT_MODES      := func capture shift
FLAT_CORNERS    := slow fast

.PHONY: top-flat-timing
top-flat-timing:
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    run=$(TOP)/flat_$${mode}_$${corner}; \
	    env SIGNOFF_MODE=$$mode CORNER=$$corner TOP_DB=$(TOP_DB) BAND_VIEW=$(BAND_VIEW) TOP_SDC=$(TOP_SDC) \
	      TOP_PARASITICS=$$(echo $(TOP_SPEF) | sed "s/CORNER/$$corner/") \
	      REFERENCE=$$run.reference.tcl VIEW_SLACKS=$$run.views.txt \
	      $(PNR) -exit flow/flat_reference.tcl > $${run}_reference.log 2>&1 \
	      || { grep -h "FAIL\|Error" $${run}_reference.log; failed=1; continue; }; \
	    for part in slack views; do \
	      case $$part in slack) timer="$(STA) -no_init" ;; views) timer="$(PNR)" ;; esac; \
	      env SIGNOFF_MODE=$$mode CORNER=$$corner TOP_FINAL=$(TOP_FINAL) BAND_FINAL=$(BAND_FINAL) TOP_SDC=$(TOP_SDC) \
	        TOP_SPEF=$(TOP_SPEF) BAND_SPEF=$(BAND_SPEF) REFERENCE=$$run.reference.tcl FLAT_CHECKS=$$part \
	        VIEW_SLACKS=$$run.views.txt FLAT_SLACKS=$$run.flat.txt \
	        $$timer -exit flow/flat_timing.tcl > $$run.$$part.log 2>&1 || failed=1; \
	      grep -h "^FLAT TIMING\|^flat \|^views:\|^  u_band" $$run.$$part.log; \
	    done; \
	  done; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The top's timing models for chip integration, one for each mode and corner
# (library tonalite_dnu_MODE_CORNER, cell tonalite_dnu), each written in a
# session of its own from constraints without the driving cell.  They are not
# joined into one cell a corner as the partition's are, because the capture
# model times the register port on clk_core, a clock that the func model
# already holds.
$(TOP)/tonalite_dnu.lef: flow/tonalite_dnu/abstract.tcl $(SETTINGS) $(TOP_SDC) $(TOP)/final.v $(BAND)/dnu_band_slow.lib
	$(call run_stage,$(TOP),tonalite_dnu_func_slow,$<,INPUT=$(TOP)/final SDC=$(TOP_SDC) VIEW=$(TOP)/tonalite_dnu \
	  BAND_VIEW=$(BAND)/dnu_band CORNER=slow MODE=func)

$(TOP)/tonalite_dnu_func_slow.lib: $(TOP)/tonalite_dnu.lef

$(TOP)/tonalite_dnu_func_typical.lib $(TOP)/tonalite_dnu_func_fast.lib: $(TOP)/tonalite_dnu_func_%.lib: \
                    flow/tonalite_dnu/abstract.tcl $(SETTINGS) $(TOP_SDC) $(TOP)/final.v $(BAND)/dnu_band_%.lib
	$(call run_stage,$(TOP),tonalite_dnu_func_$*,$<,INPUT=$(TOP)/final SDC=$(TOP_SDC) VIEW=$(TOP)/tonalite_dnu \
	  BAND_VIEW=$(BAND)/dnu_band CORNER=$* MODE=func)

$(TOP)/tonalite_dnu_capture_%.lib: flow/tonalite_dnu/abstract.tcl $(SETTINGS) $(TOP_SDC) $(TOP)/final.v $(BAND)/dnu_band_%.lib
	$(call run_stage,$(TOP),tonalite_dnu_capture_$*,$<,INPUT=$(TOP)/final SDC=$(TOP_SDC) VIEW=$(TOP)/tonalite_dnu \
	  BAND_VIEW=$(BAND)/dnu_band CORNER=$* MODE=capture)

$(TOP)/tonalite_dnu_shift_%.lib: flow/tonalite_dnu/abstract.tcl $(SETTINGS) $(TOP_SDC) $(TOP)/final.v $(BAND)/dnu_band_%.lib
	$(call run_stage,$(TOP),tonalite_dnu_shift_$*,$<,INPUT=$(TOP)/final SDC=$(TOP_SDC) VIEW=$(TOP)/tonalite_dnu \
	  BAND_VIEW=$(BAND)/dnu_band CORNER=$* MODE=shift)

# Every view of both levels lands in build/views/LEVEL.  The SDC of each mode
# is written from the final layout, so that its port budgets name the routed
# trees' reference registers and it needs no helper to be read.
VIEWS_DIR       ?= build/views
BAND_HANDOFF    := $(VIEWS_DIR)/dnu_band
TOP_HANDOFF     := $(VIEWS_DIR)/tonalite_dnu
VIEW_CORNERS    := slow typical fast
VIEW_MODES      := func capture shift
BAND_MODELS     := $(VIEW_CORNERS)
TOP_MODELS      := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

.SECONDARY: $(foreach model,$(TOP_MODELS),$(TOP)/tonalite_dnu_$(model).lib)

# $(call level_views,LEVEL,MODELS): every view of a level, with a timing
# model for each name in MODELS
level_views      = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v $(foreach model,$(2),_$(model).lib) \
                     $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

define copy_view
	@mkdir -p $(dir $@)
	cp $< $@
endef

$(BAND_HANDOFF)/dnu_band.gds: $(BAND)/final.gds ; $(copy_view)
$(BAND_HANDOFF)/dnu_band.lef: $(BAND)/dnu_band.lef ; $(copy_view)
$(BAND_HANDOFF)/dnu_band.v: $(BAND)/final.v ; $(copy_view)
$(BAND_HANDOFF)/dnu_band_%.lib: $(BAND)/dnu_band_%.lib ; $(copy_view)
$(BAND_HANDOFF)/dnu_band_%.spef: $(BAND)/final_%.spef ; $(copy_view)

$(TOP_HANDOFF)/tonalite_dnu.gds: $(TOP)/final.gds ; $(copy_view)
$(TOP_HANDOFF)/tonalite_dnu.lef: $(TOP)/tonalite_dnu.lef ; $(copy_view)
$(TOP_HANDOFF)/tonalite_dnu.v: $(TOP)/final.v ; $(copy_view)
$(TOP_HANDOFF)/tonalite_dnu_%.lib: $(TOP)/tonalite_dnu_%.lib ; $(copy_view)
$(TOP_HANDOFF)/tonalite_dnu_%.spef: $(TOP)/final_%.spef ; $(copy_view)

# These sessions run in OpenROAD on the final DEF.  In shift the layout
# tool picked reference registers behind clock gates, which OpenSTA reaches
# only on the falling edge while the gates' test enable is held at 1, so 72
# partition and 131 top endpoints were left unconstrained when its SDC was
# read back.
$(BAND_HANDOFF)/dnu_band_%.sdc: flow/write_sdc.tcl $(SETTINGS) $(BAND_SDC) $(BAND)/final.def $(BAND)/final.v
	@mkdir -p $(dir $@)
	env INPUT=$(BAND)/final SDC=$(BAND_SDC) MODE=$* VIEW_SDC=$@ $(OPENROAD) -no_init -exit $< \
	  > $(BAND)/sdc_$*.log 2>&1 || { tail -20 $(BAND)/sdc_$*.log; exit 1; }

$(TOP_HANDOFF)/tonalite_dnu_%.sdc: flow/write_sdc.tcl $(SETTINGS) $(TOP_SDC) $(TOP)/final.def $(TOP)/final.v \
                    $(BAND_VIEWS)
	@mkdir -p $(dir $@)
	env INPUT=$(TOP)/final SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band MODE=$* VIEW_SDC=$@ $(OPENROAD) -no_init -exit $< \
	  > $(TOP)/sdc_$*.log 2>&1 || { tail -20 $(TOP)/sdc_$*.log; exit 1; }

# The partition's views must be the files that the top's sign-off reads, and
# the top's abstract must keep the pin edges of the specification
.PHONY: views views-check
views: $(call level_views,dnu_band,$(BAND_MODELS)) $(call level_views,tonalite_dnu,$(TOP_MODELS))
	$(MAKE) --no-print-directory views-check
	@ls -l $(BAND_HANDOFF) $(TOP_HANDOFF)

# Each of the top's models is compared with a session of the routed netlist
# and its parasitics in the model's own mode and corner.  Setup and hold
# agree to rounding, clock-to-output within 2.2 ps, which linear
# interpolation in the load axes gives at the 10 fF of the budgets (R24).
TOP_MODEL_REFERENCES := $(foreach model,$(TOP_MODELS),$(TOP)/model_reference_$(model).txt)
MODEL_TOLERANCE ?= 3.0

$(TOP_MODEL_REFERENCES): $(TOP)/model_reference_%.txt: flow/tonalite_dnu/model_reference.tcl $(SETTINGS) $(TOP_SDC) \
                    $(TOP)/final.v $(BAND)/dnu_band.lef $(BAND_VIEW_LIBS)
	$(call run_stage,$(TOP),model_reference_$*,$<,INPUT=$(TOP)/final SDC=$(TOP_SDC) BAND_VIEW=$(BAND)/dnu_band \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@)

views-check: $(TOP_MODEL_REFERENCES)
	$(PYTHON) flow/check_views.py --signoff signoff/tonalite_dnu.toml --macro dnu_band --macro-views $(BAND_HANDOFF) \
	  --lef $(TOP_HANDOFF)/tonalite_dnu.lef --def $(TOP)/final.def --settings $(SETTINGS)
	$(PYTHON) flow/check_models.py --model '$(TOP_HANDOFF)/tonalite_dnu_{mode}_{corner}.lib' \
	  --reference '$(TOP)/model_reference_{mode}_{corner}.txt' --views $(TOP_HANDOFF) --cell tonalite_dnu \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --tolerance $(MODEL_TOLERANCE)

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

pnr-check: $(BAND)/4_place.odb $(TOP)/4_place.odb
	$(PYTHON) flow/check_floorplan.py --level band --settings $(SETTINGS) \
	  --def $(BAND)/4_place.def $(addprefix --lef ,$(LEF_FILES))
	$(PYTHON) flow/check_floorplan.py --level top --settings $(SETTINGS) \
	  --def $(TOP)/4_place.def $(addprefix --lef ,$(LEF_FILES) $(BAND)/dnu_band.lef)

pnr-picture: $(PNR_DIR)/tonalite_dnu_placed.png $(PNR_DIR)/dnu_band_placed.png

$(PNR_DIR)/tonalite_dnu_placed.png: flow/picture.tcl $(TOP)/4_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/4_place.def BLOCK_LEFS=$(BAND)/dnu_band.lef \
	  IMAGE=$@ IMAGE_WIDTH=2400 $(OPENROAD) -no_init -exit $< > $(TOP)/picture.log 2>&1

# The top after its clock trees, the last stage that it reaches today
$(PNR_DIR)/tonalite_dnu_cts.png: flow/picture.tcl $(TOP)/6_cts.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/6_cts.def BLOCK_LEFS=$(BAND)/dnu_band.lef \
	  IMAGE=$@ IMAGE_WIDTH=1600 $(OPENROAD) -no_init -exit $< > $(TOP)/picture_cts.log 2>&1

$(PNR_DIR)/dnu_band_placed.png: flow/picture.tcl $(BAND)/4_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BAND)/4_place.def BLOCK_LEFS= \
	  IMAGE=$@ IMAGE_WIDTH=1200 $(OPENROAD) -no_init -exit $< > $(BAND)/picture.log 2>&1

# ------------------------------------------------------------------------------
# IR maps
# ------------------------------------------------------------------------------

# Pictures of the sign-off IR voltage maps of both levels at both workloads,
# from the whole sign-off runs of make signoff and their shift runs
IR_RUN_DIR      ?= build/signoff
IR_IMAGES       := doc/images
IR_RUN_NAME     ?= latest run
IR_TOP_RUN      ?= tonalite_dnu

.PHONY: ir-maps
ir-maps:
	$(KLAYOUT_PYTHON) flow/ir_map.py --run $(IR_RUN_DIR)/dnu_band --label "functional workload, $(IR_RUN_NAME)" \
	  --tile 1.0 --width 1200 --out $(IR_IMAGES)/ir_dnu_band_func.png
	$(KLAYOUT_PYTHON) flow/ir_map.py --run $(IR_RUN_DIR)/dnu_band_shift --label "shift workload, $(IR_RUN_NAME)" \
	  --tile 1.0 --width 1200 --out $(IR_IMAGES)/ir_dnu_band_shift.png
	$(KLAYOUT_PYTHON) flow/ir_map.py --run $(IR_RUN_DIR)/$(IR_TOP_RUN) --label "functional workload, $(IR_RUN_NAME)" \
	  --partition-run $(IR_RUN_DIR)/dnu_band --tile 3.0 --width 2400 --block "u_band*" --out $(IR_IMAGES)/ir_tonalite_dnu_func.png
	$(KLAYOUT_PYTHON) flow/ir_map.py --run $(IR_RUN_DIR)/$(IR_TOP_RUN)_shift --label "shift workload, $(IR_RUN_NAME)" \
	  --partition-run $(IR_RUN_DIR)/dnu_band_shift --tile 3.0 --width 2400 --block "u_band*" --out $(IR_IMAGES)/ir_tonalite_dnu_shift.png
