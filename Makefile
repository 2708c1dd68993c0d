# Jonquil-OVF: synthesis and layout of the camera partition and the top
#
# Each stage runs again only when the content of its inputs changes, as
# flow/stamp.sh records it, so a fresh checkout or an empty build folder
# rebuilds everything and an unchanged one nothing.

BUILD     ?= build
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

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

# Sources of a file list, whose paths count from the root or from the list
list_files = $(wildcard $(foreach f,$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(1) 2>/dev/null),$(f) $(dir $(1))$(f)))

# OpenROAD draws the pictures, since the router draws none
draw = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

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
CAM_SLOW     = $(CELL_SLOW) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
CAM_FAST     = $(CELL_FAST) $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
CAM_LEFS     = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef
CAM_HOOKS    = $(addprefix flow/scripts/,tracks.tcl fastroute.tcl scan_replace.tcl macro_keepouts.tcl pdn_partition.tcl)
ORFS_CAM     = $(ORFS) DESIGN_CONFIG=$(abspath $(CAM_CONFIG)) WORK_HOME=$(abspath $(CAM)) \
  SYNTH_NETLIST_FILES=$(abspath $(CAM_SYNTH)/ovf_cam.v)

.PHONY: synth-cam floorplan-cam gplace-cam place-cam check-cam equivalence-cam
.PHONY: abstract-cam timing-cam image-cam
synth-cam:       $(CAM_SYNTH)/synth.stamp
floorplan-cam:   $(CAM)/stamps/floorplan.stamp
gplace-cam:      $(CAM)/stamps/gplace.stamp
place-cam:       $(CAM)/stamps/place.stamp
check-cam:       $(CAM)/stamps/check.stamp
equivalence-cam: $(CAM)/stamps/equivalence.stamp
abstract-cam:    $(CAM)/stamps/abstract.stamp
timing-cam:      $(CAM)/stamps/timing.stamp
image-cam:       $(CAM)/stamps/image.stamp

# Synthesis
$(CAM_SYNTH)/synth.stamp: FORCE
	$(call stage,$@,$(CAM_LIST) $(CAM_RTL) $(CAM_SDC_ALL) $(TOOL_FILES) -s "$(CAM_SLOW) $(CAM_LEFS) $(DONT_USE)", \
	  $(call synthesize,ovf_cam,$(CAM_LIST),$(CAM_SDC),$(CAM_SYNTH),$(CAM_SLOW),$(CAM_LEFS),))

# Floorplan, macros, pins, scan flops and power grid
# The flow reads the constraints through a wrapper, so that their own
# 'source' lines find the files beside them.
$(CAM)/stamps/floorplan.stamp: $(CAM_SYNTH)/synth.stamp FORCE
	$(call stage,$@,$< scripts/floorplan.py $(CAM_CONFIG) $(CAM_SDC_ALL) $(CAM_HOOKS), \
	  python3 scripts/floorplan.py partition --netlist $(CAM_SYNTH)/ovf_cam.v --top ovf_cam \
	    $(addprefix --lef ,$(CAM_LEFS)) --out $(CAM)/floorplan; \
	  mkdir -p $(CAM_RESULTS); \
	  cp $(CAM_SYNTH)/ovf_cam.v $(CAM_RESULTS)/1_2_yosys.v; \
	  echo "source $(abspath $(CAM_SDC))" > $(CAM_RESULTS)/1_2_yosys.sdc; \
	  $(ORFS_CAM) do-1_synth do-floorplan)

