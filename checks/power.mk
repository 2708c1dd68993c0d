# Current density and summed static drop of the supply grids, from the
# sign-off runs of the partition and the top

CAM_SIGNOFF ?= $(BUILD)/signoff/full_cam
TOP_SIGNOFF ?= $(BUILD)/signoff/full_top

# The sign-off's ir check runs at the typical corner. Both checks take the
# workload's current with a margin of 25%.
TYP_SUPPLY     = 1.2
POWER_MARGIN   = 1.25
DENSITY_SHARE  = 0.6
DROP_LIMIT_PCT = 2

# $(call current_density,SIGNOFF,LEFS,OPTIONS)
current_density = python3 checks/current_density.py $(1) $(addprefix --lef ,$(2)) \
  --scale $(POWER_MARGIN) --share $(DENSITY_SHARE) $(3)

# $(call ir_drop_sum,PARTITION_SIGNOFF,TOP_SIGNOFF)
ir_drop_sum = python3 checks/ir_drop_sum.py --partition $(1) --top $(2) \
  --supply $(TYP_SUPPLY) --scale $(POWER_MARGIN) --limit $(DROP_LIMIT_PCT)

.PHONY: current-density-cam current-density-top ir-drop-sum test-power-checks

current-density-cam:
	@$(call current_density,$(CAM_SIGNOFF),$(CAM_LEFS))

current-density-top:
	@$(call current_density,$(TOP_SIGNOFF),$(TOP_LEFS))

ir-drop-sum:
	@$(call ir_drop_sum,$(CAM_SIGNOFF),$(TOP_SIGNOFF))

# Both checks on faulty copies of the partition's sign-off files. Each case is
# a sed script whose first line names its check, whose second names the file
# it edits, and whose further '# expect:' lines must all be in the report.
# The copy links every other file to the original. A missing file is tried
# on each check as well.
POWER_CASES = $(wildcard tests/cases/power_*.sed)
POWER_TESTS = $(BUILD)/tests/power

# $(call power_fails,NAME,LOG,STATUS,EXPECTED): the check must have failed and
# printed every line of EXPECTED
power_fails = if [ $(3) = 0 ]; then echo "test-power-checks: $(1) passes the check"; exit 1; fi; \
  missing=$$(echo "$(4)" | while IFS= read -r text; do [ -z "$$text" ] || grep -qF -- "$$text" $(2) || echo "$$text"; done); \
  [ -z "$$missing" ] || { echo "test-power-checks: $(1) fails without '$$missing'"; cat $(2); exit 1; }; \
  echo "test-power-checks: $(1): $$(grep -h "FAIL: " $(2))"

