export PLATFORM = ihp-sg13g2
export DESIGN_NAME = frieze_corr
export DESIGN_NICKNAME = frieze_corr

FLOW_DIR = $(CURDIR)/flow
LEVEL_DIR = $(FLOW_DIR)/frieze_corr
RTL_DIR ?= $(CURDIR)/rtl
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
ARRAY_VIEWS = $(CURDIR)/build/corr_array/views

# corners: cells, SRAMs (the kit's views by path), pads and the array's abstract
export CORNERS ?= slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(ARRAY_VIEWS)/corr_array.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(ADDITIONAL_SLOW_LIBS) $(ARRAY_VIEWS)/corr_array_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(ADDITIONAL_FAST_LIBS) $(ARRAY_VIEWS)/corr_array_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(ADDITIONAL_TYP_LIBS) $(ARRAY_VIEWS)/corr_array_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis: corr_array is known by its abstract's Liberty only, so its own source stays out
export VERILOG_FILES = $(filter-out $(RTL_DIR)/corr_array.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SYNTH_HDL_FRONTEND = slang
# the hardened array's count width as its Liberty view declares it; elaboration fails when it is not
# the top's, and when the view cannot be read
export VERILOG_DEFINES = -D CORR_ARRAY_VIEW_WIDTH=$(shell python3 $(CURDIR)/scripts/array_view_width.py \
  $(ARRAY_VIEWS)/corr_array_slow.lib)
export SDC_FILE = $(CURDIR)/constraints/frieze_corr/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8680
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan: die 3,380 x 2,800 um, core 360 um in from each edge (rows from 362.88 on the 3.78 um grid);
# the width holds the placed cells of both levels, with 17.5% for the clock tree and repair, and the SRAMs at 50%
export DIE_AREA = 0 0 3380 2800
export CORE_AREA = 360 362.88 3020 2438.1
export FOOTPRINT_TCL = $(LEVEL_DIR)/pad_ring.tcl
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/keep_cells.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.6
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# sign-off extracts the slow corner at 1.12 times the rules' capacitance, so repair aims inside the
# limits; the few SRAM pins that routing still takes past their own 0.595 ns are repaired in the ECO
export SETUP_SLACK_MARGIN = 0.15
export CAP_MARGIN = 30
export SLEW_MARGIN = 20
export POST_RESIZE_TCL = $(FLOW_DIR)/common/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/placed.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_chains.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/pad_registers.tcl

# clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
# levels balanced across the clock gates and the inverters of the falling-edge registers
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -balance_levels
export HOLD_SLACK_MARGIN = 0.12
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock_tree_join.tcl
export TREE_SDC_FILE = $(CURDIR)/constraints/frieze_corr/flow.sdc

# global route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# a single overflowing gcell beside the array's edge stops the incremental route inside repair;
# the detailed router clears it
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/array_antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/routed.tcl

# detailed route: filler once routed and repaired, no decap cells
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# run
export OR_SEED = 7

# stream: the array's GDS joins the SRAMs' in the merge
export ADDITIONAL_GDS += $(CURDIR)/build/corr_array/results/base/6_final.gds
