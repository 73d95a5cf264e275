source [file join [file dirname [info script]] stages.tcl]

# DROP-IN ECO
# Release 1.1 drops in for release 1.0: each port's arc in the Liberty views
# may lose at most 5 ps against the worst port of its bus in 1.0's views, at
# SS, TT and FF (specification, section Release 1.1). This stage works on the
# routed database of the ECO stage and changes only the ports' paths: it puts
# buffers in front of output ports whose earliest arrival comes too early and
# behind input ports whose hold figure is too large, routes them, and then, on
# extracted wires, swaps the Vt flavors of each port's own buffers and
# inverters (and of the clock buffers that serve only an input's register),
# and gives faster flavors to the other cells of an input's worst setup path,
# where a port is still outside its bounds.
#
# The figures are timed as the views are written (scripts/checks/port_timing.tcl
# reads them the same way, within a picosecond of the views): clock uncertainty
# 0, ideal input slews, no load outside the block, no set_driving_cell, and
# outputs without derates. All three corners are loaded here, since a change
# must suit each corner at once.

set view_corners {SS TT FF}
set reserve 1.0                        ;# ps kept from the rule's 5 ps at each end
set rule_margin 5.0
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set chain_limit 12                     ;# buffers at most for one port in a round
set dropin_rounds 2

set_thread_count $threads
define_corners {*}$view_corners
read_lef $platform_dir/tech.lef
foreach flavor $vt_flavors {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
}
foreach corner $view_corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/eco/$design.odb
set_layout_rc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set block [ord::get_db_block]
set out [stage_dir dropin]
set congestion [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
foreach corner $view_corners {
    read_spef -corner $corner $build_dir/eco/$design.spef
}

# RELEASE ARCS
# Each bus's worst arc in the release's views, per corner.
set release [dict create]
set table [open $::env(DROPIN_RELEASE_ARCS)]
set count 0
set end ""
while {[gets $table line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^end (\d+)$} $line -> end]} {
        break
    }
    if {[llength $line] != 5} {
        error "release arcs: line not understood: $line"
    }
    lassign $line bus clock kind corner ps
    dict set release [list $bus $clock $kind $corner] $ps
    incr count
}
close $table
if {$end eq "" || $end != $count} {
    error "release arcs: $count lines read, the end line says '$end'"
}

# CONSTRAINTS AS THE VIEWS TAKE THEM
# The SDC is read with its own port delays and drivers left out; each port
# then gets a delay of 0 on its interface's clock. Inputs keep the SDC's
# derates and outputs lose them, as in the views.
set port_clock [dict create]
proc record_port_delay {kind arguments} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    foreach port [get_ports [lindex $arguments end]] {
        dict set ::port_clock [get_full_name $port] [list $kind $clock]
    }
}
proc view_constraints {derates} {
    rename ::set_input_delay ::dropin_set_input_delay
    rename ::set_output_delay ::dropin_set_output_delay
    rename ::set_driving_cell ::dropin_set_driving_cell
    proc ::set_input_delay {args} { record_port_delay input $args }
    proc ::set_output_delay {args} { record_port_delay output $args }
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 0
    set ::env(SCAN_EN_FREE) 0
    read_sdc $::env(SDC_FILE)
    foreach command {set_input_delay set_output_delay set_driving_cell} {
        rename ::$command {}
        rename ::dropin_$command ::$command
    }
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    set_input_transition 0 [all_inputs]
    set_load 0 [concat [all_inputs] [all_outputs]]

    # The raw resets have no port delay in the SDC, but the views give them a
    # setup arc against their clock, so they are timed on it too. Their SDC
    # bound (a max delay without clock latency) stays, so their figure here is
    # not the view's; it only falls as their path gets faster, and the flavor
    # swaps then make their own buffers as fast as the flavors allow.
    foreach key [dict keys $::release] {
        lassign $key bus clock kind
        set port [get_ports -quiet $bus]
        if {[llength $port] == 1 && ![dict exists $::port_clock $bus] && [get_property $port direction] eq "input"} {
            dict set ::port_clock $bus [list input $clock]
        }
    }
    dict for {name entry} $::port_clock {
        lassign $entry kind clock
        if {$kind eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $name]
        } else {
            set_output_delay 0 -clock $clock [get_ports $name]
        }
    }
    if {!$derates} {
        unset_timing_derate
    }
}
view_constraints 0

