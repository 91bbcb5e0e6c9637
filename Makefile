# Tarweed-RF: synthesis and layout through placement. Tool commands come from tools/tools.mk.

include tools/tools.mk

DESIGN := tarweed_rf
BUILD := build
SYN := $(BUILD)/syn
PNR := $(BUILD)/pnr
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/func.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SDC_FILES := constraints/tarweed_rf.sdc constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
FLOW_COMMON := flow/config.tcl flow/setup.tcl tools/layout_hooks.tcl

# The packed-write scratch route also keeps the clock rule's spacing from the macro clock tree, which
# the base draws without a rule (flow/cts.tcl builds it by hand). A new wire on the track beside its
# trunk cost the 1 GHz revision 1.5 ps of hold at the macros of column 3 in release 1.6.
ECO_CLOCK_SPACING := --clock-rule CTS_NDR_0 --clock-net 'macro_clock*'

# Speed grade and outline. GRADE=fast builds the 1 GHz grade of the base revision from the same RTL, in
# build/fast, with the grade's mode constraints and its settings in flow/grade_fast.tcl. GRADE=compact
# builds the compact derivative, the 850 MHz netlist in the smaller outline of flow/grade_compact.tcl,
# in build/compact.
GRADE ?= base
FAST := $(BUILD)/fast
FAST_ECO_DESIGN := $(FAST)/eco/design.json
ifeq ($(GRADE),fast)
GRADE_BUILD := $(BUILD)/fast
SYN := $(GRADE_BUILD)/syn
PNR := $(GRADE_BUILD)/pnr
SYNTH_SDC := constraints/fast/func.sdc
SDC_FILES += constraints/fast/func.sdc constraints/fast/shift.sdc constraints/fast/flow.sdc
FLOW_COMMON += flow/grade_fast.tcl
export FLOW_GRADE := fast
LEVEL := $(DESIGN)_fast
else ifeq ($(GRADE),compact)
GRADE_BUILD := $(BUILD)/compact
PNR := $(GRADE_BUILD)/pnr
FLOW_COMMON += flow/grade_compact.tcl
export FLOW_GRADE := compact
LEVEL := $(DESIGN)_compact
else ifeq ($(GRADE),base)
GRADE_BUILD := $(BUILD)
LEVEL := $(DESIGN)
else
$(error GRADE is base, fast or compact)
endif

.PHONY: all hold_report image_final congestion_map synth floorplan pdn scan_swap place spares scan_stitch repair cts global_route route final gds figures signoff check_floorplan check_final image equivalence clean FORCE
all: $(PNR)/placed.def check_floorplan

# Content stamps. A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage runs again for new content, never for a new date. The scratch file is named by
# the shell's process, since parallel chains check the shared synthesis stamps at once.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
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

# Synchroniser stages by their wrapper instances, for the scan stages
$(SYN)/synchronisers.tcl: $(RTL_FILES) design.json scripts/synchronisers.py
	@mkdir -p $(SYN)
	python3 scripts/synchronisers.py design.json > $@.new && mv $@.new $@

# Layout stages, each from the database of the one before
$(PNR)/floorplan.stamp: $(SYN)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/1_floorplan.odb: $(PNR)/floorplan.stamp
	$(call layout,flow/floorplan.tcl)

$(PNR)/pdn.stamp: $(PNR)/1_floorplan.odb flow/pdn.tcl flow/pdn_grid.tcl flow/feed_points.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR)/2_pdn.odb: $(PNR)/pdn.stamp
	$(call layout,flow/pdn.tcl)

$(PNR)/scan_swap.stamp: $(PNR)/2_pdn.odb flow/scan_swap.tcl flow/scan_common.tcl $(SYN)/synchronisers.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR)/3_scan.odb: $(PNR)/scan_swap.stamp
	$(call layout,flow/scan_swap.tcl)

$(PNR)/place.stamp: $(PNR)/3_scan.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/4_global_place.odb: $(PNR)/place.stamp
	$(call layout,flow/place.tcl)

$(PNR)/spares.stamp: $(PNR)/4_global_place.odb flow/spares.tcl flow/scan_common.tcl $(SYN)/synchronisers.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR)/4_spares.odb: $(PNR)/spares.stamp
	$(call layout,flow/spares.tcl)

$(PNR)/scan_stitch.stamp: $(PNR)/4_spares.odb flow/scan_stitch.tcl flow/scan_common.tcl $(SYN)/synchronisers.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR)/5_scan_stitch.odb: $(PNR)/scan_stitch.stamp
	$(call layout,flow/scan_stitch.tcl)

$(PNR)/repair.stamp: $(PNR)/5_scan_stitch.odb flow/repair.tcl flow/checks.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/6_placed.odb $(PNR)/placed.def &: $(PNR)/repair.stamp
	$(call layout,flow/repair.tcl)

$(PNR)/cts.stamp: $(PNR)/6_placed.odb flow/cts.tcl flow/checks.tcl scripts/clock_tree_report.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/7_cts.odb: $(PNR)/cts.stamp
	$(call layout,flow/cts.tcl)

$(PNR)/global_route.stamp: $(PNR)/7_cts.odb flow/global_route.tcl flow/checks.tcl scripts/clock_tree_report.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/8_global_route.odb: $(PNR)/global_route.stamp
	$(call layout,flow/global_route.tcl)

$(PNR)/route.stamp: $(PNR)/8_global_route.odb flow/route.tcl flow/checks.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/9_route.odb: $(PNR)/route.stamp
	$(call layout,flow/route.tcl)

$(PNR)/final.stamp: $(PNR)/9_route.odb flow/final.tcl flow/checks.tcl scripts/clock_tree_report.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(PNR)/10_final.odb $(PNR)/final.def $(PNR)/final.v &: $(PNR)/final.stamp
	$(call layout,flow/final.tcl)

# GDS: the final DEF streamed with the platform's layer map, the cells' layouts merged, the macros
# left as black boxes
MERGE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
MERGE_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
merge_gds = $(KLAYOUT_PYTHON) flow/merge_gds.py --def $(1)/final.def --top $(DESIGN) --platform $(PLATFORM_DIR) \
	$(addprefix --lef ,$(MERGE_LEFS)) $(addprefix --gds ,$(MERGE_GDS)) --black-box fakeregfile_128x64 \
	--out $(1)/final.gds > $(1)/logs/merge_gds.log 2>&1 || { tail -20 $(1)/logs/merge_gds.log; exit 1; }; \
	tail -1 $(1)/logs/merge_gds.log
$(PNR)/gds.stamp: $(PNR)/final.def flow/merge_gds.py FORCE
	$(stamp)
$(PNR)/final.gds: $(PNR)/gds.stamp
	@$(call merge_gds,$(PNR))

floorplan: $(PNR)/1_floorplan.odb
pdn: $(PNR)/2_pdn.odb
scan_swap: $(PNR)/3_scan.odb
place: $(PNR)/4_global_place.odb
spares: $(PNR)/4_spares.odb
scan_stitch: $(PNR)/5_scan_stitch.odb
repair: $(PNR)/placed.def
cts: $(PNR)/7_cts.odb
global_route: $(PNR)/8_global_route.odb
route: $(PNR)/9_route.odb
final: $(PNR)/final.def
gds: $(PNR)/final.gds

