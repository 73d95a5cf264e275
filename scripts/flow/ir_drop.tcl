source [file join [file dirname [info script]] .. .. flow common.tcl]

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
set power_mode [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "uniform"}]
set total_mw [expr {[info exists ::env(IR_TOTAL_MW)] ? $::env(IR_TOTAL_MW) : 70.0}]
set supply 0.7
set feed_size 2.0
set out [stage_dir ir]

set_thread_count $threads
read_libraries TT
read_db $build_dir/$stage/$design.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# FEED POINTS
# One file a net from the grid stage's bump list, the ground net at 0 V.
set sources [open $build_dir/pdn/power_sources.toml]
set feeds [dict create]
while {[gets $sources line] >= 0} {
    if {[regexp {^sources\.(\w+) = (.*)$} $line -> net points]} {
        dict set feeds $net [regexp -all -inline {[-0-9.]+, [-0-9.]+\]} $points]
    }
}
close $sources
foreach net {VDD VSS} {
    if {![dict exists $feeds $net]} {
        error "no feed points for $net in power_sources.toml"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [open $out/$net.vsrc w]
    foreach point [dict get $feeds $net] {
        lassign [split [string trimright $point \]] ,] x y
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x [string trim $y] $feed_size $volts]
    }
    close $file
}

# MACRO POWER
# The macros have no power tables worth the name, so each takes its
# figure from the requirements.
set macro_mw {fakeram7_64x256 2.0 fakeregfile_64x64 0.5 fakeregfile_32x46 0.4}
set macro_total 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_mw [$master getName]]} {
        set mw [dict get $macro_mw [$master getName]]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
        set macro_total [expr {$macro_total + $mw}]
    } elseif {![$master isBlock] && [$master getType] ni {WELLTAP ENDCAP} && ![string match TAP* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}

# CELL POWER
# uniform: the rest of the total spread over the cells by area, the plain
# current density of the estimate. activity: the tool's own power at its
# default activity, with ideal clocks and no tree.
set report [open $out/ir_$power_mode.rpt w]
if {$power_mode eq "uniform"} {
    set cell_mw [expr {$total_mw - $macro_total}]
    foreach inst $cells {
        set master [$inst getMaster]
        set share [expr {double([$master getWidth]) * [$master getHeight] / $cell_area}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw * $share * 1e-3}]
    }
    puts $report [format "power: uniform, %.1f mW in all, macros %.1f mW, %d cells %.1f mW" \
        $total_mw $macro_total [llength $cells] $cell_mw]
} else {
    estimate_parasitics -placement
    report_power > $out/power_$power_mode.rpt
    puts $report [format "power: cells at the default activity (power_%s.rpt), macros %.1f mW" $power_mode $macro_total]
}

# ANALYSIS
# The worst drop is read back from the voltages at the cell pins.
set limit [expr {0.03 * $supply}]
foreach net {VDD VSS} {
    set voltages $out/${net}_$power_mode.csv
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages -error_file $out/$net.grid.rpt
    set reference [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst {0.0 0 0 -}
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {abs($reference - $volts)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $x $y $inst]
        }
    }
    close $file
    lassign $worst drop x y inst
    puts $report [format "%s worst drop %.1f mV (%.2f%%) at (%.1f, %.1f) um, %s, limit %.0f mV" $net [expr {1e3 * $drop}] \
        [expr {100 * $drop / $supply}] $x $y $inst [expr {1e3 * $limit}]]
}
close $report
