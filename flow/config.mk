# ----------------------------------------------------------------------
# config.mk
# Layout settings of pwr_slice for the stock flow
# ----------------------------------------------------------------------

export DESIGN_NAME     = pwr_slice
export PLATFORM        = asap7

PROJECT_DIR            = $(abspath $(DESIGN_DIR)/..)
LAYOUT_DIR             = $(abspath $(DESIGN_DIR))

# ----------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------

# SYNTH_NETLIST_FILES is given by the caller, which runs synthesis.
export SDC_FILE        = $(PROJECT_DIR)/constraints/pwr_slice_func.sdc

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

# The first flavour gives the flops and the clock tree. SLVT is there for
# timing repair only.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

MACRO_LIBS             = $(LIB_DIR)/fakeram7_256x256.lib \
                         $(LIB_DIR)/fakeregfile_128x64.lib

# The constraints drive the ports from an RVT buffer, so that library is
# read for its timing alone and its cells are barred below.
PORT_DRIVER_SLOW       = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PORT_DRIVER_FAST       = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PORT_DRIVER_SLOW) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PORT_DRIVER_FAST) $(MACRO_LIBS)

# Leakage recovery swaps cells to their RVT twins, so that variant and
# the ECO on its database read every flavour, and the port drivers come
# with the RVT libraries. So does the hold repair on the routed database,
# which may take a cell on a path into a macro pin to RVT.
ifneq ($(filter eco leak eco1,$(FLOW_VARIANT)),)
export ASAP7_USE_VT    = LVT SLVT RVT
PORT_DRIVER_SLOW       =
PORT_DRIVER_FAST       =
endif

# The regfile ships with no layout.
export GDS_ALLOW_EMPTY = fake.*

# The platform assigns this list after the design settings are read, so
# it is held with override. DFFHQx4 has no scan twin, the full adders
# would undo the compressor trees, and RVT waits for leakage recovery.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7* FAx1_ASAP7* *_ASAP7_75t_R

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The core holds the synthesized cells and the ten macros at 52 %, and
# the die is 1.3 times as wide as it is tall. SYNTH_CELL_AREA is the LEF
# area of the synthesized cells, macros left out, as the floorplan step
# reports it. It is set once from the netlist at RTL freeze, and the
# outline never grows after that. The macros take 8 x 33.25 x 84.0 plus
# 2 x 8.36 x 33.6 um2.
SYNTH_CELL_AREA       ?= 3817
MACRO_AREA             = 22905.8
START_UTILIZATION      = 0.52
DIE_ASPECT             = 1.3
CORE_MARGIN_UM         = 2.16

# Die height from (1.3 h - 2 m)(h - 2 m) = core area, then snapped to
# eight rows (2.16 um) so that rows, M4 tracks and macro pins line up.
OUTLINE               := $(shell awk -v cells=$(SYNTH_CELL_AREA) -v macros=$(MACRO_AREA) \
                           -v util=$(START_UTILIZATION) -v ratio=$(DIE_ASPECT) -v m=$(CORE_MARGIN_UM) 'BEGIN { \
                           area = (cells + macros) / util; \
                           b = 2 * m * (ratio + 1); c = 4 * m * m - area; \
                           h = (b + sqrt(b * b - 4 * ratio * c)) / (2 * ratio); \
                           h = int(h / 2.16 + 0.5) * 2.16; \
                           w = int(ratio * h / 0.054 + 0.5) * 0.054; \
                           printf "%.3f %.3f", w, h }')
# The compact derivative is given its tile, the grid point nearest 60 %
# starting utilization at the same cell and macro area. Its macro array
# stands 57 sites west of centre, so that rows remain beside the bin
# macros (macros.tcl, floorplan.tcl). At 54 to 56 sites those rows came
# to 13.986 to 14.094 um on whole sites, and the row cutter dropped them.
ifeq ($(GRADE),compact)
OUTLINE               := 244.296 187.920
export MACRO_ARRAY_SHIFT_SITES = -57
endif

DIE_WIDTH              = $(word 1,$(OUTLINE))
DIE_HEIGHT             = $(word 2,$(OUTLINE))

export DIE_AREA        = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA       = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                         $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN_UM), $(DIE_HEIGHT) - $(CORE_MARGIN_UM) }')

# ----------------------------------------------------------------------
# Floorplan, macros, pins and power grid
# ----------------------------------------------------------------------

