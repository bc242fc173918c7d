# rau_slice flow settings

export PLATFORM         = asap7
export DESIGN_NAME      = rau_slice
export DESIGN_NICKNAME  = rau_slice

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW    = $(PROJECT_ROOT)/flow/slice
COMMON_FLOW   = $(PROJECT_ROOT)/flow/common
SRAMS         = fakeram7_64x256 fakeram7_64x28

# Sources and constraints
# The SRAM models in rtl/sim are for simulation and never read here.
export VERILOG_FILES  = $(sort $(wildcard $(PROJECT_ROOT)/rtl/rau_slice*.v $(PROJECT_ROOT)/rtl/rau_sram_*.v))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/rau_slice.func.sdc
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

# Libraries and corners
# RVT comes first, so flops, clock buffers, ties and hold buffers are RVT.
export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS outright, so this list overrides it.
# DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis
export SYNTH_SCRIPT            = $(COMMON_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export DFF_LIB_FILE            = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export SYNTH_LOGIC_DONT_USE    = *_ASAP7_75t_R
export POST_SYNTH_TCL          = $(COMMON_FLOW)/synth_summary.tcl

# Flops that the RTL keeps out of clock gating (attribute rau_ungated): the control unit's
# response stage (77) and the wait list's park count and head (13). Their enables come
# late from the table's event pick and line compare (run slice-10-route).
export UNGATED_FLOPS           = 90

# Floorplan
# Placed standard cells with scan flops (8,079 um2 in run slice-07-place), taps and SRAMs
# (4,756 um2) fill 52% of the core. The strip keeps the height of three floorplan grid cells
# less the 10 um channel, and is 92.88 um wide, because the scan flops filled the 84.888 um
# strip to 57%.
export DIE_AREA      = 0 0 92.88 274.59
export CORE_AREA     = 1.08 1.08 91.8 273.51
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl

# Scan flops, and clock gates opened by scan_en
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Macros and keep-outs
# The hold buffer strip takes five BUFx2 for each of the 264 inputs of a 64x256 SRAM
# (115 um2) at under half density.
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1
export HOLD_KEEPOUT_WIDTH  = 5

# Power grid
# The top reaches the slice's M6 straps from M7, one VDD and VSS pair every 10.8 um, and
# macros.tcl centres the wait list under such a pair. The SRAMs' own M5 pairs carry their
# current from the M4 rails straight up to the pairs that cross them. On the placed slice
# the wait list dropped 3.2 mV with its pairs every 1.08 um, and 4.5 mV every 2.16 um.
export PDN_TCL              = $(SLICE_FLOW)/pdn.tcl
export GRID_PITCH           = 10.8
export GRID_M6_OFFSET       = 2.7
export SRAM_GRID_PITCH      = 2.16
export WAIT_LIST_GRID_PITCH = 1.08

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# Strip the synthesis buffers at the floorplan instead of repairing timing there.
# Repair on the unplaced, unbuffered netlist saw -10 ns and ran over ten minutes for
# nothing; placement rebuffers the nets.
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(COMMON_FLOW)/connect_supplies.tcl

# One site of padding on each side of every cell. The detailed route of run slice-10-route
# left most of its violations on M2 (end-of-line keep-out) among 700 to 790 pins per 5 um
# bin; padding cut the densest bin to 619 at the same placed slack (run slice-11-padding).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Scan chains, stitched by location once the cells are placed, with a buffer at each scan
# port, since placement buffers the ports before the chains exist
export SCAN_CHAINS           = 4
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Clock tree
# The stock stage reports are skipped in every stage. Once the tree is built they never end,
# because report_checks -from the inputs follows scan_en into the clock gates' SE and on
# through the tree. The stages from the tree on write their own figures (report_stage.tcl).
export SKIP_REPORT_METRICS = 1

# The slice's insertion delay budget is 180 ps at SS. The tree is built of LVT buffers on
# the M5 wire estimate, under clock gates cloned by placement region (cts_pre.tcl), with the
# SRAM clocks moved onto the register tree after. RVT buffers gave 423 ps (slice-08-cts).
# A register or gate over 30 um from its tree buffer is then moved to a nearer tree net,
# since the reset synchronizer's flop 60 um out read 70 ps of clock slew at TT (slice-12-route).
export CTS_BUF_LIST          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL           = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL          = $(SLICE_FLOW)/cts_post.tcl
export CTS_SDC_FILE          = $(SDC_FILE)

# Repair after the tree runs in cts_post.tcl, once the port budgets have been moved to the
# built tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold is repaired 10 ps past zero at every corner, because hold inside the slice reads up to
# 6 ps worse in flat timing at the top. The repairs may use the kit's HB delay cells, which
# DONT_USE_CELLS keeps out of every other step. With buffers alone the repair after the tree
# stopped at its cap of 2,929 cells with -27.9 ps left at FF (run slice-12-route).
export HOLD_SLACK_MARGIN = 10

# Setup is repaired 15 ps past zero after the tree and after global route, with scan_en held
# low, for a capped number of iterations (cts_post.tcl, groute_pre.tcl). The routed slice read
# 13 ps worse than its global route (run slice-12-route, -62.4 to -75.8 ps), and an ECO on the
# routed slice costs a detailed route of its own.
export SETUP_SLACK_MARGIN      = 15
export SETUP_REPAIR_ITERATIONS = 300
export TNS_END_PERCENT         = 100

# Global route
# Signals stay on M2 to M5 (Routing layers above), and M6 carries the grid alone.
export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW)/groute_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/groute_post.tcl

