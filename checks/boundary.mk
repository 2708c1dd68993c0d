# Timing through the partitions' pins, with each partition as its Liberty model against flat

# The top's sign-off run (TOP_SIGNOFF) and the partition's (CAM_SIGNOFF), as
# for the flat timing, and the partition's abstract that the top read
BOUNDARY_DIR     ?= $(BUILD)/boundary_timing
BOUNDARY_LIB_DIR ?= $(CAM)/abstract
BOUNDARY_MODES   ?= func

# Setup is judged at the slow corner and hold at the fast one
BOUNDARY_SETUP_CORNER      = slow_1p08V_125C
BOUNDARY_HOLD_CORNER       = fast_1p32V_m40C
BOUNDARY_VIEW_slow_1p08V_125C = slow
BOUNDARY_VIEW_fast_1p32V_m40C = fast

# Tolerances on the liberty view's slack less the flat slack. The setup
# tolerance was set where the four partitions' bist_quiesce_ack still met
# at one gate, which flat timing took as switching together (0.24 ns at the
# slow corner); each ack now ends at a register of its own at the top.
BOUNDARY_SETUP_TOLERANCE_NS ?= 0.30
BOUNDARY_HOLD_TOLERANCE_NS  ?= 0.10

# The partition's reset pins lead to its synchronizers under a bound that
# ignores clock latency. Its Liberty holds that bound as setup arcs that
# count the partition's own clock tree, so the liberty view reads about
# 0.9 ns less slack on them, and only an optimistic liberty view fails.
BOUNDARY_PESSIMISTIC = resets

# $(call boundary_timing,TOP_NETLIST,CAM_NETLIST,TOP_PARASITICS,CAM_PARASITICS,LIB_DIR,OUT,OPTIONS)
# The sessions run in folders of their own, so every path is made absolute.
boundary_timing = python3 checks/boundary_timing.py --out $(6) --pnr-exe "$(PNR_EXE)" --threads $(THREADS) \
  --script checks/boundary_timing.tcl --top ovf_top --partition ovf_cam \
  --top-netlist $(abspath $(1)) --cam-netlist $(abspath $(2)) --top-parasitics $(abspath $(3)) \
  --cam-parasitics $(abspath $(4)) --partition-lef $(abspath $(5))/ovf_cam.lef $(addprefix --lef ,$(FLAT_LEFS)) \
  $(foreach corner,$(BOUNDARY_SETUP_CORNER) $(BOUNDARY_HOLD_CORNER), \
    --corner $(corner) $(FLAT_ROLE_$(corner)) "$(FLAT_LIBS_$(corner))" $(abspath $(5))/ovf_cam_$(BOUNDARY_VIEW_$(corner)).lib) \
  $(foreach mode,$(BOUNDARY_MODES),--mode $(mode) constraints/ovf_top/$(mode).sdc) \
  --setup-corner $(BOUNDARY_SETUP_CORNER) --hold-corner $(BOUNDARY_HOLD_CORNER) \
  --setup-tolerance $(BOUNDARY_SETUP_TOLERANCE_NS) --hold-tolerance $(BOUNDARY_HOLD_TOLERANCE_NS) \
  $(addprefix --pessimistic-group ,$(BOUNDARY_PESSIMISTIC)) $(7)

.PHONY: boundary-timing test-boundary-timing

boundary-timing:
	@$(call boundary_timing,$(TOP_SIGNOFF)/layout/final.v,$(CAM_SIGNOFF)/layout/final.v,$(TOP_SIGNOFF)/parasitics, \
	  $(CAM_SIGNOFF)/parasitics,$(BOUNDARY_LIB_DIR),$(BOUNDARY_DIR))

# The checks on faulty inputs, each of which must fail for its own reason:
# a partition Liberty that is missing, the reports of the last run judged
# with no tolerance, a copy of them with a line cut short, and a partition
# netlist with a delay chain behind pix_valid, which the flat view sees and
# the Liberty model does not.
BOUNDARY_TEST       = $(BUILD)/tests/boundary_timing
BOUNDARY_DELAY_CELL = sg13g2_dlygate4sd3_1

