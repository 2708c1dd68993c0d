# Jonquil-OVF: synthesis and layout of the camera partition and the top
#
# Each stage runs again only when the content of its inputs changes, as
# flow/stamp.sh records it, so a fresh checkout or an empty build folder
# rebuilds everything and an unchanged one nothing.

BUILD     ?= build
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
# The flow's settings name the kit through PDK_ROOT too
export PDK_ROOT

include tools/tools.mk

# $(call stage,STAMP,INPUTS,COMMANDS): the commands run, under set -e, when
# the inputs' content differs from the stamp, which is written after them.
STAMP = flow/stamp.sh
stage = @if $(STAMP) check $(1) $(2); then echo "$(patsubst $(BUILD)/%,%,$(1)): inputs unchanged"; \
  else set -e; rm -f $(1); $(3); $(STAMP) write $(1) $(2); fi

# Kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
BANK         = RM_IHPSG13_2P_512x32_c2_bm_bist
LINE_BUFFER  = RM_IHPSG13_2P_256x16_c2_bm_bist
DONT_USE     = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Sources of a file list, whose paths count from the root or from the list
list_files = $(wildcard $(foreach f,$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(1) 2>/dev/null),$(f) $(dir $(1))$(f)))

# OpenROAD draws the pictures, since the router draws none
draw = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# $(call check_floorplan,LEVEL,DEF,CONFIG,LEFS): the placed design and the
# flow's settings against the floorplan and scan targets
check_floorplan = python3 scripts/check_floorplan.py $(1) --def $(2) --config $(3) \
  --build-dir $(BUILD) $(addprefix --lef ,$(4))

# Layout flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) BUILD_DIR=$(abspath $(BUILD))

.PHONY: all ci-flow clean-flow FORCE
all: place-top timing-cam timing-top image-cam image-top

# ==============================================================================
# Camera partition
# ==============================================================================

