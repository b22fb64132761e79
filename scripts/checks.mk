# ============================================================================
# checks.mk  Project checks beyond sign-off, with their self-tests
# ============================================================================

L1D_BUILD       ?= build/l1d
CHECKS_DIR      ?= build/checks
CHECK_SYNTH_ODB ?= $(L1D_BUILD)/synth/1_synth.odb
CHECK_PLACE_ODB ?= $(L1D_BUILD)/place/l1d.odb
CHECK_FINAL_ODB ?= $(L1D_BUILD)/final/l1d.odb

CHECK_ENV       = FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} L1D_BUILD=$(L1D_BUILD) \
                  L1D_SDC=constraints/l1d_func.sdc L1D_CONSTRAINTS=$(abspath constraints) \
                  SIGNOFF_MODE=func SIGNOFF_ROLE=slow SIGNOFF_CORNER=SS
CHECK_OPENROAD  = openroad -no_init -no_splash -exit -threads 4

# The self-test of a check passes when the check fails on its bad input and
# says why: $(1) target, $(2) command, $(3) text the failure must print.
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(CHECKS_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed its bad input, see $(CHECKS_DIR)/$(1).log"; exit 1; fi
	@grep -qF '$(strip $(3))' $(CHECKS_DIR)/$(1).log || { \
	  echo "$(1): the check failed without naming '$(strip $(3))', see $(CHECKS_DIR)/$(1).log"; exit 1; }
	@echo "$(1): PASS, the check fails on its bad input"
endef

.PHONY: checks checks-selftest xprop xprop-selftest check-slvt check-slvt-selftest \
        check-texture check-texture-selftest transition-record transition-record-selftest \
        grid-selftest scan-plain-selftest counter-reset-selftest

checks: xprop check-slvt check-texture transition-record

checks-selftest: xprop-selftest check-slvt-selftest check-texture-selftest transition-record-selftest \
                 grid-selftest scan-plain-selftest counter-reset-selftest

# ----------------------------------------------------------------------------
# Unknown state after reset
# ----------------------------------------------------------------------------
xprop:
	scripts/xprop_sim.sh --out $(CHECKS_DIR)/xprop

xprop-selftest:
	$(call expect_failure,xprop-selftest,\
	  scripts/xprop_sim.sh --out $(CHECKS_DIR)/xprop_selftest --model tests/cases/xprop_tag_write_lost.sv,\
	  XPROP unknown)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
check-slvt:
	L1D_ODB=$(CHECK_FINAL_ODB) $(CHECK_OPENROAD) scripts/check_slvt.tcl

check-slvt-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	L1D_ODB=$(CHECK_SYNTH_ODB) L1D_CASE_ODB=$(CHECKS_DIR)/cases/slvt_overuse.odb \
	  $(CHECK_OPENROAD) tests/cases/slvt_overuse.tcl
	$(call expect_failure,check-slvt-selftest,\
	  L1D_ODB=$(CHECKS_DIR)/cases/slvt_overuse.odb $(CHECK_OPENROAD) scripts/check_slvt.tcl,\
	  check_slvt: FAIL)

# ----------------------------------------------------------------------------
# Texture stages
# ----------------------------------------------------------------------------
check-texture:
	L1D_ODB=$(CHECK_PLACE_ODB) $(CHECK_OPENROAD) scripts/check_texture_stages.tcl

check-texture-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	L1D_ODB=$(CHECK_PLACE_ODB) L1D_CASE_ODB=$(CHECKS_DIR)/cases/texture_stage_bypass.odb \
	  $(CHECK_OPENROAD) tests/cases/texture_stage_bypass.tcl
	$(call expect_failure,check-texture-selftest,\
	  L1D_ODB=$(CHECKS_DIR)/cases/texture_stage_bypass.odb $(CHECK_OPENROAD) scripts/check_texture_stages.tcl,\
	  not from one register)

# ----------------------------------------------------------------------------
# Rail ends of the power grid
# ----------------------------------------------------------------------------
# The grid stage reads its spines back and stops (FLW-0073) when a rail end
# lies more than half a spine pitch from a spine of its own net. Its bad
# input is the same stage with the rail-end spines left out, run on the
# floorplan database.
grid-selftest: $(FLOORPLAN_ODB)
	@rm -rf $(CHECKS_DIR)/grid_selftest && mkdir -p $(CHECKS_DIR)/grid_selftest/l1d
	tests/cases/pdn_without_rail_end_spines.sh flow $(CHECKS_DIR)/grid_selftest/flow
	cp -a $(L1D_BUILD)/floorplan $(CHECKS_DIR)/grid_selftest/l1d/
	$(call expect_failure,grid-selftest,\
	  $(CHECK_ENV) L1D_BUILD=$(CHECKS_DIR)/grid_selftest/l1d \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/grid_selftest/flow/pdn.tcl,\
	  FLW-0073)

# ----------------------------------------------------------------------------
# Transition record
# ----------------------------------------------------------------------------
transition-record:
	$(CHECK_ENV) L1D_ODB=$(CHECK_FINAL_ODB) L1D_RECORD=$(CHECKS_DIR)/record/transition_record.txt \
	  $(CHECK_OPENROAD) scripts/transition_record.tcl

transition-record-selftest:
	@mkdir -p $(CHECKS_DIR)/cases
	$(CHECK_ENV) L1D_ODB=$(CHECK_FINAL_ODB) L1D_CASE_ODB=$(CHECKS_DIR)/cases/transition_weak_clock.odb \
	  $(CHECK_OPENROAD) tests/cases/transition_weak_clock.tcl
	$(call expect_failure,transition-record-selftest,\
	  $(CHECK_ENV) L1D_ODB=$(CHECKS_DIR)/cases/transition_weak_clock.odb \
	  L1D_RECORD=$(CHECKS_DIR)/record_selftest/transition_record.txt \
	  $(CHECK_OPENROAD) scripts/transition_record.tcl,\
	  clock transition over 45 ps)

# ----------------------------------------------------------------------------
# Equivalence of the buffer across an RTL change
# ----------------------------------------------------------------------------
# EQUIV_BASE names the revision before the change.
EQUIV_BASE ?= 663a9a4

.PHONY: equiv-wcb equiv-wcb-selftest

equiv-wcb:
	scripts/equiv_wcb $(EQUIV_BASE) rtl/l1d_wcb.sv $(CHECKS_DIR)/equiv_wcb

equiv-wcb-selftest:
	$(call expect_failure,equiv-wcb-selftest,\
	  scripts/equiv_wcb $(EQUIV_BASE) tests/cases/wcb_equiv/bad_select.sv $(CHECKS_DIR)/equiv_wcb_selftest,\
	  not proven equivalent)

# ----------------------------------------------------------------------------
# Request-valid copy of the miss queue
# ----------------------------------------------------------------------------
# The bad input is the RTL with the copy's reset value inverted, written by
# tests/cases/miss_queue_copy/bad_reset.sed.
.PHONY: prove-miss-queue prove-miss-queue-selftest

prove-miss-queue:
	scripts/prove_miss_queue_copy rtl/l1d_miss_queue.sv $(CHECKS_DIR)/prove_miss_queue

prove-miss-queue-selftest:
	@mkdir -p $(CHECKS_DIR)/prove_miss_queue_selftest
	sed -f tests/cases/miss_queue_copy/bad_reset.sed rtl/l1d_miss_queue.sv > $(CHECKS_DIR)/prove_miss_queue_selftest/bad_reset.sv
	@! cmp -s rtl/l1d_miss_queue.sv $(CHECKS_DIR)/prove_miss_queue_selftest/bad_reset.sv || { \
	  echo "prove-miss-queue-selftest: the bad input equals the RTL"; exit 1; }
	$(call expect_failure,prove-miss-queue-selftest,\
	  scripts/prove_miss_queue_copy $(CHECKS_DIR)/prove_miss_queue_selftest/bad_reset.sv $(CHECKS_DIR)/prove_miss_queue_selftest,\
	  invariant not proven)

# ----------------------------------------------------------------------------
# APB read data held over a core reset
# ----------------------------------------------------------------------------
# The bad input is the RTL with the read acknowledge cleared by the core
# reset, written by tests/cases/apb_read_hold/ack_cleared_by_reset.sed.
.PHONY: apb-read-hold apb-read-hold-selftest

apb-read-hold:
	scripts/apb_read_hold rtl/l1d_apb_regs.sv $(CHECKS_DIR)/apb_read_hold

apb-read-hold-selftest:
	@mkdir -p $(CHECKS_DIR)/apb_read_hold_selftest
	sed -f tests/cases/apb_read_hold/ack_cleared_by_reset.sed rtl/l1d_apb_regs.sv > $(CHECKS_DIR)/apb_read_hold_selftest/ack_cleared_by_reset.sv
	@! cmp -s rtl/l1d_apb_regs.sv $(CHECKS_DIR)/apb_read_hold_selftest/ack_cleared_by_reset.sv || { \
	  echo "apb-read-hold-selftest: the bad input equals the RTL"; exit 1; }
	$(call expect_failure,apb-read-hold-selftest,\
	  scripts/apb_read_hold $(CHECKS_DIR)/apb_read_hold_selftest/ack_cleared_by_reset.sv $(CHECKS_DIR)/apb_read_hold_selftest,\
	  read data not held for one pclk period)

# ----------------------------------------------------------------------------
# DEF copy for the GDS stream
# ----------------------------------------------------------------------------
# flow/def_stream.py splits short end segments off into paths of their own
# (see the script). The test compares its output on a small case with the
# expected copy; the self-test takes the unchanged case as the expected copy,
# which the test must reject.
.PHONY: def-stream-test def-stream-selftest

DEF_STREAM_CASE = tests/cases/def_stream/short_end

def-stream-test:
	@mkdir -p $(CHECKS_DIR)
	python3 flow/def_stream.py $(DEF_STREAM_CASE).def $(CHECKS_DIR)/def_stream.def
	@diff $(DEF_STREAM_CASE).expected.def $(CHECKS_DIR)/def_stream.def > $(CHECKS_DIR)/def_stream.diff || { \
	  echo "def-stream-test: output differs from $(DEF_STREAM_CASE).expected.def"; cat $(CHECKS_DIR)/def_stream.diff; exit 1; }
	@echo "def-stream-test: PASS"

def-stream-selftest:
	$(call expect_failure,def-stream-selftest,\
	  $(MAKE) --no-print-directory def-stream-test DEF_STREAM_CASE=tests/cases/def_stream/unchanged,\
	  output differs)

# ----------------------------------------------------------------------------
# Flops off the scan chains
# ----------------------------------------------------------------------------
# The global placement (FLW-0022) and the scan stage (FLW-0011) stop unless
# the flops off the chains are exactly the reset synchronizers' flops of
# flow/scan_plain.tcl. The bad input is the list of such flops in the
# netlist of commit 143cb84, whose port handshake flops cleared
# asynchronously and were off the chains.
scan-plain-selftest:
	$(call expect_failure,scan-plain-selftest,\
	  tclsh scripts/scan_plain_check tests/cases/scan_plain/flops_off_chains_143cb84.txt,\
	  u_lsu_if.lsu_req_ready$$_DFF_PN0_ is off the scan chains)

# ----------------------------------------------------------------------------
# Event counters after a core reset
# ----------------------------------------------------------------------------
# The bench's run test=reset_core ends with core resets that fall in each
# cycle from the taking of a single load, store or release to one cycle past
# its last event, and reads every counter after each. Each bad input, which
# every other run of the bench passes, is the RTL with the reset of one event
# flop removed by a file of tests/cases/counter_reset/. The run must report
# the event counted over the reset. scripts/bench_case builds the bench with
# Verilator outside sign-off, with the behavioural clock-gate model of
# tests/cases/apb_read_hold/icg_cell.sv.
.PHONY: counter-reset-load-miss-selftest counter-reset-store-selftest counter-reset-release-selftest \
        counter-reset-drain-beat-selftest

# $(1) target, $(2) sed file, $(3) RTL file, $(4) text the failure must print
define counter_reset_case
	@mkdir -p $(CHECKS_DIR)/$(1)
	sed -f tests/cases/counter_reset/$(2) $(3) > $(CHECKS_DIR)/$(1)/$(notdir $(3))
	@! cmp -s $(3) $(CHECKS_DIR)/$(1)/$(notdir $(3)) || { \
	  echo "$(1): the bad input equals the RTL"; exit 1; }
	$(call expect_failure,$(1),\
	  scripts/bench_case $(3) $(CHECKS_DIR)/$(1)/$(notdir $(3)) +test=reset_core $(CHECKS_DIR)/$(1),\
	  $(4))
endef

counter-reset-selftest: counter-reset-load-miss-selftest counter-reset-store-selftest counter-reset-release-selftest \
                        counter-reset-drain-beat-selftest

counter-reset-load-miss-selftest:
	$(call counter_reset_case,$@,load_miss_reset_lost.sed,rtl/l1d_pipe.sv,\
	  after a load miss was taken: LOAD_HITS 0 + LOAD_MISSES 1)

counter-reset-store-selftest:
	$(call counter_reset_case,$@,store_reset_lost.sed,rtl/l1d_pipe.sv,\
	  after a store to L1 was taken: STORES 1)

counter-reset-release-selftest:
	$(call counter_reset_case,$@,release_reset_lost.sed,rtl/l1d_pipe.sv,\
	  after a release of a dirty line was taken: RELEASES 1)

counter-reset-drain-beat-selftest:
	$(call counter_reset_case,$@,drain_beat_reset_lost.sed,rtl/l1d_wcb.sv,\
	  after a release of a buffered line was taken: DRAIN_BEATS 1)