# OUTPUT FIGURES
proc arrival {port delay corner} {
    set ends [find_timing_paths -to $port -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
}

proc port_buffer {port} {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no signal input"
}

# remove_buffers without an instance strips every buffer of the design, so
# the names are checked first.
proc take_out {names port} {
    set cells [get_cells -quiet $names]
    if {![llength $names] || [llength $cells] != [llength $names]} {
        error "the buffers put in for $port are not all found: $names"
    }
    remove_buffers {*}$cells
    foreach buffer $names {
        if {[[ord::get_db_block] findInst $buffer] ne "NULL"} {
            error "$buffer, put in for $port, was not taken out"
        }
    }
}

proc signal_iterms {inst io} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        if {($io eq "in" && [$iterm isInputSignal]) || ($io eq "out" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}
# A port's miss in ps, summed over its corners and bounds. Inputs: setup is
# the period less the setup slack and hold the hold slack's negative.
proc port_miss {port bus clock direction} {
    set miss 0.0
    foreach corner $::view_corners {
        if {$direction eq "output"} {
            set first [arrival $port max $corner]
            set second [arrival $port min $corner]
            set kinds {late early}
        } else {
            set period [get_property [get_clocks $clock] period]
            set setup [input_slack $port $clock max $corner]
            set hold [input_slack $port $clock min $corner]
            set first [expr {$setup eq "" ? "" : $period - $setup}]
            set second [expr {$hold eq "" ? "" : -$hold}]
            set kinds {setup hold}
        }
        foreach kind $kinds value [list $first $second] {
            set key [list $bus $clock $kind $corner]
            if {$value eq "" || ![dict exists $::release $key]} {
                continue
            }
            set limit [dict get $::release $key]
            if {$kind eq "early"} {
                set miss [expr {$miss + max(0.0, $limit - $::rule_margin + $::reserve - $value)}]
            } else {
                set miss [expr {$miss + max(0.0, $value - $limit - $::rule_margin + $::reserve)}]
            }
        }
    }
    return $miss
}

proc input_slack {port clock delay corner} {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -scenes $corner \
        -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

# One buffer in front of an output's port buffer, or after an input's.
proc put_buffer {direction location buffer_pin output master} {
    if {$direction eq "output"} {
        return [insert_buffer -load_pins $buffer_pin -buffer_cell $master -location $location \
            -buffer_name dropin_buffer -net_name dropin_net]
    }
    return [insert_buffer -net [sta::db_net_to_sta [$output getNet]] -buffer_cell $master -location $location \
        -buffer_name dropin_buffer -net_name dropin_net]
}

# CHAINS
# Buffers go in one at a time, each of the flavor that leaves the smallest
# miss, while a buffer makes the miss smaller. An output's go between its
# port buffer and what drives that, at the port buffer's place, so that the
# routed wire from the driver stays as it is. An input's go after its port
# buffer, at that buffer's place; they delay every path from the port, and
# serve an input whose hold figure is over the release's.
proc grow_chain {port bus clock direction} {
    set block [ord::get_db_block]
    if {$direction eq "output"} {
        set driver [port_buffer $port]
    } else {
        set driver ""
        foreach iterm [[$block findNet [get_full_name $port]] getITerms] {
            if {[$iterm isInputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$driver eq ""} {
        return [list "" "" {}]
    }
    set buffer_inst [$driver getInst]
    lassign [$buffer_inst getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {$direction eq "output"} {
        set buffer_pin [get_pins [$buffer_inst getName]/[[[input_iterm $buffer_inst] getMTerm] getName]]
        set output ""
    } else {
        set buffer_pin ""
        set output [lindex [signal_iterms $buffer_inst out] 0]
    }
    set start [port_miss $port $bus $clock $direction]

    # The greedy choice may stop on one bound at one corner while another
    # corner still misses, since the flavors differ in how much slower they
    # are at SS than at FF. Chains of one flavor alone are then tried too,
    # and the chain with the smallest miss is kept.
    set strategies [expr {$direction eq "output" ? [list $::delay_cells {*}$::delay_cells] : [list $::delay_cells]}]
    set best_recipe [list $start {}]
    foreach cells $strategies {
        set miss $start
        set chain {}
        while {[llength $chain] / 2 < $::chain_limit && $miss > 0.0} {
            set best ""
            foreach master $cells {
                set new [put_buffer $direction $location $buffer_pin $output $master]
                set trial [port_miss $port $bus $clock $direction]
                take_out [list [get_full_name $new]] [get_full_name $port]
                if {$best eq "" || $trial < [lindex $best 0]} {
                    set best [list $trial $master]
                }
            }
            if {[lindex $best 0] >= $miss - 0.05} {
                break
            }
            lassign $best miss master
            set new [put_buffer $direction $location $buffer_pin $output $master]
            lappend chain [get_full_name $new] $master
        }
        if {[llength $chain]} {
            take_out [dict keys $chain] [get_full_name $port]
        }
        if {$miss < [lindex $best_recipe 0] - 0.05} {
            set best_recipe [list $miss [dict values $chain]]
        }
        if {$miss <= 0.0} {
            break
        }
    }

    # The best chain is put in again, in the order in which it was found.
    set chain {}
    foreach master [lindex $best_recipe 1] {
        set new [put_buffer $direction $location $buffer_pin $output $master]
        lappend chain [get_full_name $new] $master
    }
    set miss [port_miss $port $bus $clock $direction]
    return [list $start $miss $chain]
}

# The buffers and inverters that serve the port alone: from an output's port
# buffer back, and from an input's port buffer on, while each cell has one
# input and its output net one load (or the port).
proc single_cell {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}
proc own_cells {port direction} {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    set cells {}
    if {$direction eq "output"} {
        set iterm [port_buffer $port]
        while {$iterm ne "" && [single_cell [$iterm getInst]]} {
            set inst [$iterm getInst]
            lappend cells $inst
            set input [lindex [signal_iterms $inst in] 0]
            set next ""
            set loads 0
            foreach other [[$input getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set next $other
                } else {
                    incr loads
                }
            }
            if {$loads != 1} {
                break
            }
            set iterm $next
        }
    } else {
        set current $net
        while {1} {
            set loads {}
            foreach iterm [$current getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || ![single_cell [[lindex $loads 0] getInst]]} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            lappend cells $inst
            set current [[lindex [signal_iterms $inst out] 0] getNet]
        }
    }
    return $cells
}

proc flavors_of {master} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
        return {}
    }
    set found {}
    foreach other {R L SL} {
        if {$other ne $flavor && [get_lib_cells -quiet */${base}_ASAP7_75t_$other] ne ""} {
            lappend found ${base}_ASAP7_75t_$other
        }
    }
    return $found
}

# Cells of an input's worst setup path that serve other paths too. They may
# only get a faster flavor, and the stage's own report then shows whether
# hold still holds in the functional mode.
proc shared_cells {port clock direction own} {
    if {$direction ne "input"} {
        return {}
    }
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set cells {}
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && [lsearch -exact $own $inst] < 0} {
            lappend cells $inst
        }
    }
    return [lsort -unique $cells]
}

proc faster_flavors {master} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
        return {}
    }
    set order {R L SL}
    set found {}
    foreach other [lrange $order [expr {[lsearch $order $flavor] + 1}] end] {
        if {[get_lib_cells -quiet */${base}_ASAP7_75t_$other] ne ""} {
            lappend found ${base}_ASAP7_75t_$other
        }
    }
    return $found
}

# The buffers that clock only the register at the end of an input's worst
# setup path: from its clock pin back, while each buffer drives that net
# alone. They may take any flavor, as the port's own cells do; a clock chain
# that serves one register is the head of chain 15's (flow/eco.tcl).
proc own_clock_cells {port clock direction} {
    if {$direction ne "input"} {
        return {}
    }
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end_pin [get_property [lindex $ends 0] endpoint]
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $end_pin instance]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return {}
    }
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![single_cell [$driver getInst]]} {
            break
        }
        lappend cells [$driver getInst]
        set net [[lindex [signal_iterms [$driver getInst] in] 0] getNet]
    }
    return $cells
}

