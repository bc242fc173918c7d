# Acton-RAU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(CURDIR)
PYTHON ?= python3
JOBS ?= 4

.PHONY: all model model-check test ci signoff clean
all: test

# Protocol models, outside CI
model:
	$(MAKE) -C formal model

# Reference model self-test
model-check:
	$(PYTHON) model/test_model.py

-include flow/flow.mk
-include flow/top.mk
-include flow/checks.mk

# Sign-off runs, each with a folder of its own
SIGNOFF_OUT := build/signoff
TOP_SYNTH   := build/flow_top/results/asap7/rau_top/base/1_2_yosys.v
SLICE_PLACE := build/flow/results/asap7/rau_slice/base/3_place.odb

.PHONY: function-top function-slice early-slice early-top

function-top:
	signoff run signoff/rau_top.toml --only lock,design,bench,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/function-top

function-slice:
	signoff run signoff/rau_slice.toml --only lock,design,bench,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/function-slice

early-slice: slice-place
	signoff run signoff/rau_slice.toml --early $(SLICE_PLACE) -j $(JOBS) --out $(SIGNOFF_OUT)/early-slice

early-top: top-synth
	signoff run signoff/rau_top.toml --early $(TOP_SYNTH) -j $(JOBS) --out $(SIGNOFF_OUT)/early-top

# Show the bench failing on faulty RTL, each a copy of one file made by a script in
# tests/cases: entry 6's valid bit inverted in the compare of snoops, writebacks and parked
# requests, the parked-request retry cleared one cycle after an entry frees or after every
# re-match, a snoop-hold place that drops bit 1 of the slot that it waits for, held snoops
# released only when their line's entry frees, the top's request buffer 1
# reading the age of writeback buffer 1 the wrong way round, a writeback that writes
# the words the host left alone, a writeback taken in the cycle after a snoop that left
# an RSP_I pending, a copy that is recalled while free instead of while held, and the four
# holds of the miss bound put back: the send path never yielding to a request, the locked
# slice's first-issue request held behind its own write, a write beat copied in any cycle,
# and first-issue requests picked round robin. Each runs test=hazards in Verilator, or the
# test named last. The C++ is built without optimization, which takes a third of the time
# and still runs hazards in seconds.
BENCH_CASE_DIR := $(ROOT)/build/bench_cases
BENCH_CASE_RTL := $(sort $(wildcard rtl/rau_*.v)) rtl/sim/fakeram7_64x256.v rtl/sim/fakeram7_64x28.v \
                  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CASE_TB  := $(addprefix tb/,rau_tb_pkg.sv rau_tb_memory.sv rau_tb_host.sv rau_tb_remote.sv rau_tb.sv)

# $(1): case script, $(2): the RTL file that it changes, $(3): the mismatch expected,
# $(4): the test, hazards when empty
define bench_case
	@mkdir -p $(BENCH_CASE_DIR)/$(1)
	tclsh tests/cases/$(1).tcl rtl/$(2) $(BENCH_CASE_DIR)/$(1)/$(2)
	verilator --binary --timing -j $(JOBS) --top-module rau_tb -Mdir $(BENCH_CASE_DIR)/$(1)/obj \
	    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(BENCH_CASE_DIR)/$(1)/$(2) $(filter-out rtl/$(2),$(BENCH_CASE_RTL)) $(BENCH_CASE_TB) \
	    > $(BENCH_CASE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(BENCH_CASE_DIR)/$(1)/build.log; exit 1; }
	@echo "Running test=$(or $(4),hazards) on $(1)"
	-timeout 600 $(BENCH_CASE_DIR)/$(1)/obj/Vrau_tb +test=$(or $(4),hazards) +period_ns=1.0 \
	    > $(BENCH_CASE_DIR)/$(1)/$(or $(4),hazards).log 2>&1
	@grep -m 3 '^MISMATCH' $(BENCH_CASE_DIR)/$(1)/$(or $(4),hazards).log || true
	@grep -qx 'BENCH FAIL' $(BENCH_CASE_DIR)/$(1)/$(or $(4),hazards).log || { echo "The bench passed $(1)"; exit 1; }
	@grep -qE '$(3)' $(BENCH_CASE_DIR)/$(1)/$(or $(4),hazards).log \
	    || { echo "The bench failed $(1) without the expected mismatch"; exit 1; }
	@echo "The bench failed $(1), as it should"
