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

# Floorplan
# Standard cells (6,540 um2 at synthesis plus 5% for port buffers and repair), taps and
# SRAMs (4,756 um2) fill 52% of the core. The strip is one floorplan grid cell wide and
# three tall, less the 10 um channels, which gives a 94.8 um grid cell.
export DIE_AREA      = 0 0 84.888 274.59
export CORE_AREA     = 1.08 1.08 83.808 273.51
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl

# Macros and keep-outs
# The hold buffer strip takes five BUFx2 for each of the 264 inputs of a 64x256 SRAM
# (115 um2) at under half density.
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1
export HOLD_KEEPOUT_WIDTH  = 5

# Power grid
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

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