# Floorplan and scan targets held against the placed design
# each level is held to its own outline and utilisation, from the common settings and its grade's
GRADE_CONFIG = --config flow/config.tcl $(if $(filter-out base,$(GRADE)),--config flow/grade_$(GRADE).tcl)
check_floorplan: $(PNR)/placed.def
	python3 scripts/check_floorplan --def $(PNR)/placed.def $(GRADE_CONFIG) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# Floorplan and scan targets held against the final layout too
check_final: $(PNR)/final.def
	python3 scripts/check_floorplan --def $(PNR)/final.def $(GRADE_CONFIG) --lef-dir $(PLATFORM_DIR)/lef

# Utilization, aspect ratio, threshold mix, skew and insertion delay of the final layout
# (another layout's with FIGURES_PNR, read as it stands)
FIGURES_PNR ?= $(PNR)
figures: $(if $(filter $(PNR),$(FIGURES_PNR)),$(PNR)/final.def)
	PNR_DIR=$(FIGURES_PNR) openroad -exit -no_splash -threads $(PNR_THREADS) scripts/final_figures.tcl > $(FIGURES_PNR)/logs/figures.log 2>&1 \
		|| { tail -20 $(FIGURES_PNR)/logs/figures.log; exit 1; }
	@sed -n '/^figure/,$$p' $(FIGURES_PNR)/logs/figures.log

# Pictures of the placed and the final design
image: $(PNR)/placed.def
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR) openroad -exit -no_splash -threads $(PNR_THREADS) scripts/save_image.tcl > $(PNR)/logs/image.log 2>&1
image_final: $(PNR)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=final PNR_DIR=$(PNR) openroad -exit -no_splash -threads $(PNR_THREADS) scripts/save_image.tcl \
		> $(PNR)/logs/image_final.log 2>&1

# Congestion map of the global route, drawn from the heat map's bins
congestion_map: $(PNR)/8_global_route.odb
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR) openroad -gui -exit -no_splash -threads $(PNR_THREADS) scripts/congestion_map.tcl \
		> $(PNR)/logs/congestion_map.log 2>&1 || { tail -20 $(PNR)/logs/congestion_map.log; exit 1; }
	python3 scripts/congestion_png.py $(PNR)/reports/congestion_map.csv $(PNR)/congestion.png --scale 3

# Packed-write ECO
# Each grade's base stays as it is. The ECO's sources are copies with the patches in eco/ applied, and
# its netlist for sign-off is their synthesis with the grade's constraints. Its layout is a metal-only
# change of the grade's final base database: flow/eco.tcl rewires spares, the changed nets are routed
# with every other net held as special wiring (flow/eco_route.tcl) and spliced back into the DEF, and
# flow/eco_final.tcl reads the result back and times it.
ECO_SRC := $(BUILD)/eco/src
ECO := $(GRADE_BUILD)/eco
# the compact derivative shares the 850 MHz packed-write netlist
ECO_SYN := $(if $(filter compact,$(GRADE)),$(BUILD)/eco/syn,$(ECO)/syn)
ECO_PNR := $(ECO)/pnr
ECO_PATCHES := eco/packed_write_rtl.patch eco/packed_write_bench.patch
BENCH_FILES := model/tarweed_rf_model.sv tb/tarweed_rf_tb.sv sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_L.v
export BASE_PNR_DIR := $(PNR)

$(ECO_SRC)/sources.stamp: $(RTL_FILES) $(BENCH_FILES) design.json scripts/eco_design.py $(ECO_PATCHES) FORCE
	$(stamp)
$(ECO_SRC)/design.json: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/sim
	cp -r rtl model tb sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $@

# The 1 GHz grade's ECO description: the patched sources with clk at 1.000 ns
$(FAST_ECO_DESIGN): $(ECO_SRC)/design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py $(ECO_SRC)/design.json --period-ns 1.0 --constraints constraints/fast > $@.new
	@mv $@.new $@

$(ECO_SYN)/synth.v: $(ECO_SRC)/design.json tools/synth.tcl $(SDC_FILES)
	@mkdir -p $(ECO_SYN)
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' > $(ECO_SYN)/sources.f
	$(call synthesize,$(DESIGN),$(ECO_SYN)/sources.f,$(SYNTH_SDC),$(ECO_SYN))
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_SYN)/synth.log

$(ECO_SYN)/synchronisers.tcl: $(ECO_SRC)/design.json scripts/synchronisers.py
	@mkdir -p $(ECO_SYN)
	python3 scripts/synchronisers.py $(ECO_SRC)/design.json > $@.new && mv $@.new $@

$(ECO_PNR)/eco.stamp: $(PNR)/10_final.odb flow/eco.tcl flow/scan_common.tcl $(ECO_SYN)/synchronisers.tcl flow/checks.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(ECO_PNR)/eco_patched.def $(ECO_PNR)/eco_nets.txt &: $(ECO_PNR)/eco.stamp
	rm -f $(ECO_PNR)/eco_avoid.txt
	$(call layout_at,flow/eco.tcl,$(ECO_PNR),$(ECO_SYN)/synth.v)

$(ECO_PNR)/route.stamp: $(ECO_PNR)/eco_patched.def $(ECO_PNR)/eco_nets.txt scripts/splice_routes.py flow/eco_route.tcl \
		scripts/check_clock_spacing.py $(FLOW_COMMON) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "clock spacing: $(ECO_CLOCK_SPACING)"; } > $@.$$$$ \
		&& if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# Where the scratch route leaves violations at a spare's pins, the ECO is made again with that spare
# passed over, at most twice.
$(ECO_PNR)/final.def: $(ECO_PNR)/route.stamp
	@for attempt in 1 2 3; do \
		rm -f $(ECO_PNR)/eco_route_avoid.txt; \
		python3 scripts/splice_routes.py hold --lef $(TECH_LEF) --nets $(ECO_PNR)/eco_nets.txt \
			--def $(ECO_PNR)/eco_patched.def -o $(ECO_PNR)/eco_held.def $(ECO_CLOCK_SPACING) || exit 1; \
		if $(call layout_at,flow/eco_route.tcl,$(ECO_PNR),$(ECO_SYN)/synth.v); then break; fi; \
		test $$attempt -lt 3 && test -s $(ECO_PNR)/eco_route_avoid.txt || exit 1; \
		echo "attempt $$attempt: passing over $$(cat $(ECO_PNR)/eco_route_avoid.txt | tr '\n' ' ')"; \
		cat $(ECO_PNR)/eco_route_avoid.txt >> $(ECO_PNR)/eco_avoid.txt; \
		$(call layout_at,flow/eco.tcl,$(ECO_PNR),$(ECO_SYN)/synth.v) || exit 1; \
	done
	python3 scripts/splice_routes.py splice --lef $(TECH_LEF) --nets $(ECO_PNR)/eco_nets.txt \
		--patched $(ECO_PNR)/eco_patched.def --routed $(ECO_PNR)/eco_routed.def -o $@.new
	python3 scripts/check_clock_spacing.py --def $@.new --lef $(TECH_LEF) --nets $(ECO_PNR)/eco_nets.txt $(ECO_CLOCK_SPACING) \
		> $(ECO_PNR)/reports/clock_spacing.txt || { cat $(ECO_PNR)/reports/clock_spacing.txt; exit 1; }
	@tail -1 $(ECO_PNR)/reports/clock_spacing.txt
	mv $@.new $@

$(ECO_PNR)/final.stamp: $(ECO_PNR)/final.def flow/eco_final.tcl flow/checks.tcl scripts/clock_tree_report.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(stamp)
$(ECO_PNR)/10_final.odb $(ECO_PNR)/final.v &: $(ECO_PNR)/final.stamp
	$(call layout_at,flow/eco_final.tcl,$(ECO_PNR),$(ECO_SYN)/synth.v)

$(ECO_PNR)/gds.stamp: $(ECO_PNR)/final.def flow/merge_gds.py FORCE
	$(stamp)
$(ECO_PNR)/final.gds: $(ECO_PNR)/gds.stamp
	@$(call merge_gds,$(ECO_PNR))

.PHONY: eco eco_sources eco_synth eco_route
eco_sources: $(ECO_SRC)/design.json
eco_synth: $(ECO_SYN)/synth.v
eco_route: $(ECO_PNR)/final.def
eco: $(ECO_PNR)/final.gds $(ECO_PNR)/10_final.odb $(ECO_SYN)/synth.v $(if $(filter fast,$(GRADE)),$(FAST_ECO_DESIGN))

# 1 GHz grade of the base revision: its design description (clk at 1.000 ns, the grade's constraints)
# and its layout, built by this Makefile with GRADE=fast
$(FAST)/design.json: design.json scripts/grade_design.py
	@mkdir -p $(FAST)
	python3 scripts/grade_design.py design.json --period-ns 1.0 --constraints constraints/fast > $@.new
	@mv $@.new $@

.PHONY: fast_design fast_placed fast
fast_design: $(FAST)/design.json
fast_placed: $(FAST)/design.json
	$(MAKE) GRADE=fast all
fast: $(FAST)/design.json
	$(MAKE) GRADE=fast gds check_final figures

# Compact derivative of the 850 MHz base revision: the same netlist in its own outline, in build/compact
COMPACT := $(BUILD)/compact
.PHONY: compact_placed compact
compact_placed:
	$(MAKE) GRADE=compact all
compact:
	$(MAKE) GRADE=compact gds check_final figures

# Static drop of the grade's grid on the 850 MHz routed layout, with the instance powers of the base
# revision's sign-off scaled to the grade's clock, at the worst bump offset of each rail. It reads the
# layout and the power report as they stand and writes only into its own folder.
GRID_LAYOUT_DB ?= $(BUILD)/pnr/10_final.odb
GRID_POWER ?= $(BUILD)/signoff/$(DESIGN)/power/instances.tsv
.PHONY: grid_on_layout
grid_on_layout:
	@test -s $(GRID_LAYOUT_DB) && test -s $(GRID_POWER) || { echo "give GRID_LAYOUT_DB and GRID_POWER"; exit 1; }
	@mkdir -p $(GRADE_BUILD)/grid
	LAYOUT_DB=$(GRID_LAYOUT_DB) POWER_REPORT=$(GRID_POWER) GRID_DIR=$(GRADE_BUILD)/grid \
		$(LAYOUT) scripts/grid_on_layout.tcl > $(GRADE_BUILD)/grid/grid_on_layout.log 2>&1 \
		|| { tail -20 $(GRADE_BUILD)/grid/grid_on_layout.log; exit 1; }
	@cat $(GRADE_BUILD)/grid/grid_on_layout.txt

# Worst setup path of each interface group at SS on a stage's database, with its wires estimated
GROUP_STAGE ?= 6_placed
GROUP_WIRES ?= $(if $(filter 6_placed 4_global_place 5_scan_stitch 7_cts,$(GROUP_STAGE)),placement,global_routing)
.PHONY: group_paths
group_paths:
	@test -s $(PNR)/$(GROUP_STAGE).odb || { echo "no $(PNR)/$(GROUP_STAGE).odb"; exit 1; }
	@rm -f $(PNR)/reports/group_paths.txt
	for mode in func shift; do \
		export GROUP_DB=$(PNR)/$(GROUP_STAGE).odb GROUP_WIRES=$(GROUP_WIRES) GROUP_LABEL=$(GROUP_STAGE) GROUP_MODE=$$mode; \
		$(call layout_at,scripts/group_paths.tcl,$(PNR),$(SYN)/synth.v) || exit 1; \
	done
	@grep '^group' $(PNR)/reports/group_paths.txt

# Hold buffers of a final layout by where they sit (shift, functional, port paths) and the clock leaves
# and gates of their launch and capture registers; it reads the layout and never rebuilds it
.PHONY: hold_report
hold_report:
	PNR_DIR=$(HOLD_PNR) openroad -exit -no_splash -threads 2 scripts/hold_buffers.tcl > $(HOLD_PNR)/logs/hold_buffers.log 2>&1 \
		|| { tail -20 $(HOLD_PNR)/logs/hold_buffers.log; exit 1; }
	@sed -n '/^hold buffers/,$$p' $(HOLD_PNR)/logs/hold_buffers.log
HOLD_PNR ?= $(PNR)

# Worst shift-mode paths of a final layout in the sign-off timer with sign-off's extracted parasitics:
# setup at SS, hold at SS and FF, and hold on the shift links between gated scan flops. It reads the
# layout and sign-off's parasitics as they stand and checks nothing.
LINKS_PNR ?= $(PNR)
LINKS_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
.PHONY: shift_links
shift_links:
	@for corner in slow fast; do \
		spef=$(LINKS_SIGNOFF)/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
		test -s $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
		LINKS_DEF=$(LINKS_PNR)/final.def LINKS_SPEF=$$spef LINKS_CORNER=$$corner \
			openroad -exit -no_splash -threads 2 scripts/shift_links.tcl > $(LINKS_PNR)/logs/shift_links_$$corner.log 2>&1 \
			|| { tail -20 $(LINKS_PNR)/logs/shift_links_$$corner.log; exit 1; }; \
		grep -E '^(scan flops|worst)' $(LINKS_PNR)/logs/shift_links_$$corner.log; \
	done

# The packed-write change's paths on a final layout in the sign-off timer with sign-off's extracted
# parasitics: the write stage's input paths, wb_half into the reserved flops and the mask registers,
# setup and hold at SS and FF. It reads the layout and the parasitics as they stand and checks nothing.
PATHS_PNR ?= $(PNR)
PATHS_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
PATHS_LABEL ?= $(notdir $(PATHS_SIGNOFF))
.PHONY: change_paths
change_paths:
	@for corner in slow fast; do \
		spef=$(PATHS_SIGNOFF)/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
		test -s $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
		PATHS_DEF=$(PATHS_PNR)/final.def PATHS_SPEF=$$spef PATHS_CORNER=$$corner PATHS_LABEL=$(PATHS_LABEL) \
			openroad -exit -no_splash -threads 2 scripts/change_paths.tcl > $(PATHS_PNR)/logs/change_paths_$$corner.log 2>&1 \
			|| { tail -20 $(PATHS_PNR)/logs/change_paths_$$corner.log; exit 1; }; \
		grep '^paths' $(PATHS_PNR)/logs/change_paths_$$corner.log; \
	done

