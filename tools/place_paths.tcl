# LATE PATHS BY UNIT
# laypnr's report_failing_paths gives the worst late path of each register
# with its logic, buffer and wire delay. Registers are grouped here by the
# unit that captures them, so that each RTL owner sees the paths to mend.
set path_margin [expr {0.05 * 870.0}]
report_failing_paths -format tsv -bits -slack_max $path_margin -file $out/late_paths.tsv

set channel [open $out/late_paths.tsv]
set header [split [gets $channel] \t]
foreach column {register start_register slack logic buffer wire best_wire gates buffers distance} {
    if {[lsearch -exact $header $column] < 0} {
        error "late_paths.tsv has no column $column"
    }
}
set units [dict create]
while {[gets $channel line] >= 0} {
    if {$line eq ""} {
        continue
    }
    set row [dict create]
    foreach name $header value [split $line \t] {
        dict set row $name $value
    }
    set unit [lindex [split [dict get $row register] .] 0]
    dict lappend units $unit $row
}
close $channel

proc unit_slack {rows} {
    return [tcl::mathfunc::min {*}[lmap row $rows {dict get $row slack}]]
}

set report [open $out/paths_by_unit.rpt w]
puts $report [format "Late paths at SS in func, ideal clocks, registers with under %.1f ps of slack" $path_margin]
puts $report [format "%-34s %5s %6s %9s %10s" unit regs ends "worst ps" "TNS ps"]
set order [lsort -real -index 0 [lmap unit [dict keys $units] {list [unit_slack [dict get $units $unit]] $unit}]]
foreach item $order {
    lassign $item slack unit
    set rows [dict get $units $unit]
    set registers [lsort -unique [lmap row $rows {dict get $row register}]]
    set negative 0.0
    foreach row $rows {
        set negative [expr {$negative + min(0.0, [dict get $row slack])}]
    }
    puts $report [format "%-34s %5d %6d %9.1f %10.1f" $unit [llength $registers] [llength $rows] $slack $negative]
}

puts $report ""
puts $report "Worst register of each unit: delay in logic, buffers and wire (ps), wire at best, gates, buffers, distance (um)"
foreach item $order {
    lassign $item slack unit
    set worst [lindex [dict get $units $unit] 0]
    foreach row [dict get $units $unit] {
        if {[dict get $row slack] < [dict get $worst slack]} {
            set worst $row
        }
    }
    set cause [expr {[dict get $worst wire] + [dict get $worst buffer] > [dict get $worst logic] ? "wire" : "logic"}]
    puts $report [format "%-34s %7.1f  from %s" [dict get $worst register] [dict get $worst slack] [dict get $worst start_register]]
    puts $report [format "    logic %6.1f  buffers %6.1f  wire %6.1f  best wire %6.1f  gates %3s  buffers %3s  distance %7.1f  mostly %s" \
        [dict get $worst logic] [dict get $worst buffer] [dict get $worst wire] [dict get $worst best_wire] \
        [dict get $worst gates] [dict get $worst buffers] [dict get $worst distance] $cause]
}
close $report
