source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] closing.tcl]
source [file join [file dirname [info script]] spines.tcl]
read_corners
read_db $::env(TOP_BUILD)/place.odb
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
free_scan_enable $scan_enable_delay
set block [ord::get_db_block]

# The tiles are sinks with their own insertion delay from their timing
# views, so that the tree reaches each tile clock pin that much earlier
# than the top's registers. The memories stay on the clock, and the tree
# puts them on leaves among their registers. Hung on the nearest leaf after
# the tree instead, each brought 25 fF and up to 30 um of wire onto a net
# sized without them, and edges of 160 to 250 ps there.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set_wire_rc -clock -layer $clock_wire_layer

# The spine groups are emptied while the tree is built. With their
# members fenced, the builder kept its buffers out of the channels and
# drove the spine leaves from the channel mouths over up to 100 um of wire
# (slews to 310 ps), and balanced the tree around those wires. Buffers
# that serve only a spine join it afterwards, as do those that stand in it.
set members {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    lappend members $group $inst
    $group removeInst $inst
  }
}
bounded_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -balance_levels
foreach {group inst} $members {
  $group addInst $inst
}
puts "clock buffers joining the spines: [join_spines]"
puts "clock buffers joining the spines where they stand: [join_spine_clocks]"

detailed_placement

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands, and the scan enable is freed again with them.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_enable $scan_enable_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree $::env(TOP_BUILD)/cts.tree_before_repair.txt

# Setup and hold at both corners, then legal places. The repair's last
# steps would move register clocks, and on this placement they delayed the
# east spine's registers by 450 ps. With the tree's buffers free, repair
# also left two tiles' clock pins 140 ps later than the tree had built them
# (50 ps with the buffers held), so they are held during the repair.
set tree [clock_tree_cells]
set_dont_touch $tree
repair_timing -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin -skip_last_gasp
unset_dont_touch $tree
puts "cells joining the spines: [join_spines]"
detailed_placement
puts "buffers taken out of detours: [remove_detours $detour_limit]"
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_tree $::env(TOP_BUILD)/cts.tree.txt
report_clock_latency > $::env(TOP_BUILD)/cts.clock.txt
report_clock_latency -include_internal_latency >> $::env(TOP_BUILD)/cts.clock.txt
report_clock_skew >> $::env(TOP_BUILD)/cts.clock.txt
report_clock_skew -hold >> $::env(TOP_BUILD)/cts.clock.txt
report_closing cts
save_stage cts
