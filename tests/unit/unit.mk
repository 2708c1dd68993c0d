# Unit tests of the partition's datapath and the BIST controller
# Included after the simulation macros of the Makefile. Every run writes its
# case files from the reference model into its own folder under $(BUILD)/unit.

UNIT        = $(BUILD)/unit
UNIT_DIR    = tests/unit
UNIT_TB     = $(UNIT_DIR)/ovf_cam_datapath_tb.sv
UNIT_CASES  = $(UNIT_DIR)/datapath_cases.py
UNIT_COEF   = rtl/ovf_cam_coef.sv
UNIT_RTL    = $(addprefix rtl/,ovf_clkgate.sv ovf_mul.sv ovf_lerp.sv ovf_cam_proj.sv ovf_cam_recip.sv \
                ovf_cam_gather.sv ovf_cam_interp.sv ovf_cam_datapath.sv)
UNIT_GATE   = tb/models/sg13g2_slgcp_1.sv
UNIT_SETS  ?= 3 1
UNIT_SEED  ?= 1
UNIT_FAULTS ?= coef_row_term_old_set coef_x_term_not_cleared coef_shadow_const_bit

# UNIT_VERILATOR=1 builds the testbench in Verilator as tb/run.sh does, instead
# of the project's simulator
UNIT_VERILATOR ?=

# $(call unit_sim,COEF,SETS,DIR): case files and one run into DIR/sim.log,
# leaving the run's status in $$status
unit_sim = rm -rf $(3); mkdir -p $(3); \
  python3 $(UNIT_CASES) --sets $(2) --seed $(UNIT_SEED) --out $(3)/cases > $(3)/cases.log 2>&1 \
    || { tail -5 $(3)/cases.log; exit 1; }; \
  status=0; \
  $(if $(UNIT_VERILATOR),$(call unit_verilate,$(1),$(2),$(3)),$(call unit_simulate,$(1),$(2),$(3)))

unit_simulate = $(call simulate,ovf_cam_datapath_tb,$(UNIT_RTL) $(1) $(UNIT_TB),$(UNIT_GATE), \
  -G COEF_SETS=$(2) +cases=$(3)/cases,$(3)/sim.log) || status=$$?

unit_verilate = verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -GCOEF_SETS=$(2) \
    --top-module ovf_cam_datapath_tb -Mdir $(3)/obj -j $(THREADS) \
    $(UNIT_GATE) $(UNIT_RTL) $(1) $(UNIT_TB) > $(3)/build.log 2>&1 \
    || { echo "datapath: build failed, see $(3)/build.log"; exit 1; }; \
  $(3)/obj/Vovf_cam_datapath_tb +cases=$(3)/cases > $(3)/sim.log 2>&1 || status=$$?

.PHONY: test-datapath test-datapath-fault

# Passes only with a pass line and status 0 from every run
test-datapath:
	@set -e; for sets in $(UNIT_SETS); do \
	  dir=$(UNIT)/sets$$sets; \
	  $(call unit_sim,$(UNIT_COEF),$$sets,$$dir); \
	  if grep -q "^DATAPATH FAIL: " $$dir/sim.log; then \
	    grep -m8 "^MISMATCH " $$dir/sim.log || true; \
	    echo "test-datapath: $$(grep -m1 "^DATAPATH FAIL: " $$dir/sim.log | cut -d' ' -f3-)"; exit 1; fi; \
	  if [ $$status != 0 ] || ! grep -q "^DATAPATH PASS: " $$dir/sim.log; then \
	    echo "test-datapath: COEF_SETS = $$sets ended with status $$status and no verdict, see $$dir/sim.log"; exit 1; fi; \
	  echo "test-datapath: $$(grep -m1 "^DATAPATH PASS: " $$dir/sim.log | cut -d' ' -f3-)"; \
	  echo "test-datapath: $$(grep -m1 "^commit cases: " $$dir/sim.log)"; \
	done

# Each fault is planted by its sed script into a copy of the coefficient unit.
# A fault passes only if the script changed the copy and the run fails on a
# mismatch. A build error or a run without a verdict fails it.
test-datapath-fault:
	@set -e; for fault in $(UNIT_FAULTS); do for sets in $(UNIT_SETS); do \
	  dir=$(UNIT)/fault/$$fault/sets$$sets; \
	  mkdir -p $(UNIT)/fault/$$fault; \
	  sed -f tests/cases/$$fault.sed $(UNIT_COEF) > $(UNIT)/fault/$$fault/ovf_cam_coef.sv; \
	  if cmp -s $(UNIT_COEF) $(UNIT)/fault/$$fault/ovf_cam_coef.sv; then \
	    echo "test-datapath-fault: $$fault changes nothing in $(UNIT_COEF)"; exit 1; fi; \
	  $(call unit_sim,$(UNIT)/fault/$$fault/ovf_cam_coef.sv,$$sets,$$dir); \
	  if grep -q "^DATAPATH FAIL: .* mismatches" $$dir/sim.log && grep -q "^MISMATCH " $$dir/sim.log \
	    && [ $$status != 0 ]; then \
	    echo "test-datapath-fault: $$fault, COEF_SETS = $$sets fails as it must, $$(grep -m1 "^MISMATCH " $$dir/sim.log)"; \
	  elif grep -q "^DATAPATH PASS: " $$dir/sim.log; then \
	    echo "test-datapath-fault: $$fault, COEF_SETS = $$sets passes, so the test can't see it"; exit 1; \
	  else \
	    echo "test-datapath-fault: $$fault, COEF_SETS = $$sets ended with status $$status and no mismatch, see $$dir/sim.log"; \
	    exit 1; fi; \
	done; done