# Leakage recovery after the repair, on the global route's parasitics: LVT cells with more
# than 20 ps of setup slack go to RVT, and cells go back wherever a setup or hold slack
# falls below its limit (flow/common/leakage_recover.tcl). It took 7 minutes on three
# threads in run slice-10-leakage.
export LEAKAGE_RECOVERY     = 1
export LEAKAGE_SETUP_MARGIN = 20

# Slew and capacitance are repaired again after leakage recovery, 20% inside the limits
# (groute_post.tcl). On the routed slice of run slice-12-route, 60 pins read over the 320 ps
# slew limit at SS, nets that had met it on the global route's estimate up to 349 ps.
export RECOVERY_DESIGN_MARGIN = 20

# Antenna repair after global and detailed route.
# The ASAP7 technology LEF has no antenna rules, so check_antennas finds nothing to repair.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# The platform's filler and decap cells fill the rows after detailed route. ASAP7 has no
# metal fill rules for the flow.

# Final report
# Parasitics are read at each corner, and the routed slice gets its figures and picture.
export PRE_FINAL_REPORT_TCL  = $(SLICE_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_post.tcl

# Timing ECO
# The routed slice gets threshold swaps for setup, delay cells for hold at FF, tied cells
# folded and clock sinks moved onto a leaf net (flow/common/eco.tcl). The changed nets are
# routed with every other wired net frozen (flow/common/eco_route.tcl), since the router's
# first pass over the whole slice took 37 minutes for 30% on four threads. The router does
# not hold new wires to the convex corner spacing against frozen shapes, so the ECO routes
# again with the frozen nets that a new wire faces closer than that spacing, whose values
# per layer are the technology LEF's LEF58_CORNERSPACING properties, in microns. Three
# rounds served run slice-13-eco-final. On the routed slice of run slice-15-rebuild the
# findings stayed at 7, 5, 4 and 6 frozen nets through four routes, and with more rounds
# allowed the kernel killed the fifth route's session for lack of memory (each route's
# session waits for the next, so six held the slice at once). The ECO therefore keeps the
# findings of its first route (ECO_CORNER_KEEP, no further rounds), and a clean route in a
# session of its own destroys every signal wire and routes the whole slice again from its
# guides with no net frozen (flow/common/eco_clean.tcl), so that the router repairs them as
# between ordinary nets. With ECO_CORNER_KEEP the router's own violations after the frozen
# route go to the clean route too (four on M2 in run slice-17-repairs).
# The steps, in order: setup and slew threshold swaps, hold delay cells, tie folds and clock
# moves. The clean route of run slice-18-rebuild left 13 pins up to 4.9 ps over the slew
# limit at SS, and the pass of threshold swaps after it repairs setup and slew alone.
export ECO_STEPS           = setup slew hold ties clocks
export ECO_CORNER_SPACING  = M1 0.018 M2 0.020 M3 0.020 M4 0.040 M5 0.040 M6 0.040 M7 0.040
export ECO_CORNER_ROUNDS   = 0
export ECO_CORNER_KEEP     = 1

# GDS
# The fakeram7 macros have a LEF and Liberty but no layout, so their cells stay empty in the
# merged GDS.
export GDS_ALLOW_EMPTY = fakeram7_.*

# Views
# Each Liberty view is written in a session with its corner alone. TYPICAL_LIB_FILES serves
# the TT session.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
