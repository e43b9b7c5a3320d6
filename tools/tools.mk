# Tool commands and options

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_THREADS = 4
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_SDC_DIR = /opt/signoff
SYNTH_SLVT_LIMIT = 28

# Run the synthesis script: level, out folder, files, black boxes
define synth_run
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="$(4)" \
  SYNTH_SDC=constraints/$(1)/flow.sdc SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) SYNTH_SLVT_LIMIT=$(SYNTH_SLVT_LIMIT) TMPDIR=/tmp \
  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E '^Note: \[(FLOW-040|SEQ-011)\]' $(2)/synth.log
endef

# Equivalence
EQ_TOOL = eqcheck
EQ_SCRIPTS = tools/eqcheck_job.py
EQ_THREADS = 4
EQ_WALL_S = 1800
EQ_LIBS = $(foreach threshold,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(threshold)_SS_nldm_2*.lib*))) \
  $(SYNTH_LIB_DIR)/fakeregfile_64x64.lib

# Prove a netlist against the RTL: level, eq folder, netlist, stages, files, black boxes
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder on copies one level below.
define eq_run
rm -rf $(2) && mkdir -p $(2)/in
TMPDIR=/tmp $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach module,$(6),--blackbox $(module)) \
  --remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(5) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
python3 tools/eqcheck_job.py --folder $(2) --top $(1) --netlist $(3) --stages $(4) --remove-port scan_out \
  --constant scan_en=0 $(foreach lib,$(EQ_LIBS),--lib $(lib)) --threads $(EQ_THREADS) --wall $(EQ_WALL_S)
cd $$(realpath $(2)) && { $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E 'Verdict' run.log || tail -5 run.log; exit $$status; }
endef
