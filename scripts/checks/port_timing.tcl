source [file join [file dirname [info script]] .. .. flow settings.tcl]

set corner $::env(PORT_TIMING_CORNER)
set report_file $::env(PORT_TIMING_REPORT)
sta::set_thread_count [expr {min($threads, 4)}]
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(PORT_TIMING_NETLIST)
link_design $design
read_spef $::env(PORT_TIMING_SPEF)

# PORT CLOCKS
# The SDC's port delays are recorded, not set: each port keeps the clock of
# its own interface and gets a delay of 0 on it below. The SDC is read
# before the clocks are propagated, so that its port delays take no
# reference pin, which OpenSTA cannot replace later.
set port_clock [dict create]
proc record_port_delay {kind arguments} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    foreach port [get_ports [lindex $arguments end]] {
        dict set ::port_clock [get_full_name $port] [list $kind $clock]
    }
}
rename ::set_input_delay {}
rename ::set_output_delay {}
proc ::set_input_delay {args} { record_port_delay input $args }
proc ::set_output_delay {args} { record_port_delay output $args }
set ::clock_tree_built 0
read_sdc $::env(PORT_TIMING_SDC)
rename ::set_input_delay {}
rename ::set_output_delay {}
namespace eval :: { namespace import -force sta::set_input_delay sta::set_output_delay }
set_propagated_clock [all_clocks]

# MARGINS
# The views leave the clock uncertainty to the top level, so it is taken off
# here. Their setup and hold constraints keep the SDC's derates, and their
# clock-to-output delays do not, since the top level derates them as cell
# arcs. The outputs are therefore timed after the derates are unset.
set_clock_uncertainty 0 [all_clocks]

# IDEAL PORTS
# The views are written for an ideal input slew and no load outside the
# block, so every port is timed that way here.
set_input_transition 0 [all_inputs]
set_load 0 [concat [all_inputs] [all_outputs]]
dict for {name entry} $port_clock {
    lassign $entry kind clock
    if {$kind eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $name]
    } else {
        set_output_delay 0 -clock $clock [get_ports $name]
    }
}

# REPORT
# Input: latest arrival before the next edge (period less setup slack) and
# hold time (less hold slack). Output: latest and earliest arrival after
# the edge. Times in ps, '-' where no path is timed.
proc figure {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return -
    }
    return [format %.2f $value]
}
set report [open $report_file.new w]
puts $report "corner $corner"
proc by_name {ports} {
    lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports
}

# An input without a load reads a slack of 0, so it is reported apart.
proc clock_of {port} {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
        puts $::report "unconnected $name [get_property $port direction]"
        return ""
    }
    # A port held by case analysis has no path, and the views give it no arc.
    # With scan_en low every scan_out reads 0 behind its scan-out gate.
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        puts $::report "constant $name $value"
        return ""
    }
    if {![dict exists $::port_clock $name]} {
        puts $::report "unclocked $name [get_property $port direction]"
        return ""
    }
    return [lindex [dict get $::port_clock $name] 1]
}

foreach port [by_name [all_inputs]] {
    set clock [clock_of $port]
    if {$clock eq ""} {
        continue
    }
    set period [get_property [get_clocks $clock] period]
    set setup [get_property $port slack_max]
    set setup [expr {abs($setup) > 1e20 ? "" : $period - $setup}]
    set hold [get_property $port slack_min]
    set hold [expr {abs($hold) > 1e20 ? "" : -$hold}]
    puts $report "input [get_full_name $port] $clock [figure $setup] [figure $hold]"
}

unset_timing_derate
foreach port [by_name [all_outputs]] {
    set clock [clock_of $port]
    if {$clock eq ""} {
        continue
    }
    set latest ""
    set earliest ""
    foreach end [find_timing_paths -to $port -path_delay max] {
        set latest [expr {[$end data_arrival_time] * 1e12}]
    }
    foreach end [find_timing_paths -to $port -path_delay min] {
        set earliest [expr {[$end data_arrival_time] * 1e12}]
    }
    puts $report "output [get_full_name $port] $clock [figure $latest] [figure $earliest]"
}
puts $report "end"
close $report
file rename -force $report_file.new $report_file
