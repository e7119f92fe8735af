# ============================================================================
# config.mk - ORFS design configuration for psr on ASAP7
# ============================================================================

PSR_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export PSR_ROOT

export PLATFORM    = asap7
export DESIGN_NAME = psr

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

PSR_MODULES = psr_clock_gate psr_sync psr_reset_sync \
              psr_sram_256x64 psr_rf_128x64 \
              psr_store_bank psr_store psr_read_port \
              psr_desc_queue psr_ref_tracker \
              psr_seq psr_pack psr_unpack psr_axi \
              psr_csr_bridge psr_csr psr_cmdb_pipe \
              psr

PSR_VERILOG_FILES ?= $(foreach module,$(PSR_MODULES),$(PSR_ROOT)/rtl/$(module).sv)

export VERILOG_FILES      = $(PSR_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang

# Liberty of both macros is typical-only, so the same view goes into each corner
PSR_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
PSR_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(PSR_MACRO_LEFS)
export ADDITIONAL_LIBS = $(PSR_MACRO_LIBS)

# LVT first gives the flops and clock buffers; RVT holds the ICG cell that
# psr_clock_gate instantiates
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PSR_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PSR_MACRO_LIBS)

# fakeregfile ships no layout
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow reads the functional SDC with scan_en left free, so that the shift
# paths into SI get hold repair too
export SDC_FILE          = $(PSR_ROOT)/constraints/psr_func.sdc
export PSR_SDC_FUNC      = $(SDC_FILE)
export PSR_SCAN_EN_FREE  = 1
export ABC_CLOCK_PERIOD_IN_PS = 889

# LAYER_PARASITICS_FILE replaces the platform's setRC.tcl in every stage
export LAYER_PARASITICS_FILE = $(PSR_ROOT)/flow/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map puts arithmetic on FAx1 and HAxp5, which are slow at
# SS; the flow's own ABC pass maps it for delay instead
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

export SYNTH_CANONICALIZE_TCL = $(PSR_ROOT)/flow/canonicalize.tcl

# DONT_USE_CELLS is overwritten by the platform, so flow.mk passes the list
# with DFFHQx4 (no scan twin) on make's command line
export POST_SYNTH_TCL = $(PSR_ROOT)/flow/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 423.36 x 105.84 um strip (7,840 sites by 392 rows), sized at RTL freeze
# for 46% utilization of the core at 4:1 (doc/plan.rst, section 5). The core stops one row short of the north and south
# edges, because the outermost rails would sit half outside the die and
# pdngen drops their vias (PDN-0195), which leaves that row's VSS open. It
# stops two sites short of the east and west edges, because pdngen makes a
# supply pin wherever a grid shape reaches the die edge.
export DIE_AREA  = 0     0    423.36  105.84
export CORE_AREA = 0.108 0.27 423.252 105.57

export FASTROUTE_TCL = $(PSR_ROOT)/flow/fastroute.tcl
export FOOTPRINT_TCL = $(PSR_ROOT)/flow/pins.tcl
export PSR_PIN_ORDER = $(PSR_ROOT)/flow/pin_order.tcl

# Scan replacement runs before the grid exists
export POST_FLOORPLAN_TCL  = $(PSR_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PSR_ROOT)/flow/floorplan.tcl
export RTLMP_ARGS          = -halo_width 2 -halo_height 2

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL       = $(PSR_ROOT)/flow/tapcell.tcl
export PDN_TCL           = $(PSR_ROOT)/flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_TCL = $(PSR_ROOT)/flow/post_global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree step leaves repair to post_cts.tcl, which first reads the SDC again
# so that port delays count from the built tree's mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PSR_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PSR_ROOT)/flow/post_cts.tcl

# ps. In run 08 sign-off read setup 28 ps and hold 25 ps worse on the
# routed block than the flow did after global route; the setup margin takes
# part of that, and the ECO stage repairs the rest on the routed layout. A
# hold margin of 15 ps took 2,660 hold buffers after the tree (970 at 10 ps)
# and global routing then overflowed in the north band at x = 300 to 318 um.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 20

# Percent. Routing left 25 pins up to 80 ps over the 320 ps slew limit.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Per-layer adjustments are set here, after placement, so the placer does not
# inflate cells against them
export PRE_GLOBAL_ROUTE_TCL = $(PSR_ROOT)/flow/global_route.tcl

# The adjustments above hold back 20 to 50% of every layer's tracks, so a few
# gcells over the adjusted capacity after the incremental repairs still have
# tracks, and detailed routing then decides
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Clock nets are routed first and by resistance. In the stock order the
# congestion passes detoured the upper clock nets: the gated root of
# u_unpack.restore_data, 105 um between its pins, took 344 um and its stage
# 131 ps, and with the SDC read again the stage read hold -116 ps and setup
# -171 ps. Routed this way it took 127 um, and the same reading gave hold
# -3.0 ps and setup -8.3 ps (Run 23 record).
export ENABLE_RESISTANCE_AWARE = 1

# The platform has no diode cell, so the global route stage's antenna
# repair inserts nothing (GRT-0246 in every run). After a global route that
# ended over the adjusted capacity it left the stage without routes, and
# the next parasitics estimate stopped on EST-0005 (run 22; reproduced by
# runs/r22_attempt/est0005.tcl). The stage skips it.
export SKIP_ANTENNA_REPAIR = 1

# ----------------------------------------------------------------------------
# Run control
# ----------------------------------------------------------------------------

export NUM_CORES           ?= 8
export SKIP_REPORT_METRICS  = 1
