# Own checks on the routed layouts

CHECKS_BUILD := build/checks
CHECKS_LAYOUTS := $(CHECKS_BUILD)/layouts
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_PARTITIONS := wbf_slice wbf_ctrl
# The top's final layout is the one its ECO stage writes; revision B's
# checks run with TOP_FLOW=build/flow-b and a CHECKS_BUILD of their own
TOP_FLOW ?= build/flow
PARTITION_FLOW ?= build/flow
routed_results = $(if $(filter wbf,$(1)),$(TOP_FLOW)/wbf/eco/results/asap7/wbf/base,$(PARTITION_FLOW)/$(1)/results/asap7/$(1)/base)
routed_file = $(CHECKS_LAYOUTS)/$(1)/6_final.$(2)

# The top joins the checks once the router has finished it
CHECK_TOP_SPEF = $(if $(filter 0,$(CHECKS_COPY)),$(call routed_file,wbf,spef),$(call routed_results,wbf)/6_final.spef)
CHECK_LEVELS = $(CHECK_PARTITIONS) $(if $(wildcard $(CHECK_TOP_SPEF)),wbf)

# Copy the routed files first, because the router may rewrite them while a check reads them.
# CHECKS_COPY=0 keeps the last copies, for runs while the router is busy.
CHECKS_COPY ?= 1

.PHONY: checks-snapshot
ifeq ($(CHECKS_COPY),0)
checks-snapshot:
	@for level in $(CHECK_LEVELS); do \
	  test -s $(CHECKS_LAYOUTS)/$$level/6_final.spef || { echo "checks: no copy of $$level in $(CHECKS_LAYOUTS)"; exit 1; }; \
	  echo "checks: $$level from the copy of $$(date -r $(CHECKS_LAYOUTS)/$$level/6_final.def '+%F %T')"; \
	done
else
checks-snapshot:
	@for level in $(CHECK_LEVELS); do \
	  source=$(PARTITION_FLOW)/$$level/results/asap7/$$level/base; \
	  if [ $$level = wbf ]; then source=$(call routed_results,wbf); fi; \
	  for file in 6_final.v 6_final.def 6_final.spef; do \
	    test -s $$source/$$file || { echo "checks: $$source/$$file is missing"; exit 1; }; \
	  done; \
	  mkdir -p $(CHECKS_LAYOUTS)/$$level; \
	  cp -p $$source/6_final.v $$source/6_final.def $$source/6_final.spef $(CHECKS_LAYOUTS)/$$level/; \
	  flow=$(PARTITION_FLOW); if [ $$level = wbf ]; then flow=$(TOP_FLOW); fi; \
	  logs=$$flow/$$level/logs/asap7/$$level/base; \
	  grep -h "scan stitch: chain" $$logs/3_3_place_gp.log $$(test -f $$logs/4_1_cts.log && echo $$logs/4_1_cts.log) > $(CHECKS_LAYOUTS)/$$level/stitch.log \
	    || { echo "checks: no stitch messages for $$level"; exit 1; }; \
	  if [ -f $$flow/$$level/floorplan.tcl ]; then cp -p $$flow/$$level/floorplan.tcl $(CHECKS_LAYOUTS)/$$level/; fi; \
	  echo "checks: $$level routed $$(date -r $$source/6_final.def '+%F %T'), copied to $(CHECKS_LAYOUTS)/$$level"; \
	done
	@$(if $(filter wbf,$(CHECK_LEVELS)),true,echo "checks: the top is not routed yet, so the checks cover the partitions alone")
endif

