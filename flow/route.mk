# Clock tree, routing, finishing and views
# Included by flow/flow.mk, whose variables and stamps these stages extend.

CTS_SCRIPTS := $(OPENROAD_SCRIPTS) flow/cts.tcl
TOP_CTS_SCRIPTS := flow/clock_tree_top.tcl
ROUTE_SCRIPTS := $(OPENROAD_SCRIPTS) flow/route.tcl
ECO_SCRIPTS := $(OPENROAD_SCRIPTS) flow/eco.tcl flow/extract.tcl flow/apply_swaps.tcl
BALANCE_SCRIPTS := $(OPENROAD_SCRIPTS) flow/balance.tcl flow/extract.tcl flow/apply_swaps.tcl
FINISH_SCRIPTS := $(OPENROAD_SCRIPTS) flow/finish.tcl
KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds
CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(KIT_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_FINAL := $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v \
  $(TILE_BUILD)/6_final.spef
TOP_VIEWS := $(TOP_BUILD)/$(TOP).lef $(foreach corner,ss tt ff,$(TOP_BUILD)/$(TOP)_$(corner).lib)
TOP_FINAL := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v \
  $(TOP_BUILD)/6_final.spef

.PHONY: cts-tile route-tile eco-tile finish-tile gds-tile cts-top route-top eco-top balance-top finish-top gds-top \
  abstract-top views

cts-tile: $(TILE_BUILD)/4_cts.odb
route-tile: $(TILE_BUILD)/5_route.odb
eco-tile: $(TILE_BUILD)/5_eco.odb
finish-tile: $(TILE_FINAL)
gds-tile: $(TILE_BUILD)/6_final.gds
cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
eco-top: $(TOP_BUILD)/5_eco.odb
balance-top: $(TOP_BUILD)/5_balance.odb
finish-top: $(TOP_FINAL)
gds-top: $(TOP_BUILD)/6_final.gds
abstract-top: $(TOP_VIEWS)

# Hand-off views of both levels: GDS, LEF, Liberty, netlist and SPEF, with
# the constraints in constraints/
views: $(TILE_BUILD)/6_final.gds $(TILE_VIEWS) $(TILE_FINAL) $(TOP_BUILD)/6_final.gds $(TOP_VIEWS) $(TOP_FINAL)

# Stage stamps
$(TILE_BUILD)/cts.sha: $(TILE_BUILD)/3_place.odb FORCE
	@flow/stamp.sh $@ $(TILE_BUILD)/3_place.odb $(TILE_SDC) $(CTS_SCRIPTS) -- $(CORNERS) $(REPAIR_VT)
$(TILE_BUILD)/route.sha: $(TILE_BUILD)/4_cts.odb FORCE
	@flow/stamp.sh $@ $(TILE_BUILD)/4_cts.odb $(TILE_SDC) $(ROUTE_SCRIPTS) -- $(CORNERS) $(REPAIR_VT)
$(TILE_BUILD)/eco.sha: $(TILE_BUILD)/5_route.odb FORCE
	@flow/stamp.sh $@ $(TILE_BUILD)/5_route.odb $(TILE_SDC) $(ECO_SCRIPTS) -- $(CORNERS) $(REPAIR_VT)
$(TILE_BUILD)/finish.sha: $(TILE_BUILD)/5_eco.odb FORCE
	@flow/stamp.sh $@ $(TILE_BUILD)/5_eco.odb $(TILE_SDC) $(FINISH_SCRIPTS) -- $(CORNERS)
$(TILE_BUILD)/gds.sha: $(TILE_BUILD)/6_final.def FORCE
	@flow/stamp.sh $@ $(TILE_BUILD)/6_final.def flow/stream.sh
$(TOP_BUILD)/cts.sha: $(TOP_BUILD)/3_place.odb FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TILE_VIEWS) $(CTS_SCRIPTS) $(TOP_CTS_SCRIPTS) \
	  -- $(CORNERS) $(REPAIR_VT)
$(TOP_BUILD)/route.sha: $(TOP_BUILD)/4_cts.odb FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TILE_VIEWS) $(ROUTE_SCRIPTS) -- $(CORNERS) $(REPAIR_VT)
$(TOP_BUILD)/eco.sha: $(TOP_BUILD)/5_route.odb FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/5_route.odb $(TOP_SDC) $(TILE_VIEWS) $(ECO_SCRIPTS) -- $(CORNERS) $(REPAIR_VT) \
	  $(if $(filter 1,$(ECO_PASS)),eco-pass)$(if $(filter swap,$(ECO_PASS)),eco-swaps-only)
$(TOP_BUILD)/balance.sha: $(TOP_BUILD)/5_eco.odb FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/5_eco.odb $(TOP_SDC) $(TILE_VIEWS) $(BALANCE_SCRIPTS) -- $(CORNERS) $(REPAIR_VT)
$(TOP_BUILD)/finish.sha: $(TOP_BUILD)/5_balance.odb FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/5_balance.odb $(TOP_SDC) $(TILE_VIEWS) $(FINISH_SCRIPTS) -- $(CORNERS)
$(TOP_BUILD)/abstract.sha: $(TOP_BUILD)/6_final.odb FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_SDC) $(TILE_VIEWS) \
	  $(OPENROAD_SCRIPTS) flow/abstract.tcl
