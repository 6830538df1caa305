# =====================================================================
# config.mk
# Flow settings of the bank slice
# =====================================================================

export DESIGN_NAME          = bank_slice
export PLATFORM             = asap7
export FLOW_COMMON          = $(abspath $(DESIGN_DIR)/../common)

# ---------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------

export ASAP7_USE_VT         = LVT RVT
export CORNER               = WC
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/wire_rc.tcl
export LAYOUT_SDC           = $(DESIGN_DIR)/layout.sdc

# The Q-output and set/reset flops have no scan twin, and no register
# uses the falling-edge scan flop. The platform assigns this list after
# reading this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* \
                                 DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Scan flops come from the scan swap after the floorplan.
export SYNTH_DONT_USE_CELLS = SDFH*

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# 50.22 x 153.6 um, from the first synthesis: eight slices of 4,664 um2
# (cells with scan flops, and the SRAMs) and the top's 2,750 um2 fill a
# 2.5:1 outline of 439 x 176 um at 52%. A slice is what the strips (14
# and 6 um), the channels (7 x 5 um) and the edge margins (2 x 1.5 um)
# leave, with the height rounded to whole periods of the M6 reserve.
# The core keeps 10 sites and 2 rows from the die edge, clear of pins.
export DIE_AREA             = 0 0 50.22 153.6
export CORE_AREA            = 0.54 0.54 49.68 152.82

export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL         = $(DESIGN_DIR)/reserve_m6.tcl
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/scan_swap.tcl

# Of every 75 M6 tracks (4.8 um), the first 25 stay free for the top.
export M6_RESERVE           = 25 75

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

export PLACE_DENSITY        = 0.55
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_V          = M5
export PLACE_PINS_ARGS      = -min_distance 3 -min_distance_in_tracks

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl

# Margins of the layout's own timer, set from its correlation with
# sign-off. With 8 ps of setup kept in hand by hold repair, a port path
# through two hold buffers read +8.5 ps in the layout and +15.3 ps at
# sign-off; with 24 ps it kept +43.3 ps, and the setup repeaters fell
# below release 1.0's. Hold, repaired only where it missed a margin of
# 10 ps, read +1.5 ps at sign-off, and hold inside a block reads 4 to
# 6 ps worse again in flat timing of the top, hence 15 ps. The routed
# layout is repaired to the same margins, under names that the flow
# keeps for that step.
export LAYOUT_SETUP_MARGIN  = 24
export LAYOUT_HOLD_MARGIN   = 15
export SETUP_SLACK_MARGIN   = $(LAYOUT_SETUP_MARGIN)
export HOLD_SLACK_MARGIN    = $(LAYOUT_HOLD_MARGIN)

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# The tree builder takes each SRAM clock pin as a sink of the register
# tree, with a leaf buffer of its own, so the pins stay connected.
export POST_CTS_TCL         = $(FLOW_COMMON)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/grt_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ---------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------

# The SRAM macros have a LEF and timing views but no layout.
export GDS_ALLOW_EMPTY      = fakeram_256x64
