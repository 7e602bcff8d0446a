SYNTH := gatesyn
PNR := laypnr
# Settings and repairs that only this place-and-route tool has, sourced by the
# layout scripts.
export TOOL_HOOKS := $(CURDIR)/tools/hooks
SIM := poppy
EQUIV := eqcheck

# KIT VIEWS FOR SYNTHESIS
# Slow corner only, LVT and RVT; the macro's Liberty comes last because the
# first file sets the time unit.
SYNTH_VTS := LVT RVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(KIT_LIB_DIR)/fakeram_256x128.lib
SYNTH_LEFS := $(KIT_TECH_LEF) \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(KIT_LEF_DIR)/fakeram_256x128.lef

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk

# SYNTHESIS
# $(call run_synth,TOP,OUTDIR,SDC,FILES,EXTRA OPTIONS)
define run_synth
mkdir -p $(2)
$(SYNTH) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) -sdc_dir /opt/signoff \
    -threads $(THREADS) -libs "$(SYNTH_LIBS)" -lefs "$(SYNTH_LEFS)" \
    -files "$(4)" $(5) >$(2)/synth.log 2>&1 \
    || { tail -40 $(2)/synth.log; exit 1; }
grep -E '^(cells|registers|area|worst slack)|FLOW-040' $(2)/synth.log
endef

# REFERENCE AND EQUIVALENCE
# The checker refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below. Scan outputs are
# taken off both sides and scan_en is held low, as the job says.
EQUIV_INPUTS := tools/eqcheck/job.yaml.in tools/eqcheck/drop_outputs.py tools/tools.mk
comma := ,
space := $(subst ,, )
# The layout's repairs may use SLVT cells, so the checker reads those too.
EQUIV_LIB_FILES = $(SYNTH_LIBS) \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIB_FILES),'$(lib)')))

# $(call run_equiv,TOP,OUTDIR,FILES,NETLIST,HINTS,CLOCKS)
define run_equiv
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
    -o $(2)/in/ref.v $(3) >$(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 tools/eqcheck/drop_outputs.py $(4) $(2)/in/net.v $(1) scan_out
cp -r $(5) $(2)/in/hints
sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@CLOCKS@|$(6)|" \
    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/job.yaml.in >$(2)/job.yaml
cd $$(realpath $(2)) && $(EQUIV) --config job.yaml >run.log 2>&1 || { tail -5 run.log; exit 1; }
tail -1 $(2)/run.log
endef

# SIMULATION
# $(call run_sim_vcd,OUTDIR,TOP,PLUSARGS,VCD)
define run_sim_vcd
$(SIM) sim $(RTL_FILES) $(BENCH_FILES) --top $(2) $(3) --seed 1 --threads 1 \
    -vcd $(4) >$(1)/sim.log 2>&1 || { tail -20 $(1)/sim.log; exit 1; }
endef

# LONG RUNS
# A testbench run too long for sign-off's bench is built in the simulator's
# compiled two-state mode and run once. The log's last line is the verdict.
# $(call run_bench_long,OUTDIR,TOP,FILES,PLUSARGS)
define run_bench_long
rm -rf $(1)
mkdir -p $(1)
$(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
    --top-module $(2) --Mdir $(1)/obj -o bench $(3) >$(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
$(1)/obj/bench +verilator+seed+1 $(4) >$(1)/run.log 2>&1 || true
endef
