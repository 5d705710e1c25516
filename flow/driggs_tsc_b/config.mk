export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = driggs_tsc
export DESIGN_NICKNAME = driggs_tsc_b

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
SRAM_VIEWS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LIBERTY   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
PARTITION     = $(PROJECT_ROOT)/build/lane_pair/eco/views
UPDATED_KIT   = $(PROJECT_ROOT)/build/eco/kit
FROZEN_TOP    = $(PROJECT_ROOT)/build/driggs_tsc/final/final.def
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# INPUTS
# Revision B of the top is laid out anew on the updated kit, around the ECO
# partition's views, GDS and DEF. Outline, pins and the places of the SRAMs
# and partitions are those of the frozen top. Its constraints up to the
# tree are the top's own, and from the tree on revision B's, which add the
# exceptions of the scan chain's lockup latches.
export SDC_FILE        = $(PROJECT_ROOT)/constraints/driggs_tsc.sdc
export TEST_PINS_FREE  = 1
export FROZEN_DEF      = $(FROZEN_TOP)
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                         $(PARTITION)/lane_pair.lef

# CORNERS
# The kit's own standard-cell Liberty (revision 0.1.4), as the ECO build.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(PARTITION)/lane_pair_slow.lib
export FAST_LIB_FILES = $(KIT_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(PARTITION)/lane_pair_fast.lib
export TYP_LIB_FILES  = $(KIT_LIBERTY)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                        $(PARTITION)/lane_pair_typ.lib

# CELLS AND WIRES
# The updated kit bans the delay cells and the drive-1 buffers and inverters
# (build/eco/kit/banned.txt, written by the kit step), and its wires carry 12%
# more capacitance. The wire hook sets the kit's values at every corner, with
# sign-off's spread at the slow and fast corners.
export DONT_USE_CELLS += $(shell cat $(UPDATED_KIT)/banned.txt 2>/dev/null)
export UPDATED_KIT
export RCX_RULES       = $(UPDATED_KIT)/rcx_patterns.rules

# FLOORPLAN
# The frozen top's floorplan, with each west unit held to a region of its own
# and every pin put where the frozen top has it.
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MAKE_TRACKS          = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_b_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_b_pins.tcl
export PIN_ORDER_FILES      = $(PROJECT_ROOT)/flow/driggs_tsc/pins_north.txt \
                              $(PROJECT_ROOT)/flow/driggs_tsc/pins_south.txt
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal4
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/top_grid.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl

# PLACEMENT
# Eight balanced chains are stitched after the first global placement. After
# the second, the port buffers join the placement regions and the SRAMs'
# read data registers move to their pins. The port nets are held once they
# have their buffers, and the cells that repair adds join the region of
# their neighbours.
export PLACE_DENSITY                 = 0.65
export SKIP_REPORT_METRICS           = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_b_scan_chains.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/top_b_global_place.tcl
export POST_RESIZE_TCL               = $(FLOW_SCRIPTS)/top_b_port_nets.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SCRIPTS)/top_b_region_keep.tcl

# CLOCK TREE
# The trunk along the north band, the drops to the partitions, the feeds and
# the taps of the register groups are placed by plan ahead of the tree
# builder, which builds only the branches below the taps and the clock
# gates. Revision B is built on the updated kit, so it keeps no reserve for
# a later kit change: the repair keeps 0.2 ns of setup margin and 0.08 ns of
# hold margin.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 150
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_b_clock_plan.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_b_clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(PROJECT_ROOT)/constraints/driggs_tsc_b.sdc
export SETUP_SLACK_MARGIN     = 0.2
export HOLD_SLACK_MARGIN      = 0.08

# ROUTING
# The repair after global routing runs in the hook, so that the cells that
# it adds stay in their units' regions. Plain fill cells only: the decap
# cells break the Metal1 spacing rule.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/top_b_route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/top_b_route_repair.tcl
export FILL_CELLS              = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS          = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                                 $(PROJECT_ROOT)/build/lane_pair/eco/final.gds
