# Tool commands of the build. The Makefile names steps; this file names the tools that run them.

comma := ,
space := $(subst ,, )

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# Synthesis: tools/synth.tcl, configured by the environment
SYNTHESIS = gatesyn
synthesize = SYNTH_TOP=$(1) SYNTH_SOURCES=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTHESIS) --run-record $(4)/run_record.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	|| { tail -30 $(4)/synth.log; exit 1; }

# Layout stages: one session a script, log checked for unmatched constraints. layout_at runs a
# script in another layout folder with another netlist (the ECO revision).
LAYOUT = laypnr -exit -no_splash -threads $(PNR_THREADS)
export LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_at = mkdir -p $(2)/logs && PNR_DIR=$(2) PNR_THREADS=$(PNR_THREADS) SYNTH_NETLIST=$(3) \
	$(LAYOUT) $(1) > $(2)/logs/$(basename $(notdir $(1))).log 2>&1; \
	status=$$?; tools/check_log $(2)/logs/$(basename $(notdir $(1))).log $$status
layout = $(call layout_at,$(1),$(PNR),$(SYN)/synth.v)

# Timing of the hand-off views, in the layout tool that writes their models
HANDOFF_TIMER = laypnr -exit -no_splash -threads 1

# Equivalence of the placed netlist with the RTL. The checker refuses inputs behind a link and in its
# working folder, so it runs in the real folder with its inputs one level down.
EQ_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
EQUIVALENCE = eqcheck
equivalence_check = rm -rf $(1) && mkdir -p $(1)/in && \
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 && \
	cp $(PNR)/placed_for_equivalence.v $(1)/in/placed.v && cp -r $(SYN)/stages $(1)/in/stages && \
	sed 's|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),"$(lib)"))|' tools/equivalence.yaml.in > $(1)/job.yaml && \
	folder=$$(realpath $(1)) && cd $$folder && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 $$folder/run.log; test $$status -eq 0
