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
SIGNOFF_JOBS = 4

# Tool commands and options
include tools/tools.mk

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

.PHONY: all synth synth-depth eqcheck eqcheck-placed-wbf_slice bench early ci signoff model FORCE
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
eqcheck: $(addprefix eqcheck-,$(LEVELS))

$(EQ_DIR)/%/inputs.sha256: $(SYNTH_DIR)/%/netlist.v FORCE
	$(call stamp,$@,$*,$(SYNTH_DIR)/$*/netlist.v $(call design_files,$*) tools/eqcheck_job.py tools/tools.mk)

$(EQ_DIR)/%/pass: $(EQ_DIR)/%/inputs.sha256
	@echo "equivalence: $* synthesized netlist"
	@rm -f $@
	$(call eq_run,$*,$(EQ_DIR)/$*/run,$(SYNTH_DIR)/$*/netlist.v,$(SYNTH_DIR)/$*/stages,$(call design_files,$*),$(BLACKBOXES_$*))
	@touch $@

eqcheck-%: $(EQ_DIR)/%/pass
	@true

# Equivalence of the placed slice netlist that the layout flow leaves
PLACED_NETLIST_wbf_slice ?= build/flow/wbf_slice/views/wbf_slice.v

eqcheck-placed-wbf_slice: $(SYNTH_DIR)/wbf_slice/netlist.v
	@test -s $(PLACED_NETLIST_wbf_slice) || { echo "equivalence: no placed netlist $(PLACED_NETLIST_wbf_slice)"; exit 1; }
	@echo "equivalence: wbf_slice placed netlist"
	$(call eq_run,wbf_slice,$(EQ_DIR)/wbf_slice-placed/run,$(PLACED_NETLIST_wbf_slice),$(SYNTH_DIR)/wbf_slice/stages,$(call design_files,wbf_slice),)

# Sign-off: design and bench on the RTL
bench: $(addprefix bench-,$(LEVELS))

$(RUNS_DIR)/%-bench.sha256: FORCE
	$(call stamp,$@,$*,$(sort $(call design_files,$*) $(call bench_files,$*)) designs/$*.json signoff/$*.toml signoff/$*.limits.toml $(wildcard sim/*.sv tests/cases/*.hex))

$(RUNS_DIR)/%-bench.pass: $(RUNS_DIR)/%-bench.sha256
	@rm -f $@
	signoff run signoff/$*.toml --only lock,design,bench --out $(RUNS_DIR)/$*-bench -j $(SIGNOFF_JOBS)
	@touch $@

bench-%: $(RUNS_DIR)/%-bench.pass
	@true

# Sign-off: constraints before routing, on the netlist, or with EARLY_FROM_LAYOUT on the placed database where CI has one
early: $(addprefix early-,$(LEVELS))

PLACED_DEF_wbf_slice ?= build/flow/wbf_slice/views/wbf_slice.def
early_input = $(or $(and $(EARLY_FROM_LAYOUT),$(PLACED_DEF_$(1))),$(SYNTH_DIR)/$(1)/netlist.v)
VIEWS_wbf = $(wildcard $(foreach level,$(PARTITIONS),build/flow/$(level)/views/$(level).lef build/flow/$(level)/views/$(level)_*.lib))

$(RUNS_DIR)/%-early.sha256: $(SYNTH_DIR)/%/netlist.v FORCE
	$(call stamp,$@,$* $(call early_input,$*),$(call early_input,$*) $(VIEWS_$*) $(wildcard constraints/$*/*.sdc) signoff/$*.toml signoff/$*.limits.toml designs/$*.json)

$(RUNS_DIR)/%-early.pass: $(RUNS_DIR)/%-early.sha256
	@rm -f $@
	signoff run signoff/$*.toml --early $(call early_input,$*) --out $(RUNS_DIR)/$*-early -j $(SIGNOFF_JOBS)
	@touch $@

early-%: $(RUNS_DIR)/%-early.pass
	@true

# Reference model
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# Continuous integration
ci: bench
	$(MAKE) synth-wbf_slice
	$(MAKE) place-wbf_slice
	$(MAKE) eqcheck-placed-wbf_slice
	$(MAKE) early EARLY_FROM_LAYOUT=1
	$(MAKE) floorplan-check-wbf_slice

# Whole sign-off, partitions ahead of the top
FLOW_SIGNOFF_TARGETS ?= place-wbf_slice place-wbf_ctrl place-wbf

signoff: synth eqcheck
	for target in $(FLOW_SIGNOFF_TARGETS); do $(MAKE) $$target || exit 1; done
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out $(RUNS_DIR)/$$level -j $(SIGNOFF_JOBS) || status=1; \
	done; exit $${status:-0}

FORCE:
