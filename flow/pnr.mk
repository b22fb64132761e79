# ============================================================================
# pnr.mk  Floorplan, power grid and placement stages
# ============================================================================

L1D_BUILD    ?= $(or $(BUILD),build)/l1d
L1D_NETLIST  ?= $(or $(SYNTH_NETLIST),$(L1D_BUILD)/synth/1_synth.v)
L1D_SDC      ?= constraints/l1d_func.sdc
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3

FLOORPLAN_ODB = $(L1D_BUILD)/floorplan/l1d.odb
PDN_ODB       = $(L1D_BUILD)/pdn/l1d.odb
GLOBAL_ODB    = $(L1D_BUILD)/global/l1d.odb
PLACE_ODB     = $(L1D_BUILD)/place/l1d.odb
PLACE_PNG     = $(L1D_BUILD)/place/l1d.png

PNR_INPUTS    = flow/common.tcl $(L1D_SDC) $(wildcard constraints/*.tcl)

# The flow loads both corners in one session, so the SDC takes the slow role.
PNR_RUN = L1D_BUILD=$(L1D_BUILD) L1D_NETLIST=$(L1D_NETLIST) L1D_SDC=$(L1D_SDC) \
          L1D_CONSTRAINTS=constraints SIGNOFF_MODE=func SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS \
          $(OPENROAD) -no_init -no_splash -exit -threads 8

CHECK_FLOORPLAN = $(PYTHON_EXE) scripts/check_floorplan.py \
                  --floorplan $(L1D_BUILD)/floorplan/l1d.def --placed $(L1D_BUILD)/place/l1d.def
CHECK_GLOBAL    = $(PYTHON_EXE) scripts/check_floorplan.py \
                  --floorplan $(L1D_BUILD)/floorplan/l1d.def --placed $(L1D_BUILD)/global/l1d.def \
                  --global-placement
LAYOUT_PNG      = $(PYTHON_EXE) scripts/layout_png.py $(L1D_BUILD)/place/l1d.def $(PLACE_PNG)

# A stage removes its database first, so a failed run never leaves an old one
# behind for the next stage to start from.
define pnr_stage
	@mkdir -p $(@D)
	@rm -f $@
	$(PNR_RUN) -log $(@D)/$(1).log flow/$(1).tcl
	@test -f $@
endef

.PHONY: floorplan pdn global place

floorplan: $(FLOORPLAN_ODB)
pdn:       $(PDN_ODB)
global:    $(GLOBAL_ODB)
place:     $(PLACE_ODB)

# A stage reruns when its own script or the shared inputs change in content.
$(eval $(call content_stamp,pnr_common,$(PNR_INPUTS)))
$(foreach stage,floorplan pdn global_place place,$(eval $(call content_stamp,$(stage),flow/$(stage).tcl)))

$(FLOORPLAN_ODB): $(L1D_NETLIST) $(STAMPS)/pnr_common.sha $(STAMPS)/floorplan.sha
	$(call pnr_stage,floorplan)

$(PDN_ODB): $(FLOORPLAN_ODB) $(STAMPS)/pnr_common.sha $(STAMPS)/pdn.sha
	$(call pnr_stage,pdn)

$(GLOBAL_ODB): $(PDN_ODB) $(STAMPS)/pnr_common.sha $(STAMPS)/global_place.sha
	$(call pnr_stage,global_place)

$(PLACE_ODB): $(GLOBAL_ODB) $(STAMPS)/pnr_common.sha $(STAMPS)/place.sha
	$(call pnr_stage,place)
