# Reports of the power grid at peak load

IR_EM_DIR  ?= $(BUILD)/reports/ir_em
IR_EM_NEAR  = 0.8
IR_EM_TOP_CONFIG ?= signoff/ovf_top.toml

# $(call ir_em_report,NAME,LEVEL,SIGNOFF,OPTIONS)
ir_em_report = python3 scripts/ir_em_report.py --name $(1) --level $(2) --signoff $(3) \
  --density $(IR_EM_DIR)/$(1)_density.tsv --drop $(IR_EM_DIR)/drop.tsv \
  --supply $(TYP_SUPPLY) --scale $(POWER_MARGIN) --limit $(DROP_LIMIT_PCT) --share $(DENSITY_SHARE) \
  --near $(IR_EM_NEAR) --out $(IR_EM_DIR)/$(1).txt $(4)

# The three checks run side by side and write their tables beside their
# logs. Their verdicts are left to their own targets, so the report stops
# only where a table is missing.
.PHONY: ir-em-report
ir-em-report:
	@set -e; mkdir -p $(IR_EM_DIR); \
	rm -f $(IR_EM_DIR)/*.tsv $(IR_EM_DIR)/*.log $(IR_EM_DIR)/ovf_cam.txt $(IR_EM_DIR)/ovf_top.txt; \
	{ $(call current_density,$(CAM_SIGNOFF),$(CAM_LEFS),--near $(IR_EM_NEAR) --table $(IR_EM_DIR)/ovf_cam_density.tsv) \
	  > $(IR_EM_DIR)/ovf_cam_density.log 2>&1 || true; } & \
	{ $(call current_density,$(TOP_SIGNOFF),$(TOP_LEFS),--near $(IR_EM_NEAR) --table $(IR_EM_DIR)/ovf_top_density.tsv \
	    --sources $(IR_EM_DIR)/ovf_top_sources.tsv) > $(IR_EM_DIR)/ovf_top_density.log 2>&1 || true; } & \
	{ $(call ir_drop_sum,$(CAM_SIGNOFF),$(TOP_SIGNOFF)) --table $(IR_EM_DIR)/drop.tsv \
	  > $(IR_EM_DIR)/drop.log 2>&1 || true; } & \
	wait; status=0; \
	$(call ir_em_report,ovf_cam,partition,$(CAM_SIGNOFF)) || status=1; \
	$(call ir_em_report,ovf_top,top,$(TOP_SIGNOFF),--sources $(IR_EM_DIR)/ovf_top_sources.tsv \
	  --config $(IR_EM_TOP_CONFIG)) || status=1; \
	exit $$status