endef

.PHONY: bench-cases
bench-cases:
	$(call bench_case,bench_entry_valid_inverted,rau_slice_pending.v,^MISMATCH .* expected RSP_I_HELD. seen 0)
	$(call bench_case,bench_retry_once,rau_slice_control.v,^MISMATCH .* parked request of line .* did not leave)
	$(call bench_case,bench_retry_once_per_match,rau_slice_control.v,^MISMATCH .* before the remote answer to the younger of its two parked requests)
	$(call bench_case,bench_hold_slot_bit,rau_slice_snoop_hold.v,^MISMATCH .* RSP_I_HELD for line .* before the remote answer to its atomic)
	$(call bench_case,bench_hold_until_entry_frees,rau_slice_control.v,^MISMATCH .* RSP_I_HELD for line .* cycles after the last ADD sent before the snoop was answered)
	$(call bench_case,bench_older_writeback_slot1,rau_top_host_rx.v,^MISMATCH .* su_req: atomic of line .* ahead of the WRITE of the writeback that waited for slice credit)
	$(call bench_case,bench_writeback_unchanged_words,rau_slice_control.v,^MISMATCH .* atomic tag .* and writeback tag .* match neither order,overtake)
	$(call bench_case,bench_writeback_after_snoop,rau_slice_control.v,^MISMATCH .* host_snprsp: snoop tag .* expected RSP_I. seen 1)
	$(call bench_case,bench_recall_free_copy,rau_slice_line_buffer.v,^MISMATCH .* no RECALL of held line .* with every copy of its slice in use,dr2)
	$(call bench_case,bench_send_before_request,rau_slice_control.v,^MISMATCH .* su_req: request to addr .* left 1[1-9] cycles after it was valid on host_req,dr4)
	$(call bench_case,bench_locked_write_first,rau_top_flit_packer.v,^MISMATCH .* su_req: request to addr .* left 1[1-9] cycles after it was valid on host_req,dr4)
	$(call bench_case,bench_collect_any_cycle,rau_top_flit_packer.v,^MISMATCH .* su_req: request to addr .* left 1[1-9] cycles after it was valid on host_req,dr4)
	$(call bench_case,bench_first_round_robin,rau_top_flit_packer.v,^MISMATCH .* su_req: request to addr .* left 1[1-9] cycles after it was valid on host_req,dr4)
	$(call bench_case,bench_write_ack_held,rau_slice_control.v,^MISMATCH .* host_rsp: WB_DONE of line .* 17 cycles after its WRITE acknowledgement on su_rsp. with an answer of the slice [12] cycles behind it,dr1)

# Hold every slice clock still while the unit is idle, and load the pending table only
# while a request or writeback waits or a parked request is matched again, which the idle
# power target rests on. The monitors are bound to the kit's clock-gate cell and to the
# slice's control, and sign-off's bench may not reach inside the unit, so they are built
# here with the bench and run test=idle. The cases hold the gates of slices 0 and 1 open,
# each in its own way, and tie the table's load to 1 in every slice.
GATE_DIR := $(ROOT)/build/gates
GATE_TB  := $(BENCH_CASE_TB) tb/rau_tb_gate_monitor.sv tb/rau_tb_table_monitor.sv

