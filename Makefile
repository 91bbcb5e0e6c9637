# Tarweed-RF: synthesis and layout through placement. Tool commands come from tools/tools.mk.

include tools/tools.mk

DESIGN := tarweed_rf
BUILD := build
SYN := $(BUILD)/syn
PNR := $(BUILD)/pnr
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/func.sdc
SDC_FILES := constraints/tarweed_rf.sdc constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
FLOW_COMMON := flow/config.tcl flow/setup.tcl

.PHONY: all synth floorplan pdn scan_swap place scan_stitch repair check_floorplan image equivalence clean FORCE
all: $(PNR)/placed.def check_floorplan

# Content stamps. A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage runs again for new content, never for a new date.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(SYN)/inputs.stamp: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "design.json lists no RTL files"; exit 1; }
	$(stamp)

$(SYN)/synth.v: $(SYN)/inputs.stamp
	@printf '%s\n' $(RTL_FILES) > $(SYN)/sources.f
	$(call synthesize,$(DESIGN),$(SYN)/sources.f,$(SYNTH_SDC),$(SYN))
	@grep -E '^(cells|registers|area|worst slack)' $(SYN)/synth.log

synth: $(SYN)/synth.v

# Layout stages, each from the database of the one before
$(PNR)/floorplan.stamp: $(SYN)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/1_floorplan.odb: $(PNR)/floorplan.stamp
	$(call layout,flow/floorplan.tcl)

$(PNR)/pdn.stamp: $(PNR)/1_floorplan.odb flow/pdn.tcl flow/feed_points.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR)/2_pdn.odb: $(PNR)/pdn.stamp
	$(call layout,flow/pdn.tcl)

$(PNR)/scan_swap.stamp: $(PNR)/2_pdn.odb flow/scan_swap.tcl flow/scan_common.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR)/3_scan.odb: $(PNR)/scan_swap.stamp
	$(call layout,flow/scan_swap.tcl)

$(PNR)/place.stamp: $(PNR)/3_scan.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/4_global_place.odb: $(PNR)/place.stamp
	$(call layout,flow/place.tcl)

$(PNR)/scan_stitch.stamp: $(PNR)/4_global_place.odb flow/scan_stitch.tcl flow/scan_common.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR)/5_scan_stitch.odb: $(PNR)/scan_stitch.stamp
	$(call layout,flow/scan_stitch.tcl)

$(PNR)/repair.stamp: $(PNR)/5_scan_stitch.odb flow/repair.tcl flow/checks.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/6_placed.odb $(PNR)/placed.def &: $(PNR)/repair.stamp
	$(call layout,flow/repair.tcl)

floorplan: $(PNR)/1_floorplan.odb
pdn: $(PNR)/2_pdn.odb
scan_swap: $(PNR)/3_scan.odb
place: $(PNR)/4_global_place.odb
scan_stitch: $(PNR)/5_scan_stitch.odb
repair: $(PNR)/placed.def

# Floorplan and scan targets held against the placed design
check_floorplan: $(PNR)/placed.def
	python3 scripts/check_floorplan --def $(PNR)/placed.def --config flow/config.tcl --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# Picture of the placed design
image: $(PNR)/placed.def
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(PNR_THREADS) scripts/save_image.tcl > $(PNR)/logs/image.log 2>&1

# Placed netlist against the RTL, scan_en held low and the scan outputs left out
equivalence: $(PNR)/placed.def
	$(call equivalence_check,$(BUILD)/eq)

clean:
	rm -rf $(SYN) $(PNR) $(BUILD)/eq

FORCE:
