# Port figures of a routed layout under the flow's own timing conditions, for the
# drop-in budgets (constraints/fetlar_pfu_dropin.sdc).
#
# The layout stages time the block with both corners loaded, the SDC's drivers,
# loads, derates and uncertainty, and parasitics extracted from the routed
# database. A drop-in budget is timed the same way, against a virtual clock of
# the same period with no latency, which is where the Liberty views put the
# port's clock edge. For each port and corner this writes what the views call
# setup and hold (inputs) and the late and early output delay (outputs), in ps.
#
# Inputs: DROPIN_ODB (a routed database), DROPIN_SPEF (its parasitics) and
# DROPIN_REPORT (the file to write).
source [file join [file dirname [info script]] .. .. flow stages.tcl]

set_thread_count $threads
read_corners
read_db $::env(DROPIN_ODB)
set_layout_rc
foreach corner $timing_corners {
    read_spef -corner $corner $::env(DROPIN_SPEF)
}

# The SDC's own port delays are left out, so that a port's slack is its
# budget's alone; every other line of the SDC is read as the flow reads it.
rename ::set_input_delay ::sta_set_input_delay
rename ::set_output_delay ::sta_set_output_delay
proc ::set_input_delay {args} {}
proc ::set_output_delay {args} {}
set ::env(SCAN_EN_FREE) 0
read_constraints
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::sta_set_input_delay ::set_input_delay
rename ::sta_set_output_delay ::set_output_delay

# Each port's clock is the one whose registers its paths reach, found with a
# zero budget on every clock in turn.
set report [open $::env(DROPIN_REPORT).new w]
puts $report "# port figures under the flow's timing conditions, ps: direction port clock corner first second"
puts $report "# input: setup (period less setup slack) and hold (less hold slack); output: late and early arrival"
set clocks {}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set name [get_name $clock]
        create_clock -name dropin_$name -period [get_property $clock period]
        lappend clocks $name
    }
}
foreach clock $clocks {
    foreach other $clocks {
        if {$other ne $clock} {
            set_false_path -from [get_clocks dropin_$clock] -to [get_clocks $other]
            set_false_path -from [get_clocks $other] -to [get_clocks dropin_$clock]
        }
    }
}
proc figure {value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    return [format %.2f $value]
}
proc path_slack {direction port clock delay scene} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -scenes $scene \
            -group_path_count 1]
    } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -scenes $scene \
            -group_path_count 1]
    }
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

set lines 0
foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]
        foreach port $ports {
            if {[get_property $port is_clock]} {
                continue
            }
            if {$direction eq "input"} {
                set_input_delay 0 -clock dropin_$clock -add_delay $port
            } else {
                set_output_delay 0 -clock dropin_$clock -add_delay $port
            }
        }
        foreach port $ports {
            set name [get_full_name $port]
            foreach scene $timing_corners {
                if {$direction eq "input"} {
                    set setup [path_slack input $port $clock max $scene]
                    set hold [path_slack input $port $clock min $scene]
                    set first [expr {$setup eq "" ? "" : $period - $setup}]
                    set second [expr {$hold eq "" ? "" : -$hold}]
                } else {
                    set late [path_slack output $port $clock max $scene]
                    set early [path_slack output $port $clock min $scene]
                    set first [expr {$late eq "" ? "" : $period - $late}]
                    set second $early
                }
                if {$first eq "" && $second eq ""} {
                    continue
                }
                puts $report "$direction $name $clock $scene [figure $first] [figure $second]"
                incr lines
            }
        }
        foreach port $ports {
            if {$direction eq "input"} {
                unset_input_delay -clock dropin_$clock $port
            } else {
                unset_output_delay -clock dropin_$clock $port
            }
        }
    }
}
puts $report "end $lines"
close $report
file rename -force $::env(DROPIN_REPORT).new $::env(DROPIN_REPORT)