export IO_CONSTRAINTS                = $(LAYOUT_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL           = $(LAYOUT_DIR)/macros.tcl
export TAPCELL_TCL                   = $(LAYOUT_DIR)/floorplan.tcl
export PRE_PDN_TCL                   = $(LAYOUT_DIR)/m7_bands.tcl
export PDN_TCL                       = $(LAYOUT_DIR)/pdn.tcl

export PRE_FINAL_REPORT_TCL          = $(LAYOUT_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL         = $(LAYOUT_DIR)/cell_count.tcl

export MACRO_PLACE_HALO              = 2 2
export MACRO_ROWS_HALO_X             = 2
export MACRO_ROWS_HALO_Y             = 2

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export POST_FLOORPLAN_TCL            = $(LAYOUT_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL         = $(LAYOUT_DIR)/scan_stitch.tcl
export SPARE_CELLS_TCL               = $(LAYOUT_DIR)/spare_cells.tcl
export POST_RESIZE_TCL               = $(LAYOUT_DIR)/scan_enable.tcl
export KEEP_PORT_NETS               ?= 0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The compact's global placement is kept out of the south strip east of
# the first channel, at this density in percent (south_strip.tcl).
ifeq ($(GRADE),compact)
export PRE_GLOBAL_PLACE_TCL          = $(LAYOUT_DIR)/south_strip.tcl
export SOUTH_STRIP_FROM_COLUMN       = 2
export SOUTH_STRIP_DENSITY           = 30
endif

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists
# only once the tree is built. The flow's own repair after the tree is
# skipped, and the hook reads the constraints again before it repairs.
# SDC_FILE is no longer set by then, so the path goes under its own name.
export PRE_CTS_TCL                   = $(LAYOUT_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL                  = $(LAYOUT_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING        = 1
export CLOCKED_SDC_FILE              = $(SDC_FILE)

# In the 1.25 GHz grade, the repairs after the tree and after the global
# route work the paths into the answer register of cfg_regs to this slack
# at SS, in ps: the read margin that leakage recovery keeps there
# (leakage_recovery.tcl, clock_tree_post.tcl, global_route_post.tcl).
# Without the aim, the repairs stop at zero slack, and that grade's
# layout can start recovery under the margin. The 1.0 GHz grade starts
# recovery far above it without the aim, and the compact's synthesis aims
# at these paths (constraints/pwr_slice_compact_synth.sdc).
ifeq ($(GRADE),fast)
export POST_GLOBAL_ROUTE_TCL         = $(LAYOUT_DIR)/global_route_post.tcl
export READ_PATH_AIM_PS              = 105
endif

# The macro clock pins lead the mean clk_core register arrival at SS by
# this offset, in ps, after the tree (clock_tree_post.tcl).
export MACRO_CLOCK_LEAD_PS           = 50

# Detailed routing takes most of the hold margin back on the south port
# paths, and a larger one only adds buffers at the macro inputs.
export HOLD_SLACK_MARGIN             = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Signal wires start on M2, as the platform sets it. Router wires on M1
# crossed cell pins above their V0 cuts and broke V0.M1.AUX.3 in run r9.
export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M7

# ----------------------------------------------------------------------
# Hold repair on the routed database
# ----------------------------------------------------------------------

# Used where the Makefile runs the stage (the 1.25 GHz grade). Hold
# buffers go in only where setup keeps its margin (hold_eco.tcl).
export ECO_HOLD_MARGIN               = 5
export ECO_SETUP_MARGIN              = 3

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# The Makefile gives GRADE, base (1.0 GHz) or fast (1.25 GHz), and the
# clk_core period in CORE_PERIOD_PS. Floorplan, pins, power grid, M7
# bands and scan scripts are the same for both grades. So are the macro
# clock lead, the repair margins and the flavours that repair may use:
# the placed and routed paths of runs r12 to r20 were limited by the port
# inputs, which the RTL now computes ahead, and not by these. A larger
# hold margin for the fast grade put buffers on 4,558 scan inputs (r16).
# The fast grade adds the hold repair on its routed database (Makefile,
# HOLD_ECO). Both product grades keep their input port nets from repair:
# the repair after the tree took five west port buffers into logic in run
# r15 of the fast grade, and four tog_group buffers of the base grade in
# the build of 6b23503. The compact's repair kept every port buffer in
# that build, and its layout stays as it is.
ifneq ($(GRADE),compact)
export KEEP_PORT_NETS                = 1
endif

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

export NUM_CORES                     = 8
