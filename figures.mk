# Release figures

# Builds to compare; the first is the build folder of a checkout of the
# release 1.0 commit. With FIGURES_BEFORE empty the table holds the later
# build alone.
FIGURES_BEFORE ?= build/release-1.0
FIGURES_BEFORE_LABEL ?= 1.0
FIGURES_AFTER ?= build
FIGURES_AFTER_LABEL ?= 1.1

# Hold reports of each build by level, wbf being revision A. Each must have
# read the layout that the level's sign-off report signed off, so a report
# of an older layout fails the table.
FIGURES_BEFORE_HOLD ?= wbf_slice=build/hold-report-1.0/wbf_slice.rpt wbf_ctrl=build/hold-report-1.0/wbf_ctrl.rpt \
  wbf=build/hold-report-1.0/wbf_a.rpt wbf_b=build/hold-report-1.0/wbf_b.rpt
FIGURES_AFTER_HOLD ?= wbf_slice=build/hold-report/wbf_slice.rpt wbf_ctrl=build/hold-report/wbf_ctrl.rpt \
  wbf=build/hold-report/wbf.rpt wbf_b=build/hold-report/wbf_b.rpt

FIGURES_OUT ?= build/release-figures.rst
FIGURES_PYTHON ?= python3

.PHONY: release-figures release-figures-self-test
release-figures:
	@mkdir -p $(dir $(FIGURES_OUT))
	$(FIGURES_PYTHON) scripts/release_figures.py \
	  $(if $(FIGURES_BEFORE),--before $(FIGURES_BEFORE) --before-label $(FIGURES_BEFORE_LABEL) $(addprefix --before-hold ,$(FIGURES_BEFORE_HOLD))) \
	  --after $(FIGURES_AFTER) --after-label $(FIGURES_AFTER_LABEL) $(addprefix --after-hold ,$(FIGURES_AFTER_HOLD)) \
	  --out $(FIGURES_OUT)

# Every bad case in tests/cases/figures must fail for its own reason
release-figures-self-test:
	$(FIGURES_PYTHON) scripts/release_figures.py --self-test