proc tune_port {port bus clock direction} {
    set miss [port_miss $port $bus $clock $direction]
    set start $miss
    set swaps {}
    set cells [concat [own_cells $port $direction] [own_clock_cells $port $clock $direction]]
    set shared [shared_cells $port $clock $direction $cells]
    for {set step 0} {$step < 2 * [llength $cells] + [llength $shared] && $miss > 0.0} {incr step} {
        set best ""
        foreach inst [concat $cells $shared] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set others [flavors_of $master]
            if {[lsearch -exact $shared $inst] >= 0} {
                set others [faster_flavors $master]
            }
            foreach other $others {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
                set trial [port_miss $port $bus $clock $direction]
                replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
                if {$trial < $miss - 0.05 && ($best eq "" || $trial < [lindex $best 0])} {
                    set best [list $trial $name $other]
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best miss name other
        replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
        lappend swaps "$name $other"
    }
    return [list $start $miss [llength $cells] $swaps]
}

# ROUNDS
# Each round puts buffers in on the wires of the round before (the ECO
# stage's extraction at first), places and routes them, extracts the wires and
# swaps flavors on them.
proc foreach_port {direction body} {
    view_constraints [expr {$direction eq "input"}]
    set ports [expr {$direction eq "output" ? [all_outputs] : [all_inputs]}]
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
        set name [get_full_name $port]
        if {![dict exists $::port_clock $name] || [get_property $port is_clock]} {
            continue
        }
        set clock [lindex [dict get $::port_clock $name] 1]
        set bus [regsub {\[\d+\]$} $name ""]
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
            continue
        }
        if {[port_miss $port $bus $clock $direction] <= 0.0} {
            continue
        }
        uplevel 1 [list set port $port]
        uplevel 1 [list set name $name]
        uplevel 1 [list set clock $clock]
        uplevel 1 [list set bus $bus]
        uplevel 1 $body
    }
}

