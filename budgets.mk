# Partition minimum budgets from the routed top

# BUDGETS_FROM names another build folder, such as a release's
BUDGETS_FROM ?= build
BUDGETS_LAYOUTS_A ?= $(BUDGETS_FROM)/checks/layouts
BUDGETS_LAYOUTS_B ?= $(BUDGETS_FROM)/checks-b/layouts
BUDGETS_VIEWS ?= $(BUDGETS_FROM)/views
BUDGETS_RUN ?= the layouts in $(BUDGETS_FROM)
BUDGETS_BUILD ?= build/budgets
BUDGETS_MARGIN ?= 10
BUDGETS_JOBS ?= 4
BUDGETS_STA ?= sta
BUDGETS_PARTITIONS := wbf_slice wbf_ctrl

BUDGETS_LIB_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
budgets_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(firstword $(wildcard $(BUDGETS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) $(BUDGETS_LIB_DIR)/fakeregfile_64x64.lib
BUDGETS_INTERFACES = $(foreach level,$(BUDGETS_PARTITIONS),--interface $(level)=constraints/$(level)/interface.sdc)

.PHONY: budgets budgets-check budgets-self-test
budgets:
	@mkdir -p $(BUDGETS_BUILD)
	python3 scripts/derive_budgets.py derive --out $(BUDGETS_BUILD) \
	  --layouts A=$(BUDGETS_LAYOUTS_A) --layouts B=$(BUDGETS_LAYOUTS_B) \
	  $(foreach level,$(BUDGETS_PARTITIONS),--partition-sdc $(level)=$(BUDGETS_VIEWS)/$(level)/$(level).sdc) \
	  $(BUDGETS_INTERFACES) --libs fast="$(call budgets_libs,FF)" --libs slow="$(call budgets_libs,SS)" \
	  --margin $(BUDGETS_MARGIN) --jobs $(BUDGETS_JOBS) --sta $(BUDGETS_STA) --run "$(BUDGETS_RUN)"

# Check the partitions' minimum delays against the derivation
budgets-check: budgets
	python3 scripts/derive_budgets.py check --pins $(BUDGETS_BUILD) $(BUDGETS_INTERFACES)

budgets-self-test:
	python3 scripts/derive_budgets.py --self-test tests/cases/budgets