# $(1): folder, $(2): RTL files
define gate_run
	@mkdir -p $(1)
	verilator --binary --timing -j $(JOBS) --top-module rau_tb -Mdir $(1)/obj \
	    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(2) $(GATE_TB) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@echo "Running test=idle with the monitors in $(1)"
	-timeout 600 $(1)/obj/Vrau_tb +test=idle +period_ns=1.0 > $(1)/idle.log 2>&1
	@grep -m 10 '^MISMATCH' $(1)/idle.log || true
endef

# $(1): case script, $(2): the RTL file that it changes
define gate_case
	@mkdir -p $(GATE_DIR)/$(1)
	tclsh tests/cases/$(1).tcl rtl/$(2) $(GATE_DIR)/$(1)/$(2)
	$(call gate_run,$(GATE_DIR)/$(1),$(GATE_DIR)/$(1)/$(2) $(filter-out rtl/$(2),$(BENCH_CASE_RTL)))
endef

.PHONY: check-slice-gates check-slice-gates-case
check-slice-gates:
	$(call gate_run,$(GATE_DIR)/design,$(BENCH_CASE_RTL))
	@test $$(grep -c '^gate monitor on the clock of slice' $(GATE_DIR)/design/idle.log) -eq 8 \
	    || { echo "FAIL the monitor is not on all eight slice gates"; exit 1; }
	@grep -qx 'BENCH PASS' $(GATE_DIR)/design/idle.log || { echo "FAIL a monitor or the bench found a fault"; exit 1; }
	@echo "PASS every slice clock stood still while the unit was idle, and every table load had work"

check-slice-gates-case:
	$(call gate_case,gates_open_at_idle,rau_top_clock_reset.v)
	@grep -q '^MISMATCH .* the clock of slice 0 ran' $(GATE_DIR)/gates_open_at_idle/idle.log \
	    && grep -q '^MISMATCH .* the clock of slice 1 ran' $(GATE_DIR)/gates_open_at_idle/idle.log \
	    && test $$(grep -c '^MISMATCH' $(GATE_DIR)/gates_open_at_idle/idle.log) -eq 2 \
	    || { echo "The monitor did not fail slices 0 and 1 alone"; exit 1; }
	@echo "The monitor failed slices 0 and 1 alone, as it should"
	$(call gate_case,table_load_always,rau_slice_control.v)
	@test $$(grep -c '^MISMATCH .* loaded the pending table with no request' $(GATE_DIR)/table_load_always/idle.log) -eq 8 \
	    || { echo "The monitor did not fail the table's load in all eight slices"; exit 1; }
	@echo "The monitor failed the table's load in all eight slices, as it should"

# Every level to GDS and its hand-off views, then sign-off of each and the own checks on the
# final databases, outside CI. Run it with make -k so that one level's verdict does not stop
# the other's.
.PHONY: signoff-slice signoff-top signoff-own
signoff: signoff-slice signoff-top signoff-own

signoff-own: signoff-slice signoff-top
	$(MAKE) own-checks VIEW_STAGE=final

signoff-slice: slice-views
	$(MAKE) scan-shift-slice SCAN_STAGE=6_final
	signoff run signoff/rau_slice.toml -j $(JOBS) --out $(SIGNOFF_OUT)/slice

signoff-top: slice-views
	$(MAKE) top-final TOP_SLICE_VIEWS=hardened
	signoff run signoff/rau_top.toml -j $(JOBS) --out $(SIGNOFF_OUT)/top

# The test command: function checks, the slice through global placement and its
# floorplan check, each level's constraints against the limits, and the top's floorplan
# with its pin check
ci: model-check function-top function-slice slice-place slice-check slice-check-case slice-track-case early-slice early-top \
    top-check-pins top-check-pins-case

# Scan shift through every chain, on the netlist written from a placed (later final) database
SCAN_STAGE    ?= 3_place
SCAN_DIR      := $(ROOT)/build/scan
SCAN_JOBS     ?= 2
SCAN_SHIFT     = FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl -jobs $(SCAN_JOBS)
WRITE_NETLIST  = openroad -exit -no_init scripts/write_netlist.tcl
SLICE_CHAINS  := build/flow/reports/asap7/rau_slice/base/scan_chains.rpt
TOP_CHAINS    := build/flow_top/reports/asap7/rau_top/base/scan_chains.rpt

