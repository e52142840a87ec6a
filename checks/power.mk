# Idle-to-full-load power ratio

POWER_OUT ?= $(BUILD)/checks/power
POWER_THREADS ?= 4
POWER_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
POWER_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
POWER_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
POWER_TILE_SPEF ?= $(TILE_BUILD)/6_final.spef
POWER_ARGS = --top-netlist $(POWER_TOP_NETLIST) --tile-netlist $(POWER_TILE_NETLIST) \
  --top-spef $(POWER_TOP_SPEF) --tile-spef $(POWER_TILE_SPEF) \
  --sim-dir $(POWER_OUT)/sim --threads $(POWER_THREADS)

.PHONY: power-ratio power-ratio-selftest

# A netlist may also be given as a database (.odb), and a SPEF as none for a
# development run.
power-ratio:
	python3 checks/power_ratio.py $(POWER_ARGS) --out $(POWER_OUT)/ratio

power-ratio-selftest:
	python3 checks/power_ratio.py $(POWER_ARGS) --out $(POWER_OUT)/selftest --selftest
