export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = lane_pair
export DESIGN_NICKNAME = lane_pair

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
SRAM_VIEWS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# INPUTS
# The netlist comes from the project's synthesis step, passed in as
# SYNTH_NETLIST_FILES by the make include.
export SDC_FILE       = $(PROJECT_ROOT)/constraints/lane_pair.sdc
export TEST_PINS_FREE = 1
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib

# CELLS
# The frozen build uses the kit as installed: the platform's own dont_use
# list applies and nothing is added to it. The late kit update's bans (delay
# cells, drive-1 buffers and inverters) are applied by the ECO alone.

# FLOORPLAN
# Die and core are set by the floorplan script from the synthesized area.
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/partition_floorplan.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal4
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/partition_grid.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY       = 0.65
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_chains.tcl

# CLOCK TREE
# Leaves of eight sinks at most, the kit's fanout limit, and repeaters on the
# trunk every 150 um. Timing is repaired in the hook after the tree, once the
# port budgets have been read against it; the hook needs the constraints'
# path, which the flow no longer holds by then. Setup is repaired to 0.3 ns,
# since sign-off times the slow corner with 12% more wire capacitance than
# the flow's extraction, which cost the worst path 0.17 ns.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 150
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 0.3
export HOLD_SLACK_MARGIN      = 0.1

# ROUTING
# Plain fill cells only: the decap cells break the Metal1 spacing rule.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds
