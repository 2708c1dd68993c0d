# Camera partition

export DESIGN_NAME = ovf_cam
export PLATFORM    = ihp-sg13g2

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR   ?= $(PROJECT_DIR)/build
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK         = RM_IHPSG13_2P_512x32_c2_bm_bist

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/ovf_cam/ovf_cam.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/ovf_cam/flow.sdc

# Libraries
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BANK).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BANK).gds
export CORNERS              = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
-include $(BUILD_DIR)/ovf_cam/floorplan/floorplan.mk
export FOOTPRINT_TCL       = $(BUILD_DIR)/ovf_cam/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(BUILD_DIR)/ovf_cam/floorplan/macros.tcl
export MACRO_PLACE_HALO    = 4 4
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/macro_keepouts.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal4

# Scan
export SCAN_CLOCKS          = core_clk cam_clk
export SCAN_CHAINS          = 0:core_clk 1:core_clk 2:core_clk 3:core_clk 4:core_clk 5:cam_clk
# A chain must not end on a synchronizer's first stage or on the flop that
# holds a partner reset for its synchronizer
export SCAN_END_EXCLUDE     = *stage1* *u_sync* *_reset.held*
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_replace.tcl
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
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Placement
# Timing-driven placement stays off, because the flow would then strip every
# buffer before placing, those of the netlist and of the scan outputs too.
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 0

# Repair after global placement
# The wire estimate runs short of the routed wires, so the limits keep a fifth
# in hand, and a quarter of the capacitance limit: a wire from one bank
# channel round the bank column to another read 301 fF on sign-off's
# extraction against its driver's 300 fF with a fifth. Wires are cut at
# 1,500 um, since a repeater on a shorter one costs more delay than it saves
# on these layers.
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 25
export MAX_WIRE_LENGTH = 1500
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_placed.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree too. CTS_ARGS replaces the
# flow's own options, so the cluster size is repeated there, beside the
# router's bound on skew (CTS_TOOL_ARGS). No distance between buffers is
# given: at 160 um the trunk from the pin took 26 levels and 2.2 ns, against
# 13 levels and 1.5 ns without.
export CTS_CLUSTER_SIZE  = 8
export CTS_ARGS          = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
export BANK_MACRO        = $(BANK)
export BANK_CLOCK_BUFFER = sg13g2_buf_8
export PRE_CTS_TCL       = $(FLOW_SCRIPTS)/bank_clocks.tcl
# The bank clock pins are moved up the tree after it is built (bank_taps.tcl)
# to lead the registers by this much at the fast corner. Above the channels
# the tree's drivers lie 400 to 1,700 um from the banks, and a target of
# 0.25 ns sent the taps to the root, whose wire to the banks cost more than
# the levels saved.
export BANK_CLOCK_LEAD   = 0.12

# Repair after the tree, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(FLOW_SCRIPTS)/cts_repair.tcl
export LAYOUT_SDC        = $(SDC_FILE)
# Before repair the banks' write and BIST inputs miss hold by up to 0.28 ns
# at the fast corner, so hold is repaired to 0.1 ns beyond the limit.
export HOLD_SLACK_MARGIN = 0.1

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/groute_checks.tcl

# Fill
# Fill cells alone, since the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
