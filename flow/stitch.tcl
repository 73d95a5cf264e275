# SCAN STITCHING
# Scan flops are grouped by clock and cut by location into chains of equal
# length: clk flops in vertical strips, each strip a chain that runs north
# through the west half of its strip and back south through the east half.
# Both ends are then near the scan ports on the south edge. A chain that
# ended at the north edge left up to 255 um of wire to its scan_out.
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock pin back through clock gates, buffers and inverters to a port.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input NULL
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            error "scan flop [$inst getName] has a clock that reaches no port"
        }
        dict lappend flops_by_clock $clock $inst
    }
}

set chain_count [dict create]
set shared_chains $scan_chains
dict for {clock count} $scan_clock_chains {
    if {[dict exists $flops_by_clock $clock]} {
        dict set chain_count $clock $count
        incr shared_chains -$count
    }
}
dict for {clock flops} $flops_by_clock {
    if {![dict exists $chain_count $clock]} {
        if {[dict size $flops_by_clock] - [dict size $chain_count] > 1} {
            error "scan flops on more than one clock share chains: [dict keys $flops_by_clock]"
        }
        dict set chain_count $clock $shared_chains
    }
}

proc center {inst axis} {
    set box [$inst getBBox]
    return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
    return [expr {[center $a x] - [center $b x]}]
}

proc by_y {a b} {
    return [expr {[center $a y] - [center $b y]}]
}

# From the register nearest the scan input, each next link goes to the nearest
# register not yet on the chain.
proc nearest_order {members bterm} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set left $members
    set order {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            set inst [lindex $left $index]
            set distance [expr {abs([center $inst x] - $x) + abs([center $inst y] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set inst [lindex $left $best]
        lappend order $inst
        set left [lreplace $left $best $best]
        set x [center $inst x]
        set y [center $inst y]
    }
    return $order
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Removes the cells that drove a net which nothing reads any more, and the
# cells behind them that are left the same way.
proc remove_dead_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_drivers $input
    }
}

# SCAN OUTPUT GATES
# Each scan_out is the AND of its chain's last QN and scan_en, so that it
# reads 0 whenever scan_en is low, also in reset, where the last flop may have
# no reset. The gates stand at their ports and are left untouched until the
# chain ends join them after timing repair.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

proc place_at_port {inst bterm} {
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $height * $height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set chain_report [open [stage_dir place]/scan_chains.rpt w]
set chain 0
set scan_outputs {}
set scan_links {}
foreach clock [lsort [dict keys $flops_by_clock]] {
    set flops [lsort -command by_x [dict get $flops_by_clock $clock]]
    set count [dict get $chain_count $clock]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set members [concat [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -decreasing -command by_y [lrange $strip $half end]]]
        # A clock with chains of its own keeps its registers away from the south edge, so
        # its chain starts at the register nearest its scan input instead of the lowest one.
        if {[dict exists $scan_clock_chains $clock]} {
            set members [nearest_order $strip [$block findBTerm "scan_in\[$chain\]"]]
        }

        set previous [port_net "scan_in\[$chain\]"]
        set previous_flop ""
        foreach flop $members {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            if {$previous_flop ne ""} {
                lappend scan_links [$flop getName] $previous_flop
            }
            set previous [[$flop findITerm QN] getNet]
            set previous_flop [$flop getName]
        }

        # The RTL ties each scan_out low through a buffer, which goes with the old net.
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        $out_port disconnect
        remove_dead_drivers $old_net
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm Y] connect [odb::dbNet_create $block "scan_out_$chain"]
        $out_port connect [[$gate findITerm Y] getNet]
        place_at_port $gate $out_port
        set_dont_touch [sta::db_inst_to_sta $gate]
        dict set scan_outputs [$gate getName] $previous_flop
        puts $chain_report [format "chain %2d  %-5s %5d flops  %s .. %s" $chain $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        incr chain
    }
}
close $chain_report
if {$chain != $scan_chains} {
    error "stitched $chain chains, planned $scan_chains"
}
