# Layout flow targets

include tools/pnr.mk

FLOW_DIR := $(CURDIR)/flow
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_BUILD := $(CURDIR)/build/views
TOP_REVISION ?= B

# Threads of one run; two runs side by side take 4 each
FLOW_CORES ?= 8

# Netlists from synthesis and constraints, one a level
NETLIST_wbf_slice ?= $(CURDIR)/build/synth/wbf_slice/netlist.v
NETLIST_wbf_ctrl ?= $(CURDIR)/build/synth/wbf_ctrl/netlist.v
NETLIST_wbf ?= $(CURDIR)/build/synth/wbf/netlist.v
SDC_wbf_slice ?= $(CURDIR)/constraints/wbf_slice/flow.sdc
SDC_wbf_ctrl ?= $(CURDIR)/constraints/wbf_ctrl/flow.sdc
SDC_wbf ?= $(CURDIR)/constraints/wbf/flow.sdc
VIEWS_SDC_wbf_slice ?= $(CURDIR)/constraints/wbf_slice/views.sdc
VIEWS_SDC_wbf_ctrl ?= $(CURDIR)/constraints/wbf_ctrl/views.sdc
VIEWS_SDC_wbf ?= $(CURDIR)/constraints/wbf/views.sdc

# Scan flops of the reset synchronizer stay plain
SCAN_EXCLUDE_wbf = *reset_sync*

# Plain flops map to DFFHQx4, which has no scan twin, unless barred here;
# the platform sets this list itself, so it goes on the command line. The
# platform bars every fractional-drive (xp) cell; here they are barred by
# family, all but the hold buffers HB1xp67 to HB4xp67, whose one cell
# gives the delay of two or three plain buffers at the fast corner
# (HB4xp67 40 ps, BUFx2 17 ps).
FLOW_XP_FAMILIES = A O N I X M F HA
FLOW_DONT_USE = *x1p*_ASAP7* $(foreach family,$(FLOW_XP_FAMILIES),$(family)*xp*_ASAP7*) SDF* ICG* DFFHQx4*
# The control keeps release 1.1's hold repair, with every xp cell barred
# (see its settings)
FLOW_DONT_USE_wbf_ctrl = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Routed partition views for the top
FLOW_PARTITIONS = wbf_slice wbf_ctrl
VIEW_CORNERS = slow typical fast
PARTITION_LEFS = $(foreach level,$(FLOW_PARTITIONS),$(VIEWS_BUILD)/$(level)/$(level).lef)
PARTITION_LIBS = $(foreach level,$(FLOW_PARTITIONS),$(VIEWS_BUILD)/$(level)/$(level)_slow.lib)
PARTITION_TYPICAL_LIBS = $(foreach level,$(FLOW_PARTITIONS),$(VIEWS_BUILD)/$(level)/$(level)_typical.lib)
PARTITION_FAST_LIBS = $(foreach level,$(FLOW_PARTITIONS),$(VIEWS_BUILD)/$(level)/$(level)_fast.lib)
PARTITION_GDS = $(foreach level,$(FLOW_PARTITIONS),$(VIEWS_BUILD)/$(level)/$(level).gds)

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Stock flow on one level, from its own build folder or the one given second.
# It runs serially (-j1) even under a parallel make of the project, which
# runs levels side by side: its 2_floorplan.sdc needs 2_1_floorplan.sdc,
# which no rule of its own makes, so a parallel make of it stops there.
define flow_make
cd $(or $(2),$(FLOW_BUILD)/$(1)) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(or $(2),$(FLOW_BUILD)/$(1)) \
  FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_DIR)/scripts FLOORPLAN_DIR=$(FLOW_BUILD)/$(1) \
  SYNTH_NETLIST_FILES=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) \
  SCAN_EXCLUDE='$(SCAN_EXCLUDE_$(1))' DONT_USE_CELLS='$(or $(FLOW_DONT_USE_$(1)),$(FLOW_DONT_USE))' NUM_CORES=$(FLOW_CORES) \
  POST_DETAIL_ROUTE_TCL=$(ROUTE_FINISH_HOOK) CTS_ARGS='$(PNR_CTS_ARGS)' \
  $(if $(filter wbf,$(1)),PARTITION_LEFS='$(PARTITION_LEFS)' PARTITION_LIBS='$(PARTITION_LIBS)' \
    PARTITION_TYPICAL_LIBS='$(PARTITION_TYPICAL_LIBS)' PARTITION_FAST_LIBS='$(PARTITION_FAST_LIBS)' \
    PARTITION_GDS='$(PARTITION_GDS)' TOP_REVISION=$(TOP_REVISION))