# Layers that differ between each grade's base and packed-write GDS, top-cell shapes and cell
# placements layer by layer
.PHONY: layer_diff
layer_diff:
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py $(PNR)/final.gds $(BUILD)/eco/pnr/final.gds \
		--layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD)/eco/layer_diff.txt
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py $(FAST)/pnr/final.gds $(FAST)/eco/pnr/final.gds \
		--layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt > $(FAST)/eco/layer_diff.txt
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py $(COMPACT)/pnr/final.gds $(COMPACT)/eco/pnr/final.gds \
		--layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt > $(COMPACT)/eco/layer_diff.txt
	@grep -h 'differ' $(BUILD)/eco/layer_diff.txt $(FAST)/eco/layer_diff.txt $(COMPACT)/eco/layer_diff.txt

# Markers of the kit's DRC deck by rule on the upper layers of the six final GDS, over the whole die
# (sign-off's own DRC runs on windows and does not judge the rules that stock blocks break too)
# The M8 and M9 grids are built to the deck's rules, so the target fails on any M8 or M9 marker.
MARKER_RULES ?= ^(M7|V7|M8|V8|M9)\.
MARKER_FORBID ?= ^(M8|M9)\.
MARKER_GDS ?= $(foreach pnr,$(ALL_PNR),$(pnr)/final.gds)
.PHONY: markers
markers:
	@failed=0; pids=; \
	for gds in $(MARKER_GDS); do \
		$(KLAYOUT_PYTHON) scripts/count_markers.py $$gds '$(MARKER_RULES)' --forbid '$(MARKER_FORBID)' --threads 2 \
			--work $$(realpath -m $$(dirname $$gds))/markers > $$(dirname $$gds)/reports/markers.txt 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for gds in $(MARKER_GDS); do grep -v '^ ' $$(dirname $$gds)/reports/markers.txt | awk 'NR == 1 || $$3 != 0'; done; \
	test $$failed -eq 0

# Sign-off of the six levels from the sources (the base and packed-write revisions of the two grades
# and of the compact derivative), then the project's own checks on every final netlist and layout and
# each ECO's supply wiring against its base's. The sign-off runs go in two waves of three, the bases
# and then the packed-write revisions, each run with SIGNOFF_JOBS jobs. Run 45 lost a routing check to
# the kernel with four runs at 4 jobs and a hand-off build beside them on 47 GB; one run at 4 jobs
# takes up to about 10 GB. Every step runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
FAST_PNR := $(FAST)/pnr
BASE_ECO_PNR := $(BUILD)/eco/pnr
FAST_ECO_PNR := $(FAST)/eco/pnr
COMPACT_PNR := $(COMPACT)/pnr
COMPACT_ECO_PNR := $(COMPACT)/eco/pnr
BASE_LEVELS := $(DESIGN) $(DESIGN)_fast $(DESIGN)_compact
ECO_LEVELS := $(DESIGN)_eco $(DESIGN)_fast_eco $(DESIGN)_compact_eco
LEVELS := $(BASE_LEVELS) $(ECO_LEVELS)
ALL_PNR := $(PNR) $(BASE_ECO_PNR) $(FAST_PNR) $(FAST_ECO_PNR) $(COMPACT_PNR) $(COMPACT_ECO_PNR)
# each final layout with its grade, for the checks that read the grade's settings
GRADED_PNR := base:$(PNR) base:$(BASE_ECO_PNR) fast:$(FAST_PNR) fast:$(FAST_ECO_PNR) \
	compact:$(COMPACT_PNR) compact:$(COMPACT_ECO_PNR)
# the packed-write revision's two flops, which must be clocked behind the write stage's clock gate
WB_HALF_CLOCKED := --require-clocked spare_wb_half_0 spare_wb_half_1 --same-gate-as 'u_write.write_mask[0]'
.PHONY: fast_eco compact_eco layouts own_checks
fast_eco: $(FAST_ECO_DESIGN)
	$(MAKE) GRADE=fast eco
compact_eco:
	$(MAKE) GRADE=compact eco
# The three layout chains (850 MHz, 1 GHz, compact, each base then its packed-write revision) run side
# by side at LAYOUT_THREADS threads each, after the syntheses that two chains share.
LAYOUT_THREADS ?= 5
layouts:
	$(MAKE) --no-print-directory synth eco_sources eco_synth $(SYN)/synchronisers.tcl $(ECO_SYN)/synchronisers.tcl
	@failed=0; pids=; \
	for chain in "$(PNR)/final.gds eco" "fast fast_eco" "compact compact_eco"; do \
		$(MAKE) --no-print-directory $$chain PNR_THREADS=$(LAYOUT_THREADS) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0
signoff: layouts
	@failed=0; \
	for wave in "$(BASE_LEVELS)" "$(ECO_LEVELS)"; do \
		pids=; \
		for level in $$wave; do \
			signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_$$level.log 2>&1 & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || failed=1; done; \
	done; \
	for level in $(LEVELS); do cat $(BUILD)/signoff_$$level.log; done; \
	$(MAKE) own_checks || failed=1; \
	test $$failed -eq 0