test-boundary-timing:
	@set -e; rm -rf $(BOUNDARY_TEST); mkdir -p $(BOUNDARY_TEST)/no_lib; \
	[ -f $(BOUNDARY_DIR)/boundary_timing.txt ] || { echo "test-boundary-timing: no run in $(BOUNDARY_DIR) (make boundary-timing)"; exit 1; }; \
	echo "test-boundary-timing: no partition Liberty"; \
	cp $(BOUNDARY_LIB_DIR)/ovf_cam.lef $(BOUNDARY_TEST)/no_lib/; \
	if $(call boundary_timing,$(TOP_SIGNOFF)/layout/final.v,$(CAM_SIGNOFF)/layout/final.v,$(TOP_SIGNOFF)/parasitics, \
	    $(CAM_SIGNOFF)/parasitics,$(BOUNDARY_TEST)/no_lib,$(BOUNDARY_TEST)/no_lib_run) > $(BOUNDARY_TEST)/no_lib.log; then \
	  echo "test-boundary-timing: passes without the partition's Liberty"; exit 1; fi; \
	grep -o "^BOUNDARY_TIMING FAIL: missing [^,]*no_lib/ovf_cam_slow.lib" $(BOUNDARY_TEST)/no_lib.log; \
	echo "test-boundary-timing: no tolerance"; \
	if $(call boundary_timing,$(TOP_SIGNOFF)/layout/final.v,$(CAM_SIGNOFF)/layout/final.v,$(TOP_SIGNOFF)/parasitics, \
	    $(CAM_SIGNOFF)/parasitics,$(BOUNDARY_LIB_DIR),$(BOUNDARY_DIR), \
	    --judge-only --setup-tolerance 0 --hold-tolerance 0) > $(BOUNDARY_TEST)/zero.log; then \
	  echo "test-boundary-timing: passes with no tolerance"; exit 1; fi; \
	grep -o "^BOUNDARY_TIMING FAIL: [^;]*outside +-0.0 ns" $(BOUNDARY_TEST)/zero.log; \
	echo "test-boundary-timing: a report line cut short"; \
	cp -r $(BOUNDARY_DIR) $(BOUNDARY_TEST)/cut; \
	sed -i '3s/\t[^\t]*$$//' $(BOUNDARY_TEST)/cut/func/$(BOUNDARY_HOLD_CORNER)/flat/boundary.tsv; \
	if $(call boundary_timing,$(TOP_SIGNOFF)/layout/final.v,$(CAM_SIGNOFF)/layout/final.v,$(TOP_SIGNOFF)/parasitics, \
	    $(CAM_SIGNOFF)/parasitics,$(BOUNDARY_LIB_DIR),$(BOUNDARY_TEST)/cut,--judge-only) > $(BOUNDARY_TEST)/cut.log; then \
	  echo "test-boundary-timing: passes with a line cut short"; exit 1; fi; \
	grep -o "^BOUNDARY_TIMING FAIL: hold in func at [^;]*unparsed line" $(BOUNDARY_TEST)/cut.log; \
	echo "test-boundary-timing: a delay chain behind pix_valid"; \
	load=$$(python3 checks/boundary_timing.py load $(CAM_SIGNOFF)/layout/final.v ovf_cam pix_valid); \
	python3 checks/flat_timing.py fault --delay-cell $(BOUNDARY_DELAY_CELL) \
	  --edit $(CAM_SIGNOFF)/layout/final.v ovf_cam $$load 12 $(BOUNDARY_TEST)/cam.v; \
	if $(call boundary_timing,$(TOP_SIGNOFF)/layout/final.v,$(BOUNDARY_TEST)/cam.v,$(TOP_SIGNOFF)/parasitics, \
	    $(CAM_SIGNOFF)/parasitics,$(BOUNDARY_LIB_DIR),$(BOUNDARY_TEST)/chain) > $(BOUNDARY_TEST)/chain.log; then \
	  cat $(BOUNDARY_TEST)/chain.log; echo "test-boundary-timing: passes with the delay chain"; exit 1; fi; \
	grep -q "^BOUNDARY_TIMING FAIL: .*pix input setup" $(BOUNDARY_TEST)/chain.log \
	  || { cat $(BOUNDARY_TEST)/chain.log; echo "test-boundary-timing: the verdict does not name the pix inputs"; exit 1; }; \
	grep -o "u_cam_[nesw] pix input setup[^;]*" $(BOUNDARY_TEST)/chain.log | head -1; \
	echo "test-boundary-timing: every faulty input fails"