# First placement, scan stitching and global placement
$(CAM)/stamps/gplace.stamp: $(CAM)/stamps/floorplan.stamp FORCE
	$(call stage,$@,$< $(CAM_CONFIG) flow/scripts/scan_stitch.tcl, \
	  $(ORFS_CAM) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Repair and detailed placement
$(CAM)/stamps/place.stamp: $(CAM)/stamps/gplace.stamp FORCE
	$(call stage,$@,$< $(CAM_CONFIG), \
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

# Abstract views of the placed partition, one session a corner
$(CAM)/stamps/abstract.stamp: $(CAM)/stamps/place.stamp FORCE
	$(call stage,$@,$< flow/scripts/abstract.tcl, \
	  mkdir -p $(CAM)/abstract; \
	  export PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=ovf_cam ABSTRACT_ODB=$(CAM_RESULTS)/3_place.odb \
	    ABSTRACT_SDC=$(CAM_RESULTS)/3_place.sdc ABSTRACT_DIR=$(CAM)/abstract; \
	  ABSTRACT_LIBS="$(CAM_SLOW)" ABSTRACT_CORNER=slow ABSTRACT_LEF=1 \
	    $(call layout,flow/scripts/abstract.tcl,$(CAM)/abstract/abstract_slow.log); \
	  ABSTRACT_LIBS="$(CAM_FAST)" ABSTRACT_CORNER=fast ABSTRACT_LEF=0 \
	    $(call layout,flow/scripts/abstract.tcl,$(CAM)/abstract/abstract_fast.log))

# Placed timing at the slow corner
$(CAM)/stamps/timing.stamp: $(CAM)/stamps/place.stamp FORCE
	$(call stage,$@,$< flow/scripts/report_timing.tcl $(CAM_SDC_ALL), \
	  mkdir -p $(CAM)/timing; \
	  export PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=ovf_cam TIMING_LIBS="$(CAM_SLOW)" \
	    TIMING_ODB=$(CAM_RESULTS)/3_place.odb TIMING_SDC=$(CAM_SDC) TIMING_DIR=$(CAM)/timing; \
	  $(call layout,flow/scripts/report_timing.tcl,$(CAM)/timing/report_timing.log); \
	  cat $(CAM)/timing/figures.txt)

# Picture of the placed partition
$(CAM)/stamps/image.stamp: $(CAM)/stamps/place.stamp FORCE
	$(call stage,$@,$< flow/scripts/write_def.tcl flow/scripts/save_image.tcl, \
	  mkdir -p $(CAM)/image; \
	  export DEF_ODB=$(CAM_RESULTS)/3_place.odb DEF_FILE=$(CAM)/image/3_place.def; \
	  $(call layout,flow/scripts/write_def.tcl,$(CAM)/image/write_def.log); \
	  export IMAGE_LEFS="$(CAM_LEFS)" IMAGE_DEF=$(CAM)/image/3_place.def IMAGE_FILE=doc/ovf_cam_placed.png \
	    IMAGE_RESOLUTION=1.5; \
	  $(call draw,flow/scripts/save_image.tcl,$(CAM)/image/save_image.log))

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
TOP_SLOW     = $(CELL_SLOW) $(SRAM_DIR)/lib/$(LINE_BUFFER)_slow_1p08V_125C.lib $(CAM)/abstract/ovf_cam_slow.lib
TOP_LEFS     = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(LINE_BUFFER).lef $(CAM)/abstract/ovf_cam.lef
TOP_HOOKS    = $(addprefix flow/scripts/,tracks.tcl fastroute.tcl scan_replace.tcl pdn_top.tcl)
ORFS_TOP     = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_SYNTH)/ovf_top.v)

.PHONY: synth-top floorplan-top gplace-top place-top timing-top image-top
synth-top:     $(TOP_SYNTH)/synth.stamp
floorplan-top: $(TOP)/stamps/floorplan.stamp
gplace-top:    $(TOP)/stamps/gplace.stamp
place-top:     $(TOP)/stamps/place.stamp
timing-top:    $(TOP)/stamps/timing.stamp
image-top:     $(TOP)/stamps/image.stamp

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
	$(call stage,$@,$< $(TOP_CONFIG) flow/scripts/scan_stitch.tcl, \
	  $(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(TOP)/stamps/place.stamp: $(TOP)/stamps/gplace.stamp FORCE
	$(call stage,$@,$< $(TOP_CONFIG), \
	  $(ORFS_TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(TOP)/stamps/timing.stamp: $(TOP)/stamps/place.stamp FORCE
	$(call stage,$@,$< flow/scripts/report_timing.tcl $(TOP_SDC_ALL), \
	  mkdir -p $(TOP)/timing; \
	  export PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=ovf_top TIMING_LIBS="$(TOP_SLOW)" \
	    TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(TOP_SDC) TIMING_DIR=$(TOP)/timing; \
	  $(call layout,flow/scripts/report_timing.tcl,$(TOP)/timing/report_timing.log); \
	  cat $(TOP)/timing/figures.txt)

$(TOP)/stamps/image.stamp: $(TOP)/stamps/place.stamp FORCE
	$(call stage,$@,$< flow/scripts/write_def.tcl flow/scripts/save_image.tcl, \
	  mkdir -p $(TOP)/image; \
	  export DEF_ODB=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP)/image/3_place.def; \
	  $(call layout,flow/scripts/write_def.tcl,$(TOP)/image/write_def.log); \
	  export IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP)/image/3_place.def IMAGE_FILE=doc/ovf_top_placed.png \
	    IMAGE_RESOLUTION=2.5; \
	  $(call draw,flow/scripts/save_image.tcl,$(TOP)/image/save_image.log))

# ==============================================================================
# Continuous integration and cleaning
# ==============================================================================

# The partition through global placement, its checks, and the proof that
# the placed netlist, scan chains included, equals the RTL
ci-flow: check-cam equivalence-cam


clean-flow:
	rm -rf $(CAM) $(TOP) $(CAM_SYNTH) $(TOP_SYNTH)

FORCE:
