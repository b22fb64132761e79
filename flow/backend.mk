# ============================================================================
# backend.mk  Scan, clock tree, routing and hand-off views
# ============================================================================

L1D_BUILD   ?= $(or $(BUILD),build)/l1d
L1D_SDC     ?= constraints/l1d_func.sdc
PLACE_ODB   ?= $(L1D_BUILD)/place/l1d.odb
OPENROAD    ?= openroad

L1D_THREADS ?= 8

FINAL_DIR    = $(L1D_BUILD)/final
REPORT_DIR   = $(L1D_BUILD)/reports
ECO_DIR      = $(L1D_BUILD)/eco
ECO_THREADS ?= 10
ECO_KIND    ?= size
VIEW_CORNERS = slow fast
MODES        = func shift

# Corner tags of the kit's Liberty files, and the corner of each tag
corner_tag   = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
tag_corner   = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))

# A session with both corners loaded reads the SDC in the slow role, whose
# late derates also cover the fast hold check. One-corner sessions take the
# role of their corner: $(1) role, $(2) corners loaded, $(3) mode.
mode_run = L1D_BUILD=$(L1D_BUILD) L1D_SDC=$(if $(filter func,$(3)),$(L1D_SDC),constraints/l1d_$(3).sdc) \
           L1D_CONSTRAINTS=constraints L1D_THREADS=$(L1D_THREADS) \
           SIGNOFF_MODE=$(3) SIGNOFF_ROLE=$(1) SIGNOFF_CORNER=$(call corner_tag,$(1)) \
           L1D_CORNERS="$(2)" $(OPENROAD) -no_init -no_splash -exit -threads $(L1D_THREADS)
back_run = $(call mode_run,$(1),$(2),func)

# A session named by a stem mode_tag, for example func_ss
stem_corner = $(call tag_corner,$(lastword $(subst _, ,$(1))))
stem_run    = $(call mode_run,$(call stem_corner,$(1)),$(call stem_corner,$(1)),$(firstword $(subst _, ,$(1))))

# Each stage starts from the database of the one before and removes its own
# first, so a failed run leaves nothing for the next stage to start from.
# The placed database is a target of pnr.mk, so a copy of one in another
# L1D_BUILD without its floorplan and grid stages would be placed again from
# the netlist. Run such a copy as make -o <L1D_BUILD>/place/l1d.odb scan ...
define back_stage
	@mkdir -p $(@D)
	@rm -f $@
	$(call back_run,slow,slow fast) -log $(@D)/$(1).log flow/$(1).tcl
	@test -f $@
endef

.PHONY: scan cts route eco finish views reports report-excerpts timing-record clock-report scan-shift \
        scan-shift-selftest power-sources picture-final

scan:   $(L1D_BUILD)/scan/l1d.odb
cts:    $(L1D_BUILD)/cts/l1d.odb
route:  $(L1D_BUILD)/route/l1d.odb
eco:    $(ECO_DIR)/l1d.odb
finish: $(FINAL_DIR)/l1d.gds views

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(L1D_BUILD)/scan/l1d.odb: $(PLACE_ODB) flow/scan.tcl flow/scan_plain.tcl
	$(call back_stage,scan)

# The tree is built and saved in one session and repaired in another, and
# hold is repaired once more under the shift constraints in a third.
$(L1D_BUILD)/cts/l1d.odb: $(L1D_BUILD)/scan/l1d.odb flow/cts.tcl flow/cts_repair.tcl flow/cts_shift.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(L1D_BUILD)/tree/l1d.odb
	$(call back_run,slow,slow fast) -log $(@D)/cts.log flow/cts.tcl
	$(call back_run,slow,slow fast) -log $(@D)/cts_repair.log flow/cts_repair.tcl
	$(call mode_run,slow,slow fast,shift) -log $(@D)/cts_shift.log flow/cts_shift.tcl
	@test -f $@

$(L1D_BUILD)/route/l1d.odb: $(L1D_BUILD)/cts/l1d.odb flow/route.tcl
	$(call back_stage,route)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# ECO_KIND size (the default) swaps threshold flavours on the routed database
