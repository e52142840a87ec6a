# Tests and CI checks

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6
TEST_BUILD := $(BUILD)/tests
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SETUP_RTL = $(sort $(wildcard rtl/rti_setup*.sv)) rtl/rti_reciprocal.sv rtl/rti_normalize.sv
RING_RTL := rtl/rti_sync.sv rtl/rti_reset_sync.sv rtl/rti_regs.sv rtl/rti_ring_bridge.sv \
  rtl/rti_ring_node.sv rtl/rti_register_ring.sv

.PHONY: test-checks test test-unit test-tile test-setup test-ring test-idle-clock test-signoff \
  test-signoff-top test-signoff-tile test-flow test-early test-floorplan test-floorplan-tile \
  test-floorplan-top floorplan-selftest

# The layout goes first, since the top's placement is the longest job
test: test-flow test-unit test-signoff test-early test-floorplan test-checks
	@echo "make test: every check passed"

test-unit: test-tile test-setup test-ring test-idle-clock

# Tile against the reference model's vectors
test-tile:
	@echo "== tile unit test"
	@mkdir -p $(TEST_BUILD)
	python3 tests/cases/gen_tile_vectors.py --check
	verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Mdir $(TEST_BUILD)/tile \
	  --top-module tile_tb -o tile_tb tests/unit/tile_tb.sv $(TILE_RTL) -v $(KIT_SEQ_MODEL) \
	  > $(TEST_BUILD)/tile.build.log 2>&1 || { tail -n 30 $(TEST_BUILD)/tile.build.log; exit 1; }
	$(TEST_BUILD)/tile/tile_tb +cycles=tests/cases/tile/tile_cycles.txt > $(TEST_BUILD)/tile.log 2>&1 \
	  || { tail -n 20 $(TEST_BUILD)/tile.log; exit 1; }
	@grep "^TILE PASS" $(TEST_BUILD)/tile.log

# Setup against the reference model's load words, at both ends of the legal range
test-setup: test-setup-16 test-setup-48
test-setup-%:
	@echo "== setup unit test at $* rays per group"
	@mkdir -p $(TEST_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Irtl -Mdir $(TEST_BUILD)/setup$* \
	  --top-module setup_tb -GRAYS_PER_GROUP=$* -o setup_tb tests/unit/setup_tb.sv \
	  > $(TEST_BUILD)/setup$*.build.log 2>&1 || { tail -n 30 $(TEST_BUILD)/setup$*.build.log; exit 1; }
	$(TEST_BUILD)/setup$*/setup_tb > $(TEST_BUILD)/setup$*.log 2>&1 || { tail -n 20 $(TEST_BUILD)/setup$*.log; exit 1; }
	@grep "cycles per batch" $(TEST_BUILD)/setup$*.log
	@grep "passed, 0 failed" $(TEST_BUILD)/setup$*.log

# Ring node, crossings and registers on two unrelated clocks
test-ring:
	@echo "== ring unit test"
	@mkdir -p $(TEST_BUILD)
	verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay -j 4 -Mdir $(TEST_BUILD)/ring \
	  --top-module ring_tb $(RING_RTL) tests/unit/ring_tb.sv > $(TEST_BUILD)/ring.build.log 2>&1 \
	  || { tail -n 30 $(TEST_BUILD)/ring.build.log; exit 1; }
	$(TEST_BUILD)/ring/Vring_tb > $(TEST_BUILD)/ring.log 2>&1 || { tail -n 20 $(TEST_BUILD)/ring.log; exit 1; }
	@grep "RING PASS" $(TEST_BUILD)/ring.log

# Gated clocks at rest while the top idles, then each test enable forced high in turn,
# and a run without work that must find no live clock
IDLE_CLOCK_GATES := u_intake_gate u_setup_gate u_feeder_gate u_hit_writer_gate \
  $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile).u_root_gate)

