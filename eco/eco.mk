# Release 2.1: a functional ECO on release 2.0's routed top
#
# The RTL and testbench changes are patches, applied to a copy of rtl/ and
# tb/ in the build folder, so that the release 2.0 sources and their
# databases stay as they are.

ECO          = $(BUILD)/eco
ECO_SOURCE   = $(ECO)/source
ECO_PATCHES  = $(wildcard eco/*.patch)
ECO_SYNTH    = $(ECO)/synth/ovf_top
ECO_LIST     = $(ECO_SOURCE)/ovf_top.f

.PHONY: eco-source synth-eco
eco-source: $(ECO)/stamps/source.stamp
synth-eco:  $(ECO_SYNTH)/synth.stamp

# The copy with every patch applied, and a file list that names its files
$(ECO)/stamps/source.stamp: FORCE
	$(call stage,$@,$(sort $(wildcard rtl/* tb/* tb/models/*)) $(ECO_PATCHES) design.json scripts/eco_design.py, \
	  rm -rf $(ECO_SOURCE); mkdir -p $(ECO_SOURCE); \
	  cp -r rtl tb $(ECO_SOURCE)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	  done; \
	  sed -e 's://.*$$::' -e '/^ *$$/d' -e 's:^:$(ECO_SOURCE)/:' rtl/ovf_top.f > $(ECO_LIST); \
	  python3 scripts/eco_design.py --design design.json --source $(ECO_SOURCE) --out $(ECO_SOURCE)/design.json; \
	  echo "eco-source: $(words $(ECO_PATCHES)) patches applied")

# The patched top, by the same synthesis script and settings as release
# 2.0's. It runs again when the patched RTL changes, not the testbench.
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
$(ECO_SYNTH)/synth.stamp: $(ECO)/stamps/source.stamp $(CAM)/stamps/abstract.stamp FORCE
	$(call stage,$@,$(CAM)/stamps/abstract.stamp $(ECO_LIST) $(ECO_RTL_FILES) $(TOP_SDC_ALL) $(TOOL_FILES) -s "$(TOP_SLOW) $(TOP_LEFS) $(DONT_USE)", \
	  $(call synthesize,ovf_top,$(ECO_LIST),$(TOP_SDC),$(ECO_SYNTH),$(TOP_SLOW),$(TOP_LEFS),ovf_cam))

# Netlist change: the endpoints whose function differs between release
# 2.0's synthesized top and the patched one, and the cones to copy
ECO_CONES = $(ECO)/cones

.PHONY: cones-eco layout-eco gds-eco
cones-eco:  $(ECO)/stamps/cones.stamp
layout-eco: $(ECO)/stamps/layout.stamp
gds-eco:    $(ECO)/stamps/gds.stamp

$(ECO)/stamps/cones.stamp: $(ECO_SYNTH)/synth.stamp $(TOP_SYNTH)/synth.stamp FORCE
	$(call stage,$@,$(filter-out FORCE,$^) $(TOP_SYNTH)/ovf_top.v $(ECO_SYNTH)/ovf_top.v scripts/eco_cones.py -s "$(TOP_SLOW)", \
	  rm -rf $(ECO_CONES); mkdir -p $(ECO_CONES); \
	  python3 scripts/eco_cones.py --old $(TOP_SYNTH)/ovf_top.v --new $(ECO_SYNTH)/ovf_top.v \
	    $(addprefix --lib ,$(TOP_SLOW)) --out $(ECO_CONES)/change.json --tcl $(ECO_CONES)/change.tcl \
	    --work $(ECO_CONES)/proof)

# The change on release 2.0's routed top, then the repair on routed and
# extracted wires, the nets that extract in pieces, the trunk's tapers and
# the route's figures, as the top's own stages run them
ECO_LAYOUT   = $(ECO)/layout
ECO_RESULTS  = $(ECO_LAYOUT)/results/ihp-sg13g2/ovf_top/base
ECO_REPORTS  = $(ECO_LAYOUT)/reports/ihp-sg13g2/ovf_top/base
ECO_LOGS     = $(ECO_LAYOUT)/logs/ihp-sg13g2/ovf_top/base
ECO_FINAL    = $(ECO)/final
ORFS_ECO     = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(ECO_LAYOUT)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)/ovf_top.v) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# A new register's clock joins a leaf within ECO_CLOCK_REACH of the nearest
# one, and the placer spreads new cells to ECO_PLACE_DENSITY. The new paths
# are repaired on placed wires to ECO_SETUP_MARGIN. At 0.3 ns the routed
# repair still found the read data 0.22 ns short, since the copied decode
# also loads the old one's nets, and it buffered 978 nets across the band;
# at 0.6 ns it sized a few cells and buffered two nets.
ECO_CLOCK_REACH   ?= 150
ECO_PLACE_DENSITY ?= 0.6
ECO_SETUP_MARGIN  ?= 0.6
ECO_SETTINGS = $(ECO_CLOCK_REACH) $(ECO_PLACE_DENSITY) $(ECO_SETUP_MARGIN) $(FANOUT_LIMIT)
FANOUT_LIMIT ?= 8

$(ECO)/stamps/layout.stamp: $(ECO)/stamps/cones.stamp $(TOP)/stamps/gds.stamp FORCE
	$(call stage,$@,$(filter-out FORCE,$^) $(ECO_CONES)/change.tcl $(TOP_RESULTS)/5_route.odb flow/scripts/eco_apply.tcl \
	    $(ECO_SCRIPT) $(TOP_SDC_ALL) $(REROUTE_SCRIPT) \
	    $(addprefix flow/scripts/,fastroute_top.tcl partial_nets.tcl trunk_tapers.tcl report_figures.tcl write_def.tcl save_image.tcl) \
	    -s "$(ECO_SETTINGS) $(ECO_HOLD_MARGIN) $(ECO_OPTIONS_TOP) $(ECO_FILL_CELLS)", \
	  rm -rf $(ECO_LAYOUT); mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS); \
	  export PLATFORM_DIR=$(PLATFORM_DIR) ECO_SLOW_LIBS="$(TOP_SLOW)" ECO_FAST_LIBS="$(TOP_FAST)" \
	    ECO_START_ODB=$(TOP_RESULTS)/5_route.odb ECO_SDC=$(abspath $(TOP_SDC)) ECO_CHANGE=$(ECO_CONES)/change.tcl ECO_PARTITION=ovf_cam \
	    ECO_FANOUT_LIMIT=$(FANOUT_LIMIT) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SWEPT=$(ECO_REPORTS)/swept.txt ECO_REPORT=$(ECO_REPORTS)/eco.txt \
	    ECO_OUT_ODB=$(ECO_RESULTS)/5_2_route.odb FASTROUTE_TCL=flow/scripts/fastroute_top.tcl \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5; \
	  $(call layout,flow/scripts/eco_apply.tcl,$(ECO_LOGS)/5_2_eco_apply.log); \
	  grep "FLW-0989" $(ECO_LOGS)/5_2_eco_apply.log; \
	  cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc; cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_2_route.sdc; \
	  $(call eco_routed,$(ECO_RESULTS),$(TOP_SLOW),$(TOP_FAST),$(TOP_SDC),$(ECO_LOGS)/5_3_eco.log,Metal5,$(ECO_OPTIONS_TOP)); \
	  $(call reroute_partial,$(ECO_RESULTS),$(ECO_LAYOUT)/reroute,$(TOP_LEFS),$(TOP_SLOW),Metal5); \
	  export TAPERS_ODB=$(ECO_RESULTS)/5_3_fillcell.odb TAPERS_RULE=clock_trunk; \
	  $(call layout,flow/scripts/trunk_tapers.tcl,$(ECO_LOGS)/5_3_trunk_tapers.log); \
	  grep "^trunk tapers: " $(ECO_LOGS)/5_3_trunk_tapers.log; \
	  $(ORFS_ECO) do-5_route do-5_route.sdc; \
	  export PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FIGURES_SDC=$(TOP_SDC) \
	    FIGURES_SLOW_LIBS="$(TOP_SLOW)" FIGURES_FAST_LIBS="$(TOP_FAST)" FIGURES_ODB=$(ECO_RESULTS)/5_route.odb \
	    FIGURES_FILE=$(ECO_REPORTS)/figures_route.txt; \
	  $(call layout,flow/scripts/report_figures.tcl,$(ECO_LOGS)/figures_route.log); \
	  mkdir -p $(ECO)/route $(ECO)/image; \
	  export DEF_ODB=$(ECO_RESULTS)/5_route.odb DEF_FILE=$(ECO)/route/5_route.def; \
	  $(call layout,flow/scripts/write_def.tcl,$(ECO)/route/write_def.log); \
	  export IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(ECO)/route/5_route.def IMAGE_FILE=$(ECO)/image/ovf_top_routed.png \
	    IMAGE_RESOLUTION=3; \
	  $(call draw,flow/scripts/save_image.tcl,$(ECO)/image/save_routed.log); \
	  cat $(ECO_REPORTS)/figures_route.txt)

# Metal fill, the final database and the GDS, as for release 2.0's top
$(ECO)/stamps/gds.stamp: $(ECO)/stamps/layout.stamp $(CAM)/stamps/gds.stamp FORCE
	$(call stage,$@,$(filter-out FORCE,$^) $(ECO_RESULTS)/5_route.odb flow/scripts/metal_fill.tcl flow/scripts/activ_fill.py \
	    -s "$(FILL_LAYERS) TopMetal2 $(ACTIV_FILL_MARGIN)", \
	  $(call metal_fill,$(ECO_RESULTS),top,$(FILL_LAYERS) TopMetal2,,$(ECO_REPORTS),$(ECO_LOGS)); \
	  $(ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds; \
	  mkdir -p $(ECO_FINAL); \
	  cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/ovf_top.def; \
	  $(call activ_fill,$(ECO_RESULTS),ovf_top,$(ECO_FINAL)/ovf_top.gds,ovf_cam $(LINE_BUFFER),$(ECO_REPORTS)))

# The ECO's [frozen] table and goals in signoff/ovf_top_eco.frozen.toml:
# eco-frozen writes them from the ECO's lists, and the sign-off run first
# checks that the committed file matches them. ECO_MOVED_BOUND is the bound
# on start cells that the repairs may move, set before the ECO first ran.
ECO_MOVED_BOUND ?= 50
ECO_FROZEN      = signoff/ovf_top_eco.frozen.toml
eco_frozen = python3 scripts/eco_frozen.py --change $(ECO_CONES)/change.json --moved-bound $(ECO_MOVED_BOUND) \
  --start $(TOP_FINAL)/ovf_top.def --start-name build/ovf_top/final/ovf_top.def --final $(ECO_FINAL)/ovf_top.def \
  --swept $(ECO_REPORTS)/swept.txt --report $(ECO_REPORTS)/eco.txt --out $(ECO_FROZEN)

.PHONY: eco-frozen eco-frozen-check signoff-eco
eco-frozen: $(ECO)/stamps/gds.stamp
	@$(eco_frozen)

eco-frozen-check: $(ECO)/stamps/gds.stamp
	@$(eco_frozen) --check

signoff-eco: eco-frozen-check
	@$(call signoff_run,signoff/ovf_top_eco.toml,$(SIGNOFF_OPTIONS),full_top_eco,PASS)

# ==============================================================================
# Own checks on the ECO's top
# ==============================================================================

# The same checks as release 2.0's, with the ECO's top, its sign-off run,
# its final netlist and the patched RTL in place of release 2.0's, each
# writing to folders of its own under $(ECO)
ECO_SIGNOFF = $(BUILD)/signoff/full_top_eco
ECO_CHECK_VARS = TOP_SIGNOFF=$(ECO_SIGNOFF) TOP_NETLIST=$(ECO_RESULTS)/6_final.v CAM_NETLIST=$(CAM_RESULTS)/6_final.v \
  TOP_ROUTED_DEF=$(ECO_FINAL)/ovf_top.def TOP_RTL="$(ECO_RTL_FILES)" SIM_TESTS=$(ECO)/tests \
  LAYOUT_REPORTS=$(ECO)/checks/layout FLAT_DIR=$(ECO)/flat_timing BOUNDARY_DIR=$(ECO)/boundary_timing \
  UNIT=$(ECO)/unit UNIT_RTL="$(addprefix $(ECO_SOURCE)/,$(UNIT_RTL))" UNIT_COEF=$(ECO_SOURCE)/$(UNIT_COEF) \
  BISTCTRL_RTL=$(ECO_SOURCE)/$(BISTCTRL_RTL) \
  IR_EM_DIR=$(ECO)/reports/ir_em IR_EM_TOP_CONFIG=signoff/ovf_top_eco.toml
ECO_STEPS = signoff-cam signoff-eco \
  scan-shift-cam scan-shift-top scan-shift-fault xcheck-rtl xcheck-netlist bist-netlist bist-netlist-fault \
  test-datapath test-bist-ctrl trunk-width partition-utilization channel-width \
  current-density-cam current-density-top ir-drop-sum flat-timing boundary-timing

.PHONY: signoff-release-2.1 views-eco ir-em-report-eco fill-bound-eco drc-extra-eco
signoff-release-2.1: $(ECO)/stamps/gds.stamp
	@failed=""; \
	for step in $(ECO_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(ECO_CHECK_VARS); then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed" ] || { echo "signoff: failed:$$failed"; exit 1; }

# Hand-off views, grid report and fill bound of the ECO's top
views-eco:
	@$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO)/views VIEWS_SIGNOFF_ovf_top=$(ECO_SIGNOFF) \
	  VIEWS_RESULTS_ovf_top=$(ECO_RESULTS) VIEWS_FINAL_ovf_top=$(ECO_FINAL) \
	  VIEWS_SIGNED_ovf_top="build/eco/final/ovf_top.gds=$(ECO_FINAL)/ovf_top.gds build/eco/final/ovf_top.def=$(ECO_RESULTS)/6_final.def build/ovf_cam/final/ovf_cam.gds=$(CAM)/final/ovf_cam.gds $(foreach file,$(VIEWS_ABSTRACT),build/ovf_cam/abstract/$(file)=$(CAM)/abstract/$(file))"

ir-em-report-eco:
	@$(MAKE) --no-print-directory ir-em-report $(ECO_CHECK_VARS)

fill-bound-eco:
	@$(MAKE) --no-print-directory fill-bound FILL_BOUND_LEVEL=top FILL_BOUND_DEF=$(ECO_RESULTS)/6_final.def \
	  FILL_BOUND_OUT=$(ECO)/fill_bound/top

# The kit's extra DRC rules on the ECO's filled GDS, as drc-extra-top runs them
drc-extra-eco:
	@set -e; mkdir -p $(SIGNOFF_EXTRA); \
	grep -q '^extra_rules = false' signoff/ovf_top_eco.toml \
	  || { echo "$@: signoff/ovf_top_eco.toml has no line 'extra_rules = false'"; exit 1; }; \
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1a patience = $(EXTRA_PATIENCE)' \
	  signoff/ovf_top_eco.toml > $(SIGNOFF_EXTRA)/ovf_top_eco.toml; \
	$(call signoff_run,$(SIGNOFF_EXTRA)/ovf_top_eco.toml,--only drc,extra_eco,PARTIAL)

# CI: the patches applied, and the ECO's bench, coverage and mutants on the top
.PHONY: signoff-ci-eco
signoff-ci-eco: $(ECO)/stamps/source.stamp
	@$(call signoff_run,signoff/ovf_top_eco.toml,--only $(CI_CHECKS),ci_eco)

# The ten worst hold paths into the registers of the clock nets that the
# ECO changed, and setup paths out of them, on sign-off's extraction
ECO_LEAVES = $(ECO)/clock_leaves
eco_leaves = export LEAVES_CORNER=$(1) LEAVES_LIBS="$(2)" LEAVES_ODB=$(ECO_RESULTS)/6_final.odb \
    LEAVES_DIR=$(ECO_LEAVES) LEAVES_CUT_OHMS="$(SIGNOFF_CUT_OHMS)" LEAVES_RULES=$(KIT_RCX_RULES) \
    LEAVES_CAP_SCALE=$(SIGNOFF_CAP_SCALE_$(1)) LEAVES_SDC=$(abspath constraints/ovf_top/func.sdc) \
    LEAVES_REPORT=$(ECO_REPORTS)/eco.txt; \
  $(call layout,flow/scripts/eco_clock_leaves.tcl,$(ECO_LEAVES)/$(1).log)

.PHONY: eco-clock-leaves
eco-clock-leaves: $(ECO)/stamps/gds.stamp
	@set -e; mkdir -p $(ECO_LEAVES); \
	$(call eco_leaves,fast,$(TOP_FAST)); \
	$(call eco_leaves,slow,$(TOP_SLOW)); \
	head -2 $(ECO_LEAVES)/fast.txt

# The ECO's scripts on faulty inputs, each of which must fail or find the
# planted change: the patched netlist with one gate of unchanged logic given
# another function, whose register the netlist change must then take in; a
# final DEF missing a start cell that the sweep did not remove; and a frozen
# table with one swept cell left out.
ECO_TESTS = $(ECO)/tests/scripts

.PHONY: test-eco-scripts
test-eco-scripts: $(ECO)/stamps/gds.stamp
	@set -e; rm -rf $(ECO_TESTS); mkdir -p $(ECO_TESTS); \
	gate=$$(grep -m1 -o '^  sg13g2_nand2_1 \\u_blend\.[^ ]* \|^  sg13g2_nand2_1 _[0-9]*_ ' $(ECO_SYNTH)/ovf_top.v | awk '{print $$2}'); \
	[ -n "$$gate" ] || { echo "test-eco-scripts: no gate to change"; exit 1; }; \
	sed "s/^  sg13g2_nand2_1 $$gate /  sg13g2_nor2_1 $$gate /" $(ECO_SYNTH)/ovf_top.v > $(ECO_TESTS)/planted.v; \
	! cmp -s $(ECO_SYNTH)/ovf_top.v $(ECO_TESTS)/planted.v || { echo "test-eco-scripts: the gate was not changed"; exit 1; }; \
	python3 scripts/eco_cones.py --old $(TOP_SYNTH)/ovf_top.v --new $(ECO_TESTS)/planted.v $(addprefix --lib ,$(TOP_SLOW)) \
	  --out $(ECO_TESTS)/planted.json --tcl $(ECO_TESTS)/planted.tcl --work $(ECO_TESTS)/planted > $(ECO_TESTS)/planted.log; \
	python3 -c "import json, sys; \
	  clean = {c['name'] for c in json.load(open('$(ECO_CONES)/change.json'))['changed']}; \
	  planted = json.load(open('$(ECO_TESTS)/planted.json')); \
	  more = sorted({c['name'] for c in planted['changed']} - clean); \
	  cells = {c['name'] for c in planted['cells']}; \
	  ok = more and '$$gate' in cells; \
	  print('test-eco-scripts: a nor2 for the nand2 $$gate changes', len(more), 'more endpoints, such as', more[:2], \
	        'and the gate', 'is' if '$$gate' in cells else 'is NOT', 'in the cones'); \
	  sys.exit(0 if ok else 1)"; \
	start=$$(grep -m1 -o '^    - _[0-9]*_ sg13g2_[a-z0-9_]* ' $(TOP_FINAL)/ovf_top.def | awk '{print $$2}'); \
	grep -q "^    - $$start " $(ECO_FINAL)/ovf_top.def || { echo "test-eco-scripts: start cell $$start is not in the ECO's DEF"; exit 1; }; \
	grep -v "^    - $$start " $(ECO_FINAL)/ovf_top.def > $(ECO_TESTS)/missing_cell.def; \
	if python3 scripts/eco_frozen.py --change $(ECO_CONES)/change.json --moved-bound $(ECO_MOVED_BOUND) \
	    --start $(TOP_FINAL)/ovf_top.def --start-name build/ovf_top/final/ovf_top.def --final $(ECO_TESTS)/missing_cell.def \
	    --swept $(ECO_REPORTS)/swept.txt --report $(ECO_REPORTS)/eco.txt --out $(ECO_TESTS)/missing_cell.toml \
	    > $(ECO_TESTS)/missing_cell.log 2>&1; then echo "test-eco-scripts: a start cell lost outside the sweep passes"; exit 1; fi; \
	echo "test-eco-scripts: $$(tail -1 $(ECO_TESTS)/missing_cell.log)"; \
	swept=$$(head -1 $(ECO_REPORTS)/swept.txt | awk '{print $$1}' | tr -d '\\'); \
	grep -v "^  \"$$swept\",$$" $(ECO_FROZEN) > $(ECO_TESTS)/stale.toml; \
	! cmp -s $(ECO_FROZEN) $(ECO_TESTS)/stale.toml || { echo "test-eco-scripts: $$swept is not in $(ECO_FROZEN)"; exit 1; }; \
	if python3 scripts/eco_frozen.py --change $(ECO_CONES)/change.json --moved-bound $(ECO_MOVED_BOUND) \
	    --start $(TOP_FINAL)/ovf_top.def --start-name build/ovf_top/final/ovf_top.def --final $(ECO_FINAL)/ovf_top.def \
	    --swept $(ECO_REPORTS)/swept.txt --report $(ECO_REPORTS)/eco.txt --out $(ECO_TESTS)/stale.toml --check \
	    > $(ECO_TESTS)/stale.log 2>&1; then echo "test-eco-scripts: a frozen table without $$swept passes"; exit 1; fi; \
	echo "test-eco-scripts: $$(tail -1 $(ECO_TESTS)/stale.log)"