# and keeps every wire: one func session chooses the swaps, for setup and for
# the drivers of nets over the transition limit, and a second applies them
# to the routed database by plain master swaps. A size session then resizes
# cells on the remaining setup paths and routes only their nets again, and
# the swap sessions run once more on its extracted result. ECO_KIND vt stops
# after the first swaps; ECO_KIND route repairs with new cells and routes
# again, in a shift hold session and a func session, and the swaps then
# start from its routed result. A shift check session then writes the stage
# database, since an SDC cannot be dropped once read. Every session runs at
# the same pinned thread count, so that repair and router results repeat.
eco_run = L1D_BUILD=$(L1D_BUILD) L1D_SDC=constraints/l1d_$(2).sdc L1D_CONSTRAINTS=constraints \
          SIGNOFF_MODE=$(2) SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS L1D_CORNERS="slow fast" \
          L1D_ECO_MODE=$(1) L1D_ECO_THREADS=$(ECO_THREADS) \
          $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) -log $(ECO_DIR)/$(1)$(3).log flow/eco.tcl

$(ECO_DIR)/l1d.odb: $(L1D_BUILD)/route/l1d.odb flow/eco.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(ECO_DIR)/shift.odb $(ECO_DIR)/func.odb $(ECO_DIR)/func_routed.odb
	$(if $(filter route,$(ECO_KIND)),$(call eco_run,shift,shift),$(call eco_run,vt,func))
	$(if $(filter route,$(ECO_KIND)),$(call eco_run,func,func),$(call eco_run,vt_apply,func))
	$(if $(filter size,$(ECO_KIND)),$(call eco_run,size,func))
	$(if $(filter route size,$(ECO_KIND)),L1D_ECO_AFTER_ROUTE=1 $(call eco_run,vt,func,_after))
	$(if $(filter route size,$(ECO_KIND)),L1D_ECO_AFTER_ROUTE=1 $(call eco_run,vt_apply,func,_after))
	$(call eco_run,check,shift)
	@test -f $@

# ----------------------------------------------------------------------------
# Fill and hand-off views
# ----------------------------------------------------------------------------
$(FINAL_DIR)/l1d.gds: $(ECO_DIR)/l1d.odb flow/finish.tcl flow/def_stream.py
	@mkdir -p $(@D)
	@rm -f $@ $(FINAL_DIR)/l1d.odb
	$(call back_run,slow,slow fast) -log $(@D)/finish.log flow/finish.tcl
	@test -f $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The GDS, DEF and SPEF come from the finish stage. Every other view is
# written from the final database, the timing views one corner a session,
# and each view is read back once; a view that cannot be read fails the
# target.
VIEW_TAGS      = ss tt ff
ABSTRACT_VIEWS = $(FINAL_DIR)/l1d.lef $(FINAL_DIR)/l1d.v $(FINAL_DIR)/l1d_physical.v
LIBERTY_VIEWS  = $(foreach tag,$(VIEW_TAGS),$(FINAL_DIR)/l1d_$(tag).lib)
SDC_VIEWS      = $(foreach mode,$(MODES),$(foreach tag,$(VIEW_TAGS),$(FINAL_DIR)/l1d_$(mode)_$(tag).sdc))
READ_DIR       = $(FINAL_DIR)/read
VIEW_READS     = $(addprefix $(READ_DIR)/,gds.ok abstract.ok physical.ok \
                   $(foreach mode,$(MODES),$(foreach tag,$(VIEW_TAGS),sdc_$(mode)_$(tag).ok)))

views: $(ABSTRACT_VIEWS) $(LIBERTY_VIEWS) $(SDC_VIEWS) $(VIEW_READS)

# LEF abstract, both netlists and the committed constraints, one session
$(FINAL_DIR)/l1d.lef: $(FINAL_DIR)/l1d.gds flow/views.tcl flow/common.tcl
	@rm -f $(ABSTRACT_VIEWS)
	L1D_VIEW=abstract $(call mode_run,slow,slow,func) -log $(FINAL_DIR)/view_abstract.log flow/views.tcl
	@for view in $(ABSTRACT_VIEWS); do test -f $$view; done

$(FINAL_DIR)/l1d.v $(FINAL_DIR)/l1d_physical.v: $(FINAL_DIR)/l1d.lef
	@test -f $@