endef

# Stages after placement keep the netlist and constraints of the placement
flow_keep = -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

# Floorplan numbers from the netlist, and for the top from the partitions
$(FLOW_BUILD)/%/floorplan.mk: flow/floorplan.py
	@test -f "$(NETLIST_$*)" || { echo "flow: no netlist for $* at $(NETLIST_$*)"; exit 1; }
	@test -f "$(SDC_$*)" || { echo "flow: no constraints for $* at $(SDC_$*)"; exit 1; }
	python3 flow/floorplan.py --level $* --netlist $(NETLIST_$*) --revision $(TOP_REVISION) \
	  --lib '$(FLOW_PLATFORM)/lib/NLDM/*_SS_*' --lib '$(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib' \
	  --lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef $(if $(filter wbf,$*),$(addprefix --lef ,$(PARTITION_LEFS))) \
	  --out $(FLOW_BUILD)/$*

# Placement with scan swap, stitch, timing, views, picture and check. The
# stock flow reads its own copy of the constraints, which source their
# neighbours by their folder, so those are copied beside it.
define flow_level
.PHONY: place-$(1)
place-$(1):
	rm -rf $(addprefix $(FLOW_BUILD)/$(1)/,floorplan.mk results logs reports objects views)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_BUILD)/$(1)/floorplan.mk
	$(call flow_make,$(1)) do-yosys
	cp $(dir $(SDC_$(1)))*.sdc $(call flow_results,$(1))/
	$(call flow_make,$(1)) -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc place
	$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  PLACED_TIMING_REPORT=$(FLOW_BUILD)/$(1)/placed_timing.rpt
	$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views \
	  VIEWS_DIR=$(FLOW_BUILD)/$(1)/views VIEWS_SDC=$(or $(VIEWS_SDC_$(1)),none)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) picture-$(1)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-check-$(1)

.PHONY: picture-$(1)
picture-$(1):
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/$(1)/views/$(1).def PICTURE_PNG=$(FLOW_BUILD)/$(1).png \
	  PICTURE_RESOLUTION=$(if $(filter wbf,$(1)),0.3,0.1) \
	  PICTURE_LEFS="$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef $(if $(filter wbf,$(1)),$(PARTITION_LEFS))" \
	  $(PICTURE_EXE) -exit -no_splash $(FLOW_DIR)/scripts/picture.tcl

.PHONY: floorplan-check-$(1)
floorplan-check-$(1):
	python3 scripts/check_floorplan.py --level $(1) --def $(FLOW_BUILD)/$(1)/views/$(1).def \
	  --settings $(FLOW_DIR)/$(1)/config.mk \
	  --sram-lef $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef \
	  $(if $(filter wbf,$(1)),$(addprefix --partition-lef ,$(PARTITION_LEFS)))
endef

$(foreach level,wbf_slice wbf_ctrl wbf,$(eval $(call flow_level,$(level))))

# The top needs both partitions' views first
$(PARTITION_LEFS) $(PARTITION_LIBS):
	@echo "flow: $@ is missing; run views-wbf_slice and views-wbf_ctrl first"; exit 1
$(FLOW_BUILD)/wbf/floorplan.mk: $(PARTITION_LEFS) $(PARTITION_LIBS)