# Scan shift simulation
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_LIBERTY = $(CHECK_LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*
scan_levels = $(if $(filter wbf,$(1)),wbf wbf_slice wbf_ctrl,$(1))
scan_inputs = --level $(1) $(foreach level,$(call scan_levels,$(1)),\
  --netlist $(level)=$(call routed_file,$(level),v) --stitch $(level)=$(CHECKS_LAYOUTS)/$(level)/stitch.log)

$(SCAN_BUILD)/cells.f: checks-snapshot
	python3 scripts/cell_models.py $(foreach level,$(CHECK_LEVELS),--netlist $(call routed_file,$(level),v)) \
	  --liberty '$(SCAN_LIBERTY)' --macro fakeregfile_64x64=sim/fakeregfile_64x64.sv \
	  --out $(SCAN_BUILD)/cells.v --files $@

# Prepare, simulate and judge one level: level, run folder, options
define scan_level
python3 scripts/scan_shift.py $(call scan_inputs,$(1)) --out $(2) $(3) && \
  { $(call scan_sim,$(2),$(SCAN_BUILD)/cells.f) > $(2)/sim.log 2>&1; \
    grep -E "^scan: (chain|PASS|FAIL)|ERROR" $(2)/sim.log; grep -q "^scan: PASS" $(2)/sim.log; }
endef

.PHONY: scan-check scan-check-fault
scan-check: $(SCAN_BUILD)/cells.f
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),echo "scan-check: $(level)"; \
	  $(call scan_level,$(level),$(SCAN_BUILD)/$(level)) || { echo "scan-check: $(level) FAIL"; status=1; };) \
	if [ $$status -ne 0 ]; then echo "scan-check: FAIL"; exit 1; fi; \
	echo "scan-check: PASS on $(CHECK_LEVELS)"

# The slice with its clock gates' test enables on scan_en must pass, and the same with one link broken must fail
scan-check-fault: $(SCAN_BUILD)/cells.f
	@echo "scan-check-fault: slice netlist with the clock gates' test enables on scan_en"
	@$(call scan_level,wbf_slice,$(SCAN_BUILD)/wbf_slice-gates,--gate-test-enable) \
	  || { echo "scan-check-fault: FAIL, the check does not pass the repaired slice"; exit 1; }
	@echo "scan-check-fault: the same netlist with one scan input re-tied"
	@if $(call scan_level,wbf_slice,$(SCAN_BUILD)/wbf_slice-fault,--gate-test-enable --fault); then \
	  echo "scan-check-fault: FAIL, the check passed a broken chain"; exit 1; fi
	@grep -q "length .*, stitched with" $(SCAN_BUILD)/wbf_slice-fault/sim.log \
	  || { echo "scan-check-fault: FAIL, the broken chain failed for another reason"; exit 1; }
	@echo "scan-check-fault: PASS, the check failed on the broken link as it must"

# Flat timing, one session a level, mode and corner
FLAT_BUILD := $(CHECKS_BUILD)/flat
FLAT_JOBS ?= 3
FLAT_STA ?= sta
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_LIBS_slow = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(firstword $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) $(CHECK_LIB_DIR)/fakeregfile_64x64.lib
FLAT_LIBS_fast = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(firstword $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib*)))) $(CHECK_LIB_DIR)/fakeregfile_64x64.lib
FLAT_NETLISTS_wbf = $(foreach level,wbf wbf_slice wbf_ctrl,$(call routed_file,$(level),v))
FLAT_SPEFS_wbf = . $(call routed_file,wbf,spef) $(foreach slice,u_slice0 u_slice1 u_slice2 u_slice3,$(slice) $(call routed_file,wbf_slice,spef)) \
  u_ctrl $(call routed_file,wbf_ctrl,spef)
FLAT_NETLISTS_wbf_slice = $(call routed_file,wbf_slice,v)
FLAT_SPEFS_wbf_slice = . $(call routed_file,wbf_slice,spef)
FLAT_NETLISTS_wbf_ctrl = $(call routed_file,wbf_ctrl,v)
FLAT_SPEFS_wbf_ctrl = . $(call routed_file,wbf_ctrl,spef)

# Run one session: level, mode, corner, constraints, output stem
define flat_session
FLAT_TOP=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_OUT=$(5) \
  FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_NETLISTS="$(FLAT_NETLISTS_$(1))" FLAT_SPEFS="$(FLAT_SPEFS_$(1))" \
  $(FLAT_STA) -no_init -exit scripts/flat_timing.tcl > $(5).log 2>&1 || { tail -5 $(5).log; exit 1; }
endef

