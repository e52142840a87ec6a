# Hand-off views for chip integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS ?= $(TILE) $(TOP)
HANDOFF_TREE ?= .
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SCRIPTS := $(OPENROAD_SCRIPTS) flow/write_sdc.tcl flow/read_sdc.tcl
OPENSTA ?= sta

HANDOFF_INPUTS_$(TILE) := $(TILE_BUILD)/6_final.gds $(TILE_VIEWS) $(TILE_FINAL) \
  $(foreach mode,$(HANDOFF_MODES),$(TILE_BUILD)/$(TILE)_$(mode).sdc $(TILE_BUILD)/$(TILE)_$(mode)_reread.sdc)
HANDOFF_INPUTS_$(TOP) := $(TOP_BUILD)/6_final.gds $(TOP_VIEWS) $(TOP_FINAL) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_BUILD)/$(TOP)_$(mode).sdc $(TOP_BUILD)/$(TOP)_$(mode)_reread.sdc)

# Kit Liberty at SS, for reading the constraints back
KIT_SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(group)))

.PHONY: handoff handoff-selftest

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_INPUTS_$(level)))
	python3 flow/handoff.py collect --build $(BUILD) --out $(HANDOFF) --levels "$(HANDOFF_LEVELS)" \
	  --tree $(HANDOFF_TREE)

# Run the checks on broken copies of each abstract and on an empty netlist,
# each of which must fail
handoff-selftest: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_INPUTS_$(level)))
	python3 flow/handoff.py selftest --build $(BUILD) --out $(BUILD)/handoff-selftest \
	  --levels "$(HANDOFF_LEVELS)" --tree $(HANDOFF_TREE)

# Constraints of each sign-off mode
# Each file is written from the final database, then read by OpenSTA in an
# empty environment, which must print no message, and written again for the
# collection to compare. Arguments: level, its environment, Liberty for the reading.
define write_mode_sdcs
	@for mode in $(HANDOFF_MODES); do \
	  $(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" SIGNOFF_MODE=$$mode \
	    $(RUN) $(BUILD)/$(1)/logs/8_sdc_$$mode.log $(OPENROAD_RUN) flow/write_sdc.tcl || exit 1; \
	  $(RUN) $(BUILD)/$(1)/logs/8_sdc_$${mode}_read.log env -i HANDOFF_LEVEL=$(1) HANDOFF_LIBERTY="$(3)" \
	    HANDOFF_NETLIST=$(BUILD)/$(1)/6_final.v HANDOFF_SDC=$(BUILD)/$(1)/$(1)_$$mode.sdc \
	    HANDOFF_REREAD=$(BUILD)/$(1)/$(1)_$${mode}_reread.sdc \
	    $$(command -v $(OPENSTA)) -no_init -no_splash -exit flow/read_sdc.tcl || exit 1; \
	  grep -H "^read_sdc:" $(BUILD)/$(1)/logs/8_sdc_$${mode}_read.log; \
	done
endef

$(filter %.sdc,$(HANDOFF_INPUTS_$(TILE))) &: $(TILE_FINAL) $(TILE_SDC) $(HANDOFF_SCRIPTS)
	$(call write_mode_sdcs,$(TILE),$(TILE_ENV),$(KIT_SS_LIBS))

$(filter %.sdc,$(HANDOFF_INPUTS_$(TOP))) &: $(TOP_FINAL) $(TOP_SDC) $(TILE_VIEWS) $(HANDOFF_SCRIPTS)
	$(call write_mode_sdcs,$(TOP),$(TOP_ENV),$(KIT_SS_LIBS) $(SRAM_LIBS) $(TILE_BUILD)/$(TILE)_ss.lib)
