# Flat timing, clock tree and SLVT share

STA_OUT ?= $(BUILD)/checks/sta
STA_THREADS ?= 4
STA_TIMEOUT ?= 5400
STA_DEV_VIEWS = $(STA_OUT)/dev_views

TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
TILE_SPEF ?= $(TILE_BUILD)/6_final.spef
STA_ALLOW_NO_SPEF ?= 0

# STA_DEV=1 runs on the development views of sta-dev-views, without top
# parasitics, and keeps its results apart from the final views' runs.
ifeq ($(STA_DEV),1)
STA_TOP_NETLIST = $(STA_DEV_VIEWS)/kickapoo_rti_place.v
STA_TILE_NETLIST = $(STA_DEV_VIEWS)/rti_tile_route.v
STA_TOP_SPEF =
STA_TILE_SPEF = $(STA_DEV_VIEWS)/rti_tile_route.spef
STA_ALLOW = 1
STA_RUN = $(STA_OUT)/dev_run
else
STA_TOP_NETLIST = $(TOP_NETLIST)
STA_TILE_NETLIST = $(TILE_NETLIST)
STA_TOP_SPEF = $(TOP_SPEF)
STA_TILE_SPEF = $(TILE_SPEF)
STA_ALLOW = $(STA_ALLOW_NO_SPEF)
STA_RUN = $(STA_OUT)
endif

STA_COMMON = --flow-home $(FLOW_HOME) --threads $(STA_THREADS) --timeout $(STA_TIMEOUT)
STA_NETLISTS = --top-netlist $(STA_TOP_NETLIST) --tile-netlist $(STA_TILE_NETLIST)
STA_ARGS = $(STA_NETLISTS) --top-spef "$(STA_TOP_SPEF)" --tile-spef "$(STA_TILE_SPEF)" \
  --allow-no-spef $(STA_ALLOW) --sdc $(TOP_SDC) --macro-libs "$(SRAM_LIBS)" --top $(TOP) --tile $(TILE) \
  --out $(STA_RUN) $(STA_COMMON)

.PHONY: flat-sta clock-tree vt-share flat-sta-selftest clock-tree-selftest vt-share-selftest sta-dev-views

flat-sta:
	@echo "== flat timing across the hierarchy"
	python3 checks/flat_sta.py $(STA_ARGS)

clock-tree:
	@echo "== clock insertion and skew across the hierarchy"
	python3 checks/clock_tree.py $(STA_ARGS)

vt-share:
	@echo "== SLVT share"
	python3 checks/vt_share.py $(STA_NETLISTS) \
	  --top $(TOP) --tile $(TILE) --macros "$(SRAMS)" --out $(STA_RUN)

# Development views: netlists of the placed levels and the tile's routed trial
sta-dev-views:
	@mkdir -p $(STA_DEV_VIEWS)
	DEV_ODB=$(TOP_BUILD)/3_place.odb DEV_NETLIST=$(STA_DEV_VIEWS)/kickapoo_rti_place.v DEV_SPEF= \
	  $(OPENROAD_RUN) checks/flat_sta_dev_views.tcl > $(STA_DEV_VIEWS)/top.log 2>&1 \
	  || { tail -n 5 $(STA_DEV_VIEWS)/top.log; exit 1; }
	DEV_ODB=$(TILE_BUILD)/5_route.odb DEV_NETLIST=$(STA_DEV_VIEWS)/rti_tile_route.v \
	  DEV_SPEF=$(STA_DEV_VIEWS)/rti_tile_route.spef DEV_THREADS=$(STA_THREADS) \
	  $(OPENROAD_RUN) checks/flat_sta_dev_views.tcl > $(STA_DEV_VIEWS)/tile.log 2>&1 \
	  || { tail -n 5 $(STA_DEV_VIEWS)/tile.log; exit 1; }
	@grep -h "^wrote" $(STA_DEV_VIEWS)/top.log $(STA_DEV_VIEWS)/tile.log

# Self-tests
# Each check must pass on a small clean design and fail on a broken copy or
# a limit set too tight, naming the cause.
STA_CASES = $(STA_OUT)/selftest/cases
STA_CASE_ARGS = --top-netlist $(STA_CASES)/case_top.v --tile-netlist $(STA_CASES)/case_tile.v \
  --top-spef $(STA_CASES)/case_top.spef --sdc $(STA_CASES)/case.sdc --top case_top --tile case_tile \
  --macro-libs $(KIT_LIB)/fakeram7_256x32.lib $(STA_COMMON)

# Run a check that must pass: name, command, log
define sta_expect_pass
	@echo "== $(1): expecting PASS"
	@$(2) > $(3) 2>&1 || { tail -n 5 $(3); echo "$(1): the clean case failed, see $(3)"; exit 1; }
	@tail -n 1 $(3)