# BIST controller
BISTCTRL_TB     = $(UNIT_DIR)/ovf_bist_ctrl_tb.sv
BISTCTRL_RTL    = rtl/ovf_bist_ctrl.sv
BISTCTRL_FAULTS ?= bist_abort_in_march

# $(call bistctrl_sim,RTL,DIR): one run into DIR/sim.log, leaving its status in $$status
bistctrl_sim = rm -rf $(2); mkdir -p $(2); status=0; \
  $(if $(UNIT_VERILATOR),$(call bistctrl_verilate,$(1),$(2)),$(call bistctrl_simulate,$(1),$(2)))

bistctrl_simulate = $(call simulate,ovf_bist_ctrl_tb,$(1) $(BISTCTRL_TB),,,$(2)/sim.log) || status=$$?

bistctrl_verilate = verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module ovf_bist_ctrl_tb -Mdir $(2)/obj -j $(THREADS) \
    $(1) $(BISTCTRL_TB) > $(2)/build.log 2>&1 \
    || { echo "bist controller: build failed, see $(2)/build.log"; exit 1; }; \
  $(2)/obj/Vovf_bist_ctrl_tb > $(2)/sim.log 2>&1 || status=$$?

.PHONY: test-bist-ctrl test-bist-ctrl-fault

test-bist-ctrl:
	@set -e; dir=$(UNIT)/bist_ctrl; \
	$(call bistctrl_sim,$(BISTCTRL_RTL),$$dir); \
	if grep -q "^BISTCTRL FAIL: " $$dir/sim.log; then \
	  echo "test-bist-ctrl: $$(grep -m1 "^BISTCTRL FAIL: " $$dir/sim.log | cut -d' ' -f3-)"; exit 1; fi; \
	if [ $$status != 0 ] || ! grep -q "^BISTCTRL PASS: " $$dir/sim.log; then \
	  echo "test-bist-ctrl: ended with status $$status and no verdict, see $$dir/sim.log"; exit 1; fi; \
	echo "test-bist-ctrl: $$(grep -m1 "^BISTCTRL PASS: " $$dir/sim.log | cut -d' ' -f3-)"

# The second line of each fault's sed script, "# expect: TEXT", gives the start
# of the reason that the run must fail with.
test-bist-ctrl-fault:
	@set -e; for fault in $(BISTCTRL_FAULTS); do \
	  dir=$(UNIT)/bist_fault/$$fault; \
	  script=tests/cases/$$fault.sed; \
	  expect=$$(sed -n '2s/^# expect: //p' $$script); \
	  if [ -z "$$expect" ]; then echo "test-bist-ctrl-fault: $$script has no expect line"; exit 1; fi; \
	  mkdir -p $(UNIT)/bist_fault; \
	  sed -f $$script $(BISTCTRL_RTL) > $(UNIT)/bist_fault/$$fault.sv; \
	  if cmp -s $(BISTCTRL_RTL) $(UNIT)/bist_fault/$$fault.sv; then \
	    echo "test-bist-ctrl-fault: $$fault changes nothing in $(BISTCTRL_RTL)"; exit 1; fi; \
	  $(call bistctrl_sim,$(UNIT)/bist_fault/$$fault.sv,$$dir); \
	  reason=$$(grep -m1 "^BISTCTRL FAIL: " $$dir/sim.log | cut -d' ' -f3- || true); \
	  if [ $$status != 0 ] && [ "$${reason#"$$expect"}" != "$$reason" ]; then \
	    echo "test-bist-ctrl-fault: $$fault fails as it must, $$reason"; \
	  elif grep -q "^BISTCTRL PASS: " $$dir/sim.log; then \
	    echo "test-bist-ctrl-fault: $$fault passes, so the test can't see it"; exit 1; \
	  else \
	    echo "test-bist-ctrl-fault: $$fault ended with status $$status and \"$${reason:-no verdict}\", expected \"$$expect\", see $$dir/sim.log"; \
	    exit 1; fi; \
	done