own_checks:
	@failed=0; \
	for graded in $(GRADED_PNR); do \
		grade=$${graded%%:*}; pnr=$${graded#*:}; \
		echo "== $$pnr"; \
		python3 scripts/check_floorplan --def $$pnr/final.def --config flow/config.tcl \
			$$(test $$grade = base || echo --config flow/grade_$$grade.tcl) --lef-dir $(PLATFORM_DIR)/lef || failed=1; \
		$(MAKE) --no-print-directory figures FIGURES_PNR=$$pnr || failed=1; \
		tests/run_netsim scan $$pnr/final.v $$pnr/reports/scan_stitch.txt || failed=1; \
		tests/run_netsim xcheck $$pnr/final.v || failed=1; \
	done; \
	python3 scripts/check_supply_wiring $(PNR)/final.def $(BASE_ECO_PNR)/final.def || failed=1; \
	python3 scripts/check_supply_wiring $(FAST_PNR)/final.def $(FAST_ECO_PNR)/final.def || failed=1; \
	python3 scripts/check_supply_wiring $(COMPACT_PNR)/final.def $(COMPACT_ECO_PNR)/final.def || failed=1; \
	python3 scripts/check_feed_points $(PNR)/feed_points.toml signoff/$(DESIGN)_grid.toml || failed=1; \
	python3 scripts/check_feed_points $(FAST_PNR)/feed_points.toml signoff/$(DESIGN)_1ghz.toml || failed=1; \
	python3 scripts/check_feed_points $(COMPACT_PNR)/feed_points.toml signoff/$(DESIGN)_compact_grid.toml || failed=1; \
	for pnr in $(BASE_ECO_PNR) $(FAST_ECO_PNR) $(COMPACT_ECO_PNR); do \
		spacing=$$(python3 scripts/check_clock_spacing.py --def $$pnr/final.def --lef $(TECH_LEF) --nets $$pnr/eco_nets.txt \
			$(ECO_CLOCK_SPACING)) || failed=1; echo "$$pnr: $$(echo "$$spacing" | tail -1)"; \
	done; \
	python3 scripts/check_clocking --def $(PNR)/final.def --label base --tree-built --jobs $(SIGNOFF_JOBS) \
		--run $(BUILD)/clocking/base || failed=1; \
	python3 scripts/check_clocking --def $(BASE_ECO_PNR)/final.def --label packed-write --tree-built --jobs $(SIGNOFF_JOBS) \
		$(WB_HALF_CLOCKED) --run $(BUILD)/clocking/packed_write || failed=1; \
	python3 scripts/check_clocking --def $(FAST_PNR)/final.def --label 1GHz --tree-built --jobs $(SIGNOFF_JOBS) \
		--constraints constraints/fast --run $(BUILD)/clocking/fast || failed=1; \
	python3 scripts/check_clocking --def $(FAST_ECO_PNR)/final.def --label "1GHz packed-write" --tree-built \
		--jobs $(SIGNOFF_JOBS) --constraints constraints/fast $(WB_HALF_CLOCKED) --run $(BUILD)/clocking/fast_packed_write \
		|| failed=1; \
	python3 scripts/check_clocking --def $(COMPACT_PNR)/final.def --label compact --tree-built --jobs $(SIGNOFF_JOBS) \
		--run $(BUILD)/clocking/compact || failed=1; \
	python3 scripts/check_clocking --def $(COMPACT_ECO_PNR)/final.def --label "compact packed-write" --tree-built \
		--jobs $(SIGNOFF_JOBS) $(WB_HALF_CLOCKED) --run $(BUILD)/clocking/compact_packed_write || failed=1; \
	for pnr in $(PNR) $(FAST_PNR) $(COMPACT_PNR); do \
		python3 scripts/spare_report.py --def $$pnr/final.def --clusters $$pnr/reports/spares.csv \
			--lef-dir $(PLATFORM_DIR)/lef > $$pnr/reports/spare_report.txt || failed=1; \
	done; \
	for level in eco fast/eco compact/eco; do \
		python3 scripts/spare_report.py --def $(BUILD)/$$level/pnr/final.def --clusters $(BUILD)/$$(dirname $$level)/pnr/reports/spares.csv \
			--lef-dir $(PLATFORM_DIR)/lef > $(BUILD)/$$level/pnr/reports/spare_report.txt || failed=1; \
	done; \
	test $$failed -eq 0

# Release: the sign-off above with the release bars (nothing may be open), then the hand-off views of
# the six levels, each built and checked, and the reports on the changes' paths and layers. The views
# go in three streams side by side, one a grade or outline, each at 2 jobs of 2 threads. From a fresh
# clone it rebuilds every stage. The figures that it compares are recorded beforehand by make signoff
# SIGNOFF_FLAGS=--record, since sign-off records only in a run of its own.
VIEW_OPTIONS := -j 2 HANDOFF_THREADS=2 HANDOFF_JOBS=3
.PHONY: release release_views_base release_views_fast release_views_compact
release: SIGNOFF_FLAGS = --release
release: signoff
	$(MAKE) --no-print-directory hold_compare
	@failed=0; pids=; \
	for stream in base fast compact; do \
		$(MAKE) --no-print-directory release_views_$$stream > $(BUILD)/release_views_$$stream.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(BUILD)/release_views_base.log $(BUILD)/release_views_fast.log $(BUILD)/release_views_compact.log; \
	test $$failed -eq 0
	$(MAKE) layer_diff
	$(MAKE) markers

release_views_base:
	$(MAKE) $(VIEW_OPTIONS) handoff
	$(MAKE) $(VIEW_OPTIONS) handoff HANDOFF_PNR=$(BASE_ECO_PNR) HANDOFF_OUT=$(BUILD)/eco/handoff HANDOFF_REVISION=packed_write
	$(MAKE) shift_links
	$(MAKE) shift_links LINKS_PNR=$(BASE_ECO_PNR) LINKS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco
	$(MAKE) change_paths
	$(MAKE) change_paths PATHS_PNR=$(BASE_ECO_PNR) PATHS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco

release_views_fast:
	$(MAKE) $(VIEW_OPTIONS) handoff GRADE=fast
	$(MAKE) $(VIEW_OPTIONS) handoff GRADE=fast HANDOFF_PNR=$(FAST_ECO_PNR) HANDOFF_OUT=$(FAST)/eco/handoff \
		HANDOFF_REVISION=fast_packed_write SLOT_DEF=$(BASE_ECO_PNR)/final.def
	$(MAKE) shift_links GRADE=fast
	$(MAKE) shift_links GRADE=fast LINKS_PNR=$(FAST_ECO_PNR) LINKS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_fast_eco
	$(MAKE) change_paths GRADE=fast
	$(MAKE) change_paths GRADE=fast PATHS_PNR=$(FAST_ECO_PNR) PATHS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_fast_eco

release_views_compact:
	$(MAKE) $(VIEW_OPTIONS) handoff GRADE=compact
	$(MAKE) $(VIEW_OPTIONS) handoff GRADE=compact HANDOFF_PNR=$(COMPACT_ECO_PNR) HANDOFF_OUT=$(COMPACT)/eco/handoff \
		HANDOFF_REVISION=compact_packed_write
	$(MAKE) shift_links GRADE=compact
	$(MAKE) shift_links GRADE=compact LINKS_PNR=$(COMPACT_ECO_PNR) LINKS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_compact_eco
	$(MAKE) change_paths GRADE=compact
	$(MAKE) change_paths GRADE=compact PATHS_PNR=$(COMPACT_ECO_PNR) PATHS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_compact_eco

# The worst FF hold ends of each packed-write level beside the same ends of its base, from the sign-off
# runs' timing tables, so that a loss on an unchanged net shows at every level (build/hold_compare.txt)
.PHONY: hold_compare
hold_compare:
	@failed=0; \
	for pair in "$(DESIGN) 850 MHz" "$(DESIGN)_fast 1 GHz" "$(DESIGN)_compact compact"; do \
		set -- $$pair; level=$$1; shift; \
		python3 scripts/hold_compare.py --base $(BUILD)/signoff/$$level/timing/func/FF/sta.tsv \
			--revision $(BUILD)/signoff/$${level}_eco/timing/func/FF/sta.tsv --label "$$*, functional mode, FF" \
			|| failed=1; \
	done > $(BUILD)/hold_compare.txt; \
	cat $(BUILD)/hold_compare.txt; test $$failed -eq 0

# The integration notes' release tables (pin order, macro power) from the base's final layout and its
# sign-off power run, and the hand-off tables from the six levels' model checks; RELEASE_SOURCE names
# the run and commit, for example "run 13, commit abc1234"
.PHONY: release_tables
release_tables:
	@test -n "$(RELEASE_SOURCE)" || { echo "give RELEASE_SOURCE"; exit 1; }
	python3 scripts/release_tables.py --def $(PNR)/final.def --power $(BUILD)/signoff/$(DESIGN)/power/instances.tsv \
		--limits signoff/$(DESIGN).limits.toml --source "$(RELEASE_SOURCE)" > doc/release_tables.rst.new
	mv doc/release_tables.rst.new doc/release_tables.rst
	python3 scripts/handoff_tables.py --revision "base revision" $(BUILD)/handoff \
		--revision "packed-write revision" $(BUILD)/eco/handoff --revision "1 GHz grade" $(FAST)/handoff \
		--revision "1 GHz packed-write revision" $(FAST)/eco/handoff --revision "compact base revision" $(COMPACT)/handoff \
		--revision "compact packed-write revision" $(COMPACT)/eco/handoff \
		--source "$(RELEASE_SOURCE)" > doc/handoff_tables.rst.new
	mv doc/handoff_tables.rst.new doc/handoff_tables.rst

# Placed netlist against the RTL, scan_en held low and the scan outputs left out
equivalence: $(PNR)/placed.def
	$(call equivalence_check,$(BUILD)/eq)

# Netlist simulations: scan shift through every chain, and no unknown control output after reset.
# Both read the layout's outputs as they are and never rebuild them. NETLIST=build/pnr/final.v
# runs them on the final netlist.
include tools/netsim.mk
NETLIST ?= $(PNR)/placed.v
CHAINS ?= $(dir $(NETLIST))reports/scan_stitch.txt
.PHONY: scan-sim xcheck
scan-sim:
	tests/run_netsim scan $(NETLIST) $(CHAINS)
xcheck:
	tests/run_netsim xcheck $(NETLIST)

# The repair stage's checks on copies of the placed database, undamaged and with each bad case in
# tests/cases. Like the simulations, they never rebuild the layout.
FLOW_CASE_THREADS ?= 4
.PHONY: flow-cases
flow-cases: private PNR_THREADS = $(FLOW_CASE_THREADS)
flow-cases:
	LAYOUT='$(LAYOUT)' PNR_THREADS=$(PNR_THREADS) tests/run_flow_cases

# Hand-off views for chip integration
# The layout is read as it stands and never rebuilt from here, so its files are hashed into a stamp
# rather than named as prerequisites. Another revision's views come from its own folders, for
# example HANDOFF_PNR=build/eco/pnr HANDOFF_OUT=build/eco/handoff HANDOFF_REVISION=packed_write.
HANDOFF_PNR ?= $(GRADE_BUILD)/pnr
HANDOFF_OUT ?= $(GRADE_BUILD)/handoff
HANDOFF_REVISION ?= $(GRADE)
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 6
HANDOFF_RUN = $(HANDOFF_OUT)/run
HANDOFF_CORNERS := slow typical fast
HANDOFF_BLOCK = $(addprefix $(HANDOFF_OUT)/$(DESIGN),.lef .spef .v)
HANDOFF_FUNC_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_func_$(corner).lib)
HANDOFF_SHIFT_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_PASS_LIBS = $(foreach pass,shift_raw shift_crossing,\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/$(pass)/$(DESIGN)_shift_$(corner).lib))
HANDOFF_LIBS = $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)
HANDOFF_SDCS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_COPIES = $(addprefix $(HANDOFF_OUT)/$(DESIGN),.gds)
HANDOFF_TIMING = scripts/handoff_timing.tcl scripts/clock_reach.tcl flow/config.tcl

