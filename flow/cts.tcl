source flow/common.tcl
load_checkpoint scan
read_constraints $::env(SDC_FUNC)
load_wire_rc

# The platform's clock wire estimate (51 ohm/um) is far above the M4 to M6 wires that the tree is
# routed on, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5

# clock tree
# Gated registers get their own subtrees below their clock gates, which the builder balances against
# the free registers.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
detailed_placement

# scan chains in leaf order
source flow/scan_order.tcl
scan_order $build/scan_chains.txt

# port budgets from the built tree
read_clocked_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
refresh_port_budgets
report_stage cts_tree

# setup at the slow corner, functional mode
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement

# hold at the fast corner, in both modes
estimate_parasitics -placement
refresh_port_budgets
repair_hold
detailed_placement
estimate_parasitics -placement
refresh_port_budgets
repair_setup_after_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
refresh_port_budgets
check_constraints
report_stage cts

write_db $build/cts.odb