.PHONY: scan-netlist-slice scan-shift-slice scan-shift-top slice-chain-case top-check-chains

scan-netlist-slice: slice-place
	@mkdir -p $(SCAN_DIR)/slice
	NETLIST_ODB=$(SLICE_RESULTS)/$(SCAN_STAGE).odb NETLIST_FILE=$(SCAN_DIR)/slice/rau_slice.v $(WRITE_NETLIST)

scan-shift-slice: scan-netlist-slice
	$(SCAN_SHIFT) -level slice -netlist $(SCAN_DIR)/slice/rau_slice.v -report $(SLICE_CHAINS) \
	    -out $(SCAN_DIR)/slice

# The top's chains and the slices' chains behind them.
# By default each slice is stood in for by shift registers of its chains' lengths, from the
# slice's report, because the C++ compiler ran out of memory after 48 minutes on the top with
# all eight slice netlists (SCAN_SLICE_MODEL=0). scan-shift-slice covers the slice's cells.
SCAN_SLICE_MODEL ?= 1
scan-shift-top: top-place scan-netlist-slice
	@mkdir -p $(SCAN_DIR)/top
	NETLIST_ODB=$(TOP_RESULTS)/$(SCAN_STAGE).odb NETLIST_FILE=$(SCAN_DIR)/top/rau_top.v $(WRITE_NETLIST)
	$(SCAN_SHIFT) -level top -netlist $(SCAN_DIR)/top/rau_top.v -report $(TOP_CHAINS) \
	    -slice_netlist $(SCAN_DIR)/slice/rau_slice.v -slice_report $(SLICE_CHAINS) \
	    -slice_model $(SCAN_SLICE_MODEL) -timeout 7200 -out $(SCAN_DIR)/top_model$(SCAN_SLICE_MODEL)

# Hold the top's chains to their targets
top-check-chains: top-place
	CHECK_MODE=chains $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_chains

# Show the chain check and the shift simulation failing on a slice with one chain cut
CHAIN_CASE := $(ROOT)/build/flow/cases/scan_link_cut
slice-chain-case: slice-place
	@mkdir -p $(dir $(CHAIN_CASE)) $(CHAIN_CASE)
	CASE_INPUT=$(SLICE_RESULTS)/3_place.odb CASE_OUTPUT=$(CHAIN_CASE).odb \
	    openroad -exit -no_init tests/cases/scan_link_cut.tcl
	-CHECK_MODE=chains CHECK_ODB=$(CHAIN_CASE).odb $(SLICE_CHECK) RUN_LOG_NAME_STEM=check_chains_case \
	    > $(CHAIN_CASE).check.log 2>&1
	@grep '^FAIL' $(CHAIN_CASE).check.log || true
	@grep -q '^FAIL .* chains .*chain 1:' $(CHAIN_CASE).check.log \
	    || { echo "The check did not fail the cut chain"; exit 1; }
	@echo "The check failed the cut chain, as it should"
	NETLIST_ODB=$(CHAIN_CASE).odb NETLIST_FILE=$(CHAIN_CASE)/rau_slice.v $(WRITE_NETLIST)
	-$(SCAN_SHIFT) -level slice -netlist $(CHAIN_CASE)/rau_slice.v -report $(SLICE_CHAINS) \
	    -out $(CHAIN_CASE) > $(CHAIN_CASE).shift.log 2>&1
	@grep 'FAIL' $(CHAIN_CASE).shift.log || true
	@grep -q '^FAIL chain 1:' $(CHAIN_CASE).shift.log && ! grep -q '^FAIL chain [023]:' $(CHAIN_CASE).shift.log \
	    || { echo "The simulation did not fail the cut chain alone"; exit 1; }
	@echo "The simulation failed the cut chain alone, as it should"
