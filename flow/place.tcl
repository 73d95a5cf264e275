source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads
read_libraries SS
read_db $build_dir/scan/$design.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use $dont_use
set block [ord::get_db_block]
set out [stage_dir place]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

source [file join [file dirname [info script]] stitch.tcl]

# PORT BUFFERS
# Ports are buffered after stitching, so that the scan ports get theirs too.
buffer_ports -inputs -outputs

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# Setup only, at SS with the SDC's derates and uncertainty and ideal clocks.
# Hold is repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# SCAN OUTPUTS
# Each scan_out joins its chain's last flop only now. Timing repair would
# otherwise hang the port behind the ladder of inverters that the flop's
# functional loads get, deeper than a chain trace follows. Design repair then
# buffers the wire to the port.
dict for {port net} $scan_outputs {
    $port connect $net
}
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

save_stage place

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set summary [open $out/summary.rpt w]
puts $summary [format "setup WNS  %8.1f ps" [worst_slack -max]]
puts $summary [format "setup TNS  %8.1f ps" [total_negative_slack -max]]
puts $summary [format "hold WNS   %8.1f ps" [worst_slack -min]]
puts $summary [format "hold TNS   %8.1f ps" [total_negative_slack -min]]

# Late paths grouped by unit for the RTL owners; the tool's own report is read
# by a script that the make include names.
if {![info exists ::env(PLACE_PATH_REPORT)] || ![file exists $::env(PLACE_PATH_REPORT)]} {
    error "no late-path report script in PLACE_PATH_REPORT"
}
source $::env(PLACE_PATH_REPORT)

# UTILIZATION BY REGION
# Regions follow the data banks: west and east of them, the logic above,
# between or below the bank rows, the channels inside each pair and the gap
# between the pairs.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend banks [$inst getBBox]
    }
}
set band_x0 [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set band_x1 [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set bank_rows [lsort -integer -unique [lmap box $banks {$box yMin}]]
set row_spans {}
foreach y $bank_rows {
    set top [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box yMin] == $y ? [$box yMax] : $y}}]]
    lappend row_spans $y $top
}
lassign $row_spans lower_y0 lower_y1 upper_y0 upper_y1
set regions [dict create]
dict set regions west [list [list [$core xMin] [$core yMin] $band_x0 [$core yMax]]]
dict set regions east [list [list $band_x1 [$core yMin] [$core xMax] [$core yMax]]]
foreach {name y0 y1} [list south [$core yMin] $lower_y0 middle $lower_y1 $upper_y0 north $upper_y1 [$core yMax]] {
    if {$y1 - $y0 > $dbu} {
        dict set regions $name [list [list $band_x0 $y0 $band_x1 $y1]]
    }
}
set columns [lsort -integer -unique [concat {*}[lmap box $banks {list [$box xMin] [$box xMax]}]]]
foreach {name index} {channel_0 1 pair_gap 3 channel_1 5} {
    set x0 [lindex $columns $index]
    set x1 [lindex $columns [expr {$index + 1}]]
    dict set regions $name [list [list $x0 $lower_y0 $x1 $lower_y1] [list $x0 $upper_y0 $x1 $upper_y1]]
}

proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set row_boxes [lmap row [$block getRows] {$row getBBox}]
set cell_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cell_boxes [$inst getBBox]
    }
}
puts $summary "region       rows um2   cells um2   use"
dict for {name boxes} $regions {
    set free 0.0
    set used 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach row $row_boxes {
            set free [expr {$free + [overlap $row $x0 $y0 $x1 $y1]}]
        }
        foreach cell $cell_boxes {
            set used [expr {$used + [overlap $cell $x0 $y0 $x1 $y1]}]
        }
    }
    set scale [expr {double($dbu) * $dbu}]
    puts $summary [format "%-10s %10.1f %11.1f %6.1f%%" $name [expr {$free / $scale}] [expr {$used / $scale}] \
        [expr {$free > 0 ? 100 * $used / $free : 0}]]
}

# Design utilization as sign-off counts it: cells, taps and macros over the core.
set all_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set all_area [expr {$all_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts $summary [format "utilization %6.1f%%" [expr {100 * $all_area / (double([$core dx]) * [$core dy])}]]
puts $summary [format "cells %d, SLVT %.1f%% (limit %.0f%%)" $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_limit}]]

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
puts $summary "congestion: global route table in the log, markers in congestion.rpt"
close $summary
