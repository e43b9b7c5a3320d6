# Hosur-WBF build

SHELL = /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

LEVELS = wbf_slice wbf_ctrl wbf
PARTITIONS = wbf_slice wbf_ctrl
SYNTH_DIR = build/synth
EQ_DIR = build/eq
RUNS_DIR = build/signoff-runs
SIGNOFF_JOBS ?= 8

# Tool commands and options
include tools/tools.mk
include tools/sim.mk

# The project's own checks on the routed layouts
include checks.mk

# Figures of this release against the last
include figures.mk

# Partitions' minimum budgets from the routed tops
include budgets.mk

# Fragments of the model and the layout flow
-include model/model.mk
-include flow/flow.mk

# Files of a level, from its design description
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['bench']['files']))")

# The top is built with its partitions as black boxes
BLACKBOXES_wbf = $(PARTITIONS)

# Rewrite a stamp only when the content of its inputs changes
# A stage depends on its stamp, not on the dates of the files behind it.
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(2)'; sha256sum $(3); } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

.PHONY: all synth synth-depth equiv equiv-placed-wbf_slice bench early ci early-ci model-test floorplan-self-test signoff model FORCE
all: synth

# Synthesis
synth: $(addprefix synth-,$(LEVELS))

$(SYNTH_DIR)/%/inputs.sha256: FORCE
	$(call stamp,$@,$* $(BLACKBOXES_$*),$(call design_files,$*) designs/$*.json $(wildcard constraints/$*/*.sdc) tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/%/netlist.v: $(SYNTH_DIR)/%/inputs.sha256
	@echo "synthesis: $*"
	$(call synth_run,$*,$(@D),$(call design_files,$*),$(BLACKBOXES_$*))
	@cat $(@D)/counts.txt

synth-%: $(SYNTH_DIR)/%/netlist.v
	@true

# Queue depth study, with a copy of the package for each depth
DEPTHS = 3 4

define depth_rules
$(SYNTH_DIR)/depth$(1)/$(2)/netlist.v: $(SYNTH_DIR)/$(2)/inputs.sha256
	@echo "synthesis: $(2) at QUEUE_DEPTH $(1)"
	@mkdir -p $$(@D)
	sed -E 's/(parameter int QUEUE_DEPTH =) [0-9]+;/\1 $(1);/' rtl/wbf_pkg.sv > $$(@D)/wbf_pkg.sv
	grep -q 'QUEUE_DEPTH = $(1);' $$(@D)/wbf_pkg.sv
	$$(call synth_run,$(2),$$(@D),$$(subst rtl/wbf_pkg.sv,$$(@D)/wbf_pkg.sv,$$(call design_files,$(2))),$$(BLACKBOXES_$(2)))
endef
$(foreach depth,$(DEPTHS),$(foreach level,$(LEVELS),$(eval $(call depth_rules,$(depth),$(level)))))

synth-depth: $(foreach depth,$(DEPTHS),$(foreach level,$(LEVELS),$(SYNTH_DIR)/depth$(depth)/$(level)/netlist.v))
	@printf '%-6s %-10s %8s %8s %8s %8s %10s\n' depth level cells logic flops slvt_pct slack_ps
	@for depth in $(DEPTHS); do for level in $(LEVELS); do \
	  counts=$(SYNTH_DIR)/depth$$depth/$$level/counts.txt; \
	  printf '%-6s %-10s %8s %8s %8s %8s %10s\n' $$depth $$level \
	    $$(awk '$$1 ~ /^(cells|logic|flops|slvt_pct|setup_slack_ps)$$/ {print $$2}' $$counts); \
	done; done | tee $(SYNTH_DIR)/depth-summary.txt

# Equivalence of each synthesized netlist with the RTL
equiv: $(addprefix equiv-,$(LEVELS))

$(EQ_DIR)/%/inputs.sha256: $(SYNTH_DIR)/%/netlist.v FORCE
	$(call stamp,$@,$*,$(SYNTH_DIR)/$*/netlist.v $(call design_files,$*) $(EQ_SCRIPTS) tools/tools.mk)

$(EQ_DIR)/%/pass: $(EQ_DIR)/%/inputs.sha256
	@echo "equivalence: $* synthesized netlist"
	@rm -f $@
	$(call eq_run,$*,$(EQ_DIR)/$*/run,$(SYNTH_DIR)/$*/netlist.v,$(SYNTH_DIR)/$*/stages,$(call design_files,$*),$(BLACKBOXES_$*))
	@touch $@

equiv-%: $(EQ_DIR)/%/pass
	@true

# Equivalence of the placed slice netlist that the layout flow leaves
PLACED_NETLIST_wbf_slice ?= build/flow/wbf_slice/views/wbf_slice.v

equiv-placed-wbf_slice: $(SYNTH_DIR)/wbf_slice/netlist.v
	@test -s $(PLACED_NETLIST_wbf_slice) || { echo "equivalence: no placed netlist $(PLACED_NETLIST_wbf_slice)"; exit 1; }
	@echo "equivalence: wbf_slice placed netlist"
	$(call eq_run,wbf_slice,$(EQ_DIR)/wbf_slice-placed/run,$(PLACED_NETLIST_wbf_slice),$(SYNTH_DIR)/wbf_slice/stages,$(call design_files,wbf_slice),)

# Sign-off: design, bench, coverage and mutants on the RTL; coverage from RTL freeze on
BENCH_CHECKS = lock,design,bench,coverage,mutants

bench: $(addprefix bench-,$(LEVELS))

$(RUNS_DIR)/%-bench.sha256: FORCE
	$(call stamp,$@,$*,$(sort $(call design_files,$*) $(call bench_files,$*)) designs/$*.json signoff/$*.toml signoff/$*.limits.toml $(wildcard sim/*.sv tests/cases/*.hex))

$(RUNS_DIR)/%-bench.pass: $(RUNS_DIR)/%-bench.sha256
	@rm -f $@
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out $(RUNS_DIR)/$*-bench -j $(SIGNOFF_JOBS)
	@touch $@

bench-%: $(RUNS_DIR)/%-bench.pass
	@true

# Sign-off: constraints before routing, on the netlist, or with EARLY_FROM_LAYOUT on the placed database where CI has one
early: $(addprefix early-,$(LEVELS))

PLACED_DEF_wbf_slice ?= build/flow/wbf_slice/views/wbf_slice.def
early_input = $(or $(and $(EARLY_FROM_LAYOUT),$(PLACED_DEF_$(1))),$(SYNTH_DIR)/$(1)/netlist.v)
VIEWS_wbf = $(wildcard $(foreach level,$(PARTITIONS),build/views/$(level)/$(level).lef build/views/$(level)/$(level)_*.lib))

$(RUNS_DIR)/%-early.sha256: $(SYNTH_DIR)/%/netlist.v FORCE
	$(call stamp,$@,$* $(call early_input,$*),$(call early_input,$*) $(VIEWS_$*) $(wildcard constraints/$*/*.sdc) signoff/$*.toml signoff/$*.limits.toml designs/$*.json)

$(RUNS_DIR)/%-early.pass: $(RUNS_DIR)/%-early.sha256
	@rm -f $@
	signoff run signoff/$*.toml --early $(call early_input,$*) --out $(RUNS_DIR)/$*-early -j $(SIGNOFF_JOBS)
	@touch $@

early-%: $(RUNS_DIR)/%-early.pass
	@true

# Placement gate: unconstrained endpoints, constraints that match nothing, macros and supplies
.PHONY: place-gate-%
place-gate-%:
	@echo "placed gate: $*"
	$(call flow_make,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_gate.tcl RUN_LOG_NAME_STEM=placed_gate \
	  GATE_SDC=$(or $(GATE_SDC),$(SDC_$*))
	@log=build/flow/$*/logs/asap7/$*/base/placed_gate.log; \
	  if grep -E "(WARNING|ERROR) STA-[0-9]+\].*(not found|matches? no)" $$log; then \
	    echo "placed gate: FAIL constraints that match nothing in $*"; exit 1; \
	  fi; echo "placed gate: every constraint of $* matches"

# The gate must fail on constraints that name a missing port or leave an input untimed
GATE_FAULT_DIR = build/gate-fault

.PHONY: place-gate-fault-wbf_slice
place-gate-fault-wbf_slice:
	rm -rf $(GATE_FAULT_DIR) && mkdir -p $(GATE_FAULT_DIR)/missing $(GATE_FAULT_DIR)/untimed
	cp constraints/wbf_slice/*.sdc $(GATE_FAULT_DIR)/missing/
	cp constraints/wbf_slice/*.sdc $(GATE_FAULT_DIR)/untimed/
	echo 'set_false_path -from [get_ports no_such_port]' >> $(GATE_FAULT_DIR)/missing/flow.sdc
	echo 'set_false_path -from [get_ports fma0_data*]' >> $(GATE_FAULT_DIR)/untimed/flow.sdc
	@if $(MAKE) --no-print-directory place-gate-wbf_slice GATE_SDC=$(CURDIR)/$(GATE_FAULT_DIR)/missing/flow.sdc > $(GATE_FAULT_DIR)/missing.log 2>&1; then \
	  echo "placed gate fault: a missing port passed"; exit 1; fi
	grep -q "constraints that match nothing" $(GATE_FAULT_DIR)/missing.log
	@if $(MAKE) --no-print-directory place-gate-wbf_slice GATE_SDC=$(CURDIR)/$(GATE_FAULT_DIR)/untimed/flow.sdc > $(GATE_FAULT_DIR)/untimed.log 2>&1; then \
	  echo "placed gate fault: an untimed input passed"; exit 1; fi
	grep -q "FAIL unconstrained endpoints" $(GATE_FAULT_DIR)/untimed.log
	@echo "placed gate fault: both bad constraint files failed as they must"

# Reference model
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# Continuous integration
# Steps of continuous integration, in order; each prints its own progress
CI_STEPS = bench-known-misses bench-gate-check bench-gate-check-fault model-test model-cases reset-check reset-check-fault \
  synth-wbf_slice synth-wbf_ctrl synth-wbf place-wbf_slice place-gate-wbf_slice place-gate-fault-wbf_slice \
  equiv-placed-wbf_slice ci-signoff floorplan-self-test pin-table-self-test release-check-fault top-abstract-self-test model-compare-self-test release-figures-self-test budgets-self-test

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The three levels' bench runs and early runs are most of CI's time, and
# each keeps only a few threads busy: all six run side by side, three jobs
# each, with the output of each kept together
CI_SIDE_BY_SIDE = -j 6 --output-sync=target SIGNOFF_JOBS=3
.PHONY: ci-signoff
ci-signoff:
	$(MAKE) --no-print-directory $(CI_SIDE_BY_SIDE) EARLY_FROM_LAYOUT=1 $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# Early sign-off of every level, the slice on its placed database
early-ci:
	$(MAKE) --no-print-directory early EARLY_FROM_LAYOUT=1

# Floorplan check on its own bad cases
floorplan-self-test:
	python3 scripts/check_floorplan.py --self-test tests/cases/floorplan

# Pin table of the top's two revisions, for the integration notes
PIN_TABLE_DEFS ?= A=build/eco/views/wbf/wbf.def B=build/eco-b/views/wbf/wbf.def

.PHONY: pin-table pin-table-self-test
pin-table:
	python3 scripts/pin_table.py $(addprefix --def ,$(PIN_TABLE_DEFS)) --out doc/pin_table.rst

# Pin table on its own bad cases
pin-table-self-test:
	python3 scripts/pin_table.py --self-test tests/cases/pins

# Whole sign-off: every level from a clean checkout to GDS, partitions ahead
# of the top and revision A ahead of B, then the sign-off command at each
# level and both revisions with the release bars, and the own checks. The
# partitions are judged side by side, then both tops, whose levels check
# reads the partitions' reports. A release compares its figures with the
# record, so a change that moves them is recorded first, in a run of its
# own (signoff run --record).
OWN_CHECKS = reset-check scan-check flat-timing targets-check revision-compare model-compare
OWN_CHECKS_B = scan-check flat-timing targets-check
SIGNOFF_FLAGS ?= --release

# Judge some levels side by side, each into its own folder and log
define signoff_side_by_side
pids=""; \
for level in $(1); do \
  echo "signoff: $$level"; \
  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(RUNS_DIR)/$$level-full -j $(SIGNOFF_JOBS) > $(RUNS_DIR)/$$level-full.log 2>&1 & \
  pids="$$pids $$!"; \
done; \
for pid in $$pids; do wait $$pid || status=1; done; \
for level in $(1); do echo "signoff: $$(tail -n 1 $(RUNS_DIR)/$$level-full.log)"; done
endef

signoff: synth equiv
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-b
	@mkdir -p $(RUNS_DIR)
	status=0; \
	$(call signoff_side_by_side,$(PARTITIONS)); \
	$(call signoff_side_by_side,wbf wbf_b); \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in $(OWN_CHECKS_B); do $(MAKE) --no-print-directory $$check TOP_FLOW=build/flow-b CHECKS_BUILD=build/checks-b || status=1; done; \
	exit $$status

FORCE:
