export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = driggs_tsc
export DESIGN_NICKNAME = driggs_tsc

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
SRAM_VIEWS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PARTITION     = $(PROJECT_ROOT)/build/lane_pair/views
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# INPUTS
# The partition is a block, read from the views that its routed database
# wrote: the abstract LEF and one Liberty view per corner. Its GDS is merged
# at the end.
export SDC_FILE        = $(PROJECT_ROOT)/constraints/driggs_tsc.sdc
export TEST_PINS_FREE  = 1
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                         $(PARTITION)/lane_pair.lef

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(PARTITION)/lane_pair_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(PARTITION)/lane_pair_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                             $(PARTITION)/lane_pair_typ.lib

# CELLS
# The frozen build uses the kit as installed: the platform's own dont_use
# list applies and nothing is added to it. The late kit update's bans (delay
# cells, drive-1 buffers and inverters) are applied by the ECO alone.

# FLOORPLAN
# Die and core are set by the floorplan script from the partition's size and
# the regions around it. Every flop is swapped for its scan twin right after.
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MAKE_TRACKS          = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export PIN_ORDER_FILES      = $(PROJECT_ROOT)/flow/driggs_tsc/pins_north.txt \
                              $(PROJECT_ROOT)/flow/driggs_tsc/pins_south.txt
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal4
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/top_grid.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl

# PLACEMENT
# The chains are stitched by location after the first global placement, and
# the port buffers join the placement regions after the second.
export PLACE_DENSITY                 = 0.65
export SKIP_REPORT_METRICS           = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_scan_chains.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/top_port_buffers.tcl

# CLOCK TREE
# The tree builder balances the top's registers against the partitions'
# insertion delay, which it reads from their Liberty views. The SRAMs' clock
# pins leave the net while the tree is built and join register leaves after.
# Timing is repaired in the hook after the tree, with 0.3 ns of setup margin
# for the long links and 0.15 ns of hold margin, since 0.1 ns left a scan
# input 10 ps short after routing. The estimates take sign-off's wire capacitance at the
# slow corner from the tree on.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 150
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_clock_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 0.3
export HOLD_SLACK_MARGIN      = 0.15

# ROUTING
# Plain fill cells only: the decap cells break the Metal1 spacing rule.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_layers.tcl
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                              $(PROJECT_ROOT)/build/lane_pair/final/final.gds
