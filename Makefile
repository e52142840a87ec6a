# Kickapoo-RTI

.PHONY: all
all: place-tile place-top

include flow/flow.mk
include tests/tests.mk
