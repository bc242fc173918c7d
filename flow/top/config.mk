# rau_top flow settings

export PLATFORM         = asap7
export DESIGN_NAME      = rau_top
export DESIGN_NICKNAME  = rau_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW      = $(PROJECT_ROOT)/flow/top
COMMON_FLOW   = $(PROJECT_ROOT)/flow/common

# Slice views
# SLICE_SIZE is the slice outline in um, taken from the slice flow's die. The outline of the
# top, the slice positions and the placeholder abstract are all derived from it.
SLICE_DIE_AREA       := $(shell sed -n 's/^export DIE_AREA *= *//p' $(PROJECT_ROOT)/flow/slice/config.mk)
export SLICE_SIZE     ?= $(wordlist 3,4,$(SLICE_DIE_AREA))
export SLICE_CHANNEL  ?= 10
export SLICE_VIEW_DIR ?= $(PROJECT_ROOT)/build/flow_top/slice
export ADDITIONAL_LEFS = $(SLICE_VIEW_DIR)/rau_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEW_DIR)/rau_slice_slow.lib

# Sources and constraints
# The slice stays a black box, known by its views.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/rau_top*.v)) \
                        $(PROJECT_ROOT)/rtl/rau_clock_gate.v $(PROJECT_ROOT)/rtl/rau_reset_sync.v
export SDC_FILE       = $(PROJECT_ROOT)/constraints/rau_top.func.sdc

# Libraries and corners
# RVT comes first, so flops, clock buffers, ties and hold buffers are RVT.
export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/rau_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEW_DIR)/rau_slice_fast.lib

# The platform assigns DONT_USE_CELLS outright, so this list overrides it.
# DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis, with the slice's settings
export SYNTH_SCRIPT            = $(COMMON_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export DFF_LIB_FILE            = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_LOGIC_DONT_USE    = *_ASAP7_75t_R
export POST_SYNTH_TCL          = $(COMMON_FLOW)/synth_summary.tcl

# Floorplan
# Timing repair at the floorplan sees neither wires nor buffered fanout, so it is left to
# placement. This setting makes the floorplan remove synthesis buffers instead.
export REMOVE_ABC_BUFFERS = 1

# The die and the core are the L drawn by geometry.tcl, so rows, pins and global routing
# all end at the notch.
TOP_GEOMETRY   = SLICE_SIZE="$(SLICE_SIZE)" SLICE_CHANNEL=$(SLICE_CHANNEL) tclsh $(TOP_FLOW)/geometry.tcl
export DIE_AREA  := $(shell $(TOP_GEOMETRY) die)
export CORE_AREA := $(shell $(TOP_GEOMETRY) core)
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl

# Scan flops, and clock gates opened by scan_en
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Slices and the top logic column
# The column's rows and blockages are made after the macro placer, which otherwise stops
# with MPL-0065 because it counts the blockages against the room for the top's cells.
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/column.tcl
export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1

# Power grid
export PDN_TCL      = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_finish.tcl

# Wire parasitics, with M8 and M9 given a resistance
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
# The density follows the column's fill, so it is set above the lower bound, but only by
# 0.1, because the host response and writeback logic otherwise packs into the column's
# northeast corner and congests it. The down-link registers are set in a band across the
# column before global placement (link_band.tcl), and freed again for the repair, which also
# builds the scan enable's buffer tree (place_resize.tcl). Repeaters that the resizer leaves
# outside the column are pulled onto its edge before legalization. After the repair, every
# signal port but the clock that still meets logic with no buffer gets one of its own
# (port_buffers.tcl).
export PLACE_DENSITY_LB_ADDON = 0.1
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/link_band.tcl
export PRE_RESIZE_TCL         = $(TOP_FLOW)/place_resize.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW)/port_buffers.tcl
export PORT_BUFFER_SKIP       = clk
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/column_gather.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains of the top's own flops, stitched by location once the cells are placed.
# scan_in[39:8] and scan_out[39:8] are wired to the slices in the RTL.
export SCAN_CHAINS           = 8
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Clock tree
# cts_pre.tcl puts the root buffer at clk under the column and the eight slice clock gates
# beside it, draws each slice clock as a chain of LVT buffers through the column, moves the
# registers of each gate's enable beside the gate, hangs the idle_req capture registers on a
# branch of the root, and gives the tree builder only the register trunk and its gated nets,
# with the obstruction-aware mode off. cts_post.tcl balances the register branches and the
# slice clock pins to one clock, delays the capture registers' branch, and then repairs
# timing.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_post.tcl
export CTS_SDC_FILE           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold is repaired 10 ps past zero, because hold across the slice boundary reads a few ps
# worse in flat timing than against the slice's own view.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT   = 5