# Global route of the top and its congestion by region
.PHONY: groute-wbf
groute-wbf:
	$(call flow_make,wbf) $(call flow_keep,wbf) $(call flow_results,wbf)/5_1_grt.odb
	python3 flow/congestion.py --guide $(call flow_results,wbf)/route.guide \
	  --floorplan $(FLOW_BUILD)/wbf/floorplan.tcl --def $(FLOW_BUILD)/wbf/views/wbf.def \
	  --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --log $(FLOW_BUILD)/wbf/logs/asap7/wbf/base/5_1_grt.log \
	  --out $(FLOW_BUILD)/wbf/congestion.rpt

.PHONY: floorplan-check
floorplan-check: floorplan-check-wbf_slice floorplan-check-wbf_ctrl floorplan-check-wbf
	python3 scripts/check_floorplan.py --self-test tests/cases/floorplan

# Clock tree, timing repair, routing, fill, GDS and hand-off views
define flow_finish
.PHONY: route-$(1) gds-$(1) views-$(1) routed-picture-$(1)
route-$(1): $(ROUTE_FINISH_HOOK)
	@uptime
	$(call flow_make,$(1)) $(call flow_keep,$(1)) $(call flow_results,$(1))/5_route.odb

gds-$(1): route-$(1)
	$(call flow_make,$(1)) $(call flow_keep,$(1)) $(call flow_results,$(1))/6_final.gds $(call flow_results,$(1))/6_final.sdc
	$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_report.tcl RUN_LOG_NAME_STEM=routed_report \
	  ROUTED_REPORT=$(FLOW_BUILD)/$(1)/routed.rpt
	$(if $(and $(filter wbf,$(1)),$(filter A,$(TOP_REVISION))),$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/strip_list.tcl RUN_LOG_NAME_STEM=strip_list \
	  STRIP_CELLS=$(FLOW_BUILD)/$(1)/strip_cells.txt BAND_NETS=$(FLOW_BUILD)/$(1)/band_nets.txt)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) routed-picture-$(1)

routed-picture-$(1):
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call flow_results,$(1))/6_final.def PICTURE_PNG=$(FLOW_BUILD)/$(1)_routed.png \
	  PICTURE_RESOLUTION=$(if $(filter wbf,$(1)),0.3,0.1) \
	  PICTURE_LEFS="$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef $(if $(filter wbf,$(1)),$(PARTITION_LEFS))" \
	  $(PICTURE_EXE) -exit -no_splash $(FLOW_DIR)/scripts/picture.tcl

views-$(1): gds-$(1)
	$$(call level_views,$(1),$(FLOW_BUILD)/$(1),$(VIEWS_BUILD)/$(1))
endef

# Pictures of the routed levels for the documents, about 640 pixels on
# the long side: the partitions from their views, the tops after the ECO
PICTURE_BASE_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
define draw_picture
QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(3) \
  PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(4)" $(PICTURE_EXE) -exit -no_splash $(FLOW_DIR)/scripts/picture.tcl
endef

.PHONY: pictures
pictures:
	$(call draw_picture,$(VIEWS_BUILD)/wbf_slice/wbf_slice.def,$(CURDIR)/doc/images/wbf_slice_routed.png,0.246)
	$(call draw_picture,$(VIEWS_BUILD)/wbf_ctrl/wbf_ctrl.def,$(CURDIR)/doc/images/wbf_ctrl_routed.png,0.246)
	$(call draw_picture,$(ECO_VIEWS)/wbf.def,$(CURDIR)/doc/images/wbf_routed_rev_a.png,0.70,$(PARTITION_LEFS))
	$(call draw_picture,$(REVISION_B_VIEWS)/wbf.def,$(CURDIR)/doc/images/wbf_routed_rev_b.png,0.70,$(PARTITION_LEFS))

# Hand-off views of a routed level: a session for each corner's timing
# view, the abstract from the slow one, and the routed files
define level_views
mkdir -p $(3)
$(call $(if $(filter wbf,$(1)),flat_timing_views,corner_timing_views),$(1),$(2),$(3))
cp $(2)/results/asap7/$(1)/base/6_final.v $(3)/$(1).v
cp $(2)/results/asap7/$(1)/base/6_final.spef $(3)/$(1).spef
cp $(2)/results/asap7/$(1)/base/6_final.sdc $(3)/$(1).sdc
cp $(2)/results/asap7/$(1)/base/6_final.def $(3)/$(1).def
cp $(2)/results/asap7/$(1)/base/6_final.gds $(3)/$(1).gds
@ls -l $(3)
endef

