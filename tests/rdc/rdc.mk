# Reset-domain crossing tests
# Included after the simulation macros and the models of the Makefile. Each test
# runs on a copy of one RTL file in which the clear of some registers lags the
# rest of their block, and sweeps the reset's phase across a clock period.

RDC        = $(BUILD)/rdc
RDC_DIR    = tests/rdc
RDC_RTL   ?= rtl
RDC_TESTS ?= tap_reset apb_reset core_reset cam_ingest cam_window tap_late apb_late core_late \
  core_late_live
RDC_FAULTS ?= rdc_step_async rdc_regs_core_link rdc_regs_apb_link rdc_ingest_bank_reset rdc_window_cross_reset \
  rdc_tap_two_stages rdc_req_two_stages rdc_ack_two_stages
RDC_MODELS = $(CELL_MODELS) $(SRAM_MODELS)

# Per test: testbench, file list, file and registers whose clear is delayed
# (or instance inputs whose net is), and the delay, 0.4 of the period of the
# clock that samples them
RDC_TB_tap_reset     = rdc_tap_tb
RDC_LIST_tap_reset   = ovf_top.f
RDC_FILE_tap_reset   = ovf_test.sv
RDC_REGS_tap_reset   = start_seen abort_seen
RDC_DELAY_tap_reset  = 3.47

RDC_TB_apb_reset     = rdc_regs_tb
RDC_LIST_apb_reset   = ovf_top.f
RDC_FILE_apb_reset   = ovf_regs_core.sv
RDC_REGS_apb_reset   = req_seen
RDC_DELAY_apb_reset  = 3.47
RDC_ARGS_apb_reset   = +reset=apb

RDC_TB_core_reset    = rdc_regs_tb
RDC_LIST_core_reset  = ovf_top.f
RDC_FILE_core_reset  = ovf_apb_side.sv
RDC_REGS_core_reset  = ack_last
RDC_DELAY_core_reset = 8
RDC_ARGS_core_reset  = +reset=core

RDC_TB_cam_ingest    = rdc_cam_tb
RDC_LIST_cam_ingest  = ovf_cam.f
RDC_FILE_cam_ingest  = ovf_cam_ingest.sv
RDC_REGS_cam_ingest  = bank_men
RDC_DELAY_cam_ingest = 4
RDC_ARGS_cam_ingest  = +case=ingest

RDC_TB_cam_window    = rdc_cam_tb
RDC_LIST_cam_window  = ovf_cam.f
RDC_FILE_cam_window  = ovf_cam_window.sv
RDC_REGS_cam_window  = tracking
RDC_DELAY_cam_window = 3.47
RDC_ARGS_cam_window  = +case=window

# The in-step reset one edge late, as when its first stage resolves a
# metastable sample to the old value, against a toggle that the partner's
# reset cleared and that reaches the synchronizer at the first edge. The
# clear of held lags by exactly one period of the receiving clock.
RDC_TB_tap_late      = rdc_tap_tb
RDC_LIST_tap_late    = ovf_top.f
RDC_FILE_tap_late    = ovf_rst_step.sv
RDC_REGS_tap_late    = held
RDC_DELAY_tap_late   = 8.68

RDC_TB_apb_late      = rdc_regs_tb
RDC_LIST_apb_late    = ovf_top.f
RDC_FILE_apb_late    = ovf_rst_step.sv
RDC_REGS_apb_late    = held
RDC_DELAY_apb_late   = 8.68
RDC_ARGS_apb_late    = +reset=apb

RDC_TB_core_late     = rdc_regs_tb
RDC_LIST_core_late   = ovf_top.f
RDC_FILE_core_late   = ovf_rst_step.sv
RDC_REGS_core_late   = held
RDC_DELAY_core_late  = 20
RDC_ARGS_core_late   = +reset=core

