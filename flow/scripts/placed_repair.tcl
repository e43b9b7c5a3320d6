# Setup repair after placement

# Repair setup on the placed design, so that the placed timing is what the
# clock tree starts from
estimate_parasitics -placement
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set keep_logic [expr {[info exists ::env(SKIP_PIN_SWAP)] && $::env(SKIP_PIN_SWAP) ? {-skip_pin_swap} : {}}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin {*}$keep_logic
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
