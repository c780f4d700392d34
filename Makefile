# Nkongsamba-FMB build: synthesis and physical design of fmb_tile and fmb_top

LEVEL ?= tile
THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := build/liberty
BUILD := build/$(LEVEL)
HASH := $(BUILD)/hash
LOGS := $(BUILD)/logs

# Level
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

TILE_RTL := $(or $(call design_files,designs/fmb_tile.json),\
	$(wildcard rtl/fmb_tile*.v) rtl/fmb_exp_pe.v rtl/fmb_proj_pe.v rtl/fmb_clock_gate.v)

ifeq ($(LEVEL),tile)
DESIGN := fmb_tile
RTL_FILES ?= $(TILE_RTL)
BLACKBOXES :=
MACRO_LEFS :=
MACRO_LIBS :=
else ifeq ($(LEVEL),top)
DESIGN := fmb_top
RTL_FILES ?= $(or $(call design_files,design.json),$(wildcard rtl/*.v))
BLACKBOXES := fmb_tile
SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(ABSTRACT)/fmb_tile.lef
MACRO_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(ABSTRACT)/fmb_tile_SS.lib
SYNTH_MACRO_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
else
$(error LEVEL must be tile or top)
endif
RTL_INCLUDE ?= rtl

# PDK views
# Liberty is unpacked under build/liberty at run time. LVT is the base flavour, SLVT is given only
# to timing repair, and RVT is not used: its cells have LVT's footprints, so it saves no area.
CLOCK_PERIOD_PS := 889
VT_SYNTH := L
VT_PLACE := L SL
cell_libs = $(foreach vt,$(2),\
	$(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_PLACE),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_LIBS := $(call cell_libs,SS,$(VT_SYNTH))
PLACE_LIBS := $(call cell_libs,SS,$(VT_PLACE))
FAST_LIBS := $(call cell_libs,FF,$(VT_PLACE))
TYPICAL_LIBS := $(call cell_libs,TT,$(VT_PLACE))

# DFFHQx4 has no scan twin, and the PDK's weakest cells are kept out to ease routing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* DFFASRHQN*

ABSTRACT := build/tile/abstract

export LEVEL DESIGN THREADS PLATFORM_DIR CLOCK_PERIOD_PS DONT_USE RTL_INCLUDE BLACKBOXES
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL_FILES)
export SYNTH_LIBS := $(SYNTH_LIBS)
export DFF_LIB := $(lastword $(SYNTH_LIBS))
export SYNTH_MACRO_LIBS := $(SYNTH_MACRO_LIBS)
export ABC_SCRIPT := flow/synth.abc
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS PLACE_LIBS FAST_LIBS TYPICAL_LIBS
export FUNC_SDC := constraints/$(DESIGN)_func.sdc
export SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

# Stage hashes
# A hash file is rewritten only when its content changes, so make reruns a stage on content alone.
define hash_recipe
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) $(wildcard $(1)) | sed 's|  .*/| |'; echo '$(2)'; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# One OpenROAD stage: script (the stage's own unless a second argument names one), log and run time
define openroad_stage
	@mkdir -p $(LOGS)
	@echo "== $(1) $(LEVEL)"
	@set -o pipefail; start=$$(date +%s); \
	STAGE=$(1) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/$(or $(2),$(1)).tcl 2>&1 \
		| tee $(LOGS)/$(1).log || exit 1; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
endef
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# A level's own scripts: one for each stage that sources it, and support scripts, which count for every stage.
HOOK_DIR ?= flow/$(LEVEL)
export HOOK_DIR
HOOK_STAGES := floorplan pins macros pdn place stitch clock
HOOK_SUPPORT := $(filter-out $(foreach stage,$(HOOK_STAGES),$(HOOK_DIR)/$(stage).tcl),$(wildcard $(HOOK_DIR)/*.tcl))
hook = $(wildcard $(HOOK_DIR)/$(1).tcl) $(HOOK_SUPPORT)

COMMON := flow/common.tcl $(FUNC_SDC) $(wildcard constraints/$(DESIGN)_reference.tcl) /opt/signoff/sdc.tcl \
	$(MACRO_LEFS) $(MACRO_LIBS)
SETTINGS := $(DESIGN) $(VT_PLACE) $(DONT_USE) $(CLOCK_PERIOD_PS)

.PHONY: power-groups clock-fit clock-report synth floorplan pins macros pdn scan gpl resize place cts grt route eco swap eco2 hold swap2 final gds scan-sim views abstract model signoff checks clean ci FORCE
FORCE:

# PDK Liberty
$(LIBERTY_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

# Synthesis
$(HASH)/synth.sha: FORCE $(RTL_FILES) $(wildcard $(RTL_INCLUDE)/*.vh) flow/synth.tcl flow/synth.abc scripts/cell_count.py
	$(call hash_recipe,,$(DESIGN) $(RTL_FILES) $(BLACKBOXES) $(DONT_USE) $(VT_SYNTH) $(CLOCK_PERIOD_PS))

$(BUILD)/1_synth.v: $(HASH)/synth.sha $(SYNTH_LIBS)
	@mkdir -p $(LOGS)
	@set -o pipefail; start=$$(date +%s); \
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null || exit 1; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
	$(PYTHON) scripts/cell_count.py $(BUILD)/1_synth_stat.txt --design $(DESIGN) \
		--out $(BUILD)/1_synth_cells.txt --first $(BUILD)/1_synth_cells_first.txt

synth: $(BUILD)/1_synth.v

# Floorplan, pins, macros and grid
$(HASH)/floorplan.sha: FORCE $(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON) $(call hook,floorplan)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/2_1_floorplan.odb: $(HASH)/floorplan.sha $(PLACE_LIBS)
	$(call openroad_stage,floorplan)

$(HASH)/pins.sha: FORCE $(BUILD)/2_1_floorplan.odb flow/pins.tcl $(COMMON) $(call hook,pins)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/2_2_pins.odb: $(HASH)/pins.sha
	$(call openroad_stage,pins)

$(HASH)/macros.sha: FORCE $(BUILD)/2_2_pins.odb flow/macros.tcl $(COMMON) $(call hook,macros)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/2_3_macros.odb: $(HASH)/macros.sha
	$(call openroad_stage,macros)

$(HASH)/pdn.sha: FORCE $(BUILD)/2_3_macros.odb flow/pdn.tcl $(COMMON) $(call hook,pdn)
	$(call hash_recipe,,$(SETTINGS))
# The top's bump feed points go to sign-off from a committed copy, which must match the grid.
$(BUILD)/2_4_pdn.odb: $(HASH)/pdn.sha
	$(call openroad_stage,pdn)
	$(if $(filter top,$(LEVEL)),@cmp $(BUILD)/bumps.toml signoff/fmb_top_bumps.toml || \
		{ echo "the bumps differ from signoff/fmb_top_bumps.toml"; rm $@; exit 1; })

# Scan flops and placement
$(HASH)/scan.sha: FORCE $(BUILD)/2_4_pdn.odb flow/scan.tcl $(COMMON)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/2_5_scan.odb: $(HASH)/scan.sha
	$(call openroad_stage,scan)

$(HASH)/gpl.sha: FORCE $(BUILD)/2_5_scan.odb flow/gpl.tcl flow/scan_chains.tcl $(COMMON) $(call hook,place) \
		$(call hook,stitch)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/3_1_gpl.odb: $(HASH)/gpl.sha
	$(call openroad_stage,gpl)

$(HASH)/resize.sha: FORCE $(BUILD)/3_1_gpl.odb flow/resize.tcl $(COMMON)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/3_2_resize.odb: $(HASH)/resize.sha
	$(call openroad_stage,resize)

$(HASH)/dpl.sha: FORCE $(BUILD)/3_2_resize.odb flow/dpl.tcl $(COMMON)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/3_3_place.odb: $(HASH)/dpl.sha
	$(call openroad_stage,dpl)

# Placed timing, setup at SS and hold at FF, one session each
$(HASH)/report.sha: FORCE $(BUILD)/3_3_place.odb flow/report.tcl $(COMMON) scripts/vt_share.tcl \
		scripts/placement_boxes.tcl scripts/layout_image.py scripts/check_floorplan.tcl
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/3_4_report.txt: $(HASH)/report.sha $(FAST_LIBS)
	@mkdir -p $(LOGS)
	@set -o pipefail; start=$$(date +%s); for corner in SS FF; do \
		CORNER=$$corner STAGE=report $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/report.tcl 2>&1 \
			| tee $(LOGS)/report_$$corner.log || exit 1; \
	done; \
	echo "report $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
	$(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/vt_share.tcl 2>&1 | tee $(LOGS)/vt_share.log
	IMAGE_DB=$(BUILD)/3_3_place.odb IMAGE_BOXES=$(BUILD)/3_3_place.boxes \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/placement_boxes.tcl > $(LOGS)/image.log 2>&1
	klayout -b -r scripts/layout_image.py -rd boxes=$(BUILD)/3_3_place.boxes -rd png=$(BUILD)/3_3_place.png >> $(LOGS)/image.log 2>&1
	DB=$(BUILD)/3_3_place.odb $(OPENROAD) -exit -no_init -no_splash -threads 1 \
		scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	cat $(BUILD)/3_4_report_SS.txt $(BUILD)/3_4_report_FF.txt $(BUILD)/3_4_vt_share.txt > $@

# Clock tree, with setup and hold repair against it
LATE := $(COMMON) flow/corners.tcl flow/clock_procs.tcl

$(HASH)/cts.sha: FORCE $(BUILD)/3_3_place.odb flow/cts.tcl flow/scan_chains.tcl $(LATE) $(call hook,clock)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/4_1_cts.odb: $(HASH)/cts.sha $(PLACE_LIBS) $(FAST_LIBS)
	$(call openroad_stage,cts)

# Global and detailed routing
$(HASH)/grt.sha: FORCE $(BUILD)/4_1_cts.odb flow/grt.tcl flow/scan_chains.tcl flow/eco_procs.tcl $(LATE)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/5_1_grt.odb: $(HASH)/grt.sha
	$(call openroad_stage,grt)

$(HASH)/drt.sha: FORCE $(BUILD)/5_1_grt.odb flow/drt.tcl flow/eco_procs.tcl $(LATE)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/5_2_route.odb: $(HASH)/drt.sha
	$(call openroad_stage,drt)

# Timing ECO on the extracted routed level; the nets of the cells it changes are routed again
# The tile keeps a hold floor of 10 ps at FF, because the top's flat timing reads hold inside a
# tile 4 to 6 ps worse than the tile alone; the top's own paths need only to meet.
# Other floors can be given on make's command line, to see a level through before its ECO.
ECO_HOLD_PS ?= $(if $(filter top,$(LEVEL)),0,10)
ECO_SETUP_PS ?= 0
$(HASH)/eco.sha: FORCE $(BUILD)/5_2_route.odb flow/eco.tcl flow/eco_procs.tcl flow/extract.tcl $(LATE)
	$(call hash_recipe,,$(SETTINGS) $(ECO_HOLD_PS) $(ECO_SETUP_PS))
$(BUILD)/5_3_eco.odb: export EXTRACT := 5_2_route
$(BUILD)/5_3_eco.odb: export ECO_HOLD_PS := $(ECO_HOLD_PS)
$(BUILD)/5_3_eco.odb: export ECO_SETUP_PS := $(ECO_SETUP_PS)
$(BUILD)/5_3_eco.odb: $(HASH)/eco.sha
	$(call openroad_stage,extract)
	$(call openroad_stage,eco)

# Threshold-voltage swap on the paths that still miss setup after the ECO, on its extracted
# parasitics: cells of the same footprint and pins, so nothing is routed again
SWAP_MARGIN_PS ?= 8
SWAP_HOLD_PS ?= 15
$(HASH)/swap.sha: FORCE $(BUILD)/5_3_eco.odb flow/swap.tcl flow/eco_procs.tcl flow/extract.tcl $(LATE)
	$(call hash_recipe,,$(SETTINGS) $(SWAP_MARGIN_PS) $(SWAP_HOLD_PS))
$(BUILD)/5_4_swap.odb: export EXTRACT := 5_3_eco
$(BUILD)/5_4_swap.odb: export SWAP_SOURCE := 5_3_eco
$(BUILD)/5_4_swap.odb: export SWAP_TARGET := 5_4_swap
$(BUILD)/5_4_swap.odb: export SWAP_MARGIN_PS := $(SWAP_MARGIN_PS)
$(BUILD)/5_4_swap.odb: export SWAP_HOLD_PS := $(SWAP_HOLD_PS)
$(BUILD)/5_4_swap.odb: $(HASH)/swap.sha
	$(call openroad_stage,extract)
	$(call openroad_stage,swap)

# Second ECO round on the swapped level, with every routed net's extracted parasitics: hold,
# slew on long wires and slow clock pins that the first round's new wires brought
# A level with nothing to mend gets a copy of its input, which keeps the input's time, so the
# database is touched to stay newer than its hash.
$(HASH)/eco2.sha: FORCE $(BUILD)/5_4_swap.odb flow/eco2.tcl flow/eco_procs.tcl flow/extract.tcl $(LATE)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/5_5_eco2.odb: export EXTRACT := 5_4_swap
$(BUILD)/5_5_eco2.odb: $(HASH)/eco2.sha
	$(call openroad_stage,extract)
	$(call openroad_stage,eco2)
	@touch $@

# Hold round on the second round's extracted parasitics, since no later stage adds a cell
$(HASH)/hold.sha: FORCE $(BUILD)/5_5_eco2.odb flow/hold.tcl flow/eco_procs.tcl flow/extract.tcl $(LATE)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/5_6_hold.odb: export EXTRACT := 5_5_eco2
$(BUILD)/5_6_hold.odb: $(HASH)/hold.sha
	$(call openroad_stage,extract)
	$(call openroad_stage,hold)
	@touch $@

# The same swap once more, since the second round's new wires can cost a few ps of setup,
# and a cell that still drives a slow output takes its SLVT twin. The slew level is private,
# because a target's variables otherwise reach its prerequisites, and the first swap must not see it.
$(HASH)/swap2.sha: FORCE $(BUILD)/5_6_hold.odb flow/swap.tcl flow/eco_procs.tcl flow/extract.tcl $(LATE)
	$(call hash_recipe,,$(SETTINGS) $(SWAP_MARGIN_PS) $(SWAP_HOLD_PS) 310)
$(BUILD)/5_7_swap2.odb: export EXTRACT := 5_6_hold
$(BUILD)/5_7_swap2.odb: export SWAP_SOURCE := 5_6_hold
$(BUILD)/5_7_swap2.odb: export SWAP_TARGET := 5_7_swap2
$(BUILD)/5_7_swap2.odb: export SWAP_MARGIN_PS := $(SWAP_MARGIN_PS)
$(BUILD)/5_7_swap2.odb: export SWAP_HOLD_PS := $(SWAP_HOLD_PS)
$(BUILD)/5_7_swap2.odb: private export SWAP_SLEW_PS := 310
$(BUILD)/5_7_swap2.odb: $(HASH)/swap2.sha
	$(call openroad_stage,extract)
	$(call openroad_stage,swap2,swap)

# Fill, final database, DEF and netlist, then its parasitics
$(HASH)/final.sha: FORCE $(BUILD)/5_7_swap2.odb flow/final.tcl $(COMMON)
	$(call hash_recipe,,$(SETTINGS))
$(BUILD)/6_final.odb: $(HASH)/final.sha
	$(call openroad_stage,final)
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

$(BUILD)/6_final.spef: export EXTRACT := 6_final
$(BUILD)/6_final.spef: $(BUILD)/6_final.odb flow/extract.tcl
	$(call openroad_stage,extract)

# GDS by KLayout from the DEF, with the cells' layouts and the platform's layer map
# At the top the tile's own GDS goes in, and the SRAMs, which the PDK ships as LEF alone, stay empty.
GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
GDS_CELLS := $(foreach vt,$(VT_PLACE),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS := $(if $(filter top,$(LEVEL)),build/tile/6_final.gds)
GDS_EMPTY := $(if $(filter top,$(LEVEL)),fakeram*)
$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py $(GDS_BLOCKS)
	@mkdir -p $(LOGS)
	klayout -b -r flow/gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
		-rd cells="$(GDS_CELLS)" -rd blocks="$(GDS_BLOCKS)" -rd empty="$(GDS_EMPTY)" -rd in_def=$< -rd top=$(DESIGN) \
		-rd out=$(BUILD)/6_final_partial.gds 2>&1 | tee $(LOGS)/gds.log
	mv $(BUILD)/6_final_partial.gds $@

# Routed timing and clock figures, one session a corner, the Vt share and the layout picture
FINAL_CORNERS := SS TT FF
$(BUILD)/6_report.txt: $(BUILD)/6_final.spef $(BUILD)/6_final.gds flow/final_report.tcl scripts/vt_share.tcl \
		flow/clock_procs.tcl scripts/routed_image.py $(TYPICAL_LIBS) $(FAST_LIBS)
	@set -o pipefail; start=$$(date +%s); for corner in $(FINAL_CORNERS); do \
		CORNER=$$corner STAGE=final_report $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/final_report.tcl 2>&1 \
			| tee $(LOGS)/final_report_$$corner.log || exit 1; \
	done; \
	echo "final_report $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
	VT_DB=$(BUILD)/6_final.odb VT_REPORT=$(BUILD)/6_vt_share.txt \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/vt_share.tcl 2>&1 | tee $(LOGS)/vt_share_final.log
	klayout -b -r scripts/routed_image.py -rd gds=$(BUILD)/6_final.gds \
		-rd png=$(BUILD)/6_final.png > $(LOGS)/routed_image.log 2>&1
	cat $(foreach corner,$(FINAL_CORNERS),$(BUILD)/6_report_$(corner).txt) $(BUILD)/6_vt_share.txt > $@

# Scan shift through every chain of the routed netlist, at the top with the tile's netlist and
# the SRAMs' models
SRAM_MODELS := $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,tb/models/$(sram).v)
SCAN_SIM_BLOCKS := $(if $(filter top,$(LEVEL)),--module build/tile/6_final.v $(foreach model,$(SRAM_MODELS),--model $(model)))
$(BUILD)/6_scan_shift.txt: $(BUILD)/6_final.v scripts/scan_shift_sim.py $(PLACE_LIBS) $(if $(filter top,$(LEVEL)),build/tile/6_final.v)
	$(PYTHON) scripts/scan_shift_sim.py $< --top $(DESIGN) --work $(BUILD)/scan --liberty $(PLACE_LIBS) \
		$(SCAN_SIM_BLOCKS) | tee $@.tmp
	mv $@.tmp $@

# Clock figures of the routed top at SS and FF, and a picture of its clock structure
# Clock wire capacitance at which the tree stage's estimate gives the routed registers' mean
clock-fit:
	DB=$(BUILD)/4_1_cts.odb REPORT=$(BUILD)/clock_report/6_final_SS.txt \
		$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/clock_wire_fit.tcl

clock-report: $(BUILD)/6_final.spef
	CLOCK_REPORT_DIR=$(BUILD)/clock_report scripts/clock_report.sh $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	IMAGE_DB=$(BUILD)/4_1_cts.odb IMAGE_BOXES=$(BUILD)/4_1_clock.boxes \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/clock_boxes.tcl > $(LOGS)/clock_image.log 2>&1
	klayout -b -r scripts/layout_image.py -rd boxes=$(BUILD)/4_1_clock.boxes -rd png=$(BUILD)/4_1_clock.png \
		>> $(LOGS)/clock_image.log 2>&1

floorplan: $(BUILD)/2_1_floorplan.odb
pins: $(BUILD)/2_2_pins.odb
macros: $(BUILD)/2_3_macros.odb
pdn: $(BUILD)/2_4_pdn.odb
scan: $(BUILD)/2_5_scan.odb
gpl: $(BUILD)/3_1_gpl.odb
resize: $(BUILD)/3_2_resize.odb
place: $(BUILD)/3_4_report.txt
cts: $(BUILD)/4_1_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
swap: $(BUILD)/5_4_swap.odb
eco2: $(BUILD)/5_5_eco2.odb
hold: $(BUILD)/5_6_hold.odb
swap2: $(BUILD)/5_7_swap2.odb
final: $(BUILD)/6_report.txt
gds: $(BUILD)/6_final.gds
scan-sim: $(BUILD)/6_scan_shift.txt

# Views of a level for the level above and for hand-off, one session a corner
# They come from the routed database once it exists, else from the placed one. The tile's feed
# the top's floorplan.
ABSTRACT_CORNERS := SS TT FF
OWN_VIEWS := $(BUILD)/abstract
# The routed database is hashed as it stands and never rebuilt from here, so that a top's make
# does not start the tile's routing. make final rebuilds it.
ABSTRACT_SOURCE := $(if $(wildcard $(BUILD)/6_final.odb),6_final,3_3_place)
ABSTRACT_INPUT := $(if $(filter 3_3_place,$(ABSTRACT_SOURCE)),$(BUILD)/3_3_place.odb)

$(HASH)/abstract.sha: FORCE $(ABSTRACT_INPUT) flow/abstract.tcl flow/common.tcl $(FUNC_SDC) \
		$(wildcard constraints/$(DESIGN)_reference.tcl) $(MACRO_LEFS) $(MACRO_LIBS)
	$(call hash_recipe,$(if $(ABSTRACT_INPUT),,$(BUILD)/6_final.odb),$(SETTINGS) $(ABSTRACT_CORNERS) $(ABSTRACT_SOURCE))
$(OWN_VIEWS)/$(DESIGN).lef: $(HASH)/abstract.sha $(PLACE_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $(OWN_VIEWS) $(LOGS)
	@set -o pipefail; start=$$(date +%s); for corner in $(ABSTRACT_CORNERS); do \
		CORNER=$$corner STAGE=abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
		$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/abstract.tcl 2>&1 \
			| tee $(LOGS)/abstract_$$corner.log || exit 1; \
	done; \
	echo "abstract $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
abstract: $(OWN_VIEWS)/$(DESIGN).lef

ifeq ($(LEVEL),top)
# The top's floorplan reads the tile's views, which the tile's own make keeps up to date.
# The top's build folder, hooks and RTL must not reach it, from the command line or the environment.
$(ABSTRACT)/fmb_tile.lef: FORCE
	env -u RTL_FILES -u HOOK_DIR -u BUILD_DIR $(MAKE) LEVEL=tile BUILD=build/tile HOOK_DIR=flow/tile \
		RTL_FILES="$(TILE_RTL)" THREADS=$(THREADS) abstract
$(ABSTRACT)/fmb_tile_%.lib: $(ABSTRACT)/fmb_tile.lef ;
endif

# Hand-off views of the routed level: GDS, LEF, Liberty and SPEF of each corner, netlists with
# and without supplies and physical cells, SDCs
# The views are made again once the routed database exists, so make is called anew. Each
# Liberty is then held to the level's own timing on the routed database, one session a corner,
# and the LEF's pins to the pin order of the integration notes.
VIEWS := $(BUILD)/views
views: $(BUILD)/6_final.gds $(BUILD)/6_final.spef
	$(MAKE) LEVEL=$(LEVEL) THREADS=$(THREADS) abstract
	@grep -qx 6_final $(OWN_VIEWS)/source.txt || { echo "the views are not from the routed database"; exit 1; }
	@mkdir -p $(VIEWS) $(LOGS)
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(OWN_VIEWS)/$(DESIGN).lef $(OWN_VIEWS)/$(DESIGN).v $(OWN_VIEWS)/$(DESIGN)_pg.v $(VIEWS)/
	cp $(foreach corner,$(ABSTRACT_CORNERS),$(OWN_VIEWS)/$(DESIGN)_$(corner).lib $(OWN_VIEWS)/$(DESIGN)_$(corner).spef) $(VIEWS)/
	cp $(FUNC_SDC) $(SHIFT_SDC) $(wildcard constraints/$(DESIGN)_reference.tcl) $(VIEWS)/
	@for corner in $(ABSTRACT_CORNERS); do \
		CORNER=$$corner $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/liberty_check.tcl 2>&1 \
			| tee $(LOGS)/liberty_check_$$corner.log || exit 1; \
	done
	$(PYTHON) scripts/pin_order.py $(VIEWS)/$(DESIGN).lef | tee $(VIEWS)/pin_order.txt
	@ls -l $(VIEWS)

# Reference model cases
model:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Continuous integration
# The tile goes through global placement and is held to its floorplan and scan targets, and
# signoff judges the sources of the top and the constraints of both levels before routing.
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,mutants,coverage

# A level's make of its own: the exported settings of this level must not reach it
LEVEL_MAKE = env -u RTL_FILES -u BUILD_DIR -u HOOK_DIR $(MAKE)
ci:
	$(SIGNOFF) run signoff/fmb_top.toml --only $(CI_CHECKS)
	$(LEVEL_MAKE) LEVEL=tile THREADS=$(THREADS) gpl
	DB=build/tile/3_1_gpl.odb $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl
	$(SIGNOFF) run signoff/fmb_tile.toml --early build/tile/3_1_gpl.odb
	$(LEVEL_MAKE) LEVEL=top THREADS=$(THREADS) synth
	$(SIGNOFF) run signoff/fmb_top.toml --early build/top/1_synth.v

# Sign-off of both levels from the sources
# A release build gives SIGNOFF_ARGS=--record, so that its figures become the recorded ones.
# Each level goes to GDS and its views, the sign-off command judges it in a folder of its own,
# and the project's own checks follow. The tile's sign-off runs beside the top's flow, and the
# top's beside the clock report and the own checks; each writes its log in build/signoff and
# the log is shown when it ends. The top's sign-off reads the tile's verdict and power, so it
# starts only once the tile's has ended, which matters where the top's flow has nothing to
# build. Every step runs, and the target fails if any failed.
signoff:
	@status=0; mkdir -p build/signoff; \
	$(LEVEL_MAKE) LEVEL=tile THREADS=$(THREADS) final views || exit 1; \
	$(SIGNOFF) run signoff/fmb_tile.toml --out build/signoff/fmb_tile -j $(THREADS) $(SIGNOFF_ARGS) \
		> build/signoff/fmb_tile.log 2>&1 & tile=$$!; \
	$(LEVEL_MAKE) LEVEL=top THREADS=$(THREADS) final views || { wait $$tile; exit 1; }; \
	wait $$tile || status=1; cat build/signoff/fmb_tile.log; \
	$(SIGNOFF) run signoff/fmb_top.toml --out build/signoff/fmb_top -j $(THREADS) $(SIGNOFF_ARGS) \
		> build/signoff/fmb_top.log 2>&1 & top=$$!; \
	$(LEVEL_MAKE) LEVEL=top clock-report || status=1; \
	THREADS=$(THREADS) scripts/run_checks.sh || status=1; \
	wait $$top || status=1; cat build/signoff/fmb_top.log; \
	$(MAKE) power-groups || status=1; \
	exit $$status

# Power by group, hold buffers by the path they pad and the share of gated registers, from
# each level's sign-off
power-groups:
	$(PYTHON) scripts/power_groups.py build/signoff/fmb_tile --out build/power/fmb_tile
	$(PYTHON) scripts/power_groups.py build/signoff/fmb_top --out build/power/fmb_top \
		--tile-liberty build/tile/abstract/fmb_tile_FF.lib --tile-signoff build/signoff/fmb_tile

checks:
	THREADS=$(THREADS) scripts/run_checks.sh

clean:
	rm -rf $(BUILD)
