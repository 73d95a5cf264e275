source [file join [file dirname [info script]] stages.tcl]

set_thread_count $threads
read_corners
read_db $build_dir/route/$design.odb
set_layout_rc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use $dont_use
set block [ord::get_db_block]
set out [stage_dir eco]
set congestion [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
set runtime {}

set parasitics [read_routed_parasitics $out/routed.spef]
read_constraints 1
set before [list "before: setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps, $parasitics"]

# Each cell's master and place, and each net's pins, as they stand before the repair.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc cell_nets {name} {
    set inst [[ord::get_db_block] findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

set old_cells [cell_states]
set old_nets [dict create]
dict for {name state} $old_cells {
    dict set old_nets $name [cell_nets $name]
}

# REPAIR
# Slew and load first, since route8's routed layout still had 59 pins over the
# slew limit; then setup by sizing and pin swaps, and hold with a cap on new
# buffers. With drop-in budgets, setup repair may also buffer: sizing alone
# left the ports' budgets up to 59 ps short in a trial.
set started [clock seconds]
global_route -start_incremental {*}$congestion
repair_design
repair_timing -setup -skip_buffering -skip_gate_cloning
if {[dropin_budgets]} {
    repair_timing -setup -skip_gate_cloning
}
# Hold repair ends with RSZ-0060 once it reaches the cap, and keeps the
# buffers it has put in, so the stage goes on and the summary says so.
set hold_capped {}
set buffer_cap [expr {[dropin_budgets] ? $eco_dropin_buffer_percent : $eco_max_buffer_percent}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_cap} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    set hold_capped [list "hold repair stopped at its cap of $buffer_cap% new buffers"]
}
detailed_placement

# Nets of new, resized, moved and removed cells lose their wires, and are
# routed again from their new guides.
set touched [dict create]
set new_cells [cell_states]
dict for {name state} $new_cells {
    if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne $state} {
        foreach net [cell_nets $name] {
            dict set touched $net 1
        }
    }
}
dict for {name state} $old_cells {
    if {![dict exists $new_cells $name]} {
        foreach net [dict get $old_nets $name] {
            dict set touched $net 1
        }
    }
}

proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

set destroyed [destroy_wires [dict keys $touched]]
global_route -end_incremental {*}$congestion
lappend runtime "repair and global route [expr {[clock seconds] - $started}] s"
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"

# DETAILED ROUTE
# A pin that the router finds no access to stops detailed_route (DRT-1231),
# also on nets that the repair did not touch. The wires of the nets and pins
# that the message names are then destroyed, and the route is run once more.
proc named_nets {message} {
    set block [ord::get_db_block]
    set names {}
    foreach word [regexp -all -inline {[^\s'"`,;()]+} $message] {
        if {[$block findNet $word] ne "NULL"} {
            lappend names $word
            continue
        }
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
        }
    }
    return [lsort -unique $names]
}

set started [clock seconds]
set_thread_count $detail_route_threads
if {[catch {detailed_route -output_drc $out/drc.rpt -droute_end_iter $eco_detail_route_iterations -verbose 1} message]} {
    set names [named_nets $message]
    if {[llength $names] == 0} {
        error "detailed route stopped and named no net: $message"
    }
    puts "eco: detailed route stopped on [llength $names] nets, rerouting them: $message"
    global_route -start_incremental {*}$congestion
    destroy_wires $names
    global_route -end_incremental {*}$congestion
    detailed_route -output_drc $out/drc.rpt -droute_end_iter $eco_detail_route_iterations -verbose 1
}
lappend runtime "detailed route [expr {[clock seconds] - $started}] s"
set_thread_count $threads

global_connect
save_stage eco

# REPORTS
set parasitics [read_routed_parasitics $out/$design.spef]
read_constraints 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_clock_arrivals $out/clock_tree.rpt
write_summary $out/summary.rpt [concat $before $hold_capped [list $parasitics "nets touched [dict size $touched]" \
    "router DRC [drc_count $out/drc.rpt]" "unrouted nets [unrouted_nets]"] $runtime]
