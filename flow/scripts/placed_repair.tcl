# Setup repair after placement

# Repair setup on the placed design, so that the placed timing is what the
# clock tree starts from
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