.PHONY: handoff
handoff: $(HANDOFF_RUN)/check.log

$(HANDOFF_RUN)/inputs.stamp: flow/handoff.tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(addprefix $(HANDOFF_PNR)/,10_final.odb final.v final.def final.gds) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Abstract, parasitics and netlist in one layout session
$(HANDOFF_BLOCK): private PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_BLOCK): private PNR = $(HANDOFF_RUN)/block
$(HANDOFF_BLOCK) &: $(HANDOFF_RUN)/inputs.stamp
	export HANDOFF_STEP=block HANDOFF_PNR=$(HANDOFF_PNR) HANDOFF_OUT=$(HANDOFF_OUT); \
		$(call layout,flow/handoff.tcl) || { rm -f $(HANDOFF_BLOCK); exit 1; }
	@cat $(PNR)/reports/handoff.txt

# Hand-off constraints, one timer session a mode and corner on the netlist and parasitics. Each also
# writes the constraints that the mode's model at the corner is made from.
$(HANDOFF_OUT)/$(DESIGN)_%.sdc: $(HANDOFF_OUT)/$(DESIGN).spef $(HANDOFF_OUT)/$(DESIGN).v scripts/handoff_constraints.tcl \
		$(HANDOFF_TIMING) $(SDC_FILES)
	@mkdir -p $(HANDOFF_RUN)
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
		openroad -exit -no_splash -threads 2 scripts/handoff_constraints.tcl > $(HANDOFF_RUN)/constraints_$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(HANDOFF_RUN)/constraints_$*.log; exit 1; }
	@grep '^latency' $(HANDOFF_RUN)/constraints_$*.log

# One layout session for each model pass: the functional model of each corner, and for scan shift the
# model as written and the crossing pass with ring_clk ideal, whose arcs of scan_en against ring_clk
# replace the first's (scripts/merge_crossing_arcs.py). The file names the library.
model_pass = export HANDOFF_STEP=model HANDOFF_CORNER=$(1) HANDOFF_MODEL_SDC=$(2) HANDOFF_MODEL=$@ \
	HANDOFF_PNR=$(HANDOFF_PNR) HANDOFF_OUT=$(HANDOFF_OUT); mkdir -p $(dir $@); \
	$(call layout,flow/handoff.tcl) || { rm -f $@; exit 1; }
.SECONDARY: $(HANDOFF_PASS_LIBS)
$(HANDOFF_FUNC_LIBS) $(HANDOFF_PASS_LIBS): private PNR_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_OUT)/$(DESIGN)_func_%.lib: private PNR = $(HANDOFF_RUN)/func_$*
$(HANDOFF_OUT)/$(DESIGN)_func_%.lib: $(HANDOFF_OUT)/$(DESIGN)_func_%.sdc $(HANDOFF_RUN)/inputs.stamp
	$(call model_pass,$*,$(HANDOFF_RUN)/model_func_$*.sdc)
	@cat $(PNR)/reports/handoff.txt
$(HANDOFF_RUN)/shift_raw/$(DESIGN)_shift_%.lib: private PNR = $(HANDOFF_RUN)/shift_$*
$(HANDOFF_RUN)/shift_raw/$(DESIGN)_shift_%.lib: $(HANDOFF_OUT)/$(DESIGN)_shift_%.sdc $(HANDOFF_RUN)/inputs.stamp
	$(call model_pass,$*,$(HANDOFF_RUN)/model_shift_$*.sdc)
	@cat $(PNR)/reports/handoff.txt
$(HANDOFF_RUN)/shift_crossing/$(DESIGN)_shift_%.lib: private PNR = $(HANDOFF_RUN)/shift_crossing_$*
$(HANDOFF_RUN)/shift_crossing/$(DESIGN)_shift_%.lib: $(HANDOFF_OUT)/$(DESIGN)_shift_%.sdc $(HANDOFF_RUN)/inputs.stamp
	$(call model_pass,$*,$(HANDOFF_RUN)/model_shift_crossing_$*.sdc)
	@cat $(PNR)/reports/handoff.txt
$(HANDOFF_OUT)/$(DESIGN)_shift_%.lib: $(HANDOFF_RUN)/shift_raw/$(DESIGN)_shift_%.lib \
		$(HANDOFF_RUN)/shift_crossing/$(DESIGN)_shift_%.lib scripts/merge_crossing_arcs.py
	python3 scripts/merge_crossing_arcs.py --model $< --crossing $(word 2,$^) -o $@.new
	@mv $@.new $@

$(HANDOFF_COPIES): $(HANDOFF_OUT)/$(DESIGN).%: $(HANDOFF_RUN)/inputs.stamp
	cp $(HANDOFF_PNR)/final.$* $@.new
	@test -s $@.new || { echo "$(HANDOFF_PNR)/final.$* is empty"; exit 1; }
	@mv $@.new $@

