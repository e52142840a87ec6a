# Implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
SYNTH_VT ?= L R
REPAIR_VT ?= L R SL
CORNERS ?= ss ff
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
BUILD_ROOT := $(BUILD)
export FLOW_HOME THREADS SYNTH_VT REPAIR_VT CORNERS BUILD_ROOT

TILE := rti_tile
TOP := kickapoo_rti
TILE_BUILD := $(BUILD)/$(TILE)
TOP_BUILD := $(BUILD)/$(TOP)

# Kit views, read in place
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SRAMS := fakeram_256x64 fakeram7_256x32
SRAM_LIBS := $(SRAMS:%=$(KIT_LIB)/%.lib)
SRAM_LEFS := $(SRAMS:%=$(KIT_LEF)/%.lef)

# Sources
TILE_RTL = $(sort $(wildcard rtl/rti_tile*.sv)) rtl/rti_clock_gate.sv
TOP_RTL = $(sort $(wildcard rtl/*.sv))
TILE_SDC := constraints/rti_tile.sdc
TOP_SDC := constraints/kickapoo_rti.sdc
OPENROAD_SCRIPTS := flow/platform.tcl
SYNTH_SCRIPTS := flow/synth.tcl flow/synth_report.py flow/stamp.sh
FLOORPLAN_SCRIPTS := $(OPENROAD_SCRIPTS) flow/floorplan.tcl flow/outline.tcl
PLACE_SCRIPTS := $(OPENROAD_SCRIPTS) flow/place.tcl flow/scan.tcl
TILE_VIEWS := $(TILE_BUILD)/$(TILE).lef $(foreach corner,ss tt ff,$(TILE_BUILD)/$(TILE)_$(corner).lib)

RUN := flow/run.sh
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit

TILE_ENV = LEVEL=$(TILE) BUILD_DIR=$(TILE_BUILD) SDC_FILE=$(TILE_SDC) \
  RTL_FILES="$(TILE_RTL)" BLACKBOXES="" MACRO_LIBS="" MACRO_LEFS=""
TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) \
  RTL_FILES="$(TOP_RTL)" BLACKBOXES="$(TILE)" MACRO_LIBS="$(SRAM_LIBS)" \
  MACRO_LEFS="$(SRAM_LEFS) $(TILE_BUILD)/$(TILE).lef" \
  BLOCK_LIBS_SS=$(TILE_BUILD)/$(TILE)_ss.lib BLOCK_LIBS_TT=$(TILE_BUILD)/$(TILE)_tt.lib \
  BLOCK_LIBS_FF=$(TILE_BUILD)/$(TILE)_ff.lib

.PHONY: synth-tile floorplan-tile place-tile abstract-tile synth-top floorplan-top place-top FORCE

synth-tile: $(TILE_BUILD)/1_synth.v
floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
place-tile: $(TILE_BUILD)/3_place.odb
abstract-tile: $(TILE_VIEWS)
synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
place-top: $(TOP_BUILD)/3_place.odb

# Stage stamps
# A stage depends only on its stamp, which is rewritten when the hash of the
# stage's inputs changes. The previous stage is a prerequisite of the stamp so
# that it is brought up to date before it is hashed.
$(TILE_BUILD)/synth.sha: FORCE
	@flow/stamp.sh $@ $(TILE_RTL) $(SYNTH_SCRIPTS) -- $(SYNTH_VT)
$(TILE_BUILD)/floorplan.sha: $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/outline.txt FORCE
	@flow/stamp.sh $@ $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/outline.txt $(TILE_SDC) \
	  $(FLOORPLAN_SCRIPTS) flow/floorplan_$(TILE).tcl -- $(CORNERS)
$(TILE_BUILD)/place.sha: $(TILE_BUILD)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $(TILE_BUILD)/2_floorplan.odb $(TILE_SDC) $(PLACE_SCRIPTS) -- $(CORNERS) $(REPAIR_VT)
$(TILE_BUILD)/abstract.sha: $(TILE_BUILD)/6_final.odb FORCE
	@flow/stamp.sh $@ $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_SDC) $(OPENROAD_SCRIPTS) \
	  flow/abstract.tcl
$(TOP_BUILD)/synth.sha: FORCE
	@flow/stamp.sh $@ $(TOP_RTL) $(SYNTH_SCRIPTS) -- $(SYNTH_VT)
$(TOP_BUILD)/floorplan.sha: $(TOP_BUILD)/1_synth.v $(TILE_VIEWS) FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TILE_VIEWS) \
	  $(FLOORPLAN_SCRIPTS) flow/floorplan_$(TOP).tcl -- $(CORNERS)
$(TOP_BUILD)/place.sha: $(TOP_BUILD)/2_floorplan.odb $(TILE_VIEWS) FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(TILE_VIEWS) $(PLACE_SCRIPTS) -- $(CORNERS) $(REPAIR_VT)

# Tile
# The outline plan reads both levels' synthesized areas, and rewrites
# outline.txt only when the planned die changes.
$(TILE_BUILD)/outline.txt: $(TILE_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v FORCE
	@$(TILE_ENV) $(RUN) $(TILE_BUILD)/logs/2_plan.log $(OPENROAD_RUN) flow/plan.tcl
	@tail -n 1 $(TILE_BUILD)/logs/2_plan.log

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/synth.sha
	@mkdir -p $(TILE_BUILD)/reports
	@$(TILE_ENV) $(RUN) $(TILE_BUILD)/logs/1_synth.log $(YOSYS) -c flow/synth.tcl
	@cat $(TILE_BUILD)/reports/synth_summary.txt

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/floorplan.sha
	@$(TILE_ENV) $(RUN) $(TILE_BUILD)/logs/2_floorplan.log $(OPENROAD_RUN) flow/floorplan.tcl
	@cat $(TILE_BUILD)/reports/floorplan.txt

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/place.sha
	@$(TILE_ENV) $(RUN) $(TILE_BUILD)/logs/3_place.log $(OPENROAD_RUN) flow/place.tcl
	@tail -n 2 $(TILE_BUILD)/reports/3_place_timing.txt

$(TILE_VIEWS) &: $(TILE_BUILD)/abstract.sha
	@for corner in ss tt ff; do \
	  $(TILE_ENV) VIEW_CORNER=$$corner $(RUN) $(TILE_BUILD)/logs/4_abstract_$$corner.log \
	    $(OPENROAD_RUN) flow/abstract.tcl || exit 1; \
	done

# Top
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.sha
	@mkdir -p $(TOP_BUILD)/reports
	@$(TOP_ENV) $(RUN) $(TOP_BUILD)/logs/1_synth.log $(YOSYS) -c flow/synth.tcl
	@cat $(TOP_BUILD)/reports/synth_summary.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sha
	@$(TOP_ENV) $(RUN) $(TOP_BUILD)/logs/2_floorplan.log $(OPENROAD_RUN) flow/floorplan.tcl
	@cat $(TOP_BUILD)/reports/floorplan.txt

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.sha
	@$(TOP_ENV) $(RUN) $(TOP_BUILD)/logs/3_place.log $(OPENROAD_RUN) flow/place.tcl
	@tail -n 2 $(TOP_BUILD)/reports/3_place_timing.txt

# CI: the top placed on views of the placed tile
# CI builds no routed tile. Its top reads views written from the tile's
# placement into a folder of their own, so that they never stand in for the
# release views, and is laid out there too, from the top's synthesis.
CI_BUILD := $(BUILD)/ci
CI_TILE_BUILD := $(CI_BUILD)/$(TILE)
CI_TOP_BUILD := $(CI_BUILD)/$(TOP)
CI_TILE_VIEWS := $(CI_TILE_BUILD)/$(TILE).lef $(foreach corner,ss tt ff,$(CI_TILE_BUILD)/$(TILE)_$(corner).lib)
CI_TOP_ENV = LEVEL=$(TOP) BUILD_DIR=$(CI_TOP_BUILD) BUILD_ROOT=$(CI_BUILD) SDC_FILE=$(TOP_SDC) \
  RTL_FILES="$(TOP_RTL)" BLACKBOXES="$(TILE)" MACRO_LIBS="$(SRAM_LIBS)" \
  MACRO_LEFS="$(SRAM_LEFS) $(CI_TILE_BUILD)/$(TILE).lef" \
  BLOCK_LIBS_SS=$(CI_TILE_BUILD)/$(TILE)_ss.lib BLOCK_LIBS_TT=$(CI_TILE_BUILD)/$(TILE)_tt.lib \
  BLOCK_LIBS_FF=$(CI_TILE_BUILD)/$(TILE)_ff.lib

.PHONY: ci-abstract-tile ci-floorplan-top ci-place-top

ci-abstract-tile: $(CI_TILE_VIEWS)
ci-floorplan-top: $(CI_TOP_BUILD)/2_floorplan.odb
ci-place-top: $(CI_TOP_BUILD)/3_place.odb

$(CI_TILE_BUILD)/abstract.sha: $(TILE_BUILD)/3_place.odb FORCE
	@flow/stamp.sh $@ $(TILE_BUILD)/3_place.odb $(TILE_SDC) $(OPENROAD_SCRIPTS) flow/placed_abstract.tcl
$(CI_TOP_BUILD)/floorplan.sha: $(TOP_BUILD)/1_synth.v $(CI_TILE_VIEWS) FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(CI_TILE_VIEWS) \
	  $(FLOORPLAN_SCRIPTS) flow/floorplan_$(TOP).tcl -- $(CORNERS)
$(CI_TOP_BUILD)/place.sha: $(CI_TOP_BUILD)/2_floorplan.odb $(CI_TILE_VIEWS) FORCE
	@flow/stamp.sh $@ $(CI_TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(CI_TILE_VIEWS) $(PLACE_SCRIPTS) \
	  -- $(CORNERS) $(REPAIR_VT)

$(CI_TILE_VIEWS) &: $(CI_TILE_BUILD)/abstract.sha
	@for corner in ss tt ff; do \
	  $(TILE_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(CI_TILE_BUILD) $(RUN) $(CI_TILE_BUILD)/logs/4_abstract_$$corner.log \
	    $(OPENROAD_RUN) flow/placed_abstract.tcl || exit 1; \
	done

$(CI_TOP_BUILD)/2_floorplan.odb: $(CI_TOP_BUILD)/floorplan.sha
	@mkdir -p $(CI_TOP_BUILD)/reports
	@cp $(TOP_BUILD)/1_synth.v $(CI_TOP_BUILD)/1_synth.v
	@$(CI_TOP_ENV) $(RUN) $(CI_TOP_BUILD)/logs/2_floorplan.log $(OPENROAD_RUN) flow/floorplan.tcl
	@cat $(CI_TOP_BUILD)/reports/floorplan.txt

$(CI_TOP_BUILD)/3_place.odb: $(CI_TOP_BUILD)/place.sha
	@$(CI_TOP_ENV) $(RUN) $(CI_TOP_BUILD)/logs/3_place.log $(OPENROAD_RUN) flow/place.tcl
	@tail -n 2 $(CI_TOP_BUILD)/reports/3_place_timing.txt

include flow/route.mk