define flat_rule
$(FLAT_BUILD)/$(1)/$(2)_$(3).summary: $(call routed_file,$(1),v) $(call routed_file,$(1),spef) scripts/flat_timing.tcl constraints/$(1)/$(2).sdc constraints/$(1)/interface.sdc
	@mkdir -p $$(@D)
	@echo "flat-timing: $(1) $(2) $(3)"
	@$(call flat_session,$(1),$(2),$(3),constraints/$(1)/$(2).sdc,$$(basename $$@))
endef
$(foreach level,wbf wbf_slice wbf_ctrl,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_rule,$(level),$(mode),$(corner))))))

FLAT_SUMMARIES = $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(FLAT_BUILD)/$(level)/$(mode)_$(corner).summary)))

.PHONY: flat-timing flat-timing-fault
flat-timing: checks-snapshot
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_JOBS) $(FLAT_SUMMARIES)
	@python3 scripts/flat_report.py --folder $(FLAT_BUILD) --levels "$(CHECK_LEVELS)"

# The control at a period cut to 900 ps must fail
flat-timing-fault: checks-snapshot
	@mkdir -p $(FLAT_BUILD)/fault/wbf_ctrl
	@echo "flat-timing-fault: the control against tests/cases/checks/ctrl_short_period.sdc"
	@$(call flat_session,wbf_ctrl,func,slow,tests/cases/checks/ctrl_short_period.sdc,$(FLAT_BUILD)/fault/wbf_ctrl/func_slow)
	@if python3 scripts/flat_report.py --folder $(FLAT_BUILD)/fault --levels wbf_ctrl --sessions func_slow; then \
	  echo "flat-timing-fault: FAIL, the check passed a cut period"; exit 1; fi
	@echo "flat-timing-fault: PASS, the check failed on the cut period as it must"

# Targets of the specification that the sign-off command does not measure
.PHONY: targets-check targets-check-fault
targets-check: checks-snapshot
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_JOBS) $(FLAT_SUMMARIES)
	python3 scripts/check_targets.py --layouts $(CHECKS_LAYOUTS) --flat $(FLAT_BUILD) --levels "$(CHECK_LEVELS)" \
	  $(foreach level,$(CHECK_PARTITIONS),--partition-lef $(PARTITION_FLOW)/$(level)/views/$(level).lef)

targets-check-fault:
	python3 scripts/check_targets.py --self-test tests/cases/checks

# Revision comparison: both partitions' GDS identical in both tops and in
# their own files, outer pins unmoved, notch pins moved with their edge
REVISION_A_VIEWS := build/eco/views/wbf
REVISION_B_VIEWS := build/eco-b/views/wbf
COMPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: revision-compare revision-compare-fault
revision-compare:
	@mkdir -p $(CHECKS_BUILD)
	$(COMPARE_PYTHON) scripts/compare_revisions.py --def-a $(REVISION_A_VIEWS)/wbf.def --def-b $(REVISION_B_VIEWS)/wbf.def \
	  --gds A=$(REVISION_A_VIEWS)/wbf.gds --gds B=$(REVISION_B_VIEWS)/wbf.gds \
	  --gds slice=build/views/wbf_slice/wbf_slice.gds --gds control=build/views/wbf_ctrl/wbf_ctrl.gds \
	  --cell wbf_slice --cell wbf_ctrl --notch 'ld_*' --strip 14 --out $(CHECKS_BUILD)/revision_compare.txt

revision-compare-fault:
	$(COMPARE_PYTHON) scripts/compare_revisions.py --self-test