CAM          = $(BUILD)/ovf_cam
CAM_SYNTH    = $(BUILD)/synth/ovf_cam
CAM_RESULTS  = $(CAM)/results/ihp-sg13g2/ovf_cam/base
CAM_LIST     = rtl/ovf_cam.f
CAM_RTL      = $(call list_files,$(CAM_LIST))
CAM_SDC      = constraints/ovf_cam/flow.sdc
CAM_SDC_ALL  = $(wildcard constraints/ovf_cam/*.sdc)
CAM_CONFIG   = flow/ovf_cam/config.mk
CAM_DEF      = $(CAM)/placed/3_place.def
CAM_SLOW     = $(CELL_SLOW) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
CAM_FAST     = $(CELL_FAST) $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
CAM_TYP      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
CAM_LEFS     = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef
CAM_HOOKS    = $(addprefix flow/scripts/,tracks.tcl fastroute.tcl scan_replace.tcl macro_keepouts.tcl pdn_partition.tcl)
ORFS_CAM     = $(ORFS) DESIGN_CONFIG=$(abspath $(CAM_CONFIG)) WORK_HOME=$(abspath $(CAM)) \
  SYNTH_NETLIST_FILES=$(abspath $(CAM_SYNTH)/ovf_cam.v)

.PHONY: synth-cam floorplan-cam gplace-cam place-cam check-cam equivalence-cam
.PHONY: abstract-cam timing-cam image-cam def-cam check-floorplan-cam
synth-cam:       $(CAM_SYNTH)/synth.stamp
floorplan-cam:   $(CAM)/stamps/floorplan.stamp
gplace-cam:      $(CAM)/stamps/gplace.stamp
place-cam:       $(CAM)/stamps/place.stamp
check-cam:       $(CAM)/stamps/check.stamp
equivalence-cam: $(CAM)/stamps/equivalence.stamp
abstract-cam:    $(CAM)/stamps/abstract.stamp
timing-cam:      $(CAM)/stamps/timing.stamp
image-cam:       $(CAM)/stamps/image.stamp
def-cam:         $(CAM)/stamps/def.stamp
check-floorplan-cam: $(CAM)/stamps/floorplan_check.stamp

# Synthesis
$(CAM_SYNTH)/synth.stamp: FORCE
	$(call stage,$@,$(CAM_LIST) $(CAM_RTL) $(CAM_SDC_ALL) $(TOOL_FILES) -s "$(CAM_SLOW) $(CAM_LEFS) $(DONT_USE)", \
	  $(call synthesize,ovf_cam,$(CAM_LIST),$(CAM_SDC),$(CAM_SYNTH),$(CAM_SLOW),$(CAM_LEFS),))

# The top's own logic, synthesized with the partitions as black boxes and
# without their timing, sizes the band under the partitions and so the
# partition's outline.
TOP_LOGIC      = $(BUILD)/synth/ovf_top_logic
TOP_LOGIC_LIBS = $(CELL_SLOW) $(SRAM_DIR)/lib/$(LINE_BUFFER)_slow_1p08V_125C.lib
TOP_LOGIC_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(LINE_BUFFER).lef

$(TOP_LOGIC)/synth.stamp: FORCE
	$(call stage,$@,rtl/ovf_top.f $(call list_files,rtl/ovf_top.f) $(wildcard constraints/ovf_top/*.sdc) $(TOOL_FILES) -s "$(TOP_LOGIC_LIBS) $(TOP_LOGIC_LEFS) $(DONT_USE)", \
	  $(call synthesize,ovf_top,rtl/ovf_top.f,constraints/ovf_top/flow.sdc,$(TOP_LOGIC),$(TOP_LOGIC_LIBS),$(TOP_LOGIC_LEFS),ovf_cam))

# Floorplan, macros, pins, scan flops and power grid
# The flow reads the constraints through a wrapper, so that their own
# 'source' lines find the files beside them.
$(CAM)/stamps/floorplan.stamp: $(CAM_SYNTH)/synth.stamp $(TOP_LOGIC)/synth.stamp FORCE
	$(call stage,$@,$< $(TOP_LOGIC)/synth.stamp scripts/floorplan.py $(CAM_CONFIG) $(CAM_SDC_ALL) $(CAM_HOOKS), \
	  python3 scripts/floorplan.py partition --netlist $(CAM_SYNTH)/ovf_cam.v --top ovf_cam \
	    $(addprefix --lef ,$(CAM_LEFS)) --top-netlist $(TOP_LOGIC)/ovf_top.v \
	    $(addprefix --top-lef ,$(TOP_LOGIC_LEFS)) --out $(CAM)/floorplan; \
	  mkdir -p $(CAM_RESULTS); \
	  cp $(CAM_SYNTH)/ovf_cam.v $(CAM_RESULTS)/1_2_yosys.v; \
	  echo "source $(abspath $(CAM_SDC))" > $(CAM_RESULTS)/1_2_yosys.sdc; \
	  $(ORFS_CAM) do-1_synth do-floorplan)

# First placement, scan stitching and global placement
$(CAM)/stamps/gplace.stamp: $(CAM)/stamps/floorplan.stamp FORCE
	$(call stage,$@,$< $(CAM_CONFIG) $(addprefix flow/scripts/,first_placement.tcl scan_stitch.tcl tie_groups.tcl), \
	  $(ORFS_CAM) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Repair and detailed placement
$(CAM)/stamps/place.stamp: $(CAM)/stamps/gplace.stamp FORCE
	$(call stage,$@,$< $(CAM_CONFIG) flow/scripts/repair_placed.tcl, \
	  $(ORFS_CAM) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Constraints, macros and supplies of the globally placed partition
$(CAM)/stamps/check.stamp: $(CAM)/stamps/gplace.stamp FORCE
	$(call stage,$@,$< flow/scripts/check_placed.tcl $(CAM_SDC_ALL), \
	  mkdir -p $(CAM)/checks; \
	  export CHECK_LIBS="$(CAM_SLOW)" CHECK_ODB=$(CAM_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CAM_SDC) \
	    CHECK_REPORT=$(CAM)/checks/placed.rpt; \
	  $(call layout,flow/scripts/check_placed.tcl,$(CAM)/checks/check_placed.log); \
	  grep "^Checks:" $(CAM)/checks/check_placed.log)

# The globally placed netlist, scan chains stitched, against the RTL
$(CAM)/stamps/equivalence.stamp: $(CAM)/stamps/gplace.stamp $(CAM_SYNTH)/synth.stamp FORCE
	$(call stage,$@,$(filter-out FORCE,$^) flow/scripts/write_netlist.tcl $(TOOL_FILES), \
	  mkdir -p $(CAM)/equivalence; \
	  export NETLIST_ODB=$(CAM_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(CAM)/equivalence/placed.v; \
	  $(call layout,flow/scripts/write_netlist.tcl,$(CAM)/equivalence/write_netlist.log); \
	  $(call prove,ovf_cam,$(CAM_LIST),$(CAM)/equivalence/placed.v,$(CAM_SYNTH)/stages,$(CAM_SLOW),core_clk cam_clk,scan_en=0,scan_out,$(CAM)/equivalence))

# $(call clock_latency,ODB,SDC,DIR,CORNER,LIBS,PARTITION): the core clock's
# mean arrival at the flops (and at the partitions' clock pins) on sign-off's
# extraction, in DIR/CORNER.txt
SIGNOFF_CUT_OHMS = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
# Sign-off scales the capacitance of the kit's nominal rules by 1.12 at the
# slow corner and 0.88 at the fast one
SIGNOFF_CAP_SCALE_slow = 1.12
SIGNOFF_CAP_SCALE_typ  = 1
SIGNOFF_CAP_SCALE_fast = 0.88
SIGNOFF_CAP_SCALES     = $(foreach corner,slow typ fast,$(corner)=$(SIGNOFF_CAP_SCALE_$(corner)))
clock_latency = export LATENCY_ODB=$(1) LATENCY_SDC=$(2) LATENCY_DIR=$(3) LATENCY_CORNER=$(4) LATENCY_LIBS="$(5)" \
    LATENCY_CAP_SCALE=$(SIGNOFF_CAP_SCALE_$(4)) \
    LATENCY_PARTITION=$(6) LATENCY_CLOCK=core_clk LATENCY_CUT_OHMS="$(SIGNOFF_CUT_OHMS)" LATENCY_RULES=$(KIT_RCX_RULES); \
  $(call layout,flow/scripts/clock_latency.tcl,$(3)/$(4).log); \
  cat $(3)/$(4).txt

# The routed partition's core-clock latency, to which the top's tree is
# balanced
$(CAM)/stamps/latency.stamp: $(CAM)/stamps/gds.stamp FORCE
	$(call stage,$@,$< flow/scripts/clock_latency.tcl flow/scripts/signoff_extraction.tcl $(CAM_SDC) \
	    -s "$(SIGNOFF_CUT_OHMS) $(KIT_RCX_RULES) $(SIGNOFF_CAP_SCALES)", \
	  mkdir -p $(CAM)/latency; \
	  $(call clock_latency,$(CAM_RESULTS)/6_final.odb,$(CAM_SDC),$(CAM)/latency,slow,$(CAM_SLOW),); \
	  $(call clock_latency,$(CAM_RESULTS)/6_final.odb,$(CAM_SDC),$(CAM)/latency,fast,$(CAM_FAST),))

# Abstract views of the routed partition on sign-off's extraction, one
# session a corner
$(CAM)/stamps/abstract.stamp: $(CAM)/stamps/gds.stamp FORCE
	$(call stage,$@,$< flow/scripts/abstract.tcl flow/scripts/signoff_extraction.tcl \
	    -s "$(SIGNOFF_CUT_OHMS) $(KIT_RCX_RULES) $(SIGNOFF_CAP_SCALES)", \
	  mkdir -p $(CAM)/abstract; \
	  export DESIGN_NAME=ovf_cam ABSTRACT_ODB=$(CAM_RESULTS)/6_final.odb ABSTRACT_SDC=$(CAM_RESULTS)/6_final.sdc \
	    ABSTRACT_DIR=$(CAM)/abstract ABSTRACT_CUT_OHMS="$(SIGNOFF_CUT_OHMS)" ABSTRACT_RULES=$(KIT_RCX_RULES); \
	  ABSTRACT_LIBS="$(CAM_SLOW)" ABSTRACT_CORNER=slow ABSTRACT_CAP_SCALE=$(SIGNOFF_CAP_SCALE_slow) ABSTRACT_LEF=1 \
	    ABSTRACT_LANE_LAYER=TopMetal2 \
	    $(call layout,flow/scripts/abstract.tcl,$(CAM)/abstract/abstract_slow.log); \
	  ABSTRACT_LIBS="$(CAM_TYP)" ABSTRACT_CORNER=typ ABSTRACT_CAP_SCALE=$(SIGNOFF_CAP_SCALE_typ) ABSTRACT_LEF=0 \
	    $(call layout,flow/scripts/abstract.tcl,$(CAM)/abstract/abstract_typ.log); \
	  ABSTRACT_LIBS="$(CAM_FAST)" ABSTRACT_CORNER=fast ABSTRACT_CAP_SCALE=$(SIGNOFF_CAP_SCALE_fast) ABSTRACT_LEF=0 \
	    $(call layout,flow/scripts/abstract.tcl,$(CAM)/abstract/abstract_fast.log))

# Placed timing at the slow corner
$(CAM)/stamps/timing.stamp: $(CAM)/stamps/place.stamp FORCE
	$(call stage,$@,$< flow/scripts/report_timing.tcl $(CAM_SDC_ALL), \
	  mkdir -p $(CAM)/timing; \
	  export PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=ovf_cam TIMING_LIBS="$(CAM_SLOW)" \
	    TIMING_ODB=$(CAM_RESULTS)/3_place.odb TIMING_SDC=$(CAM_SDC) TIMING_DIR=$(CAM)/timing; \
	  $(call layout,flow/scripts/report_timing.tcl,$(CAM)/timing/report_timing.log); \
	  cat $(CAM)/timing/figures.txt)

# DEF of the placed partition, for the picture and the checks
$(CAM)/stamps/def.stamp: $(CAM)/stamps/place.stamp FORCE
	$(call stage,$@,$< flow/scripts/write_def.tcl, \
	  mkdir -p $(dir $(CAM_DEF)); \
	  export DEF_ODB=$(CAM_RESULTS)/3_place.odb DEF_FILE=$(CAM_DEF); \
	  $(call layout,flow/scripts/write_def.tcl,$(dir $(CAM_DEF))write_def.log))

# Picture of the placed partition
$(CAM)/stamps/image.stamp: $(CAM)/stamps/def.stamp FORCE
	$(call stage,$@,$< flow/scripts/save_image.tcl, \
	  mkdir -p $(CAM)/image; \
	  export IMAGE_LEFS="$(CAM_LEFS)" IMAGE_DEF=$(CAM_DEF) IMAGE_FILE=doc/ovf_cam_placed.png \
	    IMAGE_RESOLUTION=1.5; \
	  $(call draw,flow/scripts/save_image.tcl,$(CAM)/image/save_image.log))

# Floorplan and scan targets of the placed partition
$(CAM)/stamps/floorplan_check.stamp: $(CAM)/stamps/def.stamp FORCE
	$(call stage,$@,$< scripts/check_floorplan.py scripts/floorplan.py $(CAM_CONFIG), \
	  $(call check_floorplan,partition,$(CAM_DEF),$(CAM_CONFIG),$(CAM_LEFS)))

# Clock trees, routing and GDS of the partition
include tools/layout.mk
include tools/reroute.mk

CAM_REPORTS  = $(CAM)/reports/ihp-sg13g2/ovf_cam/base
CAM_LOGS     = $(CAM)/logs/ihp-sg13g2/ovf_cam/base
CAM_LATE     = $(ORFS_CAM) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
CAM_FINAL    = $(CAM)/final

.PHONY: cts-cam groute-cam route-cam eco-cam gds-cam
cts-cam:    $(CAM)/stamps/cts.stamp
groute-cam: $(CAM)/stamps/groute.stamp
route-cam:  $(CAM)/stamps/route.stamp
eco-cam:    $(CAM)/stamps/eco.stamp
gds-cam:    $(CAM)/stamps/gds.stamp

# $(call congestion,DIR,LEFS,REPORTS,LOGS,PICTURE): the overflow of the last
# global route and its map. The router writes the congestion report only
# where congestion is left, so a missing report counts as none if the log
# shows that one was asked for.
congestion = report=$(abspath $(3))/congestion_post_recover_power.rpt; \
  if [ -f $$report ]; then \
    python3 flow/scripts/congestion_map.py --def $(1)/5_1_grt.def $(addprefix --lef ,$(2)) \
      --congestion $$report --out $(5) > $(1)/overflow.txt; \
  elif grep -qF -- "-congestion_report_file $$report" $(4)/5_1_grt.log; then \
    printf 'overflow_tracks 0\noverflow_edges 0\n' > $(1)/overflow.txt; \
  else echo "groute: no congestion report $$report, and the log asked for none"; exit 1; fi

# Clock trees with a branch for each bank, then repair against their arrivals
$(CAM)/stamps/cts.stamp: $(CAM)/stamps/place.stamp FORCE
	$(call stage,$@,$< $(CAM_CONFIG) $(CAM_SDC_ALL) $(addprefix flow/scripts/,bank_clocks.tcl bank_taps.tcl cts_repair.tcl report_figures.tcl) \
	    tools/layout.mk, \
	  $(CAM_LATE) do-4_1_cts do-4_cts; \
	  cat $(CAM_REPORTS)/figures_cts.txt)

# Global routes, repair on their wires, and a map of what overflows
$(CAM)/stamps/groute.stamp: $(CAM)/stamps/cts.stamp FORCE
	$(call stage,$@,$< $(addprefix flow/scripts/,groute_checks.tcl report_figures.tcl write_def.tcl congestion_map.py), \
	  rm -f $(CAM_REPORTS)/congestion*.rpt; \
	  $(CAM_LATE) do-5_1_grt; \
	  mkdir -p $(CAM)/groute $(CAM)/image; \
	  export DEF_ODB=$(CAM_RESULTS)/5_1_grt.odb DEF_FILE=$(CAM)/groute/5_1_grt.def; \
	  $(call layout,flow/scripts/write_def.tcl,$(CAM)/groute/write_def.log); \
	  $(call congestion,$(CAM)/groute,$(CAM_LEFS),$(CAM_REPORTS),$(CAM_LOGS),$(CAM)/image/ovf_cam_groute.png); \
	  cat $(CAM_REPORTS)/figures_grt.txt $(CAM)/groute/overflow.txt)

# Detailed routes and antenna repair. They start only from global routes
# that overflow by no more than ROUTE_OVERFLOW_LIMIT tracks. The partition
# leaves 28, one or two tracks on each of 24 edges, all against the share of
# Metal3 that global routing keeps for detailed routing at the east ends of
# the channels between the banks, and routes clean.
ROUTE_OVERFLOW_LIMIT ?= 30

$(CAM)/stamps/route.stamp: $(CAM)/stamps/groute.stamp FORCE
	$(call stage,$@,$< -s "$(ROUTE_OVERFLOW_LIMIT)", \
	  overflow=$$(sed -n 's/^overflow_tracks //p' $(CAM)/groute/overflow.txt); \
	  [ -n "$$overflow" ] && [ "$$overflow" -le $(ROUTE_OVERFLOW_LIMIT) ] \
	    || { echo "route-cam: global routes overflow by $${overflow:-an unknown count of} tracks against a limit of $(ROUTE_OVERFLOW_LIMIT)"; exit 1; }; \
	  $(CAM_LATE) do-5_2_route; \
	  echo "router_violations $$(grep -c "violation type" $(CAM_REPORTS)/5_route_drc.rpt || true)")

# Repair on the extracted wires of a routed level, antennas with a margin,
# then fill cells, timed again on extracted wires. The kit's fill cells
# hold dummy poly, so no Activ filler fits in a row. Decap cells carry
# half their area in Activ and take the gaps first, so that each level
# reaches the density deck's 35% of Activ; the router then clears any
# pin wire that their Metal1 meets.
ECO_HOLD_MARGIN ?= 0.1
ECO_FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
eco_routed = export PLATFORM_DIR=$(PLATFORM_DIR) ECO_SLOW_LIBS="$(2)" ECO_FAST_LIBS="$(3)" \
    ECO_ODB=$(1)/5_2_route.odb ECO_SDC=$(abspath $(4)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_OPTIONS="$(7)" \
    ECO_DONT_USE="$(DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_ANTENNA_MARGIN=10 \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(6) \
    ECO_OUT_ODB=$(1)/5_3_fillcell.odb ECO_OUT_SDC=$(1)/5_3_fillcell.sdc; \
  $(call layout,$(ECO_SCRIPT),$(5))

$(CAM)/stamps/eco.stamp: $(CAM)/stamps/route.stamp FORCE
	$(call stage,$@,$< $(ECO_SCRIPT) $(CAM_SDC_ALL) $(addprefix flow/scripts/,report_figures.tcl write_def.tcl save_image.tcl) \
	    -s "$(ECO_HOLD_MARGIN) $(ECO_OPTIONS_CAM) $(ECO_FILL_CELLS)", \
	  $(call eco_routed,$(CAM_RESULTS),$(CAM_SLOW),$(CAM_FAST),$(CAM_SDC),$(CAM_LOGS)/5_3_eco.log,Metal4,$(ECO_OPTIONS_CAM)); \
	  $(CAM_LATE) do-5_route do-5_route.sdc; \
	  export PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FIGURES_SDC=$(CAM_SDC) \
	    FIGURES_SLOW_LIBS="$(CAM_SLOW)" FIGURES_FAST_LIBS="$(CAM_FAST)" FIGURES_ODB=$(CAM_RESULTS)/5_route.odb \
	    FIGURES_FILE=$(CAM_REPORTS)/figures_route.txt; \
	  $(call layout,flow/scripts/report_figures.tcl,$(CAM_LOGS)/figures_route.log); \
	  mkdir -p $(CAM)/route $(CAM)/image; \
	  export DEF_ODB=$(CAM_RESULTS)/5_route.odb DEF_FILE=$(CAM)/route/5_route.def; \
	  $(call layout,flow/scripts/write_def.tcl,$(CAM)/route/write_def.log); \
	  export IMAGE_LEFS="$(CAM_LEFS)" IMAGE_DEF=$(CAM)/route/5_route.def IMAGE_FILE=$(CAM)/image/ovf_cam_routed.png \
	    IMAGE_RESOLUTION=1.5; \
	  $(call draw,flow/scripts/save_image.tcl,$(CAM)/image/save_routed.log); \
	  cat $(CAM_REPORTS)/figures_route.txt)

# Metal filler in the database, from the routed one, and Activ filler in
# the GDS alone, which the database has no layer for
FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
metal_fill = export FILL_ODB=$(1)/5_route.odb FILL_ODB_OUT=$(1)/6_1_fill.odb FILL_LEVEL=$(2) \
    FILL_LAYERS="$(3)" FILL_LANE_LAYER=$(4) FILL_STRAP_WIDTH=$(TOP_STRAP_WIDTH) FILL_EDGE_REACH=$(TOP_CHANNEL_REACH) \
    FILL_PARTITION=ovf_cam \
    FILL_RULES=$(5)/metal_fill.json FILL_REPORT=$(5)/metal_fill.txt; \
  $(call layout,flow/scripts/metal_fill.tcl,$(6)/6_1_fill.log); \
  cat $(5)/metal_fill.txt
activ_fill = python3 flow/scripts/activ_fill.py --gds $(1)/6_final.gds --def $(1)/6_final.def --top $(2) \
    --out $(3) $(addprefix --keep-out ,$(4)) --margin $(ACTIV_FILL_MARGIN) --report $(5)/activ_fill.txt; \
  cat $(5)/activ_fill.txt

# The top's TopMetal2 straps over the partitions' supply pins are 10 um
# wide, and those of the channels between the partitions reach 11 um into
# the partitions' east and west edges (flow/scripts/pdn_top_straps.tcl).
# The partition's TopMetal2 filler keeps clear of both. Activ filler keeps
# 1.5 um inside a partition's outline and around the macros, the largest of
# its spacings.
TOP_STRAP_WIDTH   = 10.0
TOP_CHANNEL_REACH = 11.0
ACTIV_FILL_MARGIN = 1.5

# Final database, DEF and GDS, copied where sign-off reads them
$(CAM)/stamps/gds.stamp: $(CAM)/stamps/eco.stamp FORCE
	$(call stage,$@,$< flow/scripts/metal_fill.tcl flow/scripts/activ_fill.py \
	    -s "$(FILL_LAYERS) $(TOP_STRAP_WIDTH) $(TOP_CHANNEL_REACH) $(ACTIV_FILL_MARGIN)", \
	  $(call metal_fill,$(CAM_RESULTS),partition,$(FILL_LAYERS),TopMetal2,$(CAM_REPORTS),$(CAM_LOGS)); \
	  $(CAM_LATE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	  mkdir -p $(CAM_FINAL); \
	  cp $(CAM_RESULTS)/6_final.def $(CAM_FINAL)/ovf_cam.def; \
	  $(call activ_fill,$(CAM_RESULTS),ovf_cam,$(CAM_FINAL)/ovf_cam.gds,$(BANK),$(CAM_REPORTS)))

# ==============================================================================
# Top level
# ==============================================================================

TOP          = $(BUILD)/ovf_top
TOP_SYNTH    = $(BUILD)/synth/ovf_top
TOP_RESULTS  = $(TOP)/results/ihp-sg13g2/ovf_top/base
TOP_LIST     = rtl/ovf_top.f
TOP_RTL      = $(call list_files,$(TOP_LIST))
TOP_SDC      = constraints/ovf_top/flow.sdc
TOP_SDC_ALL  = $(wildcard constraints/ovf_top/*.sdc)
TOP_CONFIG   = flow/ovf_top/config.mk
TOP_DEF      = $(TOP)/placed/3_place.def
TOP_SLOW     = $(CELL_SLOW) $(SRAM_DIR)/lib/$(LINE_BUFFER)_slow_1p08V_125C.lib $(CAM)/abstract/ovf_cam_slow.lib
TOP_LEFS     = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(LINE_BUFFER).lef $(CAM)/abstract/ovf_cam.lef
TOP_HOOKS    = $(addprefix flow/scripts/,tracks.tcl fastroute.tcl fastroute_top.tcl scan_replace.tcl pdn_top.tcl pdn_top_straps.tcl line_buffer_wells.tcl)
ORFS_TOP     = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_SYNTH)/ovf_top.v)

.PHONY: synth-top floorplan-top gplace-top place-top timing-top image-top def-top check-floorplan-top
synth-top:     $(TOP_SYNTH)/synth.stamp
floorplan-top: $(TOP)/stamps/floorplan.stamp
gplace-top:    $(TOP)/stamps/gplace.stamp
place-top:     $(TOP)/stamps/place.stamp
timing-top:    $(TOP)/stamps/timing.stamp
image-top:     $(TOP)/stamps/image.stamp
def-top:       $(TOP)/stamps/def.stamp
check-floorplan-top: $(TOP)/stamps/floorplan_check.stamp

# Synthesis, with the placed partition as a macro
$(TOP_SYNTH)/synth.stamp: $(CAM)/stamps/abstract.stamp FORCE
	$(call stage,$@,$< $(TOP_LIST) $(TOP_RTL) $(TOP_SDC_ALL) $(TOOL_FILES) -s "$(TOP_SLOW) $(TOP_LEFS) $(DONT_USE)", \
	  $(call synthesize,ovf_top,$(TOP_LIST),$(TOP_SDC),$(TOP_SYNTH),$(TOP_SLOW),$(TOP_LEFS),ovf_cam))

$(TOP)/stamps/floorplan.stamp: $(TOP_SYNTH)/synth.stamp FORCE
	$(call stage,$@,$< scripts/floorplan.py $(TOP_CONFIG) $(TOP_SDC_ALL) $(TOP_HOOKS), \
	  python3 scripts/floorplan.py top --netlist $(TOP_SYNTH)/ovf_top.v --top ovf_top \
	    $(addprefix --lef ,$(TOP_LEFS)) --out $(TOP)/floorplan; \
	  mkdir -p $(TOP_RESULTS); \
	  cp $(TOP_SYNTH)/ovf_top.v $(TOP_RESULTS)/1_2_yosys.v; \
	  echo "source $(abspath $(TOP_SDC))" > $(TOP_RESULTS)/1_2_yosys.sdc; \
	  $(ORFS_TOP) do-1_synth do-floorplan)

$(TOP)/stamps/gplace.stamp: $(TOP)/stamps/floorplan.stamp FORCE
	$(call stage,$@,$< $(TOP_CONFIG) $(addprefix flow/scripts/,first_placement.tcl scan_stitch.tcl tie_groups.tcl), \
	  $(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(TOP)/stamps/place.stamp: $(TOP)/stamps/gplace.stamp FORCE
	$(call stage,$@,$< $(TOP_CONFIG) flow/scripts/partition_pins.tcl flow/scripts/repair_placed.tcl, \
	  $(ORFS_TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(TOP)/stamps/timing.stamp: $(TOP)/stamps/place.stamp FORCE
	$(call stage,$@,$< flow/scripts/report_timing.tcl $(TOP_SDC_ALL), \
	  mkdir -p $(TOP)/timing; \
	  export PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=ovf_top TIMING_LIBS="$(TOP_SLOW)" \
	    TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(TOP_SDC) TIMING_DIR=$(TOP)/timing; \
	  $(call layout,flow/scripts/report_timing.tcl,$(TOP)/timing/report_timing.log); \
	  cat $(TOP)/timing/figures.txt)

$(TOP)/stamps/def.stamp: $(TOP)/stamps/place.stamp FORCE
	$(call stage,$@,$< flow/scripts/write_def.tcl, \
	  mkdir -p $(dir $(TOP_DEF)); \
	  export DEF_ODB=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_DEF); \
	  $(call layout,flow/scripts/write_def.tcl,$(dir $(TOP_DEF))write_def.log))

$(TOP)/stamps/image.stamp: $(TOP)/stamps/def.stamp FORCE
	$(call stage,$@,$< flow/scripts/save_image.tcl, \
	  mkdir -p $(TOP)/image; \
	  export IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_DEF) IMAGE_FILE=doc/ovf_top_placed.png \
	    IMAGE_RESOLUTION=2.5; \
	  $(call draw,flow/scripts/save_image.tcl,$(TOP)/image/save_image.log))

$(TOP)/stamps/floorplan_check.stamp: $(TOP)/stamps/def.stamp FORCE
	$(call stage,$@,$< scripts/check_floorplan.py scripts/floorplan.py $(TOP_CONFIG), \
	  $(call check_floorplan,top,$(TOP_DEF),$(TOP_CONFIG),$(TOP_LEFS)))

# Clock trunk and trees, routing and GDS of the top
TOP_REPORTS  = $(TOP)/reports/ihp-sg13g2/ovf_top/base
TOP_LOGS     = $(TOP)/logs/ihp-sg13g2/ovf_top/base
TOP_FINAL    = $(TOP)/final
TOP_FAST     = $(CELL_FAST) $(SRAM_DIR)/lib/$(LINE_BUFFER)_fast_1p32V_m55C.lib $(CAM)/abstract/ovf_cam_fast.lib

# The partitions' mean core-clock latency at a corner, to which the top's
# own tree is delayed
partition_latency = $$(awk '$$1 == "registers" && $$2 == "$(1)" { print $$3 }' $(CAM)/latency/$(1).txt)
TOP_LATE     = $(ORFS_TOP) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

.PHONY: cts-top groute-top route-top eco-top gds-top
cts-top:    $(TOP)/stamps/cts.stamp
groute-top: $(TOP)/stamps/groute.stamp
route-top:  $(TOP)/stamps/route.stamp
eco-top:    $(TOP)/stamps/eco.stamp
gds-top:    $(TOP)/stamps/gds.stamp

$(TOP)/stamps/cts.stamp: $(TOP)/stamps/place.stamp $(CAM)/stamps/abstract.stamp $(CAM)/stamps/latency.stamp FORCE
	$(call stage,$@,$(filter-out FORCE,$^) $(TOP_CONFIG) $(TOP_SDC_ALL) \
	    $(addprefix flow/scripts/,clock_trunk.tcl cts_repair_top.tcl report_figures.tcl) tools/layout.mk, \
	  slow=$(call partition_latency,slow); fast=$(call partition_latency,fast); \
	  [ -n "$$slow" ] && [ -n "$$fast" ] || { echo "cts-top: no partition latency in $(CAM)/latency"; exit 1; }; \
	  $(TOP_LATE) PARTITION_LATENCY_SLOW=$$slow PARTITION_LATENCY_FAST=$$fast do-4_1_cts do-4_cts; \
	  cat $(TOP_REPORTS)/figures_cts.txt $(TOP_REPORTS)/trunk_balance.txt)

$(TOP)/stamps/groute.stamp: $(TOP)/stamps/cts.stamp FORCE
	$(call stage,$@,$< $(TOP_CONFIG) $(addprefix flow/scripts/,global_route_repair.tcl partition_diodes.tcl groute_checks.tcl report_figures.tcl write_def.tcl congestion_map.py), \
	  rm -f $(TOP_REPORTS)/congestion*.rpt; \
	  $(TOP_LATE) do-5_1_grt; \
	  mkdir -p $(TOP)/groute $(TOP)/image; \
	  export DEF_ODB=$(TOP_RESULTS)/5_1_grt.odb DEF_FILE=$(TOP)/groute/5_1_grt.def; \
	  $(call layout,flow/scripts/write_def.tcl,$(TOP)/groute/write_def.log); \
	  $(call congestion,$(TOP)/groute,$(TOP_LEFS),$(TOP_REPORTS),$(TOP_LOGS),$(TOP)/image/ovf_top_groute.png); \
	  cat $(TOP_REPORTS)/figures_grt.txt $(TOP)/groute/overflow.txt)

# With the partition's layer reserve the top left 8 to 11 tracks of
# overflow on the band's north side under u_cam_s, and routed clean. With
# its own it leaves 6 to 17, one track on each edge in the same place,
# against the share kept back for detailed routing, and routes clean.
TOP_OVERFLOW_LIMIT ?= 20

$(TOP)/stamps/route.stamp: $(TOP)/stamps/groute.stamp FORCE
	$(call stage,$@,$< -s "$(TOP_OVERFLOW_LIMIT)", \
	  overflow=$$(sed -n 's/^overflow_tracks //p' $(TOP)/groute/overflow.txt); \
	  [ -n "$$overflow" ] && [ "$$overflow" -le $(TOP_OVERFLOW_LIMIT) ] \
	    || { echo "route-top: global routes overflow by $${overflow:-an unknown count of} tracks against a limit of $(TOP_OVERFLOW_LIMIT)"; exit 1; }; \
	  $(TOP_LATE) do-5_2_route; \
	  echo "router_violations $$(grep -c "violation type" $(TOP_REPORTS)/5_route_drc.rpt || true)")

# Nets whose wires OpenROAD's extraction, as sign-off runs it, leaves in
# pieces are routed again, up to three rounds, kept to Metal3, Metal4 and
# then Metal2 and above, since the router gives a net the same route again
# under the same rule. The router's own extraction does not show them. The
# partition passes sign-off's parasitics check without this step.
reroute_partial = mkdir -p $(2); \
  for round in 1 2 3 4; do \
    export DEF_ODB=$(1)/5_3_fillcell.odb DEF_FILE=$(2)/partial.def; \
    $(call layout,flow/scripts/write_def.tcl,$(2)/partial_def.log); \
    PARTIAL_LEFS="$(3)" PARTIAL_LIBS="$(4)" PARTIAL_DEF=$(2)/partial.def PARTIAL_RULES=$(KIT_RCX_RULES) \
      PARTIAL_SPEF=$(2)/partial.spef PARTIAL_LIST=$(2)/partial_nets_$$round.txt \
      openroad -no_init -exit flow/scripts/partial_nets.tcl > $(2)/partial_$$round.log 2>&1 \
      || { tail -20 $(2)/partial_$$round.log; exit 1; }; \
    count=$$(sed -n 's/^partial_nets //p' $(2)/partial_$$round.log); \
    echo "round $$round: $${count:-no count of} nets with wires in pieces"; \
    if [ "$$count" = 0 ]; then break; fi; \
    if [ $$round = 4 ] || [ -z "$$count" ]; then echo "reroute: nets still in pieces, see $(2)"; exit 1; fi; \
    bottom=$$(echo Metal3 Metal4 Metal2 | cut -d' ' -f$$round); \
    export PLATFORM_DIR=$(PLATFORM_DIR) REROUTE_ODB=$(1)/5_3_fillcell.odb REROUTE_LIST=$(2)/partial_nets_$$round.txt \
      REROUTE_OUT_ODB=$(1)/5_3_fillcell.odb FASTROUTE_TCL=flow/scripts/fastroute_top.tcl \
      MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(5) REROUTE_BOTTOM_LAYER=$$bottom; \
    $(call layout,$(REROUTE_SCRIPT),$(2)/reroute_$$round.log); \
  done

# The trunk's tapered pieces at the trunk's width, with the signal nets in
# their way routed again around them. The incremental route can bring a
# trunk piece back at the default width, so the widening runs again, up to
# three rounds, until no net is in the way.
widen_tapers = mkdir -p $(2); \
  for round in 1 2 3; do \
    export TAPERS_ODB=$(1)/5_3_fillcell.odb TAPERS_RULE=clock_trunk TAPERS_BLOCKERS=$(2)/taper_nets_$$round.txt \
      TAPERS_REROUTE_LENGTH=2.0; \
    $(call layout,flow/scripts/trunk_tapers.tcl,$(3)/5_3_trunk_tapers_$$round.log); \
    grep "^trunk tapers: " $(3)/5_3_trunk_tapers_$$round.log; \
    if [ ! -s $(2)/taper_nets_$$round.txt ]; then break; fi; \
    if [ $$round = 3 ]; then echo "trunk tapers: nets still in the way after three rounds, see $(2)"; exit 1; fi; \
    export PLATFORM_DIR=$(PLATFORM_DIR) REROUTE_ODB=$(1)/5_3_fillcell.odb REROUTE_LIST=$(2)/taper_nets_$$round.txt \
      REROUTE_OUT_ODB=$(1)/5_3_fillcell.odb FASTROUTE_TCL=flow/scripts/fastroute_top.tcl \
      MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 REROUTE_BOTTOM_LAYER=Metal2; \
    $(call layout,$(REROUTE_SCRIPT),$(2)/taper_reroute_$$round.log); \
  done

$(TOP)/stamps/eco.stamp: $(TOP)/stamps/route.stamp FORCE
	$(call stage,$@,$< $(ECO_SCRIPT) $(TOP_SDC_ALL) \
	    $(REROUTE_SCRIPT) $(addprefix flow/scripts/,partial_nets.tcl trunk_tapers.tcl report_figures.tcl write_def.tcl save_image.tcl) \
	    -s "$(ECO_HOLD_MARGIN) $(ECO_OPTIONS_TOP) $(ECO_FILL_CELLS)", \
	  $(call eco_routed,$(TOP_RESULTS),$(TOP_SLOW),$(TOP_FAST),$(TOP_SDC),$(TOP_LOGS)/5_3_eco.log,Metal5,$(ECO_OPTIONS_TOP)); \
	  $(call reroute_partial,$(TOP_RESULTS),$(TOP)/reroute,$(TOP_LEFS),$(TOP_SLOW),Metal5); \
	  $(call widen_tapers,$(TOP_RESULTS),$(TOP)/reroute,$(TOP_LOGS)); \
	  $(call reroute_partial,$(TOP_RESULTS),$(TOP)/reroute_after_tapers,$(TOP_LEFS),$(TOP_SLOW),Metal5); \
	  $(TOP_LATE) do-5_route do-5_route.sdc; \
	  export PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FIGURES_SDC=$(TOP_SDC) \
	    FIGURES_SLOW_LIBS="$(TOP_SLOW)" FIGURES_FAST_LIBS="$(TOP_FAST)" FIGURES_ODB=$(TOP_RESULTS)/5_route.odb \
	    FIGURES_FILE=$(TOP_REPORTS)/figures_route.txt; \
	  $(call layout,flow/scripts/report_figures.tcl,$(TOP_LOGS)/figures_route.log); \
	  mkdir -p $(TOP)/route $(TOP)/image; \
	  export DEF_ODB=$(TOP_RESULTS)/5_route.odb DEF_FILE=$(TOP)/route/5_route.def; \
	  $(call layout,flow/scripts/write_def.tcl,$(TOP)/route/write_def.log); \
	  export IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP)/route/5_route.def IMAGE_FILE=$(TOP)/image/ovf_top_routed.png \
	    IMAGE_RESOLUTION=3; \
	  $(call draw,flow/scripts/save_image.tcl,$(TOP)/image/save_routed.log); \
	  cat $(TOP_REPORTS)/figures_route.txt)

# The routed trunk against the allowance that the tree was built with. On
# sign-off's extraction the imbalance between the top's and the partitions'
# registers must have moved from the tree's estimate by the allowance, to
# within TRUNK_ALLOWANCE_TOLERANCE; a stale allowance stops the build here.
TRUNK_ALLOWANCE_TOLERANCE ?= 0.02
TRUNK_CHECK = $(TOP)/trunk
trunk_balance = python3 scripts/trunk_balance.py --estimate $(1) --routed $(TRUNK_CHECK) \
  --partition $(CAM)/latency --tolerance $(TRUNK_ALLOWANCE_TOLERANCE) $(2)

.PHONY: trunk-top test-trunk-balance
trunk-top: $(TOP)/stamps/trunk.stamp

$(TOP)/stamps/trunk.stamp: $(TOP)/stamps/eco.stamp $(CAM)/stamps/latency.stamp FORCE
	$(call stage,$@,$(filter-out FORCE,$^) flow/scripts/clock_latency.tcl flow/scripts/signoff_extraction.tcl \
	    scripts/trunk_balance.py -s "$(TRUNK_ALLOWANCE_TOLERANCE) $(SIGNOFF_CUT_OHMS) $(KIT_RCX_RULES) $(SIGNOFF_CAP_SCALES)", \
	  mkdir -p $(TRUNK_CHECK); \
	  $(call clock_latency,$(TOP_RESULTS)/5_route.odb,$(TOP_SDC),$(TRUNK_CHECK),slow,$(TOP_SLOW),ovf_cam); \
	  $(call clock_latency,$(TOP_RESULTS)/5_route.odb,$(TOP_SDC),$(TRUNK_CHECK),fast,$(TOP_FAST),ovf_cam); \
	  $(call trunk_balance,$(TOP_REPORTS)/trunk_balance.txt))

# The check on a copy of the tree's record with a wrong allowance, which
# must stop it
test-trunk-balance: $(TOP)/stamps/trunk.stamp
	@set -e; mkdir -p $(BUILD)/tests/trunk; \
	awk '$$1 == "allowance" { $$3 = sprintf("%.4f", $$3 + 0.1) } { print }' $(TOP_REPORTS)/trunk_balance.txt \
	  > $(BUILD)/tests/trunk/wrong_allowance.txt; \
	if $(call trunk_balance,$(BUILD)/tests/trunk/wrong_allowance.txt) > $(BUILD)/tests/trunk/wrong.log; then \
	  cat $(BUILD)/tests/trunk/wrong.log; echo "test-trunk-balance: passes with the allowance 0.1 ns off"; exit 1; fi; \
	grep "^TRUNK_BALANCE FAIL: .*is stale" $(BUILD)/tests/trunk/wrong.log; \
	sed '/^estimate fast/d' $(TOP_REPORTS)/trunk_balance.txt > $(BUILD)/tests/trunk/no_fast.txt; \
	if $(call trunk_balance,$(BUILD)/tests/trunk/no_fast.txt) > $(BUILD)/tests/trunk/no_fast.log; then \
	  echo "test-trunk-balance: passes without the fast estimate"; exit 1; fi; \
	grep "^TRUNK_BALANCE FAIL: " $(BUILD)/tests/trunk/no_fast.log; \
	echo "test-trunk-balance: both faulty records fail"

$(TOP)/stamps/gds.stamp: $(TOP)/stamps/eco.stamp $(TOP)/stamps/trunk.stamp $(CAM)/stamps/gds.stamp FORCE
	$(call stage,$@,$(filter-out FORCE,$^) flow/scripts/metal_fill.tcl flow/scripts/activ_fill.py \
	    -s "$(FILL_LAYERS) TopMetal2 $(ACTIV_FILL_MARGIN)", \
	  $(call metal_fill,$(TOP_RESULTS),top,$(FILL_LAYERS) TopMetal2,,$(TOP_REPORTS),$(TOP_LOGS)); \
	  $(TOP_LATE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	  mkdir -p $(TOP_FINAL); \
	  cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/ovf_top.def; \
	  $(call activ_fill,$(TOP_RESULTS),ovf_top,$(TOP_FINAL)/ovf_top.gds,ovf_cam $(LINE_BUFFER),$(TOP_REPORTS)))

# ==============================================================================
# Model, testbench and sign-off
# ==============================================================================

MODEL_DIR = $(BUILD)/model

# $(call explore,NAME,SOURCE): the model compiled and explored, with its
# report in NAME.log and the verifier's exit code in NAME.status
explore = rumur --threads $(THREADS) $(2) --output $(MODEL_DIR)/$(1).c; \
  gcc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread; \
  if $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; then echo 0; else echo 1; fi > $(MODEL_DIR)/$(1).status; \
  grep -h "failed$$" $(MODEL_DIR)/$(1).log || true; \
  grep -h "error(s) found\|No error found\|states, .* rules fired" $(MODEL_DIR)/$(1).log || true

# The window protocol, then a copy with counts modulo 8, twice the window,
# which must fail as the first fault of the protocol did
.PHONY: model
model:
	@set -e; mkdir -p $(MODEL_DIR); \
	$(call explore,window,model/murphi/window.m); \
	if [ "$$(cat $(MODEL_DIR)/window.status)" != 0 ] || ! grep -q "No error found" $(MODEL_DIR)/window.log; then \
	  echo "model: window fails"; exit 1; fi; \
	sed 's/^\( *CNT: *\)16;/\18;/' model/murphi/window.m > $(MODEL_DIR)/window_cnt8.m; \
	grep -q "CNT: 8;" $(MODEL_DIR)/window_cnt8.m; \
	$(call explore,window_cnt8,$(MODEL_DIR)/window_cnt8.m); \
	if [ "$$(cat $(MODEL_DIR)/window_cnt8.status)" = 0 ] || ! grep -q "error(s) found" $(MODEL_DIR)/window_cnt8.log; then \
	  echo "model: counts modulo 8 pass, so the model can't see the fault"; exit 1; fi; \
	echo "model: window passes, and fails with counts modulo 8"

# The locked testbench with the patches of tests/bench/, which give it the
# W_FLOOR register and IDCODE version 1, and the design descriptions of both
# levels naming that copy, which the sign-off configurations read
BENCH_SOURCE  = $(BUILD)/source
BENCH_PATCHES = $(wildcard tests/bench/*.patch)
BENCH_STAMP   = $(BENCH_SOURCE)/stamp

.PHONY: bench bench-source
bench-source: $(BENCH_STAMP)

$(BENCH_STAMP): FORCE
	$(call stage,$@,$(sort $(wildcard tb/* tb/models/*)) $(BENCH_PATCHES) design.json designs/ovf_cam.json, \
	  rm -rf $(BENCH_SOURCE)/tb; mkdir -p $(BENCH_SOURCE); cp -r tb $(BENCH_SOURCE)/; \
	  ln -sfn $(abspath rtl) $(BENCH_SOURCE)/rtl; ln -sfn $(abspath tests) $(BENCH_SOURCE)/tests; \
	  for patch in $(BENCH_PATCHES); do \
	    patch -s -p1 -d $(BENCH_SOURCE) --no-backup-if-mismatch < $$patch || { echo "bench-source: $$patch does not apply"; exit 1; }; \
	  done; \
	  for design in design.json designs/ovf_cam.json; do \
	    out=$(BENCH_SOURCE)/$$(basename $$design); \
	    sed 's:"tb/:"$(BENCH_SOURCE)/tb/:' $$design > $$out; \
	    [ $$(grep -c '"$(BENCH_SOURCE)/tb/' $$out) = $$(grep -c '"tb/' $$design) ] && grep -q '"$(BENCH_SOURCE)/tb/' $$out \
	      || { echo "bench-source: $$design names no testbench file"; exit 1; }; \
	  done; \
	  echo "bench-source: $(words $(BENCH_PATCHES)) patches applied")

bench: $(BENCH_STAMP)
	BUILD=$(abspath $(BUILD))/tb $(BENCH_SOURCE)/tb/run.sh

# $(call signoff_run,CONFIG,OPTIONS,OUT,VERDICTS): a sign-off run that fails
# unless its verdict is one of VERDICTS (default any but FAIL and ERROR) and
# no item failed, whatever the exit code says
# SIGNOFF_JOBS, when set, bounds the cores that each run takes.
signoff_run = rm -f $(BUILD)/signoff/$(3)/report.json; status=0; \
  signoff run $(1) $(2) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --out $(BUILD)/signoff/$(3) || status=$$?; \
  python3 scripts/verdict.py $(BUILD)/signoff/$(3)/report.json $(addprefix --verdict ,$(4)) && [ $$status = 0 ]

comma := ,
CI_CHECKS = lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

.PHONY: signoff-ci-cam signoff-ci-top early-cam early-top
signoff-ci-cam: $(BENCH_STAMP)
	@$(call signoff_run,signoff/ovf_cam.toml,--only $(CI_CHECKS),ci_cam)

signoff-ci-top: $(BENCH_STAMP)
	@$(call signoff_run,signoff/ovf_top.toml,--only $(CI_CHECKS),ci_top)

# Constraints of each level on its placed DEF
early-cam: $(CAM)/stamps/def.stamp $(BENCH_STAMP)
	@$(call signoff_run,signoff/ovf_cam.toml,--early $(CAM_DEF),early_cam,PARTIAL)

early-top: $(TOP)/stamps/def.stamp $(BENCH_STAMP)
	@$(call signoff_run,signoff/ovf_top.toml,--early $(TOP_DEF),early_top,PARTIAL)

# ==============================================================================
# Reset and BIST simulations
# ==============================================================================

# Netlists under test. The synthesized ones stand in until routing gives the
# final netlists, which are passed in the same way.
TOP_NETLIST ?= $(TOP_SYNTH)/ovf_top.v
CAM_NETLIST ?= $(CAM_SYNTH)/ovf_cam.v

CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
SRAM_CORE   = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_MODELS = $(SRAM_DIR)/verilog/$(BANK).v $(SRAM_DIR)/verilog/$(LINE_BUFFER).v $(SRAM_CORE)
SIM_TESTS   = $(BUILD)/tests
XCHECK_TB   = tests/xcheck/ovf_xcheck_tb.sv
BIST_TB     = tests/bist/ovf_bist_tb.sv

# An input to drive to X once the checks begin (hgt_first, apb_psel, tap_tms),
# to see the reset check fail
XCHECK_X_INPUT ?=
XCHECK_ARGS     = $(if $(XCHECK_X_INPUT),+x_input=$(XCHECK_X_INPUT))

# A stuck cell in bank o0 of partition s, so FAIL bit 4 * 2 + 2
BIST_FAULT_INSTANCE ?= u_cam_s u_bank_o0
BIST_FAULT_EXPECT   ?= 00400
BIST_FAULT_MODEL     = $(SIM_TESTS)/bist/fault/$(BANK).v

# $(call need_netlists,NAME)
need_netlists = for netlist in $(TOP_NETLIST) $(CAM_NETLIST); do \
  [ -f $$netlist ] || { echo "$(1): no netlist $$netlist (make synth-cam synth-top)"; exit 1; }; done

# $(call sim_run,NAME,TOP,SOURCES,MODELS,PLUSARGS,LOG,WORD): one run, which
# fails with the testbench's reason, or with the simulator's status where the
# testbench printed no verdict
sim_run = $(call sim_log,$(1),$(2),$(3),$(4),$(5),$(strip $(6)),$(7))
sim_log = mkdir -p $(dir $(6)); status=0; \
  $(call simulate,$(2),$(3),$(4),$(5),$(6)) || status=$$?; \
  if [ $$status = 124 ]; then echo "$(1): no verdict within $(SIM_TIMEOUT) s, see $(6)"; exit 1; fi; \
  if grep -q "^$(7) FAIL: " $(6); then echo "$(1): $$(grep -m1 "^$(7) FAIL: " $(6) | cut -d' ' -f3-)"; exit 1; fi; \
  if [ $$status != 0 ] || ! grep -q "^$(7) PASS: " $(6); then \
    echo "$(1): the simulator ended with status $$status and no verdict, see $(6)"; exit 1; fi; \
  echo "$(1): $$(grep -m1 "^$(7) PASS: " $(6) | cut -d' ' -f3-)"

.PHONY: xcheck-rtl xcheck-netlist bist-netlist bist-netlist-fault

xcheck-rtl:
	@$(call sim_run,$@,ovf_xcheck_tb,$(TOP_RTL) $(XCHECK_TB),$(CELL_MODELS) $(SRAM_MODELS),$(XCHECK_ARGS), \
	  $(SIM_TESTS)/xcheck/rtl.log,XCHECK)

xcheck-netlist:
	@$(call need_netlists,$@); \
	$(call sim_run,$@,ovf_xcheck_tb,$(TOP_NETLIST) $(CAM_NETLIST) $(XCHECK_TB),$(CELL_MODELS) $(SRAM_MODELS), \
	  $(XCHECK_ARGS),$(SIM_TESTS)/xcheck/netlist.log,XCHECK)

bist-netlist:
	@$(call need_netlists,$@); \
	$(call sim_run,$@,ovf_bist_tb,$(TOP_NETLIST) $(CAM_NETLIST) $(BIST_TB),$(CELL_MODELS) $(SRAM_MODELS),, \
	  $(SIM_TESTS)/bist/netlist.log,BIST)

# The bank's model is replaced by the faulty copy, which must be planted in
# exactly one macro and must show in FAIL
bist-netlist-fault:
	@$(call need_netlists,$@); \
	python3 tests/bist/plant_fault.py --sram-dir $(SRAM_DIR)/verilog --model $(BANK) \
	  --instance $(BIST_FAULT_INSTANCE) --out $(BIST_FAULT_MODEL) || exit 1; \
	$(call sim_run,$@,ovf_bist_tb,$(TOP_NETLIST) $(CAM_NETLIST) $(BIST_TB), \
	  $(CELL_MODELS) $(BIST_FAULT_MODEL) $(SRAM_DIR)/verilog/$(LINE_BUFFER).v $(SRAM_CORE), \
	  +expect_fail=$(BIST_FAULT_EXPECT),$(SIM_TESTS)/bist/netlist_fault.log,BIST); \
	planted=$$(grep -c "^FAULT PLANTED: " $(SIM_TESTS)/bist/netlist_fault.log); \
	[ $$planted = 1 ] || { echo "$@: fault planted in $$planted macros, expected 1"; exit 1; }

# ==============================================================================
# The project's own sign-off scripts
# ==============================================================================

include tests/scan/scan.mk
include tests/unit/unit.mk
include tests/rdc/rdc.mk
include formal/formal.mk
include checks/layout.mk
include checks/power.mk
include checks/timing.mk
include checks/boundary.mk
include checks/fill.mk
include checks/reports.mk
include flow/views.mk

# ==============================================================================
# Sign-off of both levels
# ==============================================================================

# Both levels to GDS with the partition's views, the whole sign-off of the
# partition and then of the top, and the project's own checks on the final
# layouts and netlists. Every step runs, and the target fails if any did.
FINAL_NETLISTS = TOP_NETLIST=$(TOP_RESULTS)/6_final.v CAM_NETLIST=$(CAM_RESULTS)/6_final.v
SIGNOFF_STEPS  = signoff-cam signoff-top \
  scan-shift-cam scan-shift-top scan-shift-fault xcheck-netlist bist-netlist bist-netlist-fault \
  trunk-width partition-utilization channel-width current-density-cam current-density-top ir-drop-sum \
  flat-timing boundary-timing

.PHONY: signoff signoff-cam signoff-top
# RECORD=1 writes the run's main figures into runs/signoff.csv, to be
# committed; later runs must lie within 2% of them.
# RELEASE=1 runs both with the release bars, where nothing may be open.
SIGNOFF_OPTIONS = $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)

signoff-cam: $(CAM)/stamps/gds.stamp $(BENCH_STAMP)
	@$(call signoff_run,signoff/ovf_cam.toml,$(SIGNOFF_OPTIONS),full_cam,PASS)

signoff-top: $(TOP)/stamps/gds.stamp $(BENCH_STAMP)
	@$(call signoff_run,signoff/ovf_top.toml,$(SIGNOFF_OPTIONS),full_top,PASS)

# The kit's extra DRC rules, which the routine runs and a release leave out
# above 10,000 cells: the same configuration with extra_rules = true and
# eight times the tools' time-outs, written under build/ and run on the DRC
# alone
EXTRA_PATIENCE ?= 8
SIGNOFF_EXTRA = $(BUILD)/signoff_cfg

.PHONY: drc-extra-cam drc-extra-top
drc-extra-cam drc-extra-top: drc-extra-%: $(BUILD)/ovf_%/stamps/gds.stamp $(BENCH_STAMP)
	@set -e; name=ovf_$*; mkdir -p $(SIGNOFF_EXTRA); \
	grep -q '^extra_rules = false' signoff/$$name.toml \
	  || { echo "$@: signoff/$$name.toml has no line 'extra_rules = false'"; exit 1; }; \
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a patience = $(EXTRA_PATIENCE)' \
	  signoff/$$name.toml > $(SIGNOFF_EXTRA)/$$name.toml; \
	$(call signoff_run,$(SIGNOFF_EXTRA)/$$name.toml,--only drc,extra_$*,PARTIAL)

signoff: $(TOP)/stamps/gds.stamp
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(FINAL_NETLISTS); then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed" ] || { echo "signoff: failed:$$failed"; exit 1; }

# The release: both levels built, signed off with the release bars and every
# own check, then the hand-off views, the grid report at peak load and the
# bound on the fill's timing
.PHONY: release
release:
	@set -e; start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff RELEASE=1; \
	$(MAKE) --no-print-directory views; \
	$(MAKE) --no-print-directory ir-em-report; \
	$(MAKE) --no-print-directory fill-bound FILL_BOUND_LEVEL=cam; \
	$(MAKE) --no-print-directory fill-bound FILL_BOUND_LEVEL=top; \
	echo "release: signed off, views, grid report and fill bound written in $$(( $$(date +%s) - start )) s"

# ==============================================================================
# Cells by unit
# ==============================================================================

# Each unit of both levels is synthesized alone, and each level once more with
# every module kept, from the RTL of BREAKDOWN_SOURCE. The tables compare them
# with the netlists and the layout stages of BUILD. Everything is written to
# BREAKDOWN, so BUILD may be the build of another checkout.
include tools/breakdown.mk

BREAKDOWN_SOURCE ?= .
BREAKDOWN        ?= $(BUILD)/breakdown
BREAKDOWN_LEFS    = $(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef $(SRAM_DIR)/lef/$(LINE_BUFFER).lef $(CAM)/abstract/ovf_cam.lef
BREAKDOWN_SCRIPT  = python3 scripts/cell_breakdown.py

.PHONY: cell-breakdown
cell-breakdown:
	@set -e; source=$(abspath $(BREAKDOWN_SOURCE)); out=$(abspath $(BREAKDOWN)); \
	$(BREAKDOWN_SCRIPT) units --source $$source --out $$out/units; \
	while read name level top list sdc boxes; do \
	  echo "cell-breakdown: $$name"; \
	  if [ $$level = cam ]; then \
	    $(call synthesize,$$top,$$list,$$sdc,$$out/units/$$name,$(CAM_SLOW),$(CAM_LEFS),$$boxes); \
	  else \
	    $(call synthesize,$$top,$$list,$$sdc,$$out/units/$$name,$(TOP_SLOW),$(TOP_LEFS),$$boxes); \
	  fi; \
	done < $$out/units/units.tsv; \
	echo "cell-breakdown: ovf_cam with every module kept"; \
	$(call synthesize_kept,ovf_cam,$$out/units/ovf_cam.f,$$source/$(CAM_SDC),$$out/kept/ovf_cam,$(CAM_SLOW),$(CAM_LEFS),); \
	echo "cell-breakdown: ovf_top with every module kept"; \
	$(call synthesize_kept,ovf_top,$$out/units/ovf_top.f,$$source/$(TOP_SDC),$$out/kept/ovf_top,$(TOP_SLOW),$(TOP_LEFS),ovf_cam); \
	for level in ovf_cam ovf_top; do \
	  mkdir -p $$out/layout/$$level; \
	  for stage in $$($(BREAKDOWN_SCRIPT) stages); do \
	    export DEF_ODB=$(abspath $(BUILD))/$$level/results/ihp-sg13g2/$$level/base/$$stage.odb \
	      DEF_FILE=$$out/layout/$$level/$$stage.def; \
	    $(call layout,flow/scripts/write_def.tcl,$$out/layout/$$level/$$stage.log); \
	  done; \
	done; \
	$(BREAKDOWN_SCRIPT) synthesis --build $(BUILD) --breakdown $$out $(addprefix --lef ,$(BREAKDOWN_LEFS)) \
	  --out $$out/synthesis.md; \
	$(BREAKDOWN_SCRIPT) layout --build $(BUILD) --stages $$out/layout $(addprefix --lef ,$(BREAKDOWN_LEFS)) \
	  --out $$out/layout.md

# ==============================================================================
# Continuous integration and cleaning
# ==============================================================================

# The partition through global placement, its checks, and the proof that
# the placed netlist, scan chains included, equals the RTL
ci-flow: check-cam equivalence-cam

.PHONY: check-floorplan test-floorplan test-model ci
check-floorplan: check-floorplan-cam check-floorplan-top

test-model:
	python3 -m pytest -q model

# The floorplan check on faulty copies of the partition's DEF and settings:
# each case is a sed script whose first line names its input (def or config)
# and whose second gives the failure that the check must report.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.sed)
FLOORPLAN_TESTS = $(BUILD)/tests/floorplan

test-floorplan: $(CAM)/stamps/def.stamp
	@set -e; mkdir -p $(FLOORPLAN_TESTS)/ovf_cam; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .sed); \
	  input=$$(sed -n '1s/^# input: //p' $$case); \
	  expect=$$(sed -n '2s/^# expect: //p' $$case); \
	  def=$(CAM_DEF); config=$(CAM_CONFIG); \
	  if [ "$$input" = def ]; then def=$(FLOORPLAN_TESTS)/$$name.def; sed -f $$case $(CAM_DEF) > $$def; \
	  else config=$(FLOORPLAN_TESTS)/ovf_cam/$$name.mk; sed -f $$case $(CAM_CONFIG) > $$config; fi; \
	  if $(call check_floorplan,partition,$$def,$$config,$(CAM_LEFS)) > $(FLOORPLAN_TESTS)/$$name.log; then \
	    echo "test-floorplan: $$name passes the check"; exit 1; fi; \
	  grep -F "$$expect" $(FLOORPLAN_TESTS)/$$name.log \
	    || { echo "test-floorplan: $$name fails without '$$expect'"; cat $(FLOORPLAN_TESTS)/$$name.log; exit 1; }; \
	done; \
	$(call check_floorplan,partition,$(CAM_DEF),$(CAM_CONFIG),$(CAM_LEFS)) > $(FLOORPLAN_TESTS)/ovf_cam.log \
	  || { cat $(FLOORPLAN_TESTS)/ovf_cam.log; exit 1; }; \
	tail -1 $(FLOORPLAN_TESTS)/ovf_cam.log

# Every step runs in order, and a failed one fails the target. With make -k
# the later steps still run.
CI_STEPS = test-model test-layout-checks scan-shift-case test-datapath test-datapath-fault test-bist-ctrl test-bist-ctrl-fault test-rdc test-rdc-fault test-rdc-sync test-rdc-sync-fault formal-quick formal-faults signoff-ci-cam signoff-ci-top ci-flow early-cam early-top check-floorplan
KEEP_GOING = $(if $(findstring k,$(firstword -$(MAKEFLAGS))),true,false)

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	  [ -z "$$failed" ] || $(KEEP_GOING) || break; \
	done; \
	[ -z "$$failed" ] || { echo "ci: failed:$$failed"; exit 1; }

clean-flow:
	rm -rf $(CAM) $(TOP) $(CAM_SYNTH) $(TOP_SYNTH)

FORCE:
