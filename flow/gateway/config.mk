# =====================================================================
# config.mk
# Flow settings of the gateway top
# =====================================================================

export DESIGN_NAME          = gateway
export PLATFORM             = asap7
export FLOW_COMMON          = $(abspath $(DESIGN_DIR)/../common)

# ---------------------------------------------------------------------
# Hardened slice
# ---------------------------------------------------------------------

# The slices come from the slice's own run. Its routed database gives
# the abstract and the timing views (SLICE_STAGE 6_final); an earlier
# stage may stand in while the slice is routed again.
SLICE_RESULTS              ?= $(abspath $(DESIGN_DIR)/../../build/bank_slice/results/asap7/bank_slice/base)
export SLICE_LEF            = $(SLICE_RESULTS)/bank_slice.lef
export SLICE_GDS            = $(SLICE_RESULTS)/6_final.gds

# ---------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------

export ASAP7_USE_VT         = LVT RVT
export CORNER               = WC
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(SLICE_LEF)
export ADDITIONAL_LIBS      = $(SLICE_RESULTS)/bank_slice_slow.lib
export ADDITIONAL_GDS       = $(SLICE_GDS)
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(SLICE_RESULTS)/bank_slice_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(SLICE_RESULTS)/bank_slice_fast.lib
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(SLICE_RESULTS)/bank_slice_typical.lib

export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/wire_rc.tcl
export LAYOUT_SDC           = $(DESIGN_DIR)/layout.sdc

# As in the slice: no scan twin for the Q-output and set/reset flops,
# and no falling-edge register.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* \
                                 DFFHQx4* DFFLQx4* DFFASRHQNx1*
export SYNTH_DONT_USE_CELLS = SDFH*

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# 472.284 x 189.0 um, 2.50:1. Eight routed slices of 5,143 um2 and the
# top's 5,308 um2 from its first synthesis (its flip-flops counted as
# scan flops) fill the core at 52.5%. The slices stand in one row from
# 20.304 um, 4.212 um apart, so that each lies under a column of the
# 50 um bump grid with the whole 16 um pad of its VDD_SW bumps over it
# (bumps.tcl); channels of 4.644 um or more leave one slice without.
# Every x is a multiple of the site and M5 pitches (0.432 um). The row's
# lower edge is at 8.64 um, a common multiple of the row and M6 pitches,
# so that the slices' reserved M6 bands lie on the top's tracks. The
# north strip is what remains above them, 26.76 um.
export DIE_AREA             = 0 0 472.284 189.0
export CORE_AREA            = 0.54 0.54 471.744 188.46
export SLICE_ROW_Y          = 8.64
export SLICE_X              = 20.304 74.736 129.168 183.600 238.032 292.464 346.896 401.328

export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 0 0
# No cells beside the slices: the channels carry wires only, and cells in
# the 10.7 um channel or the edge margins would hang on thin VDD rails
# far from any VDD strap on M8, which the slice row gives to VDD_SW. The
# rows stop 6 um from the slices, so the channels have none and the edge
# margins keep a short row at every height, which the placement check
# of the sign-off needs (with none, it fails on a vector range); a hard
# placement blockage (macros.tcl) keeps the cells out of those rows.
export MACRO_ROWS_HALO_X    = 6
export MACRO_ROWS_HALO_Y    = 1

export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL         = $(DESIGN_DIR)/reserve_m6.tcl
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/scan_swap.tcl

# The slices keep the first 25 of every 75 M6 tracks free, from their
# lower edge up, and the top keeps the same bands over the whole row.
export M6_RESERVE           = 25 75

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
# Global placement without its routability pass. In the top of run
# gateway_route_08 that pass swelled the cells, read fuller routes than
# before, took the swelling back and went on for 270 more iterations,
# which left 12% more wire (421,475 um against 376,343 in release 1.0)
# and twice the slew repair that follows (736 buffers in 450 nets,
# against 413 in 236). Without it the top placed with 385,416 um and
# its global route overflowed on fewer edges (67 against 71, 16.6% of
# the tracks in use), so the pass served nothing here.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/regions.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl

# Hold repair keeps 24 ps of setup in hand, as in the slice, so that
# the routed repair and the ECO start near their setup target.
export LAYOUT_SETUP_MARGIN  = 24
export LAYOUT_HOLD_MARGIN   = 10
export HOLD_SLACK_MARGIN    = $(LAYOUT_HOLD_MARGIN)

# Every slew repair aims 20% under the limit: sign-off's extraction of
# the routed top read up to 15% more slew than the flow's on long nets
# of the north strip (Run gateway_signoff_01, 368 ps against 320 ps).
export SLEW_MARGIN          = 20

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

export POST_CTS_TCL         = $(FLOW_COMMON)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/grt_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ---------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------

# The slice's SRAMs have no layout of their own.
export GDS_ALLOW_EMPTY      = fakeram_256x64
