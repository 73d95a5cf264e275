source [file join [file dirname [info script]] stages.tcl]

set_thread_count $threads
read_corners
read_db $build_dir/place/$design.odb
read_sdc $::env(SDC_FILE)
set_layout_rc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use $dont_use
set block [ord::get_db_block]
set out [stage_dir cts]

# MACRO CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree and
# hung on a leaf of the register tree below the same net after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name $macro_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# CLOCK TREES
# The tree is built by a script that the make include names, since its options
# are the tool's own.
if {![info exists ::env(CLOCK_TREE_SCRIPT)] || ![file exists $::env(CLOCK_TREE_SCRIPT)]} {
    error "no clock tree script in CLOCK_TREE_SCRIPT"
}
source $::env(CLOCK_TREE_SCRIPT)

# Nets below a clock net through buffers alone carry the same edges.
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq "" || ![get_property $cell is_buffer]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc register_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock]} {
            incr count
        }
    }
    return $count
}

proc signal_mterm {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            return [$mterm getName]
        }
    }
    error "[$master getName] has no $direction pin"
}

# Tree nets below a clock net: each with its driving buffer's output
# arrival and the places of its pins, where a macro's buffer could tap it.
proc tree_nets {net} {
    set found {}
    foreach tree_net [buffered_nets $net] {
        if {$tree_net eq $net} {
            continue
        }
        set buffer [[$tree_net getFirstOutput] getInst]
        set output [get_pins [$buffer getName]/[signal_mterm [$buffer getMaster] OUTPUT]]
        set places {}
        foreach iterm [$tree_net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend places $x $y
        }
        lappend found [list $tree_net [get_property $output arrival_max_rise] $places [register_loads $tree_net]]
    }
    return $found
}

proc latest_arrival {iterms} {
    set latest -inf
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# A macro's clock pin loads a tree as much as a dozen registers do, so each
# macro clock pin gets the strongest clock buffer of its own, placed at the
# pin, on a tree net that is picked for the arrival it gives. In route6 the
# macros hung beside a leaf of the register mean came 49 ps late after the
# tree and 74 ps late after routing, which the reads out of the tag stores,
# the worst paths of the block, paid for, while the write data into the
# macros took about 7,000 hold buffers in the channels. Each pin now aims at
# the register mean plus its own offset (settings): the nets nearest the pin
# are tried in the order of the arrival they foretell, and the one whose
# timed arrival lies nearest the aim is kept.
estimate_parasitics -placement
set groups [dict create]
foreach {iterm net} $macro_clocks {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set offset 0.0
    foreach {offset_master offset_pin value} $macro_clock_offsets {
        if {[string match $offset_master $master] && $offset_pin eq $pin} {
            set offset $value
        }
    }
    dict lappend groups [list [[$iterm getInst] getName] [$net getName] $offset] $iterm
}
set below_nets [dict create]
set hung [open $out/macro_clocks.rpt w]
puts $hung "# macro, clock net, tree net tapped, its arrival, register mean, aim and timed arrival at the macro (ps, SS)"
set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set index 0
dict for {key iterms} $groups {
    lassign $key macro net_name offset
    set net [$block findNet $net_name]
    if {![dict exists $below_nets $net_name]} {
        dict set below_nets $net_name [tree_nets $net]
    }
    set candidates [dict get $below_nets $net_name]
    if {[llength $candidates] == 0} {
        foreach iterm $iterms {
            $iterm connect $net
        }
        puts $hung [format "%-40s %-8s no tree below, hung on the net itself" $macro $net_name]
        continue
    }
    set weighted 0.0
    set registers 0
    foreach candidate $candidates {
        lassign $candidate tree_net arrival places count
        if {$count > 0} {
            set weighted [expr {$weighted + $arrival * $count}]
            incr registers $count
        }
    }
    set mean [expr {$weighted / $registers}]
    set aim [expr {$mean + $offset}]

    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block macro_clock_$index]
    $clock_net setSigType CLOCK
    set buffer_input [$buffer findITerm [signal_mterm $buffer_master INPUT]]
    [$buffer findITerm [signal_mterm $buffer_master OUTPUT]] connect $clock_net
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm connect $clock_net
    }

    # Nets within reach of the pin, by distance; the buffer's own delay and
    # wire are learned from the first trial and foretell the others.
    set near {}
    foreach candidate $candidates {
        lassign $candidate tree_net arrival places count
        set distance inf
        foreach {x y} $places {
            set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        lappend near [list $distance $tree_net $arrival]
    }
    set near [lrange [lsort -real -index 0 $near] 0 [expr {$macro_clock_candidates - 1}]]
    set added ""
    set tried {}
    set best {}
    for {set trial 0} {$trial < $macro_clock_trials && [llength $near] > 0} {incr trial} {
        if {$added eq ""} {
            set pick [lindex $near 0]
        } else {
            set pick {}
            set pick_error inf
            foreach candidate $near {
                lassign $candidate distance tree_net arrival
                set error [expr {abs($arrival + $added - $aim)}]
                if {$error < $pick_error} {
                    set pick $candidate
                    set pick_error $error
                }
            }
        }
        set near [lsearch -all -inline -not -exact $near $pick]
        lassign $pick distance tree_net arrival
        $buffer_input connect $tree_net
        estimate_parasitics -placement
        set timed [latest_arrival $iterms]
        if {$added eq ""} {
            set added [expr {$timed - $arrival}]
        }
        if {$best eq "" || abs($timed - $aim) < abs([lindex $best 2] - $aim)} {
            set best [list $tree_net $arrival $timed]
        }
    }
    lassign $best tree_net arrival timed
    $buffer_input connect $tree_net
    puts $hung [format "%-40s %-8s -> %-22s %6.1f, registers %6.1f, aim %6.1f, macro %6.1f" \
        $macro $net_name [$tree_net getName] $arrival $mean $aim $timed]
    incr index
}
estimate_parasitics -placement
close $hung

