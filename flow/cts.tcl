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

# Leaves below a net: each leaf buffer with its place, its late arrival and
# the registers that it drives.
proc leaves_below {net} {
    set leaves {}
    foreach leaf [buffered_nets $net] {
        set registers [register_loads $leaf]
        if {$leaf eq $net || $registers == 0} {
            continue
        }
        set buffer [[$leaf getFirstOutput] getInst]
        set output [get_pins [$buffer getName]/[signal_mterm [$buffer getMaster] OUTPUT]]
        lassign [[$leaf getFirstOutput] getAvgXY] found x y
        lappend leaves [list $buffer $x $y [get_property $output arrival_max_rise] $registers]
    }
    return $leaves
}

# A macro's clock pin loads a leaf as much as a dozen registers do, so each
# macro gets a buffer of its own beside a leaf buffer, on the same parent net.
# It is the strongest clock buffer, since a copy of a BUFx4 leaf took 122 ps
# to drive a register file's two clock pins and left the macro 130 ps behind
# the registers after routing, which the paths out of the macros paid for. The nearest leaf whose arrival lies within a window of the mean arrival
# of the registers below the macro's net is taken, since leaves of shallow
# branches arrive up to 100 ps early; the nearest of all where none does.
estimate_parasitics -placement
set groups [dict create]
foreach {iterm net} $macro_clocks {
    dict lappend groups [list [[$iterm getInst] getName] [$net getName]] $iterm
}
set leaves [dict create]
set hung [open $out/macro_clocks.rpt w]
set index 0
dict for {key iterms} $groups {
    lassign $key macro net_name
    set net [$block findNet $net_name]
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [leaves_below $net]
    }
    set below [dict get $leaves $net_name]
    if {[llength $below] == 0} {
        foreach iterm $iterms {
            $iterm connect $net
        }
        puts $hung [format "%-40s %-8s no tree below, hung on the net itself" $macro $net_name]
        continue
    }

    set weighted 0.0
    set registers 0
    foreach leaf $below {
        lassign $leaf buffer x y arrival count
        set weighted [expr {$weighted + $arrival * $count}]
        incr registers $count
    }
    set target [expr {$weighted / $registers}]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best {}
    set best_cost inf
    foreach leaf $below {
        lassign $leaf buffer x y arrival count
        set cost [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {abs($arrival - $target) > $macro_clock_window} {
            set cost [expr {$cost + 1e12}]
        }
        if {$cost < $best_cost} {
            set best $leaf
            set best_cost $cost
        }
    }

    lassign $best leaf_buffer x y arrival
    set parent [[$leaf_buffer findITerm [signal_mterm [$leaf_buffer getMaster] INPUT]] getNet]
    set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block macro_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm [signal_mterm $master INPUT]] connect $parent
    [$buffer findITerm [signal_mterm $master OUTPUT]] connect $clock_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    puts $hung [format "%-40s %-8s -> %-20s beside %-22s leaf %6.1f ps, registers %6.1f ps" \
        $macro $net_name [$parent getName] [$leaf_buffer getName] $arrival $target]
    incr index
}
close $hung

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