# As core_late, and core_live's synchronizer also takes the falling reset one
# edge late, so that it no longer ends the access at the edge where a cleared
# acknowledge would. Both inputs lag by one APB period, the partner reset of
# u_apb_link_reset (the clear of its held) and the d of u_core_live (its
# first stage).
RDC_TB_core_late_live    = rdc_regs_tb
RDC_LIST_core_late_live  = ovf_top.f
RDC_FILE_core_late_live  = ovf_top_regs.sv
RDC_PORTS_core_late_live = u_apb_link_reset.partner_rst_n u_core_live.d
RDC_DELAY_core_late_live = 20
RDC_ARGS_core_late_live  = +reset=core

# $(call rdc_run,TEST,RTL,DIR): the skewed copy and one run into DIR/sim.log,
# leaving the verdict in $$verdict and the status in $$status. The file list's
# names are taken from RTL, so that a folder of another release brings its own.
rdc_run = rm -rf $(3); mkdir -p $(3); status=0; verdict=; \
  if python3 $(RDC_DIR)/skew_reset.py $(2)/$(RDC_FILE_$(1)) $(3)/$(RDC_FILE_$(1)) \
      $(addprefix --register ,$(RDC_REGS_$(1))) $(addprefix --port ,$(RDC_PORTS_$(1))) --delay $(RDC_DELAY_$(1)) > $(3)/skew.log 2>&1; then \
    sources=; \
    for file in $$(sed -e 's://.*$$::' $(2)/$(RDC_LIST_$(1))); do \
      file=$$(basename $$file); \
      if [ $$file = $(RDC_FILE_$(1)) ]; then sources="$$sources $(3)/$$file"; else sources="$$sources $(2)/$$file"; fi; \
    done; \
    $(call simulate,$(RDC_TB_$(1)),$$sources $(RDC_DIR)/$(RDC_TB_$(1)).sv,$(RDC_MODELS),$(RDC_ARGS_$(1)),$(3)/sim.log) \
      || status=$$?; \
    verdict=$$(grep -m1 "^RDC \(PASS\|FAIL\): " $(3)/sim.log || true); \
    if [ $$status = 124 ]; then verdict="no verdict within $(SIM_TIMEOUT) s"; \
    elif [ -z "$$verdict" ]; then verdict="the simulator ended with status $$status and no verdict, see $(3)/sim.log"; \
    elif [ $$status != 0 ] && [ "$${verdict\#RDC PASS}" != "$$verdict" ]; then \
      verdict="a pass line but status $$status, see $(3)/sim.log"; fi; \
  else \
    status=1; verdict="no skewed copy: $$(tail -1 $(3)/skew.log)"; \
  fi

.PHONY: test-rdc test-rdc-fault

# Every test runs, and the target passes only with a pass line and status 0
# from each
test-rdc:
	@failed=0; \
	$(foreach test,$(RDC_TESTS), \
	  $(call rdc_run,$(test),$(RDC_RTL),$(RDC)/$(test)); \
	  case "$$verdict" in \
	    ("RDC PASS: "*) [ $$status = 0 ] && echo "test-rdc: $${verdict#RDC PASS: }" || { echo "test-rdc: $(test): $$verdict"; failed=1; } ;; \
	    ("RDC FAIL: "*) echo "test-rdc: $${verdict#RDC FAIL: }"; failed=1 ;; \
	    (*) echo "test-rdc: $(test): $$verdict"; failed=1 ;; \
	  esac;) \
	[ $$failed = 0 ] || { echo "test-rdc: failed on $(RDC_RTL)"; exit 1; }; \
	echo "test-rdc: every test passes on $(RDC_RTL)"

# Each fault's sed script names its file, its test and the text that the
# test's failure must hold ("# file:", "# test:", "# expect:"). The script is
# applied to a copy of the RTL folder, and the fault passes only if it changed
# the file and its test then fails with that text.
rdc_fault_field = $(shell sed -n 's/^\# $(2): //p' tests/cases/$(1).sed)