# WRITE REGISTER CLOCKS
# The bank write registers run on clock gates of their own, which the tree
# balanced to the register mean. In the run that aimed the macros (route7)
# the worst setup paths ran from the fill unit's state registers across the
# die to the write registers of the west banks, whose clock came 59 ps before
# the state registers', while the write registers' paths into the macros had
# over 400 ps to spare and their hold needed about 5,300 buffers. A chain of
# buffers ahead of each gate's clock pin makes its registers that much later.
set delay_master [get_lib_cells */$write_clock_buffer]
set delayed 0
foreach inst [$block getInsts] {
    if {![string match "*u_write_gate*" [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    set start [get_property $clock_pin arrival_max_rise]
    set early_start [get_property $clock_pin arrival_min_rise]
    for {set step 0} {$step < $write_clock_steps} {incr step} {
        insert_buffer -buffer_cell $delay_master -load_pins $clock_pin \
            -buffer_name write_clock_delay_${delayed}_$step -net_name write_clock_delay_${delayed}_$step
        estimate_parasitics -placement
        if {[get_property $clock_pin arrival_max_rise] - $start >= $write_clock_delay} {
            break
        }
    }
    puts [format "write clock gate %s: %.1f ps later at SS, %.1f ps at FF" [$inst getName] \
        [expr {[get_property $clock_pin arrival_max_rise] - $start}] \
        [expr {[get_property $clock_pin arrival_min_rise] - $early_start}]]
    incr delayed
}
if {$delayed != 8} {
    error "$delayed write clock gates found, not 8"
}
foreach net [$block getNets] {
    if {[string match write_clock_delay_* [$net getName]]} {
        $net setSigType CLOCK
    }
}

# SMALL CLOCKS
# A clock of ten registers or fewer can be left without a tree, which
# sign-off fails, so its port net gets one buffer.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        set buffered 0
        foreach iterm [$net getITerms] {
            set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
            if {$cell ne "" && [get_property $cell is_buffer]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            set name [get_name $clock]
            insert_buffer -net [sta::db_net_to_sta $net] -buffer_cell $small_clock_buffer \
                -buffer_name ${name}_tree_buffer -net_name ${name}_tree
            puts "clock $name had no tree: one $small_clock_buffer put on its port net"
        }
    }
}
detailed_placement

# CLOCK NET LAYERS
# Left to the global router, clock nets ran partly on M2 and M3, at twice the
# resistance of M5 that the tree is built for. After global routing the tree
# then had 126 ps of skew in place of 34, and hold failed by 69 ps at FF.
# Held to M5 to M7, the same route gave 89 ps and -14 ps.
set layer_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend layer_nets $net
    }
}
set net_layers $clock_net_layers
source $::env(PLACE_NET_LAYERS)
puts "clock nets on $clock_net_layers: [llength $layer_nets]"

# PORT BUDGETS
# Read again with the tree built and its wires estimated, the SDC propagates
# the clocks and counts port delays from the registers' mean arrival.
estimate_parasitics -placement
read_constraints
write_clock_arrivals $out/clock_tree_before_repair.rpt

# TIMING REPAIR
# Setup at both corners together, then hold at both with a margin.
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
save_stage cts

# REPORTS
estimate_parasitics -placement
read_constraints
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew > $out/clock_skew.rpt
report_clock_latency > $out/clock_latency.rpt
write_clock_arrivals $out/clock_tree.rpt
write_summary $out/summary.rpt
