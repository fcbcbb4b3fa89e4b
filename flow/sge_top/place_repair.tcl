# Setup repair on the placed top, before the clock tree. The crossbar and link
# paths along the spine come out of placement well short, mostly on wire, and
# the stock flow repairs setup only after the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

