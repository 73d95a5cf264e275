source [file join [file dirname [info script]] stages.tcl]

set_thread_count $threads
read_corners
read_db $build_dir/cts/$design.odb
set_layout_rc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints
set block [ord::get_db_block]
set out [stage_dir grt]

# UNBUFFERED NETS
# A database whose clocks have no trees is not routed. On a placed database,
# the bare clk and pclk nets (9,484 and 132 sinks) raised the router's first
# count from 320,500 to 3,685,270 violations, spread over the whole die.
set widest ""
set widest_pins 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {$pins > $widest_pins} {
        set widest [$net getName]
        set widest_pins $pins
    }
}
if {$widest_pins > $route_max_net_pins} {
    error "net $widest has $widest_pins pins (limit $route_max_net_pins), so it has no tree and the database is not routed"
}
set congestion [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
set started [clock seconds]

# GLOBAL ROUTE
global_route {*}$congestion -verbose -congestion_report_file $out/congestion_first.rpt
set runtime [list "global route [expr {[clock seconds] - $started}] s"]

# REPAIR ON GLOBAL ROUTES
# Slew and load, setup at both corners, then hold at both, on the routes' own
# parasitics. Only the nets that the repairs touch are routed again.
# The repair's price of area against period is set by a script that the make
# include names, since its option is the tool's own. At the default price it
# stopped at -225.6 ps on route5's tree; at 10 it reached -159.1 ps.
if {![info exists ::env(REPAIR_PRICES_SCRIPT)] || ![file exists $::env(REPAIR_PRICES_SCRIPT)]} {
    error "no repair price script in REPAIR_PRICES_SCRIPT"
}
source $::env(REPAIR_PRICES_SCRIPT)
set started [clock seconds]
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental {*}$congestion
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $out/congestion.rpt
global_route -end_incremental {*}$congestion -congestion_report_file $out/congestion.rpt
check_placement -verbose
lappend runtime "repair on global routes [expr {[clock seconds] - $started}] s"

global_connect
save_stage grt

# Overflow is read from the router's congestion markers, one for each gcell
# edge over capacity; none are written when the route is clean.
proc congested_edges {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type: (Horizontal|Vertical) congestion} [read $channel]]
    close $channel
    return $count
}
set overflow [congested_edges $out/congestion.rpt]

estimate_parasitics -global_routing
read_constraints
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_clock_arrivals $out/clock_tree.rpt
write_summary $out/summary.rpt [concat [list "congested gcell edges $overflow" "widest net $widest_pins pins"] $runtime]

if {$overflow > $route_max_congested_edges} {
    error "global route leaves $overflow congested gcell edges (limit $route_max_congested_edges), so detailed routing is not started"
}

# DETAILED ROUTE
set out [stage_dir route]
set started [clock seconds]
set_thread_count $detail_route_threads
detailed_route -output_drc $out/drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
lappend runtime "detailed route [expr {[clock seconds] - $started}] s"

global_connect
save_stage route

# ROUTED REPORTS
set parasitics [read_routed_parasitics $out/$design.spef]
read_constraints
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_clock_arrivals $out/clock_tree.rpt
write_summary $out/summary.rpt [concat [list $parasitics "router DRC [drc_count $out/drc.rpt]" "unrouted nets [unrouted_nets]"] \
    $runtime]