# Hold buffers of a routed level by cause, timed at both corners with the
# flow's hold margin. HOLD_SDC or HOLD_EXTRA_SDC retimes the same layout
# under other constraints, into a report named by HOLD_NAME. The top is
# read after its ECO, from TOP_FLOW, with the partitions as macros from
# their views in HOLD_VIEWS.
HOLD_BUILD := build/hold-report
HOLD_OPENROAD ?= openroad
HOLD_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/settings.mk)
HOLD_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
HOLD_LEFS = $(HOLD_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(HOLD_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(HOLD_LEF_DIR)/fakeregfile_64x64.lef
HOLD_VIEWS ?= build/views
HOLD_PARTITIONS_wbf = $(CHECK_PARTITIONS)
# Names that the top's ECO gives its hold pads and its clock delay stages
HOLD_PADS_wbf = eco_top_hold
HOLD_CLOCK_STAGES_wbf = eco_ctrl_clock_delay
hold_results = $(or $(HOLD_RESULTS),$(call routed_results,$(1)))
hold_name = $(or $(HOLD_NAME),$(1))
hold_logs = $(if $(filter wbf,$(1)),$(TOP_FLOW)/wbf/logs/asap7/wbf/base $(TOP_FLOW)/wbf/eco/logs/asap7/wbf/base,\
  $(PARTITION_FLOW)/$(1)/logs/asap7/$(1)/base)
hold_lefs = $(HOLD_LEFS) $(foreach level,$(HOLD_PARTITIONS_$(1)),$(HOLD_VIEWS)/$(level)/$(level).lef)
hold_libs = $(FLAT_LIBS_$(2)) $(foreach level,$(HOLD_PARTITIONS_$(1)),$(HOLD_VIEWS)/$(level)/$(level)_$(2).lib)

hold-report-%:
	@mkdir -p $(HOLD_BUILD)
	@echo "hold-report: $* from $(call hold_results,$*)"
	@HOLD_LEVEL=$* HOLD_RESULTS=$(call hold_results,$*) HOLD_REPORT=$(HOLD_BUILD)/$(call hold_name,$*).rpt \
	  HOLD_LOGS="$(strip $(call hold_logs,$*))" HOLD_MARGIN=$(HOLD_MARGIN) \
	  HOLD_SDC="$(HOLD_SDC)" HOLD_EXTRA_SDC="$(HOLD_EXTRA_SDC)" HOLD_LEFS="$(call hold_lefs,$*)" \
	  HOLD_LIBS_slow="$(call hold_libs,$*,slow)" HOLD_LIBS_fast="$(call hold_libs,$*,fast)" \
	  HOLD_PARTITIONS="$(HOLD_PARTITIONS_$*)" HOLD_VIEWS=$(HOLD_VIEWS) \
	  HOLD_PADS="$(HOLD_PADS_$*)" HOLD_CLOCK_STAGES="$(HOLD_CLOCK_STAGES_$*)" \
	  $(HOLD_OPENROAD) -threads 4 -exit -no_splash flow/scripts/hold_report.tcl > $(HOLD_BUILD)/$(call hold_name,$*).log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(HOLD_BUILD)/$(call hold_name,$*).log; echo "hold-report: $* FAIL"; exit 1; }
	@sed -n '/^Buffers by class/,/^total/p' $(HOLD_BUILD)/$(call hold_name,$*).rpt
	@echo "hold-report: $(HOLD_BUILD)/$(call hold_name,$*).rpt"

# A level without a routed database, one whose extracted wires stop after
# 200 nets, and the top looking for its ECO pads under another name must
# all fail
HOLD_CUT = $(HOLD_BUILD)/cut-wires
.PHONY: hold-report-fault
hold-report-fault:
	@echo "hold-report-fault: wbf_slice from a folder without a database"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-report-wbf_slice \
	  HOLD_RESULTS=$(HOLD_BUILD)/no-database HOLD_NAME=fault; then \
	  echo "hold-report-fault: FAIL, the report ran without a database"; exit 1; fi
	@grep -q "6_final.def is missing" $(HOLD_BUILD)/fault.log \
	  || { echo "hold-report-fault: FAIL, the report stopped for another reason"; exit 1; }
	@echo "hold-report-fault: wbf_slice with its wires cut after 200 nets"
	@mkdir -p $(HOLD_CUT)
	@ln -sf $(abspath $(call hold_results,wbf_slice))/6_final.def $(abspath $(call hold_results,wbf_slice))/6_final.sdc $(HOLD_CUT)/
	@awk '/^\*D_NET/ {nets++} nets <= 200' $(call hold_results,wbf_slice)/6_final.spef > $(HOLD_CUT)/6_final.spef
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-report-wbf_slice \
	  HOLD_RESULTS=$(HOLD_CUT) HOLD_NAME=fault-wires; then \
	  echo "hold-report-fault: FAIL, the report ran on cut wires"; exit 1; fi
	@grep -q "drivers have no extracted wires" $(HOLD_BUILD)/fault-wires.log \
	  || { echo "hold-report-fault: FAIL, the report stopped for another reason"; exit 1; }
	@echo "hold-report-fault: wbf with its ECO pads looked for as eco_top_pad"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-report-wbf \
	  HOLD_PADS_wbf=eco_top_pad HOLD_NAME=fault-pads; then \
	  echo "hold-report-fault: FAIL, the report ran without the top's pads"; exit 1; fi
	@grep -q "pads, but none is named eco_top_pad" $(HOLD_BUILD)/fault-pads.log \
	  || { echo "hold-report-fault: FAIL, the report stopped for another reason"; exit 1; }
	@echo "hold-report-fault: PASS, the report failed on all three bad inputs as it must"

# Timing models of the top against flat timing of the routed fabric, at
# the slow and fast corners, for each revision that has views. The case
# control compares the control's own model with its own flat timing.
TIMING_MODEL_BUILD := $(CHECKS_BUILD)/model
TIMING_MODEL_STA ?= sta
TIMING_MODEL_JOBS ?= 2
TIMING_MODEL_CORNERS := slow fast
# Optimism allowed in ps: a flat view reads up to 1.5 ps better than flat
# timing at pins with short nets, from its table interpolation
TIMING_MODEL_TOLERANCE := 2
TIMING_MODEL_PARTITION_VIEWS := build/views
TIMING_MODEL_VIEWS_control := $(TIMING_MODEL_PARTITION_VIEWS)/wbf_ctrl
TIMING_MODEL_VIEWS_A := $(REVISION_A_VIEWS)
TIMING_MODEL_VIEWS_B := $(REVISION_B_VIEWS)
TIMING_MODEL_TOP_control := wbf_ctrl
TIMING_MODEL_TOP_A := wbf
TIMING_MODEL_TOP_B := wbf
# The top's views carry the scan inputs' checks, which function mode false-paths
TIMING_MODEL_LIFTED_wbf := scan_in*
TIMING_MODEL_REVISIONS = $(strip $(foreach revision,A B,$(if $(wildcard $(TIMING_MODEL_VIEWS_$(revision))/wbf_slow.lib),$(revision))))
TIMING_MODEL_CASES = $(TIMING_MODEL_REVISIONS)

timing_model_below = $(if $(filter wbf,$(TIMING_MODEL_TOP_$(1))),wbf_slice wbf_ctrl)
timing_model_netlists = $(TIMING_MODEL_VIEWS_$(1))/$(TIMING_MODEL_TOP_$(1)).v $(foreach level,$(call timing_model_below,$(1)),$(TIMING_MODEL_PARTITION_VIEWS)/$(level)/$(level).v)
timing_model_spefs = . $(TIMING_MODEL_VIEWS_$(1))/$(TIMING_MODEL_TOP_$(1)).spef $(foreach level,$(call timing_model_below,$(1)),$(level) $(TIMING_MODEL_PARTITION_VIEWS)/$(level)/$(level).spef)
timing_model_lib = $(TIMING_MODEL_VIEWS_$(1))/$(TIMING_MODEL_TOP_$(1))_$(2).lib
timing_model_ports = $(foreach case,$(1),$(foreach corner,$(TIMING_MODEL_CORNERS),$(TIMING_MODEL_BUILD)/$(case)/$(corner)_flat.ports $(TIMING_MODEL_BUILD)/$(case)/$(corner)_model.ports))
timing_model_cases = $(foreach case,$(1),$(foreach corner,$(TIMING_MODEL_CORNERS),\
  --case "$(case) $(corner)" $(TIMING_MODEL_BUILD)/$(case)/$(corner)_flat.ports $(TIMING_MODEL_BUILD)/$(case)/$(corner)_model.ports))

# Run one session: case, flat or model, corner, model file, output stem
define timing_model_session
COMPARE_TOP=$(TIMING_MODEL_TOP_$(1)) COMPARE_SIDE=$(2) COMPARE_OUT=$(5) COMPARE_LIBS="$(FLAT_LIBS_$(3))" \
  COMPARE_NETLISTS="$(call timing_model_netlists,$(1))" COMPARE_SPEFS="$(call timing_model_spefs,$(1))" COMPARE_MODEL=$(4) \
  COMPARE_SDC=constraints/$(TIMING_MODEL_TOP_$(1))/func.sdc COMPARE_LIFTED="$(TIMING_MODEL_LIFTED_$(TIMING_MODEL_TOP_$(1)))" \
  $(TIMING_MODEL_STA) -no_init -exit scripts/model_compare.tcl > $(5).log 2>&1 || { tail -5 $(5).log; exit 1; }
endef

define timing_model_rule
$(TIMING_MODEL_BUILD)/$(1)/$(2)_flat.ports: $(call timing_model_netlists,$(1)) scripts/model_compare.tcl constraints/$(TIMING_MODEL_TOP_$(1))/func.sdc constraints/$(TIMING_MODEL_TOP_$(1))/interface.sdc
	@mkdir -p $$(@D)
	@echo "model-compare: $(1) $(2), flat"
	@$(call timing_model_session,$(1),flat,$(2),,$$(basename $$@))

$(TIMING_MODEL_BUILD)/$(1)/$(2)_model.ports: $(call timing_model_lib,$(1),$(2)) scripts/model_compare.tcl constraints/$(TIMING_MODEL_TOP_$(1))/func.sdc constraints/$(TIMING_MODEL_TOP_$(1))/interface.sdc
	@mkdir -p $$(@D)
	@echo "model-compare: $(1) $(2), model"
	@$(call timing_model_session,$(1),model,$(2),$(call timing_model_lib,$(1),$(2)),$$(basename $$@))
endef
$(foreach case,control A B,$(foreach corner,$(TIMING_MODEL_CORNERS),$(eval $(call timing_model_rule,$(case),$(corner)))))

.PHONY: model-compare model-compare-self-test model-compare-fault
model-compare:
	@test -n "$(TIMING_MODEL_CASES)" || { echo "model-compare: FAIL, no revision of the top has views"; exit 1; }
	@echo "model-compare: $(TIMING_MODEL_CASES) at the corners $(TIMING_MODEL_CORNERS)"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(TIMING_MODEL_JOBS) $(call timing_model_ports,$(TIMING_MODEL_CASES))
	python3 scripts/model_compare.py $(call timing_model_cases,$(TIMING_MODEL_CASES)) --tolerance $(TIMING_MODEL_TOLERANCE) --out $(TIMING_MODEL_BUILD)/report.txt

model-compare-self-test:
	python3 scripts/model_compare.py --self-test tests/cases/model

# The first revision's slow model with the checks of
# tests/cases/model/optimistic.txt lowered must fail at those pins
TIMING_MODEL_FAULT := $(TIMING_MODEL_BUILD)/fault
TIMING_MODEL_FAULT_CASE = $(firstword $(TIMING_MODEL_REVISIONS))
model-compare-fault: model-compare-self-test
	@test -n "$(TIMING_MODEL_FAULT_CASE)" || { echo "model-compare-fault: FAIL, no revision of the top has views"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TIMING_MODEL_BUILD)/$(TIMING_MODEL_FAULT_CASE)/slow_flat.ports
	@mkdir -p $(TIMING_MODEL_FAULT)
	python3 scripts/model_compare.py --shift $(call timing_model_lib,$(TIMING_MODEL_FAULT_CASE),slow) tests/cases/model/optimistic.txt $(TIMING_MODEL_FAULT)/wbf_slow.lib
	@echo "model-compare-fault: revision $(TIMING_MODEL_FAULT_CASE), shifted slow model"
	@$(call timing_model_session,$(TIMING_MODEL_FAULT_CASE),model,slow,$(TIMING_MODEL_FAULT)/wbf_slow.lib,$(TIMING_MODEL_FAULT)/slow_model)
	@if python3 scripts/model_compare.py --case "$(TIMING_MODEL_FAULT_CASE) slow, shifted" $(TIMING_MODEL_BUILD)/$(TIMING_MODEL_FAULT_CASE)/slow_flat.ports \
	  $(TIMING_MODEL_FAULT)/slow_model.ports --tolerance $(TIMING_MODEL_TOLERANCE) --out $(TIMING_MODEL_FAULT)/report.txt > /dev/null; then \
	  echo "model-compare-fault: FAIL, the check passed an optimistic model"; exit 1; fi
	@grep -q "hold at fma0_tag\[.*is optimistic" $(TIMING_MODEL_FAULT)/report.txt \
	  || { echo "model-compare-fault: FAIL, the check failed for another reason"; tail -5 $(TIMING_MODEL_FAULT)/report.txt; exit 1; }
	@grep -A3 "shifted: FAIL" $(TIMING_MODEL_FAULT)/report.txt
	@echo "model-compare-fault: PASS, the check failed on the shifted model as it must"

# The top's flat view from each bad partition list of
# tests/cases/model/flat_view_faults.txt must stop and write no model
FLAT_VIEW_FAULT := $(abspath $(TIMING_MODEL_BUILD))/flat-view-fault
.PHONY: flat-view-fault
flat-view-fault:
	@test -s $(ECO_RESULTS)/6_final.spef || { echo "flat-view-fault: FAIL, no routed top in $(ECO_RESULTS)"; exit 1; }
	@mkdir -p $(FLAT_VIEW_FAULT)/results/asap7/wbf/base
	@ln -sf $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(FLAT_VIEW_FAULT)/results/asap7/wbf/base/
	@awk '/^\*D_NET/ {nets++} nets <= 200' $(VIEWS_BUILD)/wbf_ctrl/wbf_ctrl.spef > $(FLAT_VIEW_FAULT)/wbf_ctrl_cut.spef
	@status=0; cases=0; \
	while IFS='|' read -r name words partitions; do \
	  name=$$(echo $$name); words=$$(echo $$words); log=$(FLAT_VIEW_FAULT)/$$(echo $$name | tr -c 'a-z\n' _).log; \
	  partitions=$$(echo $$partitions | sed "s|VIEWS|$(VIEWS_BUILD)|g; s|CUT|$(FLAT_VIEW_FAULT)/wbf_ctrl_cut.spef|"); \
	  echo "flat-view-fault: $$name"; rm -rf $(FLAT_VIEW_FAULT)/views; cases=$$((cases + 1)); \
	  if ( $(call flow_make,wbf,$(FLAT_VIEW_FAULT)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_flat_view.tcl RUN_LOG_NAME_STEM=flat_view_fault \
	    VIEW_CORNER=slow VIEWS_SDC=$(VIEWS_SDC_wbf) VIEWS_DIR=$(FLAT_VIEW_FAULT)/views \
	    FLAT_VIEW_MACRO_LIBS='$(FLAT_VIEW_MACRO_LIBS)' FLAT_VIEW_PARTITIONS="$$partitions" ) > $$log 2>&1; then \
	    echo "flat-view-fault: FAIL, the view was written"; status=1; \
	  elif ls $(FLAT_VIEW_FAULT)/views/*.lib > /dev/null 2>&1; then \
	    echo "flat-view-fault: FAIL, the session stopped but left a model"; status=1; \
	  elif [ "$$words" != "-" ] && ! grep -q "$$words" $$log; then \
	    echo "flat-view-fault: FAIL, the session stopped for another reason"; grep -E "^Error|ERROR" $$log | head -3; status=1; \
	  else \
	    echo "flat-view-fault: stopped: $$(grep -E "^Error|ERROR" $$log | head -1 | cut -c1-150)"; \
	  fi; \
	done < <(grep -v '^#' tests/cases/model/flat_view_faults.txt | grep '|'); \
	test $$cases -gt 0 || { echo "flat-view-fault: FAIL, no case read"; exit 1; }; \
	test $$status -eq 0 || exit 1; \
	echo "flat-view-fault: PASS, the view stopped on all $$cases bad partition lists as it must"
