source [file join [file dirname [info script]] common.tcl]

# Both corners in one session, each with every Vt flavor and the macros' single view.
proc read_corners {} {
    define_corners {*}$::timing_corners
    read_lef $::platform_dir/tech.lef
    foreach flavor $::vt_flavors {
        read_lef $::kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::kit_dir/lef/$macro.lef
    }
    foreach corner $::timing_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Port delays count from a register near the mean clock arrival, which the
# SDC picks as it is read. It is read again whenever the parasitics change,
# so that the pick follows the tree as wired.
#
# The drop-in budgets (DROPIN_SDC) follow in the ECO stage alone. They are
# thresholds on the ports' figures, each set against the clock arrivals and
# extracted parasitics of the layout that calibrated them, so they must not
# move the tree and are judged on extracted wires. Read from the tree stage's
# repair on, in a first trial, they changed that stage's cells, and after
# routing the clk registers' mean arrival was 8.5 ps earlier, which moved
# every port's figure by as much. Read from the route stage's repair on, in a
# third, they were judged on estimated wires and missed by up to 38 ps once
# the wires were extracted.
proc dropin_budgets {} {
    expr {[info exists ::env(DROPIN_SDC)] && $::env(DROPIN_SDC) ne ""}
}

proc read_constraints {{dropin 0}} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    if {$dropin && [dropin_budgets]} {
        read_sdc $::env(DROPIN_SDC)
    }
}

proc set_layout_rc {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# CLOCK ARRIVALS
# With both corners loaded the late arrival is the slow corner's and the early
# one the fast corner's, derates included.
proc write_clock_arrivals {file} {
    set report [open $file w]
    puts $report "# late arrival at SS, early at FF, ps"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        puts $report [format "CLOCK %s period %.1f" $name [get_property $clock period]]
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
            puts $report [format "SINK %s %s %.1f %.1f" $kind [get_full_name $pin] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
            incr count
        }
        puts $report "END $name $count"
    }
    close $report
}

# STAGE SUMMARY
proc write_summary {file {lines {}}} {
    set block [ord::get_db_block]
    set summary [open $file w]
    lassign $::timing_corners slow fast
    puts $summary [format "setup WNS %-3s %9.1f ps" $slow [worst_slack -max -scene $slow]]
    puts $summary [format "setup TNS %-3s %9.1f ps" $slow [total_negative_slack -max -scene $slow]]
    puts $summary [format "setup WNS %-3s %9.1f ps" $fast [worst_slack -max -scene $fast]]
    puts $summary [format "setup TNS %-3s %9.1f ps" $fast [total_negative_slack -max -scene $fast]]
    foreach corner $::timing_corners {
        puts $summary [format "hold WNS %-3s  %9.1f ps" $corner [worst_slack -min -scene $corner]]
        puts $summary [format "hold TNS %-3s  %9.1f ps" $corner [total_negative_slack -min -scene $corner]]
    }

    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {![$master isBlock]} {
            incr cells
        }
    }
    set core [$block getCoreArea]
    puts $summary [format "cells %d" $cells]
    puts $summary [format "utilization %.1f%%" [expr {100 * $area / (double([$core dx]) * [$core dy])}]]
    foreach line $lines {
        puts $summary $line
    }
    close $summary
}

# ROUTED DESIGN
# Nets with two or more pins and no wire are counted as unrouted.
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

proc drc_count {file} {
    if {![file exists $file]} {
        error "no router DRC report $file"
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# Extraction refuses a layout with shorts (RCX-0577). It is then run again
# with the faults allowed, so that the timing still rests on the routed metal,
# and the summary says how the parasitics were made.
proc read_routed_parasitics {spef} {
    set rules $::kit_dir/rcx_patterns.rules
    set how "parasitics extracted"
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
        puts "extraction refused the layout, so it runs again with connection faults allowed: $message"
        extract_parasitics -ext_model_file $rules -allow_connection_faults
        set how "parasitics extracted with connection faults allowed (refused first: [string range $message 0 60])"
    }
    write_spef $spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
    return $how
}