test-power-checks:
	@set -e; \
	source=$(abspath $(CAM_SIGNOFF)); \
	for file in layout/final.def ir/VDD.current.csv ir/VSS.current.csv ir/VDD.voltage.csv ir/VSS.voltage.csv \
	  ir/VDD.tcl ir/VSS.tcl power/instances.tsv; do \
	  [ -f $$source/$$file ] || { echo "test-power-checks: $$source/$$file is missing"; exit 1; }; done; \
	rm -rf $(POWER_TESTS); mkdir -p $(POWER_TESTS); \
	for case in $(POWER_CASES); do \
	  name=$$(basename $$case .sed); \
	  check=$$(sed -n '1s/^# check: //p' $$case); \
	  input=$$(sed -n '2s/^# input: //p' $$case); \
	  folder=$(POWER_TESTS)/$$name; \
	  mkdir -p $$folder/ir $$folder/layout $$folder/power; \
	  ln -s $$source/layout/final.def $$folder/layout/final.def; \
	  ln -s $$source/power/instances.tsv $$folder/power/instances.tsv; \
	  for file in $$source/ir/*.csv $$source/ir/*.tcl; do ln -s $$file $$folder/ir/; done; \
	  rm $$folder/$$input; sed -f $$case $$source/$$input > $$folder/$$input; \
	  cmp -s $$source/$$input $$folder/$$input && { echo "test-power-checks: $$name leaves $$input as it was"; exit 1; }; \
	  status=0; \
	  case $$check in \
	    current_density) $(call current_density,$$folder,$(CAM_LEFS),$$(case $$input in \
	      ir/*.current.csv) echo --net $$(basename $$input .current.csv);; esac)) \
	      > $$folder/check.log 2>&1 || status=$$?;; \
	    ir_drop_sum) $(call ir_drop_sum,$$folder,$$folder) > $$folder/check.log 2>&1 || status=$$?;; \
	    *) echo "test-power-checks: $$name names no check"; exit 1;; \
	  esac; \
	  $(call power_fails,$$name,$$folder/check.log,$$status,$$(sed -n 's/^# expect: //p' $$case)); \
	done; \
	folder=$(POWER_TESTS)/missing; \
	mkdir -p $$folder/ir $$folder/layout $$folder/power; \
	ln -s $$source/layout/final.def $$folder/layout/final.def; \
	ln -s $$source/power/instances.tsv $$folder/power/instances.tsv; \
	ln -s $$source/ir/VDD.current.csv $$source/ir/VDD.voltage.csv $$source/ir/VDD.tcl $$source/ir/VSS.tcl $$folder/ir/; \
	status=0; $(call current_density,$$folder,$(CAM_LEFS)) > $$folder/current_density.log 2>&1 || status=$$?; \
	$(call power_fails,missing_current,$$folder/current_density.log,$$status,VSS.current.csv is missing); \
	rm $$folder/power/instances.tsv; ln -s $$source/ir/VSS.current.csv $$folder/ir/; \
	status=0; $(call current_density,$$folder,$(CAM_LEFS)) > $$folder/current_density_power.log 2>&1 || status=$$?; \
	$(call power_fails,missing_power,$$folder/current_density_power.log,$$status,instances.tsv is missing); \
	rm $$folder/ir/VSS.current.csv; \
	status=0; $(call ir_drop_sum,$$source,$$folder) > $$folder/ir_drop_sum.log 2>&1 || status=$$?; \
	$(call power_fails,missing_top,$$folder/ir_drop_sum.log,$$status,VSS.voltage.csv is missing)

# Sign-off's power and drop on the workload as committed, and on the workload
# with unsmoothed noise as its camera images. The top counts each partition
# at the power of the partition's run beside it, because sign-off would
# otherwise take the last whole run of the partition, whatever cases that
# run had.
POWER_RUN_CHECKS  = power,ir
POWER_RUN_CONFIGS = $(BUILD)/signoff_cfg

# $(call power_run,ROOT,CONFIG,OUT): a partial sign-off run of
# POWER_RUN_CHECKS started in ROOT, written to $(BUILD)/signoff/OUT
power_run = out=$(abspath $(BUILD))/signoff/$(3); rm -f $$out/report.json; status=0; \
  (cd $(1) && signoff run $(2) -j $(THREADS) --only $(POWER_RUN_CHECKS) --out $$out) || status=$$?; \
  python3 scripts/verdict.py $$out/report.json --verdict PARTIAL && [ $$status = 0 ]

# $(call top_config,PARTITION_OUT,NAME): signoff/ovf_top.toml with each
# partition at the power of that partition run, as $(POWER_RUN_CONFIGS)/NAME.toml
top_config = mkdir -p $(POWER_RUN_CONFIGS); \
  grep -q '^\[power\]$$' signoff/ovf_top.toml || { echo "$@: signoff/ovf_top.toml has no [power] table"; exit 1; }; \
  power=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
    $(BUILD)/signoff/$(1)/report.json) || { echo "$@: no partition power in $(BUILD)/signoff/$(1)"; exit 1; }; \
  sed "/^\[power\]$$/a macro_mw.ovf_cam = $$power" signoff/ovf_top.toml > $(POWER_RUN_CONFIGS)/$(2).toml; \
  echo "$@: each ovf_cam at $$power mW ($(BUILD)/signoff/$(1))"

.PHONY: power-workload-cam power-workload-top
power-workload-cam:
	@$(call power_run,.,signoff/ovf_cam.toml,workload_cam)

power-workload-top:
	@set -e; $(call top_config,workload_cam,ovf_top_workload); \
	$(call power_run,.,$(POWER_RUN_CONFIGS)/ovf_top_workload.toml,workload_top)

# The bench reads tests/cases from the folder that sign-off runs in, so the
# noise runs start in a copy of the checkout under build/ that links every
# entry back to it, tests/cases aside, which holds the noise cases.
NOISE_ROOT = $(BUILD)/signoff_cfg/noise

.PHONY: noise-root power-noise-cam power-noise-top
noise-root:
	@set -e; mkdir -p $(NOISE_ROOT)/tests; \
	for entry in $(filter-out tests,$(wildcard *)); do ln -sfn $(CURDIR)/$$entry $(NOISE_ROOT)/$$entry; done; \
	for entry in $(filter-out tests/cases,$(wildcard tests/*)); do ln -sfn $(CURDIR)/$$entry $(NOISE_ROOT)/$$entry; done; \
	python3 model/gen_cases.py --workload-images noise --out $(NOISE_ROOT)/tests/cases

power-noise-cam: noise-root
	@$(call power_run,$(NOISE_ROOT),signoff/ovf_cam.toml,noise_cam)

power-noise-top: noise-root
	@set -e; $(call top_config,noise_cam,ovf_top_noise); \
	$(call power_run,$(NOISE_ROOT),$(abspath $(POWER_RUN_CONFIGS))/ovf_top_noise.toml,noise_top)