$(FINAL_DIR)/l1d_%.lib: $(FINAL_DIR)/l1d.gds flow/views.tcl flow/common.tcl $(wildcard constraints/*)
	@rm -f $@
	L1D_VIEW=liberty $(call mode_run,$(call tag_corner,$*),$(call tag_corner,$*),func) \
	  -log $(FINAL_DIR)/view_$*.log flow/views.tcl
	@test -f $@

$(FINAL_DIR)/l1d_%.sdc: $(FINAL_DIR)/l1d.gds flow/views.tcl flow/common.tcl $(wildcard constraints/*)
	@rm -f $@
	L1D_VIEW=sdc $(call stem_run,$*) \
	  -log $(FINAL_DIR)/view_$*.log flow/views.tcl
	@test -f $@

# Read-back
$(READ_DIR)/gds.ok: $(FINAL_DIR)/l1d.gds flow/read_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON_EXE) flow/read_gds.py $< $(FINAL_DIR)/l1d.lyt $(FINAL_DIR)/l1d.def l1d > $(@D)/gds.log 2>&1 || \
	  { cat $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log
	@touch $@

$(READ_DIR)/abstract.ok: $(FINAL_DIR)/l1d.lef $(LIBERTY_VIEWS) flow/read_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	L1D_READ=abstract $(call mode_run,slow,slow,func) -log $(@D)/abstract.log flow/read_views.tcl
	@touch $@

$(READ_DIR)/physical.ok: $(FINAL_DIR)/l1d_physical.v flow/read_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	L1D_READ=physical $(call mode_run,slow,slow,func) -log $(@D)/physical.log flow/read_views.tcl
	@touch $@

$(READ_DIR)/sdc_%.ok: $(FINAL_DIR)/l1d_%.sdc $(FINAL_DIR)/l1d.v flow/read_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	L1D_READ=sdc $(call stem_run,$*) \
	  -log $(@D)/sdc_$*.log flow/read_views.tcl
	@touch $@

# ----------------------------------------------------------------------------
# Timing reports of the final database
# ----------------------------------------------------------------------------
# Setup at SS with OCV and aging, hold at SS and at FF with the capture-clock
# derate, in both modes. EXCERPT_DIR takes short excerpts, for example the
# folder of a run under runs/.
REPORT_SETS = $(foreach mode,$(MODES),$(mode)_ss $(mode)_ff)
EXCERPT_DIR ?=

reports: $(foreach set,$(REPORT_SETS),$(REPORT_DIR)/$(set)/summary.txt)

$(REPORT_DIR)/%/summary.txt: $(FINAL_DIR)/l1d.gds scripts/timing_reports.tcl flow/common.tcl $(wildcard constraints/*)
	@mkdir -p $(@D)
	@rm -f $@
	L1D_REPORTS=$(@D) $(call stem_run,$*) \
	  -log $(@D)/timing_reports.log scripts/timing_reports.tcl
	@test -f $@

report-excerpts: reports
	@test -n "$(EXCERPT_DIR)" || { echo "report-excerpts: set EXCERPT_DIR, for example runs/06"; exit 1; }
	tclsh scripts/timing_excerpts.tcl $(REPORT_DIR) $(EXCERPT_DIR) $(REPORT_SETS)

# ----------------------------------------------------------------------------
# Transition and clock record
# ----------------------------------------------------------------------------
# The clock report and the transition record stop on a missed target only
# after writing their figures, so a log that names that stop (FLW-0053,
# FLW-0067) still feeds the record. Any other failure stops it. RUN names the
# run of the final database.
RUN           ?=
TIMING_RECORD ?= doc/timing_record.rst

$(FINAL_DIR)/clock_report_%.txt: $(FINAL_DIR)/l1d.gds scripts/clock_report.tcl
	@rm -f $@
	$(call back_run,$*,$*) -log $(FINAL_DIR)/clock_report_$*.log scripts/clock_report.tcl || \
	  grep -q "ERROR FLW-0053" $(FINAL_DIR)/clock_report_$*.log
	@test -f $@

$(FINAL_DIR)/transition_record.txt: $(FINAL_DIR)/l1d.gds $(FINAL_DIR)/clock_report_slow.txt scripts/transition_record.tcl
	@rm -f $@
	L1D_ODB=$(FINAL_DIR)/l1d.odb L1D_SPEF=$(FINAL_DIR)/l1d.spef L1D_RECORD=$@ \
	  L1D_CLOCK_REPORT=$(FINAL_DIR)/clock_report_slow.txt $(call back_run,slow,slow fast) \
	  -log $(FINAL_DIR)/transition_record.log scripts/transition_record.tcl || \
	  grep -q "ERROR FLW-0067" $(FINAL_DIR)/transition_record.log
	@test -f $@

# Pins over the transition limit by class, at SS, from the final database
.PHONY: slew-classes
slew-classes: $(REPORT_DIR)/slew_classes_ss.txt

$(REPORT_DIR)/slew_classes_ss.txt: $(FINAL_DIR)/l1d.gds scripts/slew_classes.tcl
	@mkdir -p $(@D)
	@rm -f $@
	L1D_ODB=$(FINAL_DIR)/l1d.odb L1D_SPEF=$(FINAL_DIR)/l1d.spef L1D_SLEW_OUT=$@ \
	  $(call mode_run,slow,slow,func) -log $(REPORT_DIR)/slew_classes_ss.log scripts/slew_classes.tcl
	@test -f $@

timing-record: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/clock_report_$(corner).txt) \
               $(FINAL_DIR)/transition_record.txt
	@test -n "$(RUN)" || { echo "timing-record: set RUN to the run of the final database"; exit 1; }
	tclsh scripts/timing_record.tcl $(FINAL_DIR) $(RUN) $(TIMING_RECORD)

# ----------------------------------------------------------------------------
# Own checks on the stitched and routed design
# ----------------------------------------------------------------------------
# The hand-off netlist is simulated, with the tree's gate copies, the hold
# buffers on chain hops and every ECO change in it.
scan-shift: $(FINAL_DIR)/l1d.v
	scripts/scan_shift $(FINAL_DIR)/l1d.v $(L1D_BUILD)/scan/chains.txt $(L1D_BUILD)/scan_shift

# The simulation must fail on a final netlist whose chain 5 skips one flop,
# and on one whose first gate copy takes its SE from the functional enable.
scan-shift-selftest: $(FINAL_DIR)/l1d.v
	$(call back_run,slow,slow fast) tests/cases/scan_broken_chain.tcl
	@if scripts/scan_shift $(L1D_BUILD)/scan_broken/l1d.v $(L1D_BUILD)/scan/chains.txt \
	    $(L1D_BUILD)/scan_broken > $(L1D_BUILD)/scan_broken/scan_shift.out 2>&1; then \
	  echo "scan-shift-selftest: the broken chain passed"; exit 1; fi
	@grep -q "^chain  5 .* mismatches *[1-9]" $(L1D_BUILD)/scan_broken/scan_shift.out
	@echo "scan-shift-selftest: PASS, chain 5 reported broken"
	$(call back_run,slow,slow fast) tests/cases/scan_gate_wrong_enable.tcl
	@if scripts/scan_shift $(L1D_BUILD)/scan_wrong_enable/l1d.v $(L1D_BUILD)/scan/chains.txt \
	    $(L1D_BUILD)/scan_wrong_enable > $(L1D_BUILD)/scan_wrong_enable/scan_shift.out 2>&1; then \
	  echo "scan-shift-selftest: the gate copy off scan_en passed"; exit 1; fi
	@grep -q "mismatches *[1-9]" $(L1D_BUILD)/scan_wrong_enable/scan_shift.out
	@echo "scan-shift-selftest: PASS, the gate copy off scan_en reported"

# Both corners are reported even when one misses a target, and a miss fails
# the run.
clock-report: $(FINAL_DIR)/l1d.gds
	status=0; $(foreach corner,$(VIEW_CORNERS),$(call back_run,$(corner),$(corner)) \
	    -log $(FINAL_DIR)/clock_report_$(corner).log scripts/clock_report.tcl || status=1;) exit $$status

# Bump feed points for the IR analysis, written into signoff/ from the grid
power-sources: $(L1D_BUILD)/pdn/l1d.odb
	L1D_ODB=$< L1D_SOURCES=signoff/l1d.power.toml $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

# Picture of the routed block with its M6 and M7 wires
picture-final: $(FINAL_DIR)/l1d.gds
	$(PYTHON_EXE) scripts/layout_png.py $(FINAL_DIR)/l1d.def $(FINAL_DIR)/l1d.png --routing
