# Kickapoo-RTI

.PHONY: all signoff signoff-tile signoff-top own-checks floorplan-final
all: views

include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk
-include checks/*.mk

# Sign-off of both levels from a clean checkout
# The tile's run must pass before the top's levels check can. Every own
# check runs even when another fails.
signoff: signoff-top
	$(MAKE) -k own-checks

signoff-tile: views
	$(SIGNOFF) run signoff/rti_tile.toml -j $(SIGNOFF_CORES) --record

signoff-top: signoff-tile
	$(SIGNOFF) run signoff/kickapoo_rti.toml -j $(SIGNOFF_CORES) --record

# The project's own checks on the final views
own-checks: floorplan-final scan-shift xstate flat-sta clock-tree vt-share power-ratio

# Utilization, channels, pin sides, macro orientation and chains on the final databases
floorplan-final: views
	@for level in $(TILE) $(TOP); do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level BUILD_ROOT=$(BUILD) CHECK_STAGE=6_final \
	    $(OPENROAD_RUN) flow/check_floorplan.tcl > $(BUILD)/$$level/logs/check_final.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|SKIP)|floorplan check" $(BUILD)/$$level/logs/check_final.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
