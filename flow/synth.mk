# ============================================================================
# synth.mk  Synthesis of l1d through ORFS
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow

SYNTH_DIR       := $(BUILD)/l1d/synth
SYNTH_WORK      := $(BUILD)/flow_synth
SYNTH_NETLIST   := $(SYNTH_DIR)/1_synth.v
SYNTH_ODB       := $(SYNTH_DIR)/1_synth.odb
SYNTH_SDC       := $(SYNTH_DIR)/1_synth.sdc

RTL_FILES       := $(shell jq -r '.files[]' design.json 2>/dev/null)
SYNTH_INPUTS    := $(RTL_FILES) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl \
                   scripts/l1d_cell_count.tcl \
                   $(wildcard constraints/*.sdc constraints/*.tcl)

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))

# The platform overwrites DONT_USE_CELLS, so the list for synthesis is given
# on make's command line. DFFHQx4 has no scan twin, and SLVT is kept back for
# timing repair.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# ORFS synthesis into RESULTS, with its logs and reports under WORK. The init
# attribute that keeps a constant register bit is dropped from the netlist.
define orfs_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(abspath $(2)) \
	    RESULTS_DIR=$(abspath $(1)) \
	    LOG_DIR=$(abspath $(2))/logs \
	    REPORTS_DIR=$(abspath $(2))/reports \
	    OBJECTS_DIR=$(abspath $(2))/objects \
	    NUM_CORES=8 \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    WCB_ENTRIES=$(3) \
	    clean_synth synth
	sed '/^ *(\* init = .* \*)$$/d' $(1)/1_2_yosys.v > $(1)/1_synth.v
	L1D_ODB=$(1)/1_synth.odb L1D_REPORT=$(1)/cell_count.txt \
	    openroad -no_init -no_splash -exit -threads 8 scripts/l1d_cell_count.tcl
endef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
.PHONY: synth synth-trial synth-timing

synth: $(SYNTH_NETLIST)

# With SYNTH_CACHE set to a folder outside the checkout, each netlist is
# kept there under the content hash of its inputs and reused while they are
# unchanged. CI sets it.
SYNTH_CACHE ?=
SYNTH_KEY    = $$(cut -c1-24 $(STAMPS)/synth.sha)$(if $(WCB_ENTRIES),_wcb$(WCB_ENTRIES))

.PHONY: synth-run

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@key=$(SYNTH_KEY); \
	if [ -n "$(SYNTH_CACHE)" ] && [ -f "$(SYNTH_CACHE)/$$key/1_synth.v" ]; then \
	  mkdir -p $(SYNTH_DIR) && cp -a "$(SYNTH_CACHE)/$$key/." $(SYNTH_DIR)/ && touch $@ && \
	  echo "synth: netlist $$key taken from $(SYNTH_CACHE)"; \
	else \
	  $(MAKE) --no-print-directory synth-run && \
	  if [ -n "$(SYNTH_CACHE)" ]; then \
	    rm -rf "$(SYNTH_CACHE)/$$key.new" && mkdir -p "$(SYNTH_CACHE)/$$key.new" && \
	    cp -a $(SYNTH_DIR)/. "$(SYNTH_CACHE)/$$key.new/" && rm -rf "$(SYNTH_CACHE)/$$key" && \
	    mv "$(SYNTH_CACHE)/$$key.new" "$(SYNTH_CACHE)/$$key"; \
	  fi; \
	fi

synth-run:
	$(call orfs_synth,$(SYNTH_DIR),$(SYNTH_WORK)/main,$(WCB_ENTRIES))

$(SYNTH_ODB) $(SYNTH_SDC): $(SYNTH_NETLIST)

# Sizing runs with another buffer depth, e.g. make synth-trial WCB_ENTRIES=10
synth-trial:
	@test -n "$(WCB_ENTRIES)" || { echo "synth-trial: give WCB_ENTRIES"; exit 1; }
	$(call orfs_synth,$(SYNTH_WORK)/wcb$(WCB_ENTRIES),$(SYNTH_WORK)/wcb$(WCB_ENTRIES)/work,$(WCB_ENTRIES))

# ----------------------------------------------------------------------------
# Timing of the netlist
# ----------------------------------------------------------------------------
synth-timing: $(SYNTH_ODB)
	mkdir -p $(SYNTH_WORK)/timing
	L1D_ODB=$(SYNTH_ODB) L1D_REPORTS=$(SYNTH_WORK)/timing \
	    L1D_CONSTRAINTS=$(abspath constraints) SIGNOFF_MODE=func SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS \
	    openroad -no_init -no_splash -exit -threads 8 scripts/l1d_synth_timing.tcl \
	    | tee $(SYNTH_WORK)/timing/timing.log