define corner_timing_views
$(foreach corner,$(if $(VIEWS_SDC_$(1)),$(VIEW_CORNERS)),
$(call flow_make,$(1),$(2)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_corner_view.tcl RUN_LOG_NAME_STEM=view_$(corner) \
  VIEW_CORNER=$(corner) VIEWS_SDC=$(VIEWS_SDC_$(1)) VIEWS_DIR=$(3))
endef

# The top's timing views come from the whole fabric timed flat, with the
# partitions' routed netlists and wires in place of their views. A view
# reads the net behind each pin as one capacitance, and the top's database
# session carried the control's error at its long tag and mask nets into
# the top's view, up to 10 ps optimistic on hold. The abstract still comes
# from a session on the top's database, which leaves its slow model in the
# build folder. The slice's SRAM has one view for every corner.
FLAT_VIEW_MACRO_LIBS = $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
FLAT_VIEW_PARTITIONS = $(foreach level,$(FLOW_PARTITIONS),$(level) $(VIEWS_BUILD)/$(level)/$(level).v $(VIEWS_BUILD)/$(level)/$(level).spef)

define flat_timing_views
$(foreach corner,$(VIEW_CORNERS),
$(call flow_make,$(1),$(2)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_flat_view.tcl RUN_LOG_NAME_STEM=flat_view_$(corner) \
  VIEW_CORNER=$(corner) VIEWS_SDC=$(VIEWS_SDC_$(1)) VIEWS_DIR=$(3) \
  FLAT_VIEW_MACRO_LIBS='$(FLAT_VIEW_MACRO_LIBS)' FLAT_VIEW_PARTITIONS='$(FLAT_VIEW_PARTITIONS)')
$(call flow_make,$(1),$(2)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_corner_view.tcl RUN_LOG_NAME_STEM=view_slow \
  VIEW_CORNER=slow VIEWS_SDC=$(VIEWS_SDC_$(1)) VIEWS_DIR=$(2)/database_views
python3 scripts/top_abstract.py --lef $(2)/database_views/$(1).lef --def $(2)/results/asap7/$(1)/base/6_final.def \
  --tech $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef --top-layer M7 --out $(3)/$(1).lef
endef

$(foreach level,wbf_slice wbf_ctrl wbf,$(eval $(call flow_finish,$(level))))

# Every level's hand-off views, partitions first, then revision A of the top
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-wbf_slice place-wbf_ctrl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-wbf_slice views-wbf_ctrl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-wbf TOP_REVISION=A
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds-wbf TOP_REVISION=A
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-wbf TOP_REVISION=A
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-views-wbf TOP_REVISION=A
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pack-wbf_slice pack-wbf_ctrl pack-wbf_a

# Revision B of the top, from the same partition views and revision A's
# pins, in folders of its own so that revision A's database stays beside
# it for the comparison
REVISION_B_BUILD := $(CURDIR)/build/flow-b
REVISION_B_VIEWS := $(CURDIR)/build/eco-b/views/wbf
.PHONY: handoff-b
handoff-b:
	@test -f $(ECO_VIEWS)/wbf.def || { echo "flow: build revision A first, revision B keeps its pins"; exit 1; }
	mkdir -p $(REVISION_B_BUILD)/wbf
	cp $(ECO_VIEWS)/wbf.def $(REVISION_B_BUILD)/revision_a.def
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place-wbf TOP_REVISION=B FLOW_BUILD=$(REVISION_B_BUILD) \
	  REVISION_A_DEF=$(REVISION_B_BUILD)/revision_a.def
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds-wbf TOP_REVISION=B FLOW_BUILD=$(REVISION_B_BUILD)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-wbf TOP_REVISION=B FLOW_BUILD=$(REVISION_B_BUILD) ECO_VIEWS=$(REVISION_B_VIEWS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-views-wbf TOP_REVISION=B FLOW_BUILD=$(REVISION_B_BUILD) ECO_VIEWS=$(REVISION_B_VIEWS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pack-wbf_b

# ECO on the routed top, from its final database into a folder of its own:
# the control's clock leaf sized from the first list, and delay stages from
# the second only where no leaf brings the issue inputs to the margin, then
# setup and hold repair, and the changed nets rerouted, reported and
# streamed again
ECO_BUILD := $(FLOW_BUILD)/wbf/eco
ECO_RESULTS := $(ECO_BUILD)/results/asap7/wbf/base
ECO_VIEWS := $(CURDIR)/build/eco/views/wbf
ECO_CLOCK_PIN = u_ctrl/clk
ECO_CLOCK_CELLS = BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
ECO_DELAY_CELLS = BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
ECO_DELAY_STAGES = 2
# Flat, the port budgets count from the fabric's mean clock, which lies
# before the top's own registers; with 15 ps more hold here a configuration
# register still missed flat hold by 7.5 ps at the slow corner (0489fc1).
# A pad stops where the pin's setup slack falls within the guard.
ECO_TOP_HOLD_MARGIN = 45
# The clock plan puts the top's own registers 15 ps after the slices'
# registers, timed by the latest register of the slice's view, as the tree
# builder balances them. A stage of BUFx12f in SLVT takes them about
# 20 ps later, so one goes in only where they are more than half that
# early.
# Revision B's, 21 ps early, missed flat setup by 40.8 ps at the slices'
# clock gates from scan_en without a stage, and came out 35 ps late with
# a BUFx2 stage, which flat hold at its configuration registers could not
# take with the setup that they have.
ECO_TOP_PLAN = 15
ECO_TOP_CLOCK_CELL = BUFx12f_ASAP7_75t_SL
# Flat timing put the slices' port registers 13 to 18 ps before what their
# views' latest register gives, in both revisions of 3037ab4's layouts
ECO_SLICE_OFFSET = -15
ECO_TOP_PLAN_WINDOW = 10
ECO_TOP_CLOCK_STAGES = 6
# The result tags and the issue channel are sized too, in both revisions:
# sign-off counts their budgets from a top register that its extraction
# of the clock tree puts 27 ps later than the ECO's wires do, and in
# revision A fma0_tag[7] missed its setup into u_slice3 by 3.3 ps behind
# repeaters of 93 to 124 ps, and then iss_src_tag[47] into the control by
# 2.7 ps behind three BUFx2 of 57 to 69 ps
ECO_BROADCAST_PORTS = fma0_valid fma1_valid perm_valid ld_valid fma0_tag* fma1_tag* perm_tag* ld_tag* \
  iss_valid iss_cfg iss_src_valid* iss_src_tag*
ECO_BROADCAST_CELL = BUFx6f
ECO_TOP_SETUP_GUARD = 20
# The ECO times scan_en at its budget plus this guard. In revision A the
# ECO read the path into u_slice3 at +20.8 ps and sign-off at -3.0 ps:
# sign-off counts from a top register 29 ps later and reads the path
# 9 ps longer.
ECO_SCAN_ENABLE_GUARD = 30
ECO_TOP_FAST_PADS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
ECO_TOP_FAST_PAD_SETUP = 10
ECO_TOP_HOLD_STAGES = 6

.PHONY: eco-wbf eco-views-wbf
eco-wbf:
	@test -f $(call flow_results,wbf)/6_final.odb || { echo "flow: no routed top to change"; exit 1; }
	rm -rf $(addprefix $(ECO_BUILD)/,results logs reports objects routed.rpt)
	mkdir -p $(ECO_RESULTS)
	cp $(call flow_results,wbf)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(call flow_results,wbf)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call flow_make,wbf,$(ECO_BUILD)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_ctrl_clock.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(call flow_results,wbf) ECO_CLOCK_PIN=$(ECO_CLOCK_PIN) ECO_CLOCK_CELLS='$(ECO_CLOCK_CELLS)' ECO_DELAY_CELLS='$(ECO_DELAY_CELLS)' ECO_DELAY_STAGES=$(ECO_DELAY_STAGES) \
	  ECO_TOP_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) ECO_TOP_SETUP_GUARD=$(ECO_TOP_SETUP_GUARD) ECO_SCAN_ENABLE_GUARD=$(ECO_SCAN_ENABLE_GUARD) ECO_TOP_FAST_PADS='$(ECO_TOP_FAST_PADS)' ECO_TOP_FAST_PAD_SETUP=$(ECO_TOP_FAST_PAD_SETUP) ECO_TOP_HOLD_STAGES=$(ECO_TOP_HOLD_STAGES) \
	  ECO_TOP_PLAN=$(ECO_TOP_PLAN) ECO_TOP_CLOCK_CELL=$(ECO_TOP_CLOCK_CELL) ECO_TOP_PLAN_WINDOW=$(ECO_TOP_PLAN_WINDOW) ECO_TOP_CLOCK_STAGES=$(ECO_TOP_CLOCK_STAGES) \
	  ECO_SLICE_OFFSET=$(ECO_SLICE_OFFSET) ECO_BROADCAST_PORTS='$(ECO_BROADCAST_PORTS)' ECO_BROADCAST_CELL=$(ECO_BROADCAST_CELL) \
	  ECO_SLICE_LATENCY=$$(python3 $(CURDIR)/scripts/view_latency.py --latest $(VIEWS_BUILD)/wbf_slice/wbf_slice_slow.lib)
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "flow: the ECO wrote no database"; exit 1; }
	$(call flow_make,wbf,$(ECO_BUILD)) do-6_report do-gds
	$(call flow_make,wbf,$(ECO_BUILD)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/routed_report.tcl RUN_LOG_NAME_STEM=routed_report \
	  ROUTED_REPORT=$(ECO_BUILD)/routed.rpt GRT_LOG=$(ECO_BUILD)/logs/asap7/wbf/base/6_0_eco.log
	@cat $(ECO_BUILD)/routed.rpt

eco-views-wbf:
	@test -f $(ECO_RESULTS)/6_final.gds || { echo "flow: run eco-wbf first"; exit 1; }
	$(call level_views,wbf,$(ECO_BUILD),$(ECO_VIEWS))

# Scan enable tree of a routed level, timed with its shift constraints
SCAN_ENABLE_BUILD ?= $(CURDIR)/build/eco/scan
scan-enable-report-%:
	mkdir -p $(SCAN_ENABLE_BUILD)/$*
	$(call flow_make,$*,$(SCAN_ENABLE_BUILD)/$*) run RUN_SCRIPT=$(FLOW_DIR)/scripts/scan_enable_report.tcl RUN_LOG_NAME_STEM=scan_enable \
	  SCAN_SOURCE=$(or $(SCAN_SOURCE),$(call flow_results,$*)) SHIFT_SDC=$(CURDIR)/constraints/$*/shift.sdc

# Hand-off packages: each whole package in build/release, and its LEF,
# Liberty, mode constraints and manifest in a folder of the kept parts.
# The handoff targets keep them in the build folder, so that a rebuild is
# compared with the committed release/ and never overwrites it; make
# release writes them into release/.
RELEASE_BUILD = build/release
RELEASE_KEPT ?= build/release-kept
RELEASE_NAMES = wbf_slice wbf_ctrl wbf_a wbf_b
RELEASE_LEVEL_wbf_slice = wbf_slice
RELEASE_LEVEL_wbf_ctrl = wbf_ctrl
RELEASE_LEVEL_wbf_a = wbf
RELEASE_LEVEL_wbf_b = wbf
RELEASE_VIEWS_wbf_slice = build/views/wbf_slice
RELEASE_VIEWS_wbf_ctrl = build/views/wbf_ctrl
RELEASE_VIEWS_wbf_a = build/eco/views/wbf
RELEASE_VIEWS_wbf_b = build/eco-b/views/wbf
RELEASE_REPORT = build/checks/revision_compare.txt
RELEASE_FAULT_DIR = build/release-fault

# The tops are timed flat, with the partitions' netlists and SPEF, to find
# the clock reference of their port budgets
RELEASE_PARTITIONS_wbf_a = $(foreach level,wbf_slice wbf_ctrl,build/views/$(level))
RELEASE_PARTITIONS_wbf_b = $(RELEASE_PARTITIONS_wbf_a)

# Timing sessions of the packages' SDC, one corner each
RELEASE_TIMING = build/release-timing
RELEASE_JOBS ?= 6
RELEASE_LIBS_slow = $(FLAT_LIBS_slow)
RELEASE_LIBS_typical = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(firstword $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))) $(CHECK_LIB_DIR)/fakeregfile_64x64.lib
RELEASE_LIBS_fast = $(FLAT_LIBS_fast)
release_timing = --jobs $(RELEASE_JOBS) $(foreach corner,slow typical fast,--liberty $(corner) "$(strip $(RELEASE_LIBS_$(corner)))")

define release_package
.PHONY: pack-$(1)
pack-$(1):
	python3 scripts/pack_release.py pack --name $(1) --level $(RELEASE_LEVEL_$(1)) --views $(RELEASE_VIEWS_$(1)) \
	  $(foreach folder,$(RELEASE_PARTITIONS_$(1)),--partition $(folder)) \
	  --constraints constraints/$(RELEASE_LEVEL_$(1)) --build $(RELEASE_BUILD) --repository $(RELEASE_KEPT) \
	  --sessions $(RELEASE_TIMING)/pack $(release_timing)
endef
$(foreach name,$(RELEASE_NAMES),$(eval $(call release_package,$(name))))

.PHONY: release release-report release-check release-check-fault
release:
	@present="$(strip $(foreach name,$(RELEASE_NAMES),$(if $(wildcard $(RELEASE_VIEWS_$(name))/$(RELEASE_LEVEL_$(name)).lef),$(name))))"; \
	  test -n "$$present" || { echo "release: no hand-off views yet, run make handoff first"; exit 1; }; \
	  echo "release: packing $$present"; \
	  for name in $$present; do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pack-$$name RELEASE_KEPT=release || exit 1; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-report

# Copy the revision comparison only when it is newer than both tops'
# layouts, because an older one describes other layouts
release-report:
	@if [ ! -f $(RELEASE_REPORT) ]; then \
	  echo "release: no revision comparison yet, make revision-compare writes it"; \
	elif [ ! $(RELEASE_REPORT) -nt $(RELEASE_VIEWS_wbf_a)/wbf.def ] || [ ! $(RELEASE_REPORT) -nt $(RELEASE_VIEWS_wbf_b)/wbf.def ]; then \
	  echo "release: $(RELEASE_REPORT) is older than a top's layout, so it is not copied"; \
	else \
	  { echo "# Generated by scripts/compare_revisions.py (make revision-compare) and copied by make release"; \
	    cat $(RELEASE_REPORT); } > release/revision_compare.txt; \
	  echo "release: release/revision_compare.txt, $$(tail -1 $(RELEASE_REPORT))"; \
	fi

# The files against their manifests, then each package's SDC timed on its
# routed level against the flow's SDC at every corner
release-check:
	python3 scripts/pack_release.py check --repository release --build $(RELEASE_BUILD)
	python3 scripts/pack_release.py check-sdc --repository release --sessions $(RELEASE_TIMING)/check $(release_timing)

# A sample package and damaged copies of it, each of which must fail
release-check-fault:
	python3 scripts/pack_release.py self-test --cases tests/cases/release --scratch $(RELEASE_FAULT_DIR) $(release_timing)

# The abstract shaper on an L-shaped sample, and inputs it must refuse
.PHONY: top-abstract-self-test
top-abstract-self-test:
	python3 scripts/top_abstract.py self-test --cases tests/cases/release/l_shape --tech $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
