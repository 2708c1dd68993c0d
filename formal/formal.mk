# Formal proofs of the partition's depth terms (formal/README.rst)

FORMAL        = $(BUILD)/formal
FORMAL_JOBS  ?= $(THREADS)
FORMAL_SETS  ?= 1 3
FORMAL_FEED  ?= reach,prove
FORMAL_RUN    = python3 formal/run.py --jobs $(FORMAL_JOBS)

# $(call formal_proofs,FEED TASKS,PARTITION SIZES)
formal_proofs = $(FORMAL_RUN) --work $(FORMAL) --expect PASS formal/coef_feed.sby:$(1) \
  $(foreach sets,$(2),'formal/coef_partition.sby:sets$(sets)_*')

.PHONY: formal formal-quick formal-faults
formal:
	$(call formal_proofs,$(FORMAL_FEED),$(FORMAL_SETS))

# the top proof and the partition proof at one set, without the cover run
formal-quick:
	$(call formal_proofs,prove,1)

# each planted fault must end in a counterexample trace
formal-faults:
	$(FORMAL_RUN) --work $(FORMAL)/faults/row_term_old_set --expect FAIL \
	  --fault tests/cases/coef_row_term_old_set.sed rtl/ovf_cam_coef.sv \
	  formal/coef_partition.sby:fault_row_term_old_set
	$(FORMAL_RUN) --work $(FORMAL)/faults/x_term_not_cleared --expect FAIL \
	  --fault tests/cases/coef_x_term_not_cleared.sed rtl/ovf_cam_coef.sv \
	  formal/coef_partition.sby:fault_x_term_not_cleared
	$(FORMAL_RUN) --work $(FORMAL)/faults/feed_x_not_reset --expect FAIL \
	  --fault tests/cases/feed_x_not_reset.sed rtl/ovf_top_input.sv \
	  formal/coef_feed.sby:fault_x_not_reset
