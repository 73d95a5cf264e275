source [file join [file dirname [info script]] .. .. flow settings.tcl]

set corner $::env(VIEW_CORNER)
set final $build_dir/final

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $final/$design.v
link_design $design
read_spef $final/$design.spef

# The functional SDC places every port delay at the register nearest the mean clock arrival.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 0
read_sdc $root_dir/constraints/${design}_func.sdc

# ARRIVAL AT A CLOCK PIN
# Midway between the early and the late arrival of the rising edge, as the port delays take it.
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc register_clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc summary {values} {
    if {![llength $values]} {
        error "nothing to summarize"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%6d %8.1f %8.1f %8.1f" [llength $values] [tcl::mathfunc::min {*}$values] $mean \
        [tcl::mathfunc::max {*}$values]]
}

# INSERTION DELAY
# Clock gates are no sinks of the tree, and the macros are listed apart because their own clock
# buffers make them a group of their own.
puts "corner $corner"
puts [format "%-34s %6s %8s %8s %8s" "clock sinks (ps)" count min mean max]
foreach clock {clk pclk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $macro_masters} {
            lappend macros [clock_arrival $pin]
        } else {
            lappend flops [clock_arrival $pin]
        }
    }
    puts [format "%-34s %s" "$clock registers" [summary $flops]]
    if {[llength $macros]} {
        puts [format "%-34s %s" "$clock macros" [summary $macros]]
    }
}

# PORT REGISTERS
# The scan outputs have no entry, because the held scan_en keeps their gates at 0 in this mode.
set interfaces {
    leaf          {leaf_valid leaf_record[*]}                                   {leaf_ready}
    lookup        {lookup?_valid lookup?_query[*]}                              {lookup?_ready lookup?_result_valid lookup?_result[*]}
    l1_request    {l1_request?_credit}                                          {l1_request?_valid l1_request?_line[*] l1_request?_tag[*]}
    l1_fill       {l1_fill_valid l1_fill_tag[*] l1_fill_data[*]}                {l1_fill_ready}
    node_return   {node_return_in_valid node_return_in_data[*]}                 {node_return_out_valid node_return_out_data[*]}
    apb           {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}  {apb_prdata[*] apb_pready apb_pslverr}
    scan_pclk     {scan_in[15]}                                                 {}
}
lappend interfaces scan_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} {}

# Every path from an input ends at its port register, and every path to an output starts at one.
# Slacks are against the SDC's port delays, and pin times are the data's arrival at an output pin
# after the edge at the clock port. The register is taken from the path's instance, because the
# endpoint_clock_pin property of a setup path end crashed sta 3.1.0.
puts ""
puts [format "%-22s %6s %8s %8s %8s %7s %8s %8s %8s %8s  %s" "port registers (ps)" count min mean max \
    ports setup hold "pin min" "pin max" units]
foreach {name inputs outputs} $interfaces {
    foreach direction {in out} patterns [list $inputs $outputs] {
        if {![llength $patterns]} continue
        set ports [get_ports $patterns]
        set option [expr {$direction eq "in" ? "-from" : "-to"}]
        set point [expr {$direction eq "in" ? "endpoint" : "startpoint"}]
        set registers {}
        set slacks {max {} min {}}
        set times {}
        foreach delay {max min} {
            set ends [find_timing_paths $option $ports -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1]
            if {![llength $ends]} {
                error "no $delay path $option the $name ports"
            }
            foreach end $ends {
                dict lappend slacks $delay [get_property $end slack]
                dict set registers [get_full_name [[get_property $end $point] instance]] 1
                if {$direction eq "out"} {
                    lappend times [get_property [lindex [get_property $end points] end] arrival]
                }
            }
        }

        # A port may also reach the enable of a clock gate, which is counted apart.
        set arrivals {}
        set units {}
        foreach register [dict keys $registers] {
            set cell [get_cells $register]
            set pin [register_clock_pin $cell]
            if {$pin ne ""} {
                lappend arrivals [clock_arrival $pin]
                dict incr units [lindex [split $register .] 0]
            } elseif {[string match ICG* [get_property $cell ref_name]]} {
                dict incr units "clock gates"
            } else {
                error "$register ends a path $option the $name ports and has no register clock pin"
            }
        }
        set setup [tcl::mathfunc::min {*}[dict get $slacks max]]
        set hold [tcl::mathfunc::min {*}[dict get $slacks min]]
        set line [format "%-22s %s %7d %8.1f %8.1f" "$name $direction" [summary $arrivals] \
            [llength $ports] $setup $hold]
        if {[llength $times]} {
            append line [format " %8.1f %8.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        } else {
            append line [format " %8s %8s" - -]
        }
        puts "$line  $units"
    }
}
