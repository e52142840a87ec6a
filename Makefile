# Kickapoo-RTI

.PHONY: all signoff signoff-tile signoff-top own-checks
all: views

include flow/flow.mk
include tests/tests.mk
-include checks/*.mk

# Sign-off of both levels from a clean checkout
# The tile's run must pass before the top's levels check can.
signoff: signoff-top own-checks

signoff-tile: views
	$(SIGNOFF) run signoff/rti_tile.toml -j $(SIGNOFF_CORES) --record

signoff-top: signoff-tile
	$(SIGNOFF) run signoff/kickapoo_rti.toml -j $(SIGNOFF_CORES) --record
