# Top flow targets

TOP_CONFIG  = $(FLOW_ROOT)/flow/top/config.mk
TOP_WORK    = $(FLOW_ROOT)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/rau_top/base
TOP_STAMPS  = $(TOP_WORK)/stamps
TOP_CORES  ?= 3
TOP_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
              WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES)
TOP_RTL     = $(sort $(wildcard $(FLOW_ROOT)/rtl/rau_top*.v)) \
              $(FLOW_ROOT)/rtl/rau_clock_gate.v $(FLOW_ROOT)/rtl/rau_reset_sync.v
TOP_SDC     = $(FLOW_ROOT)/constraints/rau_top.func.sdc $(FLOW_ROOT)/constraints/rau_top.shift.sdc
TOP_FLOORPLAN_TCL = $(addprefix $(FLOW_ROOT)/flow/top/,geometry.tcl pins.tcl slices.tcl column.tcl pdn.tcl pdn_finish.tcl layer_rc.tcl)
TOP_HOOKS   = $(FLOW_ROOT)/flow/top
TOP_LOGS    = $(TOP_WORK)/logs/asap7/rau_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rau_top/base

# The settings of config.mk down to the section that is named
top_settings = sed '/^\# $(1)/q' $(TOP_CONFIG)

# Slice views: a placeholder made from the slice's RTL ports until the slice is hardened,
# then (TOP_SLICE_VIEWS=hardened) the abstract of its final layout and its own timing views
TOP_SLICE_VIEWS ?= placeholder
TOP_SLICE_PORTS ?= $(SLICE_RTL)
TOP_VIEW_DIR     = $(TOP_WORK)/slice
ifeq ($(TOP_SLICE_VIEWS),hardened)
TOP_VIEW_INPUTS  = $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/rau_slice_slow.lib \
                   $(SLICE_RESULTS)/rau_slice_typical.lib $(SLICE_RESULTS)/rau_slice_fast.lib \
                   $(FLOW_ROOT)/flow/top/abstract.tcl
else
TOP_VIEW_INPUTS  = $(TOP_SLICE_PORTS) $(FLOW_ROOT)/flow/top/slice_placeholder.tcl
endif

.PHONY: top-views top-synth top-floorplan top-place top-groute top-cts top-grt top-route top-eco top-final top-handoff
top-views: $(TOP_STAMPS)/top-views.done
top-synth: $(TOP_STAMPS)/top-synth.done
top-floorplan: $(TOP_STAMPS)/top-floorplan.done
top-place: $(TOP_STAMPS)/top-place.done
top-groute: $(TOP_STAMPS)/top-groute.done
top-cts: $(TOP_STAMPS)/top-cts.done
top-grt: $(TOP_STAMPS)/top-grt.done
top-route: $(TOP_STAMPS)/top-route.done
top-eco: $(TOP_STAMPS)/top-eco.done
top-final: $(TOP_STAMPS)/top-final.done
top-handoff: $(TOP_STAMPS)/top-handoff.done

# Slice abstract and timing views
$(TOP_STAMPS)/top-views.sha: flow-always
	$(call write_manifest,$(TOP_VIEW_INPUTS) $(SLICE_CONFIG) $(FLOW_ROOT)/flow/top/slice_lef.tcl,$(call top_settings,Sources))

