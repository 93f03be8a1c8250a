PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_DIR := $(PROJECT_DIR)/flow/sarabande_cr

export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7
export DESIGN_NAME = sarabande_cr
export DESIGN_NICKNAME = sarabande_cr

# SLICE VIEWS
# A placed abstract of cr_slice, with Liberty written one corner per session
SLICE_VIEWS ?= $(PROJECT_DIR)/build/cr_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/cr_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/cr_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/cr_slice_fast.lib
# The flow reads a copy of the abstract whose M6 obstruction slice_blockages.tcl puts
# back as a blockage of the top over each slice (route_abstract.py)
SLICE_ROUTE_LEF ?= $(PROJECT_DIR)/build/sarabande_cr/route_abstract/cr_slice.lef
export TOP_SLICE_OBSTRUCTIONS ?= $(PROJECT_DIR)/build/sarabande_cr/route_abstract/cr_slice_obstructions.tcl
export ADDITIONAL_LEFS = $(SLICE_ROUTE_LEF)

# SYNTHESIS
# The slice is a black box here. Its body is still elaborated, so the macro
# simulation models stand in for the memories it instantiates.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
                       $(PROJECT_DIR)/sim/fakeregfile_32x46.sv $(PROJECT_DIR)/sim/fakeram7_128x64.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cr_slice ICGx1_ASAP7_75t_R
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_blackbox.tcl
export SDC_FILE = $(TOP_DIR)/sarabande_cr.sdc
export TOP_SDC = $(SDC_FILE)
export SDC_MODE = implement
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export ABC_AREA = 1

# TIMING CORNERS
# The slice views enter only here. As ADDITIONAL_LIBS they would also reach
# synthesis, where a Liberty cell cannot take the parameters that the slice
# instances carry from the RTL.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(SLICE_LIB_SLOW))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(SLICE_LIB_FAST))

# FLOORPLAN
# The outline follows the slice LEF, with the sizes derived in doc/floorplan.rst
export TOP_COLUMN_WIDTH = 45
export TOP_CHANNEL_WIDTH = 10
export TOP_STRIP_HEIGHT = 14
TOP_MARGIN = 1.08
OUTLINE = $(PYTHON_EXE) $(TOP_DIR)/outline.py $(SLICE_LEF) --column $(TOP_COLUMN_WIDTH) \
          --channel $(TOP_CHANNEL_WIDTH) --strip $(TOP_STRIP_HEIGHT) --margin $(TOP_MARGIN)
export DIE_AREA := $(shell $(OUTLINE) --print die)
export CORE_AREA := $(shell $(OUTLINE) --print core)
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pins.tcl
export TOP_KEEPOUT = 2
export MACRO_PLACE_HALO = $(TOP_KEEPOUT) $(TOP_KEEPOUT)
export MACRO_ROWS_HALO_X = $(TOP_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(TOP_KEEPOUT)

# SCAN
# Flops become scan flops after the floorplan, with the slice's own rule, and
# are stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/cr_slice/scan_swap.tcl
export TOP_SCAN_MAX_LENGTH = 1500
export TOP_SCAN_WEST_LENGTH = 1200

# POWER GRID
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/slice_blockages.tcl
export TOP_STRAPS_PER_SLICE = 24

# PLACEMENT AND ROUTING
# Before global placement the middle channel gets a soft blockage and the
# strip registers their places beside the pins. After it they are released
# and the top's part of every scan chain is stitched.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/place_finish.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/place_repair.tcl
export TOP_STRIP_REGISTER_ROWS = 4

# FastRoute blocks the layer above a macro's highest obstruction, and so
# found no M7 over a slice until the top read the slice's M6 obstruction as
# its own blockage (route_abstract.py, slice_blockages.tcl, doc/floorplan.rst). FastRoute then
# serves placement, repair after global routing, the clock layers and the
# ECO alike.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_ROUTE_ARGS = -verbose

# CLOCK TREE
# A trunk along the middle channel with one tap for each group of sinks, a
# tree below each tap, and delay cells that bring every group to the slices'
# register arrival. Repair follows with the port budgets of the built tree.
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export TOP_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export TOP_CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export TOP_CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_SL
export TOP_CLOCK_DELAY_MAX = 24
export TOP_CLOCK_INPUT_ADVANCE = 25
export TOP_CLOCK_SLICE_ADVANCE = 30
export TOP_CLOCK_OUTPUT_ADVANCE = 40
export TOP_SLICE_LIB_SLOW = $(SLICE_LIB_SLOW)
export TOP_SLICE_LIB_FAST = $(SLICE_LIB_FAST)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr half \
                  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                  -root_buf BUFx24_ASAP7_75t_SL
# The lowest two levels below each tap are resized before the taps are
# balanced (doc/power.rst, clock network).
export CLOCK_SIZING_TCL = $(PROJECT_DIR)/flow/clock_sizing.tcl
export CLOCK_SIZING_KEEP =
export CLOCK_LEAF_BUFFER = BUFx4f_ASAP7_75t_SL
export CLOCK_BRANCH_BUFFER = BUFx8_ASAP7_75t_SL
# The first ECO round copies the driver of every leaf net that reaches a sink
# with an edge over 55 ps once routed, and the copies' sinks are clocked
# early. Under a 60 ps guard at placement, 19 leaf nets of the strips broke
# 55 ps once routed and took port skew to 97.6 ps (run sarabande_cr-11), so
# the top's leaves keep 15 ps for the routed wire.
export CLOCK_LEAF_MAX_SLEW = 40
export CLOCK_LEAF_UPSIZE = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10

# FINISH
# The slice's GDS comes from its own flow. Its SRAM cells are empty there.
SLICE_GDS ?= $(PROJECT_DIR)/build/cr_slice/results/asap7/cr_slice/eco/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report_rc.tcl
