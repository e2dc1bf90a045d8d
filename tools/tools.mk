# ==============================================================================
# tools.mk : tool commands, synthesis and equivalence rules
# ==============================================================================

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

SYNTH           := gatesyn
PNR             := laypnr
SIM             := poppy
EQUIV           := eqcheck
LINT            := gatesyn lint
REFERENCE       := gatesyn ref

SYNTH_THREADS   ?= 4
EQUIV_THREADS   ?= 4
FLOW_THREADS    ?= 8

KIT_VERILOG     := $(FLOW_HOME)/platforms/asap7/verilog
KIT_LIB         := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MODELS      := $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(KIT_VERILOG)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                   $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   $(KIT_VERILOG)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   $(KIT_VERILOG)/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
SRAM_MODELS     := $(KIT_VERILOG)/fakeram_256x64.v $(KIT_VERILOG)/fakeram_256x128.v
SRAM_LIBS       := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram_256x128.lib

# Slow corner cell views that the equivalence check reads, every Vt
EQUIV_LIBS      := $(foreach vt,RVT LVT SLVT, \
                     $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# ------------------------------------------------------------------------------
# Netlists handed to the layout flow
# ------------------------------------------------------------------------------

BAND_NETLIST    := build/synth/dnu_band/dnu_band.v
TOP_NETLIST     := build/synth/tonalite_dnu/tonalite_dnu.v

# ------------------------------------------------------------------------------
# RTL check
# ------------------------------------------------------------------------------

LINT_LIBRARY    := $(foreach model,$(KIT_MODELS) $(SRAM_MODELS),-v $(model))

define lint_level
$(LINT) --top $(1) $(LINT_LIBRARY) $(2)
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_LIBRARY     := $(foreach model,$(KIT_MODELS) $(SRAM_MODELS),-v $(model))

# $(1) top, $(2) files, $(3) plusargs, $(4) log
define simulate
$(SIM) sim $(SIM_LIBRARY) --top $(1) $(2) $(3) > $(4) 2>&1
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1) top, $(2) files, $(3) constraints, $(4) black boxes, $(5) folder
define synthesize
mkdir -p $(5)
SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" \
SYNTH_OUT=$(5) SYNTH_THREADS=$(SYNTH_THREADS) \
$(SYNTH) tools/synth.tcl > $(5)/synth.log 2>&1 || (tail -20 $(5)/synth.log; exit 1)
python3 tools/cell_counts.py $(5)/cells.txt | tee $(5)/counts.txt
endef

$(BAND_NETLIST): $(BAND_RTL) constraints/dnu_band.sdc tools/synth.tcl tools/cell_counts.py
	$(call synthesize,dnu_band,$(BAND_RTL),constraints/dnu_band.sdc,,build/synth/dnu_band)

$(TOP_NETLIST): $(TOP_RTL) constraints/tonalite_dnu.sdc tools/synth.tcl tools/cell_counts.py
	$(call synthesize,tonalite_dnu,$(TOP_RTL),constraints/tonalite_dnu.sdc,dnu_band,build/synth/tonalite_dnu)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_WALL_S    ?= 1800
comma           := ,
quoted_list      = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.  The scan outputs leave
# both sides: the RTL ties them low, the layout drives them from the chains.
# $(1) top, $(2) files, $(3) netlist, $(4) stages, $(5) clocks, $(6) folder,
# $(7) black boxes
define equivalence
rm -rf $(6) && mkdir -p $(6)/in
$(REFERENCE) --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(SRAM_LIBS)) $(addprefix --blackbox ,$(7)) \
  --remove-port scan_out --findings $(6)/in/findings.txt -o $(6)/in/reference.v $(2) \
  > $(6)/reference.log 2>&1 || (tail -20 $(6)/reference.log; exit 1)
python3 tools/drop_ports.py $(3) scan_out $(6)/in/netlist.v
cp -r $(4) $(6)/in/stages
sed -e "s|@TOP@|$(1)|g" \
    -e "s|@LIBS@|$(call quoted_list,$(EQUIV_LIBS) $(SRAM_LIBS))|" \
    -e "s|@CLOCKS@|$(call quoted_list,$(5))|" \
    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    tools/equivalence.yaml > $(6)/job.yaml
cd "$$(readlink -f $(6))" && $(EQUIV) --config job.yaml > equivalence.log 2>&1; \
  status=$$?; grep -h "Verdict" equivalence.log; exit $$status
endef

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------

# A folder's run.sh is its runner; otherwise each file list NAME.f ends with
# its testbench, whose module is named as the file
define unit_tests
python3 tools/unit_tests.py --out $(1) -- $(SIM) sim $(SIM_LIBRARY)
endef