test-rdc-fault:
	@set -e; \
	$(foreach fault,$(RDC_FAULTS), \
	  file="$(call rdc_fault_field,$(fault),file)"; fault_test="$(call rdc_fault_field,$(fault),test)"; \
	  expect="$(call rdc_fault_field,$(fault),expect)"; \
	  if [ -z "$$file" ] || [ -z "$$fault_test" ] || [ -z "$$expect" ]; then \
	    echo "test-rdc-fault: tests/cases/$(fault).sed lacks its file, test or expect line"; exit 1; fi; \
	  copy=$(RDC)/fault/$(fault)/rtl; \
	  rm -rf $$copy; mkdir -p $$copy; cp $(RDC_RTL)/* $$copy; \
	  sed -f tests/cases/$(fault).sed $(RDC_RTL)/$$file > $$copy/$$file; \
	  if cmp -s $(RDC_RTL)/$$file $$copy/$$file; then \
	    echo "test-rdc-fault: $(fault) changes nothing in $(RDC_RTL)/$$file"; exit 1; fi; \
	  $(call rdc_run,$(call rdc_fault_field,$(fault),test),$$copy,$(RDC)/fault/$(fault)/run); \
	  case "$$verdict" in \
	    ("RDC FAIL: "*"$$expect"*) [ $$status != 0 ] \
	      && echo "test-rdc-fault: $(fault) fails as it must, $${verdict#RDC FAIL: }" \
	      || { echo "test-rdc-fault: $(fault) failed with status 0"; exit 1; } ;; \
	    ("RDC PASS: "*) echo "test-rdc-fault: $(fault) passes $$fault_test, so the test can't see it"; exit 1 ;; \
	    (*) echo "test-rdc-fault: $(fault) ended with \"$$verdict\", expected \"$$expect\""; exit 1 ;; \
	  esac;)

# The reset synchronizers on their own, edge by edge, and two faults that
# must fail it: the plain synchronizer's first stage stuck at 1 and the
# partner copy's held flop stuck at 1
RDC_SYNC_FAULTS ?= rdc_sync_stage1_stuck rdc_step_held_stuck
rdc_sync_run = $(call sim_run,$(1),rdc_sync_tb,$(2)/ovf_rst_sync.sv $(2)/ovf_rst_step.sv $(RDC_DIR)/rdc_sync_tb.sv,,,$(3),SYNC)

.PHONY: test-rdc-sync test-rdc-sync-fault
test-rdc-sync:
	@$(call rdc_sync_run,$@,$(RDC_RTL),$(RDC)/sync/sim.log)

test-rdc-sync-fault:
	@set -e; \
	$(foreach fault,$(RDC_SYNC_FAULTS), \
	  file="$(call rdc_fault_field,$(fault),file)"; \
	  [ -n "$$file" ] || { echo "$@: tests/cases/$(fault).sed names no file"; exit 1; }; \
	  copy=$(RDC)/sync_fault/$(fault); rm -rf $$copy; mkdir -p $$copy; cp $(RDC_RTL)/ovf_rst_sync.sv $(RDC_RTL)/ovf_rst_step.sv $$copy; \
	  sed -f tests/cases/$(fault).sed $(RDC_RTL)/$$file > $$copy/$$file; \
	  if cmp -s $(RDC_RTL)/$$file $$copy/$$file; then echo "$@: $(fault) changes nothing in $$file"; exit 1; fi; \
	  if ( $(call rdc_sync_run,$(fault),$$copy,$$copy/sim.log) ) > $$copy/run.txt 2>&1; then \
	    echo "$@: $(fault) passes the synchronizer test, so the test can't see it"; exit 1; fi; \
	  grep -q "^SYNC FAIL: " $$copy/sim.log || { echo "$@: $(fault) ended without a SYNC FAIL line"; cat $$copy/run.txt; exit 1; }; \
	  echo "$@: $(fault) fails as it must, $$(grep -m1 "^SYNC FAIL: " $$copy/sim.log | cut -d' ' -f3-)";)