# Each mode's model in a small top against the block, both modes at every corner. Then the same check
# on bad inputs, which must fail: the slow model at the fast corner, a functional model standing in for
# the shift model, a misspelled port, scan_en held high in shift mode, and two that break the reset
# rows' cause (rst_n bounded with clock latency, rst_n reaching a data pin in the netlist).
MODEL_CHECK = python3 scripts/model_check.py --views $(HANDOFF_OUT) --revision $(HANDOFF_REVISION) --jobs $(HANDOFF_JOBS) \
	--timer "$(HANDOFF_TIMER)" --listed doc/model_check_listed.csv
$(HANDOFF_RUN)/model_check.log: $(HANDOFF_BLOCK) $(HANDOFF_LIBS) $(HANDOFF_SDCS) scripts/model_check.py scripts/check_model.tcl \
		$(HANDOFF_TIMING) doc/model_check_listed.csv tests/cases/handoff_port_misspelled.sed tests/cases/handoff_scan_en_held.sed \
		tests/cases/handoff_reset_latency.sed tests/cases/handoff_reset_data_pin.sed
	$(MODEL_CHECK) --run $(HANDOFF_RUN)/model_check --csv $(HANDOFF_RUN)/model_check.csv > $@.new 2>&1 \
		|| { grep -E '^(FAIL|check)' $@.new; exit 1; }
	@if $(MODEL_CHECK) --run $(HANDOFF_RUN)/model_check_bad --csv $(HANDOFF_RUN)/model_check_bad.csv --corners fast \
		--modes func --model func_fast=$(HANDOFF_OUT)/$(DESIGN)_func_slow.lib > $(HANDOFF_RUN)/model_check_bad.log 2>&1; then \
		echo "FAIL: the model check passed the slow model at the fast corner"; exit 1; fi
	@grep -m3 '^FAIL' $(HANDOFF_RUN)/model_check_bad.log | sed 's/^/bad input, slow model at the fast corner: /' >> $@.new
	@if $(MODEL_CHECK) --run $(HANDOFF_RUN)/model_check_func_in_shift --csv $(HANDOFF_RUN)/model_check_func_in_shift.csv \
		--corners slow --modes shift --model shift_slow=$(HANDOFF_OUT)/$(DESIGN)_func_slow.lib \
		> $(HANDOFF_RUN)/model_check_func_in_shift.log 2>&1; then \
		echo "FAIL: the model check passed a functional model in shift mode"; exit 1; fi
	@grep -q '^FAIL: shift slow scan_enable ' $(HANDOFF_RUN)/model_check_func_in_shift.log \
		|| { echo "FAIL: the model check failed the functional model in shift mode, but not at scan_en"; exit 1; }
	@grep '^FAIL: shift slow scan_enable ' $(HANDOFF_RUN)/model_check_func_in_shift.log \
		| sed 's/^/bad input, functional model in shift mode: /' >> $@.new
	sed -f tests/cases/handoff_reset_latency.sed $(HANDOFF_OUT)/$(DESIGN)_func_fast.sdc > $(HANDOFF_RUN)/reset_latency.sdc
	@! cmp -s $(HANDOFF_RUN)/reset_latency.sdc $(HANDOFF_OUT)/$(DESIGN)_func_fast.sdc || { echo "FAIL: the reset latency case changed nothing"; exit 1; }
	@if $(MODEL_CHECK) --run $(HANDOFF_RUN)/model_check_reset_latency --csv $(HANDOFF_RUN)/model_check_reset_latency.csv \
		--corners fast --modes func --sdc func_fast=$(HANDOFF_RUN)/reset_latency.sdc > $(HANDOFF_RUN)/model_check_reset_latency.log 2>&1; \
		then echo "FAIL: the model check kept the reset rows listed with rst_n bounded with clock latency"; exit 1; fi
	@grep '^FAIL: reset cause: ' $(HANDOFF_RUN)/model_check_reset_latency.log | sed 's/^/bad input, rst_n bounded with latency: /' >> $@.new
	@grep -q '^FAIL: reset cause: ' $(HANDOFF_RUN)/model_check_reset_latency.log \
		|| { echo "FAIL: the model check failed rst_n bounded with latency, but not at the reset rows' cause"; exit 1; }
	rm -rf $(HANDOFF_RUN)/reset_data_pin && mkdir -p $(HANDOFF_RUN)/reset_data_pin
	for view in $(HANDOFF_OUT)/*.lib $(HANDOFF_OUT)/*.sdc $(HANDOFF_OUT)/*.spef $(HANDOFF_OUT)/*.lef; do \
		ln -s $$(realpath $$view) $(HANDOFF_RUN)/reset_data_pin/; done
	ln -s $$(realpath $(HANDOFF_RUN)) $(HANDOFF_RUN)/reset_data_pin/run
	sed -f tests/cases/handoff_reset_data_pin.sed $(HANDOFF_OUT)/$(DESIGN).v > $(HANDOFF_RUN)/reset_data_pin/$(DESIGN).v
	@! cmp -s $(HANDOFF_RUN)/reset_data_pin/$(DESIGN).v $(HANDOFF_OUT)/$(DESIGN).v || { echo "FAIL: the reset data pin case changed nothing"; exit 1; }
	@if python3 scripts/model_check.py --views $(HANDOFF_RUN)/reset_data_pin --revision $(HANDOFF_REVISION) --jobs $(HANDOFF_JOBS) \
		--timer "$(HANDOFF_TIMER)" --listed doc/model_check_listed.csv --run $(HANDOFF_RUN)/model_check_reset_data_pin \
		--csv $(HANDOFF_RUN)/model_check_reset_data_pin.csv --corners fast --modes func \
		> $(HANDOFF_RUN)/model_check_reset_data_pin.log 2>&1; \
		then echo "FAIL: the model check kept the reset rows listed with rst_n on a data pin"; exit 1; fi
	@grep -q '^FAIL: reset cause: .*reaches u_core_reset_sync.meta.*/D$$' $(HANDOFF_RUN)/model_check_reset_data_pin.log \
		|| { echo "FAIL: the model check failed rst_n on a data pin, but did not name the pin"; exit 1; }
	@grep '^FAIL: reset cause: ' $(HANDOFF_RUN)/model_check_reset_data_pin.log | sed 's/^/bad input, rst_n on a data pin: /' >> $@.new
	sed -f tests/cases/handoff_port_misspelled.sed $(HANDOFF_OUT)/$(DESIGN)_func_fast.sdc > $(HANDOFF_RUN)/misspelled.sdc
	@! cmp -s $(HANDOFF_RUN)/misspelled.sdc $(HANDOFF_OUT)/$(DESIGN)_func_fast.sdc || { echo "FAIL: the misspelled-port case changed nothing"; exit 1; }
	@if $(MODEL_CHECK) --run $(HANDOFF_RUN)/model_check_misspelled --csv $(HANDOFF_RUN)/model_check_misspelled.csv \
		--corners fast --modes func --sdc func_fast=$(HANDOFF_RUN)/misspelled.sdc > $(HANDOFF_RUN)/model_check_misspelled.log 2>&1; \
		then echo "FAIL: the model check passed a misspelled port"; exit 1; fi
	@grep 'not found' $(HANDOFF_RUN)/model_check_misspelled.log | sort -u | sed 's/^/bad input, misspelled port: /' >> $@.new
	sed -f tests/cases/handoff_scan_en_held.sed $(HANDOFF_OUT)/$(DESIGN)_shift_slow.sdc > $(HANDOFF_RUN)/scan_en_held.sdc
	@! cmp -s $(HANDOFF_RUN)/scan_en_held.sdc $(HANDOFF_OUT)/$(DESIGN)_shift_slow.sdc || { echo "FAIL: the held scan_en case changed nothing"; exit 1; }
	@if $(MODEL_CHECK) --run $(HANDOFF_RUN)/model_check_scan_en_held --csv $(HANDOFF_RUN)/model_check_scan_en_held.csv \
		--corners slow --modes shift --sdc shift_slow=$(HANDOFF_RUN)/scan_en_held.sdc > $(HANDOFF_RUN)/model_check_scan_en_held.log 2>&1; \
		then echo "FAIL: the model check passed scan_en held high in shift mode"; exit 1; fi
	@grep -q 'a clock pin without its clock edge' $(HANDOFF_RUN)/model_check_scan_en_held.log \
		|| { echo "FAIL: the model check failed scan_en held high for another reason than clock coverage"; exit 1; }
	@grep '^FAIL: .*a clock pin without its clock edge' $(HANDOFF_RUN)/model_check_scan_en_held.log \
		| sed 's/^/bad input, scan_en held high: /' >> $@.new
	@mv $@.new $@
	@grep -E '^(check|bad input|note)' $@

