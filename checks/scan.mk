# Scan shift and four-state reset checks

BUILD ?= build
SCAN_BUILD := $(BUILD)/checks/scan
XSTATE_BUILD := $(BUILD)/checks/xstate
SCAN_TIMEOUT ?= 3600
SCAN_TILE_VIEW ?= $(BUILD)/rti_tile/6_final.v
SCAN_TOP_VIEW ?= $(BUILD)/kickapoo_rti/6_final.v
XSTATE_TILE_VIEW ?= $(SCAN_TILE_VIEW)
XSTATE_TOP_VIEW ?= $(SCAN_TOP_VIEW)
SCAN_SRAM_MODELS := tests/models/fakeram_256x64.sv tests/models/fakeram7_256x32.sv

.PHONY: scan-shift scan-shift-selftest xstate xstate-selftest

# Shift through every chain of the tile and of the top
scan-shift:
	python3 checks/scan_shift.py --tile $(SCAN_TILE_VIEW) --top $(SCAN_TOP_VIEW) \
	  --sram-models $(SCAN_SRAM_MODELS) --timeout $(SCAN_TIMEOUT) --out $(SCAN_BUILD)

# Cut tile chain 1 and end chain 2 on a synchronizer in a copy, which must fail
scan-shift-selftest:
	@mkdir -p $(SCAN_BUILD)/selftest
	@python3 checks/scan_shift.py --tile $(SCAN_TILE_VIEW) --levels tile --break-chain \
	  --timeout $(SCAN_TIMEOUT) --out $(SCAN_BUILD)/selftest \
	  > $(SCAN_BUILD)/selftest/run.log 2>&1; \
	status=$$?; tail -n 1 $(SCAN_BUILD)/selftest/run.log; \
	if [ $$status -ne 0 ] && grep -q "^problem: .*chain 1 broken" $(SCAN_BUILD)/selftest/run.log \
	  && grep -q "^problem: .*chain 2 ends on the synchronizer first stage" $(SCAN_BUILD)/selftest/run.log; then \
	  echo "PASS scan-shift-selftest: the cut chain and the chain ending on a synchronizer fail"; \
	else \
	  echo "FAIL scan-shift-selftest: a broken chain was not reported, see $(SCAN_BUILD)/selftest/run.log"; exit 1; \
	fi

# Sample the control outputs after reset with every flop starting unknown
xstate:
	python3 checks/xstate.py --tile $(XSTATE_TILE_VIEW) --top $(XSTATE_TOP_VIEW) \
	  --sram-models $(SCAN_SRAM_MODELS) --timeout $(SCAN_TIMEOUT) --out $(XSTATE_BUILD)

# Let the flop behind the tile's cand_valid feed itself in a copy, which must fail
xstate-selftest:
	@mkdir -p $(XSTATE_BUILD)/selftest
	@python3 checks/xstate.py --tile $(XSTATE_TILE_VIEW) --levels tile --hold-unknown \
	  --timeout $(SCAN_TIMEOUT) --out $(XSTATE_BUILD)/selftest > $(XSTATE_BUILD)/selftest/run.log 2>&1; \
	status=$$?; tail -n 1 $(XSTATE_BUILD)/selftest/run.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL xstate: .*cand_valid is unknown" $(XSTATE_BUILD)/selftest/run.log; then \
	  echo "PASS xstate-selftest: the unknown cand_valid fails"; \
	else \
	  echo "FAIL xstate-selftest: the unknown cand_valid was not reported, see $(XSTATE_BUILD)/selftest/run.log"; exit 1; \
	fi
