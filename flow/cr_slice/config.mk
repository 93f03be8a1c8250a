CR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CR_FLOW_DIR = $(CR_ROOT)/flow/cr_slice

# DESIGN
export DESIGN_NAME = cr_slice
export DESIGN_NICKNAME = cr_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(CR_ROOT)/build/platform/asap7

SLICE_MODULES = cr_slice cr_slice_ctrl cr_ctx_store cr_phase_gen cr_sincos cr_sine_table \
                cr_rotator cr_slicer_pd cr_pilot_check cr_symbol_queue cr_clock_gate \
                cr_sram_rf32x46 cr_sram_sp128x64
SLICE_RTL_DIR ?= $(CR_ROOT)/rtl
export VERILOG_FILES = $(foreach module,$(SLICE_MODULES),$(SLICE_RTL_DIR)/$(module).sv)
export SYNTH_HDL_FRONTEND = slang

# The SDC is read again after the tree is built, when ORFS has dropped SDC_FILE.
export SDC_FILE = $(CR_FLOW_DIR)/cr_slice.sdc
export CR_SLICE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 941

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Later stages repair at both, each with
# the macros' only (typical) Liberty.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) is slow at SS, so adders are left to ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The core side is fixed at 52% utilization of the first full synthesis
# (runs/cr_slice-1.rst) so that the top can place the slices. With
# CR_SLICE_CORE_UM empty, die_size.tcl derives it from the netlist again.
export CR_SLICE_UTILIZATION = 0.52
export CR_SLICE_CORE_UM = 123.12
export CR_SLICE_CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = $(CR_FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL = $(CR_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(CR_FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(CR_FLOW_DIR)/clock_gate.tcl
export CR_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CR_CLOCK_GATE_INST = u_ctrl.u_clock_gate.u_cell
export CR_LOCAL_GATES = 2
export PDN_TCL = $(CR_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(CR_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CR_FLOW_DIR)/post_detail_place.tcl
export CR_SCAN_CHAINS = 4
export CR_SCAN_MAX_LENGTH = 1500

# CLOCK TREE
# pre_cts.tcl roots the ungated branch and takes the macros off the gated
# net. The tree builder gets both root nets, and post_cts.tcl hangs the
# macros, delays the ungated branch and repairs timing.
export PRE_CTS_TCL = $(CR_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr half \
                  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                  -root_buf BUFx24_ASAP7_75t_SL
export CR_CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CR_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export CR_UNGATED_DELAY_CELL = BUFx4f_ASAP7_75t_L
# The tree's lowest two levels are resized once it is built (doc/power.rst,
# clock network).
export CLOCK_SIZING_TCL = $(CR_ROOT)/flow/clock_sizing.tcl
export CLOCK_SIZING_KEEP = clkbuf_macro_* clkbuf_ungated*
export CLOCK_LEAF_BUFFER = BUFx4f_ASAP7_75t_SL
export CLOCK_BRANCH_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_LEAF_MAX_SLEW = 60
export CLOCK_LEAF_UPSIZE = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CR_UNGATED_DELAY_MAX = 16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CR_FLOW_DIR)/post_cts.tcl

# REPAIR MARGINS
# Setup lost about 11 ps from global route to the extracted layout, and the
# top reads hold inside the slice 4 to 6 ps worse than the slice alone.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