$(TOP_STAMPS)/top-views.done: $(TOP_STAMPS)/top-views.sha
ifeq ($(TOP_SLICE_VIEWS),hardened)
	@mkdir -p $(TOP_VIEW_DIR)
	SLICE_ODB=$(SLICE_RESULTS)/6_final.odb SLICE_ABSTRACT=$(TOP_VIEW_DIR)/rau_slice.lef \
	    $(TOP_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=slice_abstract
	cp $(SLICE_RESULTS)/rau_slice_slow.lib $(SLICE_RESULTS)/rau_slice_typical.lib $(SLICE_RESULTS)/rau_slice_fast.lib \
	    $(TOP_VIEW_DIR)/
else
	SLICE_RTL="$(TOP_SLICE_PORTS)" $(TOP_ORFS) run-yosys \
	    RUN_YOSYS_ARGS="-q -c $(FLOW_ROOT)/flow/top/slice_placeholder.tcl"
endif
	@touch $@

# Synthesis with the slices as black boxes
$(TOP_STAMPS)/top-synth.sha: $(TOP_STAMPS)/top-views.done flow-always
	$(call write_manifest,$(TOP_RTL) $(TOP_SDC) $(SYNTH_TCL) $(TOP_VIEW_DIR)/rau_slice_slow.lib,$(call top_settings,Floorplan))

$(TOP_STAMPS)/top-synth.done: $(TOP_STAMPS)/top-synth.sha
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# Outline, slices, pins and power grid
$(TOP_STAMPS)/top-floorplan.sha: $(TOP_STAMPS)/top-synth.done flow-always
	$(call write_manifest,$(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(SLICE_CONFIG) \
	    $(TOP_FLOORPLAN_TCL) $(TOP_VIEW_DIR)/rau_slice.lef $(SCAN_SWAP),$(call top_settings,Clock tree))

$(TOP_STAMPS)/top-floorplan.done: $(TOP_STAMPS)/top-floorplan.sha
	$(TOP_ORFS) do-floorplan
	@touch $@

# Draw any top database with the routed view, which also serves a placed one
.PHONY: top-picture
top-picture:
	@$(call draw_picture,$(TOP_HOOKS)/route_image.tcl,$(TOP_HOOKS)/route_image.tcl)

# Global and detailed placement
$(TOP_STAMPS)/top-place.sha: $(TOP_STAMPS)/top-floorplan.done flow-always
	$(call write_manifest,$(TOP_STAMPS)/top-floorplan.sha $(addprefix $(FLOW_ROOT)/flow/top/,column_gather.tcl \
	    link_band.tcl link_buffers.tcl place_resize.tcl scan_enable_branch.tcl port_buffers.tcl) $(SCAN_STITCH))

$(TOP_STAMPS)/top-place.done: $(TOP_STAMPS)/top-place.sha
	$(TOP_ORFS) do-place
	@touch $@

# One global route of the placed top, with its congestion map and slow-corner timing
$(TOP_STAMPS)/top-groute.sha: $(TOP_STAMPS)/top-place.done flow-always
	$(call write_manifest,$(TOP_STAMPS)/top-place.sha $(addprefix $(FLOW_ROOT)/flow/top/,groute.tcl groute_capacity.tcl images.tcl))

$(TOP_STAMPS)/top-groute.done: $(TOP_STAMPS)/top-groute.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/groute.tcl RUN_LOG_NAME_STEM=5_1_groute
	@touch $@

# Clock tree, with timing repaired against it
$(TOP_STAMPS)/top-cts.sha: $(TOP_STAMPS)/top-place.done flow-always
	$(call write_manifest,$(TOP_STAMPS)/top-place.sha $(FLOW_ROOT)/flow/common/clock_gates.tcl \
	    $(addprefix $(TOP_HOOKS)/,cts_pre.tcl cts_post.tcl clock_tree.tcl clock_report.tcl report_stage.tcl \
	    column_gather.tcl repair_retry.tcl) $(TOP_VIEW_DIR)/rau_slice_slow.lib $(TOP_VIEW_DIR)/rau_slice_fast.lib, \
	    $(call top_settings,Global route))

$(TOP_STAMPS)/top-cts.done: $(TOP_STAMPS)/top-cts.sha
	$(TOP_ORFS) do-cts
	@touch $@

# Global route with its repair (top-grt), then detailed route and fill cells, so that the
# global route can be judged before the detailed route starts. The detailed route's settings
# are in the route's manifest alone, so that a change to them keeps the global route.
$(TOP_STAMPS)/top-grt.sha: $(TOP_STAMPS)/top-cts.done flow-always
	$(call write_manifest,$(TOP_STAMPS)/top-cts.sha $(addprefix $(TOP_HOOKS)/,groute_pre.tcl groute_capacity.tcl \
	    groute_post.tcl column_gather.tcl geometry.tcl repair_retry.tcl), $(call top_settings,Detailed route))

$(TOP_STAMPS)/top-grt.done: $(TOP_STAMPS)/top-grt.sha
	$(TOP_ORFS) do-5_1_grt
	@touch $@

$(TOP_STAMPS)/top-route.sha: $(TOP_STAMPS)/top-grt.done flow-always
	$(call write_manifest,$(TOP_STAMPS)/top-grt.sha, $(call top_settings,Final report))

$(TOP_STAMPS)/top-route.done: $(TOP_STAMPS)/top-route.sha
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	-@grep 'Number of violations' $(TOP_LOGS)/5_2_route.log | tail -1
	@touch $@

# Timing ECO on the routed top, then the clean route when the ECO's frozen route left
# corner spacing findings. From here on the SLVT cells are read as well, since the ECO may
# swap cells to them.
TOP_ROUTED_VT   = RVT LVT SLVT
TOP_ORFS_ROUTED = $(TOP_ORFS) ASAP7_USE_VT="$(TOP_ROUTED_VT)"

$(TOP_STAMPS)/top-eco.sha: $(TOP_STAMPS)/top-route.done flow-always
	$(call write_manifest,$(TOP_STAMPS)/top-route.sha $(ECO_TCL) $(ECO_ROUTE_TCL),$(call top_settings,GDS); \
	    echo "$(TOP_ROUTED_VT)")

$(TOP_STAMPS)/top-eco.done: $(TOP_STAMPS)/top-eco.sha
	$(TOP_ORFS_ROUTED) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco
	ECO_CLEAN=1 ECO_INPUT=5_route.odb ECO_SDC=5_route.sdc \
	    $(TOP_ORFS_ROUTED) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_5_eco_clean
	@touch $@

# Final database, parasitics, reports and GDS
$(TOP_STAMPS)/top-final.sha: $(TOP_STAMPS)/top-eco.done flow-always
	$(call write_manifest,$(TOP_STAMPS)/top-eco.sha $(TOP_CONFIG) \
	    $(addprefix $(TOP_HOOKS)/,final_pre.tcl final_post.tcl route_image.tcl))

$(TOP_STAMPS)/top-final.done: $(TOP_STAMPS)/top-final.sha
	$(TOP_ORFS_ROUTED) do-finish
	$(TOP_ORFS_ROUTED) do-gds
	@cat $(TOP_REPORTS)/top_final.txt
	@touch $@

# Hand-off views: Liberty at SS, TT and FF, each in a session with its corner alone, and the
# abstract, written in the SS session, beside the final netlist, SPEF, SDC and GDS.
# The top's settings name no typical libraries, so the TT session is given the platform's
# typical cells and the slice's TT view on the command line.
TOP_HANDOFF = $(addprefix $(TOP_RESULTS)/,6_final.gds 6_final.v 6_final.spef 6_final.sdc rau_top.lef \
              rau_top_slow.lib rau_top_typical.lib rau_top_fast.lib)
TOP_VIEWS   = $(TOP_ORFS_ROUTED) run RUN_SCRIPT=$(TOP_HOOKS)/views.tcl

$(TOP_STAMPS)/top-handoff.sha: $(TOP_STAMPS)/top-final.done flow-always
	$(call write_manifest,$(TOP_STAMPS)/top-final.sha $(TOP_HOOKS)/views.tcl \
	    $(TOP_VIEW_DIR)/rau_slice_typical.lib)

$(TOP_STAMPS)/top-handoff.done: $(TOP_STAMPS)/top-handoff.sha
	rm -f $(TOP_RESULTS)/rau_top.lef $(TOP_RESULTS)/rau_top_*.lib
	TOP_ABSTRACT=$(TOP_RESULTS)/rau_top.lef $(TOP_VIEWS) RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	$(TOP_VIEWS) RUN_LOG_NAME_STEM=views_typical CORNERS=typical \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_VIEW_DIR)/rau_slice_typical.lib'
	$(TOP_VIEWS) RUN_LOG_NAME_STEM=views_fast CORNERS=fast
	@ls -l $(TOP_HANDOFF)
	@touch $@

# Hold the scale-up pins to the plan's answer to DR-14: alternate M3, M5 and M7 tracks within
# the column (scripts/check_top_pins.tcl), on the floorplan or on TOP_PINS_ODB
TOP_PINS_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
TOP_PINS_ENV  = SLICE_SIZE="$(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(SLICE_CONFIG)))" \
                SLICE_CHANNEL=$(shell sed -n 's/^export SLICE_CHANNEL *?= *//p' $(TOP_CONFIG))
TOP_PINS_CASE = $(TOP_WORK)/cases/top_pins_crowded

.PHONY: top-check-pins top-check-pins-case
top-check-pins: top-floorplan
	$(TOP_PINS_ENV) CHECK_ODB=$(TOP_PINS_ODB) openroad -exit -no_init $(FLOW_ROOT)/scripts/check_top_pins.tcl

# Show the check failing on a top with two scale-up pins on neighbouring tracks and one west
# of the column
top-check-pins-case: top-floorplan
	@mkdir -p $(dir $(TOP_PINS_CASE))
	$(TOP_PINS_ENV) CASE_INPUT=$(TOP_PINS_ODB) CASE_OUTPUT=$(TOP_PINS_CASE).odb \
	    openroad -exit -no_init $(FLOW_ROOT)/tests/cases/top_pins_crowded.tcl
	-$(TOP_PINS_ENV) CHECK_ODB=$(TOP_PINS_CASE).odb openroad -exit -no_init $(FLOW_ROOT)/scripts/check_top_pins.tcl \
	    > $(TOP_PINS_CASE).log 2>&1
	@grep '^FAIL' $(TOP_PINS_CASE).log || true
	@grep -q '^FAIL .* alternate .*su_rsp_data\[0\] and su_rsp_data\[1\]' $(TOP_PINS_CASE).log \
	    && grep -q '^FAIL .* column .*su_req_valid' $(TOP_PINS_CASE).log \
	    || { echo "The check did not fail the crowded and the outside pin"; exit 1; }
	@echo "The check failed the crowded and the outside pin, as it should"