set report [open $out/dropin.rpt w]
set tune_report [open $out/tuning.rpt w]
set total_inserted 0
set total_swapped 0
for {set round 1} {$round <= $dropin_rounds} {incr round} {
    puts $report "# round $round: port: miss (ps, summed over corners and bounds) before and after, buffers put in"
    set inserted {}
    foreach direction {output input} {
        foreach_port $direction {
            lassign [grow_chain $port $bus $clock $direction] before after chain
            if {$before eq ""} {
                puts $report "$name: no port buffer"
                continue
            }
            set masters {}
            foreach {buffer master} $chain {
                lappend inserted $buffer
                lappend masters [regsub {_ASAP7_75t_} $master " "]
            }
            puts $report [format "%s: %.1f -> %.1f, %s" $name $before $after \
                [expr {[llength $masters] ? [join $masters {, }] : "no buffer"}]]
        }
    }
    puts $report "# round $round: inserted [llength $inserted]"
    incr total_inserted [llength $inserted]

    # PLACEMENT AND ROUTING
    # Only the new buffers move: every other cell is held in place while the
    # placement is made legal.
    set inserted [lsort $inserted]
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact -sorted $inserted [$inst getName]] >= 0} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach name $inserted {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched $net
            }
        }
    }
    set touched [lsort -unique $touched]
    global_route -start_incremental {*}$congestion
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental {*}$congestion
    set_thread_count $detail_route_threads
    detailed_route -output_drc $out/drc.rpt -droute_end_iter $eco_detail_route_iterations -verbose 1
    set_thread_count $threads
    global_connect

    # TUNING ON EXTRACTED WIRES
    # Timed on estimated wires, the buffers came out up to 53 ps slower once
    # routed at SS. With the wires extracted, each port still outside its
    # bounds has the Vt flavors of its own cells swapped. Flavors share their
    # footprint and pins, so the wires stay.
    set rules $kit_dir/rcx_patterns.rules
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
        extract_parasitics -ext_model_file $rules -allow_connection_faults
    }
    write_spef $out/routed.spef
    foreach corner $view_corners {
        read_spef -corner $corner $out/routed.spef
    }
    puts $tune_report "# round $round: port: miss (ps, summed over corners and bounds) before and after, own cells, flavor swaps"
    foreach direction {output input} {
        foreach_port $direction {
            lassign [tune_port $port $bus $clock $direction] before after cells swaps
            incr total_swapped [llength $swaps]
            puts $tune_report [format "%s: %.1f -> %.1f, %d own cells, %s" $name $before $after $cells \
                [expr {[llength $swaps] ? [join $swaps {, }] : "no swap"}]]
        }
    }
}

# WHAT IS LEFT
puts $report "# left: port: miss (ps, summed over corners and bounds)"
set left 0
foreach direction {output input} {
    foreach_port $direction {
        puts $report [format "%s: %.1f" $name [port_miss $port $bus $clock $direction]]
        incr left
    }
}
close $report
close $tune_report
puts "dropin: $total_inserted buffers inserted, $total_swapped flavor swaps, $left ports outside their bounds"
save_stage dropin

# Lines for the stage summary, which flow/dropin_report.tcl writes.
set lines [open $out/dropin_lines.txt w]
puts $lines "drop-in buffers inserted $total_inserted"
puts $lines "drop-in flavor swaps $total_swapped"
puts $lines "drop-in ports outside their bounds $left"
close $lines