$(TOP_BUILD)/gds.sha: $(TOP_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds FORCE
	@flow/stamp.sh $@ $(TOP_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/$(TILE).lef flow/stream.sh

# Tile
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/cts.sha
	@$(TILE_ENV) $(RUN) $(TILE_BUILD)/logs/4_cts.log $(OPENROAD_RUN) flow/cts.tcl
	@grep -h "^4_cts:" $(TILE_BUILD)/reports/4_cts_clock.txt
	@tail -n 2 $(TILE_BUILD)/reports/4_cts_timing.txt

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/route.sha
	@$(TILE_ENV) $(RUN) $(TILE_BUILD)/logs/5_route.log $(OPENROAD_RUN) flow/route.tcl
	@cat $(TILE_BUILD)/reports/5_route.txt

$(TILE_BUILD)/5_eco.odb: $(TILE_BUILD)/eco.sha
	@$(TILE_ENV) $(RUN) $(TILE_BUILD)/logs/5_eco.log $(OPENROAD_RUN) flow/eco.tcl
	@cat $(TILE_BUILD)/reports/5_eco.txt

$(TILE_FINAL) &: $(TILE_BUILD)/finish.sha
	@$(TILE_ENV) $(RUN) $(TILE_BUILD)/logs/6_finish.log $(OPENROAD_RUN) flow/finish.tcl
	@cat $(TILE_BUILD)/reports/6_final.txt

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/gds.sha
	@$(RUN) $(TILE_BUILD)/logs/6_gds.log flow/stream.sh $(TILE) $(TILE_BUILD) "$(CELL_LEFS)" "$(CELL_GDS)"

# Top
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.sha
	@$(TOP_ENV) $(RUN) $(TOP_BUILD)/logs/4_cts.log $(OPENROAD_RUN) flow/cts.tcl
	@grep -h "^4_cts:" $(TOP_BUILD)/reports/4_cts_clock.txt
	@tail -n 2 $(TOP_BUILD)/reports/4_cts_timing.txt

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.sha
	@$(TOP_ENV) $(RUN) $(TOP_BUILD)/logs/5_route.log $(OPENROAD_RUN) flow/route.tcl
	@cat $(TOP_BUILD)/reports/5_route.txt

# ECO_PASS=1 takes the routed database as it is, without the repair stage,
# for views and sign-off of the best routed top while the repair stage cannot
# finish; ECO_PASS=swap keeps the stage's threshold-voltage swaps, which keep
# every routed wire, and stops there. The stage's stamp records the setting.
$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/eco.sha
	@if [ "$(ECO_PASS)" = 1 ]; then \
	  cp $(TOP_BUILD)/5_route.odb $@ && echo "5_eco: ECO_PASS=1, the routed database taken without repair" \
	    | tee $(TOP_BUILD)/reports/5_eco.txt; \
	elif [ "$(ECO_PASS)" = swap ]; then \
	  $(TOP_ENV) ECO_SWAPS_ONLY=1 $(RUN) $(TOP_BUILD)/logs/5_eco.log $(OPENROAD_RUN) flow/eco.tcl \
	    && test -f $@ && cat $(TOP_BUILD)/reports/5_eco.txt; \
	else \
	  $(TOP_ENV) $(RUN) $(TOP_BUILD)/logs/5_eco.log $(OPENROAD_RUN) flow/eco.tcl && cat $(TOP_BUILD)/reports/5_eco.txt; \
	fi

# The top's clock leaves balanced across the hierarchy on the routed
# database, every wire kept (passed through where the window is met)
$(TOP_BUILD)/5_balance.odb: $(TOP_BUILD)/balance.sha
	@$(TOP_ENV) $(RUN) $(TOP_BUILD)/logs/5_balance.log $(OPENROAD_RUN) flow/balance.tcl
	@cat $(TOP_BUILD)/reports/5_balance.txt

$(TOP_FINAL) &: $(TOP_BUILD)/finish.sha
	@$(TOP_ENV) $(RUN) $(TOP_BUILD)/logs/6_finish.log $(OPENROAD_RUN) flow/finish.tcl
	@cat $(TOP_BUILD)/reports/6_final.txt

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.sha
	@$(RUN) $(TOP_BUILD)/logs/6_gds.log flow/stream.sh $(TOP) $(TOP_BUILD) \
	  "$(CELL_LEFS) $(SRAM_LEFS) $(TILE_BUILD)/$(TILE).lef" "$(CELL_GDS) $(TILE_BUILD)/6_final.gds"

$(TOP_VIEWS) &: $(TOP_BUILD)/abstract.sha
	@for corner in ss tt ff; do \
	  $(TOP_ENV) VIEW_CORNER=$$corner $(RUN) $(TOP_BUILD)/logs/7_abstract_$$corner.log \
	    $(OPENROAD_RUN) flow/abstract.tcl || exit 1; \
	done