endef

# Run a check that must fail for the given reason: name, command, log, reason
define sta_expect_fail
	@echo "== $(1): expecting FAIL for $(4)"
	@$(2) > $(3) 2>&1; status=$$?; tail -n 1 $(3); \
	  if [ $$status -eq 0 ] || ! grep -q -- "^FAIL .*$(4)" $(3); then \
	    echo "$(1): the check did not fail as expected, see $(3)"; exit 1; fi
endef

$(STA_CASES)/case.sdc: checks/flat_sta_cases.py
	python3 checks/flat_sta_cases.py $(STA_CASES)

STA_SELFTEST = $(STA_OUT)/selftest
STA_CASE_FLAT = python3 checks/flat_sta.py $(STA_CASE_ARGS)
STA_CASE_CLOCK = python3 checks/clock_tree.py $(STA_CASE_ARGS) --tile-spef $(STA_CASES)/case_tile.spef
STA_CASE_VT = python3 checks/vt_share.py --top-netlist $(STA_CASES)/case_top.v --top case_top --tile case_tile \
  --macros fakeram7_256x32

flat-sta-selftest: $(STA_CASES)/case.sdc
	$(call sta_expect_pass,flat-sta clean,$(STA_CASE_FLAT) --tile-spef $(STA_CASES)/case_tile.spef --out $(STA_SELFTEST)/flat_clean,$(STA_SELFTEST)/flat_clean.log)
	$(call sta_expect_fail,flat-sta tight limit,$(STA_CASE_FLAT) --tile-spef $(STA_CASES)/case_tile.spef --min-setup-slack 1000 --out $(STA_SELFTEST)/flat_tight,$(STA_SELFTEST)/flat_tight.log,setup slack)
	$(call sta_expect_fail,flat-sta tight hold limit,$(STA_CASE_FLAT) --tile-spef $(STA_CASES)/case_tile.spef --min-hold-slack 50 --out $(STA_SELFTEST)/flat_tight_hold,$(STA_SELFTEST)/flat_tight_hold.log,hold slack .* at ss func)
	$(call sta_expect_fail,flat-sta unannotated net,$(STA_CASE_FLAT) --tile-spef $(STA_CASES)/case_tile_unannotated.spef --out $(STA_SELFTEST)/flat_unannotated,$(STA_SELFTEST)/flat_unannotated.log,drivers without full parasitics)
	$(call sta_expect_fail,flat-sta unconstrained output,$(STA_CASE_FLAT) --tile-spef $(STA_CASES)/case_tile.spef --sdc $(STA_CASES)/case_unconstrained.sdc --out $(STA_SELFTEST)/flat_unconstrained,$(STA_SELFTEST)/flat_unconstrained.log,unconstrained endpoints)
	$(call sta_expect_fail,flat-sta missing parasitics,$(STA_CASE_FLAT) --tile-spef $(STA_CASES)/missing.spef --out $(STA_SELFTEST)/flat_missing,$(STA_SELFTEST)/flat_missing.log,parasitics missing)
	@echo "flat-sta-selftest: passed"

clock-tree-selftest: $(STA_CASES)/case.sdc
	$(call sta_expect_pass,clock-tree clean,$(STA_CASE_CLOCK) --out $(STA_SELFTEST)/clock_clean,$(STA_SELFTEST)/clock_clean.log)
	$(call sta_expect_fail,clock-tree tight insertion,$(STA_CASE_CLOCK) --max-insertion 10 --out $(STA_SELFTEST)/clock_insertion,$(STA_SELFTEST)/clock_insertion.log,clk insertion)
	$(call sta_expect_fail,clock-tree tight tile pin,$(STA_CASE_CLOCK) --max-tile-pin 1 --out $(STA_SELFTEST)/clock_tile_pin,$(STA_SELFTEST)/clock_tile_pin.log,tile clock pins over)
	@echo "clock-tree-selftest: passed"

vt-share-selftest: $(STA_CASES)/case.sdc
	$(call sta_expect_pass,vt-share clean,$(STA_CASE_VT) --tile-netlist $(STA_CASES)/case_tile.v --out $(STA_SELFTEST)/vt_clean,$(STA_SELFTEST)/vt_clean.log)
	$(call sta_expect_fail,vt-share SLVT swap,$(STA_CASE_VT) --tile-netlist $(STA_CASES)/case_tile_slvt.v --out $(STA_SELFTEST)/vt_swap,$(STA_SELFTEST)/vt_swap.log,SLVT .* over all levels)
	@echo "vt-share-selftest: passed"