# Every pin of the abstract on the final layout's pin, and the check failing on one moved pin
# The 1 GHz grade's abstract is also held to the base revision's final layout, pins and supply pins, so
# that either grade fits the slot.
SLOT_DEF ?= $(BUILD)/pnr/final.def
# the bad case moves issue_data[0] one track, from where the grade's outline puts it
PIN_MOVED_CASE := tests/cases/abstract_pin_moved$(if $(filter compact,$(GRADE)),_compact).sed
$(HANDOFF_RUN)/abstract_pins.log: $(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_RUN)/inputs.stamp scripts/check_abstract_pins \
		$(PIN_MOVED_CASE) $(if $(filter fast,$(GRADE)),$(SLOT_DEF))
	python3 scripts/check_abstract_pins --lef $(HANDOFF_OUT)/$(DESIGN).lef --def $(HANDOFF_PNR)/final.def > $@.new 2>&1 \
		|| { cat $@.new; exit 1; }
	sed -f $(PIN_MOVED_CASE) $(HANDOFF_OUT)/$(DESIGN).lef > $(HANDOFF_RUN)/moved_pin.lef
	@! cmp -s $(HANDOFF_RUN)/moved_pin.lef $(HANDOFF_OUT)/$(DESIGN).lef || { echo "FAIL: the moved-pin case changed nothing"; exit 1; }
	@if python3 scripts/check_abstract_pins --lef $(HANDOFF_RUN)/moved_pin.lef --def $(HANDOFF_PNR)/final.def \
		> $(HANDOFF_RUN)/abstract_pins_bad.log 2>&1; then echo "FAIL: the pin check passed a moved pin"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_RUN)/abstract_pins_bad.log | sed 's/^/bad input, moved pin: /' >> $@.new
ifeq ($(GRADE),fast)
	@echo "slot: against the 850 MHz layout $(SLOT_DEF)" >> $@.new
	python3 scripts/check_abstract_pins --lef $(HANDOFF_OUT)/$(DESIGN).lef --def $(SLOT_DEF) --supply >> $@.new 2>&1 \
		|| { cat $@.new; exit 1; }
	@if python3 scripts/check_abstract_pins --lef $(HANDOFF_RUN)/moved_pin.lef --def $(SLOT_DEF) --supply \
		> $(HANDOFF_RUN)/slot_bad.log 2>&1; then echo "FAIL: the slot check passed a moved pin"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_RUN)/slot_bad.log | sed 's/^/bad input, moved pin against the base: /' >> $@.new
endif
	@mv $@.new $@
	@cat $@

# The views read back in a fresh session, and the same on a bad input that must fail: the functional
# model at SS under the shift model's name, which lacks the scan_en arcs. The arc merge must fail on a
# functional model as the crossing pass.
$(HANDOFF_RUN)/check.log: $(HANDOFF_BLOCK) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_COPIES) scripts/check_handoff.tcl \
		$(HANDOFF_RUN)/model_check.log $(HANDOFF_RUN)/abstract_pins.log tests/cases/handoff_func_as_shift.sed \
		scripts/merge_crossing_arcs.py $(HANDOFF_RUN)/shift_raw/$(DESIGN)_shift_slow.lib
	HANDOFF_OUT=$(HANDOFF_OUT) openroad -exit -no_splash -threads 1 scripts/check_handoff.tcl > $@.new 2>&1 \
		|| { grep -E '^(FAIL|Error|\[ERROR)' $@.new; exit 1; }
	rm -rf $(HANDOFF_RUN)/func_as_shift && mkdir -p $(HANDOFF_RUN)/func_as_shift
	for view in $(HANDOFF_OUT)/*.lib $(HANDOFF_OUT)/*.lef $(HANDOFF_OUT)/*.v; do \
		ln -s $$(realpath $$view) $(HANDOFF_RUN)/func_as_shift/; done
	rm $(HANDOFF_RUN)/func_as_shift/$(DESIGN)_shift_slow.lib
	sed -f tests/cases/handoff_func_as_shift.sed $(HANDOFF_OUT)/$(DESIGN)_func_slow.lib > $(HANDOFF_RUN)/func_as_shift/$(DESIGN)_shift_slow.lib
	@! cmp -s $(HANDOFF_RUN)/func_as_shift/$(DESIGN)_shift_slow.lib $(HANDOFF_OUT)/$(DESIGN)_func_slow.lib \
		|| { echo "FAIL: the functional-as-shift case changed nothing"; exit 1; }
	@if HANDOFF_OUT=$(HANDOFF_RUN)/func_as_shift openroad -exit -no_splash -threads 1 scripts/check_handoff.tcl \
		> $(HANDOFF_RUN)/check_func_as_shift.log 2>&1; then echo "FAIL: the view check passed a functional model as the shift model"; exit 1; fi
	@grep -q '^FAIL: tarweed_rf_shift_slow.lib has no scan en setup arc' $(HANDOFF_RUN)/check_func_as_shift.log \
		|| { echo "FAIL: the view check failed the functional model as the shift model, but not at scan_en"; exit 1; }
	@grep '^FAIL: tarweed_rf_shift_slow.lib' $(HANDOFF_RUN)/check_func_as_shift.log \
		| sed 's/^/bad input, functional model as the shift model: /' >> $@.new
	@if python3 scripts/merge_crossing_arcs.py --model $(HANDOFF_RUN)/shift_raw/$(DESIGN)_shift_slow.lib \
		--crossing $(HANDOFF_OUT)/$(DESIGN)_func_slow.lib -o $(HANDOFF_RUN)/merge_func_crossing.lib \
		> $(HANDOFF_RUN)/merge_func_crossing.log 2>&1; then echo "FAIL: the arc merge took a functional model's arcs"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_RUN)/merge_func_crossing.log | sed 's/^/bad input, functional model as the crossing pass: /' >> $@.new
	@mv $@.new $@
	@grep -E '^(check|bad input)' $@

# Checks of every landing: the sign-off's function checks, the flow through placement, equivalence,
# the early sign-off run, the floorplan case and the netlist simulations
.PHONY: ci
ci:
	tests/run_ci

clean:
	rm -rf $(SYN) $(PNR) $(ECO) $(BUILD)/eq

FORCE:
