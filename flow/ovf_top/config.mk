# Top level, with the four camera partitions as hardened blocks

export DESIGN_NAME = ovf_top
export PLATFORM    = ihp-sg13g2

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR   ?= $(PROJECT_DIR)/build
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LINE_BUFFER  = RM_IHPSG13_2P_256x16_c2_bm_bist
PARTITION    = $(BUILD_DIR)/ovf_cam/abstract

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/ovf_top/ovf_top.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/ovf_top/flow.sdc

# Libraries: line buffers and the placed partition's views
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(LINE_BUFFER).lef $(PARTITION)/ovf_cam.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(LINE_BUFFER)_slow_1p08V_125C.lib $(PARTITION)/ovf_cam_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(LINE_BUFFER)_fast_1p32V_m55C.lib $(PARTITION)/ovf_cam_fast.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(LINE_BUFFER).gds $(BUILD_DIR)/ovf_cam/final/ovf_cam.gds
export CORNERS              = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
-include $(BUILD_DIR)/ovf_top/floorplan/floorplan.mk
export FOOTPRINT_TCL       = $(BUILD_DIR)/ovf_top/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(BUILD_DIR)/ovf_top/floorplan/macros.tcl
export MACRO_PLACE_HALO    = 4 4
export LINE_BUFFER_MACRO   = $(LINE_BUFFER)
export LINE_BUFFER_WELL_GAP = 4.8
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/line_buffer_wells.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute_top.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# Scan
# Chains 0 to 23 pass through the partitions' chains, six each in the order
# n, e, s, w. The TAP's flops control test and stay plain.
PARTITION_CHAINS = $(foreach side,n e s w,$(foreach chain,0 1 2 3 4 5,u_cam_$(side)/$(chain)))
export SCAN_CLOCKS = core_clk apb_pclk
export SCAN_CHAINS = $(join $(addsuffix :,$(shell seq 0 23)),$(PARTITION_CHAINS)) \
                     24:core_clk 25:core_clk 26:core_clk 27:core_clk 28:apb_pclk
# A chain must not end on a synchronizer's inner stage or on the flop that
# holds a partner reset for its synchronizer
export SCAN_END_EXCLUDE   = *stage1* *u_sync* *_sync.stage2* *_reset.held*
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/first_placement.tcl

# Ties
# Constant pins share tie cells by location after the first placement, at
# most the kit's fanout limit of 8 a cell within 9 um, instead of one cell a
# pin. A bank's two tie-high pins of one bit lie 1.4 um apart and its four
# tie-low pins within 8.5 um. Groups spanning two bits (30 um) put their
# wires on the channels' Metal3 and left 24 overflowing tracks there.
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_GROUP_SIZE         = 8
export TIE_GROUP_SPAN         = 9
export TIE_GROUP_CELLS        = sg13g2_tielo L_LO sg13g2_tiehi L_HI
export TIE_GROUP_BUFFERS      = sg13g2_buf_*
export TIE_GROUP_INVERTERS    = sg13g2_inv_*

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# Placement
# Timing-driven placement stays off, as in the partition.
export PLACE_DENSITY     = 0.50
export GPL_TIMING_DRIVEN = 0

# Repair after global placement, as in the partition
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 20
export MAX_WIRE_LENGTH = 1500
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_placed.tcl

# Registers that sample partition outputs go beside their pins before that
# repair
export PARTITION_PIN_REGISTERS = bist_quiesce_ack
export PRE_RESIZE_TCL          = $(FLOW_SCRIPTS)/partition_pins.tcl

# Clock trees
# The core clock's trunk is built by script with placed buffers
# (clock_trunk.tcl); the stock step then builds only the top's own tree
# behind the trunk's tap and the APB and TAP trees. The kit's fanout limit
# of 8 binds the trees too.
export PARTITION_MACRO   = ovf_cam
export TRUNK_BUFFER      = sg13g2_buf_16
export TRUNK_CLEARANCE   = 4
export TRUNK_LOCAL_NET   = core_clk_local
export TRUNK_DELAY_CELL  = sg13g2_dlygate4sd1_1
export TRUNK_FINE_CELL   = sg13g2_buf_1
# The top's tree is balanced to the partitions' registers at the fast
# corner, where hold is thin; the delay cells then leave the top's registers
# late at the slow one. The tree's estimate of the trunk runs early against
# sign-off's extraction, and repair after the tree moves it too, by the
# allowance that the routed trunk's check (trunk.stamp) measures.
export TRUNK_BALANCE_CORNER    = fast
export TRUNK_SIGNOFF_ALLOWANCE = 0.070
export TRUNK_FINE_STEP         = 0.025
export PRE_CTS_TCL       = $(FLOW_SCRIPTS)/clock_trunk.tcl
export CTS_CLUSTER_SIZE  = 8
export CTS_ARGS          = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -clk_nets {$(TRUNK_LOCAL_NET) apb_pclk tap_tck} $(CTS_TOOL_ARGS)

# Repair after the tree, with the top's tree delayed to the partitions'
# latency and the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(FLOW_SCRIPTS)/cts_repair_top.tcl
export LAYOUT_SDC        = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# Global route, with antenna diodes at the partitions' inputs first, and
# design repair only where a limit is near. The diodes keep to the kit's
# fanout limit (default_max_fanout).
export PARTITION_DIODE       = sg13g2_antennanp
export PARTITION_PIN_BUFFER  = sg13g2_buf_2
export FANOUT_LIMIT          = 8
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/groute_checks.tcl

# Fill
# Fill cells alone, since the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