test-idle-clock:
	@echo "== idle clock-gate unit test"
	@mkdir -p $(TEST_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Mdir $(TEST_BUILD)/idle_clock \
	  --top-module idle_clock_tb -o idle_clock_tb tests/unit/idle_clock_tb.sv $(TOP_RTL) \
	  $(wildcard tests/models/*.sv) -v $(KIT_SEQ_MODEL) > $(TEST_BUILD)/idle_clock.build.log 2>&1 \
	  || { tail -n 30 $(TEST_BUILD)/idle_clock.build.log; exit 1; }
	$(TEST_BUILD)/idle_clock/idle_clock_tb > $(TEST_BUILD)/idle_clock.log 2>&1 \
	  || { tail -n 20 $(TEST_BUILD)/idle_clock.log; exit 1; }
	@grep "^IDLE PASS" $(TEST_BUILD)/idle_clock.log
	@for gate in $(IDLE_CLOCK_GATES); do \
	  log=$(TEST_BUILD)/idle_clock.force_$$gate.log; \
	  if $(TEST_BUILD)/idle_clock/idle_clock_tb +force_test_enable=$$gate > $$log 2>&1; then \
	    echo "FAIL forced $$gate: the test passed"; exit 1; \
	  fi; \
	  named=$$(grep -c -F -e "idle after reset: $$gate rose " \
	    -e "idle after the workload: $$gate rose " $$log); \
	  other=$$(grep "^IDLE FAIL" $$log | grep -v -F -e ": $$gate rose " -e ": $$gate still running " \
	    | grep -v -x -E "IDLE FAIL: [0-9]+ errors"); \
	  if [ "$$named" != 2 ] || [ -n "$$other" ]; then \
	    echo "FAIL forced $$gate: failed for another reason"; grep "^IDLE FAIL" $$log; exit 1; \
	  fi; \
	  echo "forced $$gate: $$(grep -m 1 -F "idle after reset: $$gate rose" $$log)"; \
	done
	@log=$(TEST_BUILD)/idle_clock.no_work.log; \
	if $(TEST_BUILD)/idle_clock/idle_clock_tb +case=tests/cases/bench/idle > $$log 2>&1; then \
	  echo "FAIL without work: the test passed"; exit 1; \
	fi; \
	named=$$(grep -c "^IDLE FAIL: workload: .* never rose$$" $$log); \
	other=$$(grep "^IDLE FAIL" $$log | grep -v -e "^IDLE FAIL: workload: .* never rose$$" \
	  -e "^IDLE FAIL: [0-9]* errors$$"); \
	if [ "$$named" != $(words $(IDLE_CLOCK_GATES)) ] || [ -n "$$other" ]; then \
	  echo "FAIL without work: failed for another reason"; grep "^IDLE FAIL" $$log; exit 1; \
	fi; \
	echo "without work: $$named gates never rose"

# Sign-off's function checks: the bench and its mutants at the top, the tile where it stands
test-signoff: test-signoff-top test-signoff-tile
test-signoff-top:
	$(SIGNOFF) run signoff/kickapoo_rti.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top
test-signoff-tile:
	$(SIGNOFF) run signoff/rti_tile.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci_tile

# The tile through placement, and the top through placement on the placed
# tile's views, with the floorplan's and placement's guards
test-flow: place-tile synth-top ci-place-top

# Constraints and taps in every mode and corner
test-early: place-tile synth-top
	$(SIGNOFF) run signoff/rti_tile.toml --early $(TILE_BUILD)/3_place.odb -j 4 --out $(BUILD)/signoff/early_tile
	$(SIGNOFF) run signoff/kickapoo_rti.toml --early $(TOP_BUILD)/1_synth.v -j 4 --out $(BUILD)/signoff/early_top

# Both placed levels against the floorplan and scan targets, and the top's
# check seen to fail on faults
test-floorplan: test-floorplan-tile test-floorplan-top floorplan-selftest

# Run the floorplan check: level, build folder, build root, stage, log
define floorplan_check
	@LEVEL=$(1) BUILD_DIR=$(2) BUILD_ROOT=$(3) CHECK_STAGE=$(4) $(OPENROAD_RUN) flow/check_floorplan.tcl > $(5) 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|SKIP) |^floorplan check" $(5); \
	  if ! grep -q "^floorplan check: " $(5); then tail -n 20 $(5); echo "the floorplan check stopped, see $(5)"; exit 1; fi; \
	  exit $$status
endef

test-floorplan-tile: place-tile
	@echo "== floorplan check of the placed tile"
	$(call floorplan_check,$(TILE),$(TILE_BUILD),$(BUILD),3_place,$(TILE_BUILD)/logs/check_floorplan.log)

test-floorplan-top: ci-place-top
	@echo "== floorplan check of the top placed on the placed tile's views"
	$(call floorplan_check,$(TOP),$(CI_TOP_BUILD),$(CI_BUILD),3_place,$(CI_TOP_BUILD)/logs/check_floorplan.log)

# A copy of the placed top with one SRAM moved, a tile turned, a north pin on
# the south edge and chains 2 and 3 merged must fail exactly the items that
# these faults break, each naming its fault
FLOORPLAN_FAULT_ITEMS := keep_outs macro_orientation macro_places pin_sides scan_chains

floorplan-selftest: ci-place-top
	@echo "== floorplan check of the placed top with four faults: expecting FAIL"
	@LEVEL=$(TOP) BUILD_DIR=$(CI_TOP_BUILD) $(RUN) $(CI_TOP_BUILD)/logs/floorplan_faults.log \
	  $(OPENROAD_RUN) tests/cases/floorplan_faults.tcl
	@grep -E "^(moved|turned|merged)" $(CI_TOP_BUILD)/logs/floorplan_faults.log
	@log=$(CI_TOP_BUILD)/logs/check_floorplan_faults.log; \
	LEVEL=$(TOP) BUILD_DIR=$(CI_TOP_BUILD) BUILD_ROOT=$(CI_BUILD) CHECK_STAGE=3_place_faults \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl > $$log 2>&1; \
	status=$$?; grep -E "^FAIL |^floorplan check" $$log; \
	failed=$$(grep "^FAIL " $$log | cut -d" " -f2 | tr -d : | LC_ALL=C sort | xargs); \
	if [ $$status -eq 0 ] || [ "$$failed" != "$(FLOORPLAN_FAULT_ITEMS)" ] \
	  || ! grep -q "^FAIL keep_outs: .* by u_ray_bank_0" $$log \
	  || ! grep -q "^FAIL macro_places: .*u_ray_bank_0.* moved" $$log \
	  || ! grep -q "^FAIL macro_places: .*u_tile_5 moved" $$log \
	  || ! grep -q "^FAIL macro_orientation: .*u_tile_5 R0" $$log \
	  || ! grep -q "^FAIL pin_sides: .*clu_valid south, not north" $$log \
	  || ! grep -q "^FAIL scan_chains: .*chain 2 " $$log; then \
	  echo "FAIL floorplan-selftest: the faults were not each reported, see $$log"; exit 1; \
	fi; \
	echo "PASS floorplan-selftest: the moved SRAM, the turned tile, the pin on the south edge and the merged chains fail"

# The own timing checks against their small two-level case, on which each must fail once
test-checks: flat-sta-selftest clock-tree-selftest vt-share-selftest
