# Router settings for the layout flow

# Run the stock flow's stages on laypnr
export OPENROAD_EXE ?= $(shell command -v laypnr)
PNR_BATCH = $(OPENROAD_EXE) -exit -no_splash

# Pictures come from OpenROAD itself, because laypnr draws none
PICTURE_EXE ?= $(shell command -v openroad)

# Clock tree options of the router: a tree of BUFx12f with its skew bound
# to 30 ps, which the builder would otherwise spend on timing, and leaves
# that aim at a 50 ps slew within a 62 ps bound. The builder's own aim of
# 37.5 ps gave leaves of six flops and 13 levels in the slice; at 50 ps
# the slice's tree is 8 to 12 ps and the control's 17 ps shorter, and the
# worst clock pin reads 42 and 47 ps at the typical corner against the
# sign-off's 60 (leaves of 25 to 30 flops once reached 72)
PNR_CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_R -root_buf BUFx12f_ASAP7_75t_R -max_skew 30 -max_sink_slew 62 -max_slew 50

# Routing hook, with the router's own commands: repair setup and hold on
# extracted wires, because the routed wires took up to 11 ps of hold slack
# from the slice's ports, then mend the few markers that detailed route
# leaves. The hook is written at run time so that it stays in this file.
ROUTE_FINISH_HOOK = $(CURDIR)/build/flow/hooks/route_finish.tcl
$(ROUTE_FINISH_HOOK): tools/pnr.mk
	mkdir -p $(dir $@)
	printf '%s\n' '# Routed timing and markers' '' \
	  '# Repair timing on extracted wires, without rebuilding logic where the level keeps it' \
	  'set keep_logic [expr {[info exists ::env(SKIP_PIN_SWAP)] && $$::env(SKIP_PIN_SWAP) ? {-repair_args -skip_pin_swap} : {}}]' \
	  'repair_routed_timing -setup_margin 0 -hold_margin 5 -extract_args "-ext_model_file $$::env(RCX_RULES)" {*}$$keep_logic' '' \
	  '# Mend the markers that detailed route left' \
	  'puts "route: [finish_route] markers left"' > $@