# Setup is repaired after the tree, on the worst 5% of the failing endpoints. In top-15-cts,
# with setup repair off, the worst link register selects and clock gate enables were driven
# through weak placement buffer trees (a BUFx5 into 84 loads at a 185 ps slew), and the gates
# of the slice up-link captures by x1 cells at 175 ps slews.
export SETUP_SLACK_MARGIN = 0

# Global route
# Repair after the tree is done in cts_post.tcl, where the buffers it leaves over the slices
# are pulled onto the column before legalization. The global route stage repairs slew,
# capacitance, setup and hold once more on the routed wires, which run longer than the
# placement's estimate where they detour round the column's northeast corner: without that
# repair the top kept 975 slew violations at global route, and a host writeback input drove
# 47 fF through a BUFx3 with 549 ps of slew (run top-24-hardened). Its legalizations pull
# cells onto the rows first as well (groute_pre.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/groute_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/groute_post.tcl

# Ten rounds of overflow removal take about half an hour on the top, and the route goes on
# with what overflow is left, so that detailed routing shows where it lies.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion \
                           -critical_nets_percentage 10

# Layer assignment that weighs each layer's resistance for the critical nets, of which the
# router counts every clock net. The router keeps its clock layers for clock nets without a
# leaf, and the slice's clk pin makes each wire from the column out to a slice a leaf, so
# without it those wires took M2 to M4 and the slice clock pins spread over 153.4 ps at SS
# at the route stage (run top-23-capacity). With it they ran on M6 and M7 and the pins
# spread over 61.5 ps, with the overflow unchanged (trial R2 of run top-23-capacity).
export ENABLE_RESISTANCE_AWARE = 1

# Detailed route
# The router's passes are bounded to 36 (passes 0 to 35). On the global route of run
# top-27-present (531 overflow units) the router reached 8 violations in its pass 35, after
# 2 hours 38 minutes on ten threads, and ended none of them in the 18 passes after it, of
# which the stubborn-tile passes took up to 37 minutes each; twice the same. The ECO routes
# the nets of the violations that the route leaves again (flow/common/eco.tcl). While the
# global route overflowed by thousands of units, the first route of the top was bounded to
# one pass, which took 80 minutes on nine threads and left 30,404 violations at 3,415
# overflow units (run top-21-route).
export DETAILED_ROUTE_END_ITERATION = 36

# Final report
# Parasitics are read at each corner, and the routed top gets its figures and pictures.
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_post.tcl

# Timing ECO
# The routed top is repaired once more with the resizer (ECO_MODE = full): setup by
# threshold swaps and sizing, slew and capacitance, and hold at both corners. The new and
# resized cells are legalized with the rest locked, and the nets they touch are routed with
# every other net frozen (flow/common/eco.tcl). At the route stage's global route the top
# kept 319 slew violations, up to 647 ps, on wires that the stage routed again after its
# repair, and setup at the window match's input paths missed by 66.3 ps (run top-26-column).
# The corner spacing check of the frozen route and the clean route after it are the slice's.
export ECO_MODE            = full
export ECO_CORNER_SPACING  = M1 0.018 M2 0.020 M3 0.020 M4 0.040 M5 0.040 M6 0.040 M7 0.040
export ECO_CORNER_ROUNDS   = 0
export ECO_CORNER_KEEP     = 1

# GDS
# The placeholder slice has no layout, so its cell stays empty in the top's GDS until the
# hardened slice's GDS is given.
export GDS_ALLOW_EMPTY = fakeram.*|rau_slice

# The hardened slice's layout is merged in, so that the top's GDS holds the slice as drawn.
# Without it sign-off's LVS found rau_slice empty (run top-26-column).
ifeq ($(TOP_SLICE_VIEWS),hardened)
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/results/asap7/rau_slice/base/6_final.gds
endif
