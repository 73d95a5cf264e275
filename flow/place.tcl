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

# NODE-RETURN STAGES
# Stage 1 is what the node_return_in ports reach and stage 2 what drives
# node_return_out. Each register is put against its own edge at the height of
# its pin, so that the port paths stay short and only the register-to-register
# hop crosses the band, on M6 over the macros. Left alone, the placer pulled
# stage 1 some 350 um east, and the input path missed its 369 ps. Regions
# around the stages, tried first, cost about 100,000 tracks of overflow.
proc pipe_cells {bterms direction} {
    set cells [dict create]
    set nets [lmap bterm $bterms {$bterm getNet}]
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$wanted || [dict exists $cells $inst]} {
                    continue
                }
                dict set cells $inst 1
                if {[[$inst getMaster] isSequential]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    foreach inst [dict keys $cells] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set cells [$iterm getInst] 1
            }
        }
    }
    return [dict keys $cells]
}

# Registers that share a row stand side by side from the endcap inward, and
# stay fixed through global placement.
proc stage_register {bterm direction} {
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$wanted} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    if {[$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL"} {
                        return $inst
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    error "no register behind port [$bterm getName]"
}

proc line_up {bterms direction side} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set outer [expr {$side eq "west" ? [$box xMin] : -[$box xMax]}]
        if {![dict exists $rows $y] || $outer < [dict get $rows $y outer]} {
            dict set rows $y [dict create outer $outer span [list [$box xMin] [$box xMax] [$row getOrient]]]
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set used [dict create]
    set placed {}
    foreach bterm $bterms {
        set inst [stage_register $bterm $direction]
        set box [$bterm getBBox]
        set y [expr {[$core yMin] + (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height * $row_height}]
        if {![dict exists $rows $y]} {
            error "no row at the height of port [$bterm getName]"
        }
        lassign [dict get $rows $y span] row_x0 row_x1 orient
        set taken [expr {[dict exists $used $y] ? [dict get $used $y] : $::endcap_dbu}]
        set width [[$inst getMaster] getWidth]
        set x [expr {$side eq "west" ? $row_x0 + $taken : $row_x1 - $taken - $width}]
        dict set used $y [expr {$taken + $width}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend placed $inst
    }
    return $placed
}

set in_ports {}
set out_ports {}
foreach bterm [$block getBTerms] {
    switch -glob [$bterm getName] {
        node_return_in* {lappend in_ports $bterm}
        node_return_out* {lappend out_ports $bterm}
    }
}
set pipe_report [open $out/node_return.rpt w]
set first_stage [pipe_cells $in_ports forward]
set second_stage [pipe_cells $out_ports backward]
set first_registers [lmap inst $first_stage {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
set second_registers [lmap inst $second_stage {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
set endcap_dbu [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]] getWidth]
set lined_up [concat [line_up $in_ports forward west] [line_up $out_ports backward east]]
puts $pipe_report "registers at the edges: [llength $lined_up]"

# The hop nets run from the stage 1 registers to stage 2, through an
# inverter where synthesis put one.
set second_set [dict create]
foreach inst $second_stage {
    dict set second_set $inst 1
}

proc reaches_second {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::second_set [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set hop_nets [dict create]
foreach inst $first_stage {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[reaches_second $net]} {
            dict set hop_nets $net 1
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isSequential]} {
                continue
            }
            foreach onward [[$load getInst] getITerms] {
                if {[$onward isOutputSignal] && [$onward getNet] ne "NULL" && [reaches_second [$onward getNet]]} {
                    dict set hop_nets $net 1
                    dict set hop_nets [$onward getNet] 1
                }
            }
        }
    }
}

# Layers of single nets are set by a script that the make include names.
if {![info exists ::env(PLACE_NET_LAYERS)] || ![file exists $::env(PLACE_NET_LAYERS)]} {
    error "no net layer script in PLACE_NET_LAYERS"
}
set layer_nets [dict keys $hop_nets]
set net_layers $node_return_layers
source $::env(PLACE_NET_LAYERS)
puts $pipe_report "hop nets on $node_return_layers: [dict size $hop_nets]"

# BANK WRITE REGISTERS
# Each bank's write registers, with the multiplexer in front of each and the
# inverter behind, are held in a box beside the bank's write-data pins, in
# the channel or region that the pins face. Left free, the placer put them in
# the strips and the pair gap, and their 256 wires a bank ran over the macros
# on M6 to the pins. With the tag stores in the pair gap the tag word
# registers stay free, because from the box their wires crossed one or two
# banks on M6 to reach the tag store.
set write_fences {}
if {$write_region_fill > 0} {
    set dbu [$block getDefUnits]
    set halo_dbu [expr {round($macro_halo * $dbu)}]
    set write_cells [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_fill_unit\.gen_kind\\?\[(\d)\\?\]\.gen_bank\\?\[(\d)\\?\]\.(write_\w+|u_write_gate)} \
                [$inst getName] -> kind bank group] && !($group eq "write_tag" && $tag_stores eq "pair_gap")} {
            dict lappend write_cells [expr {$kind == 0 ? "i" : "d"}]$bank $inst
        }
    }
    dict for {name flops} $write_cells {
        set cells [dict create]
        foreach inst $flops {
            dict set cells $inst 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && ![[$neighbour getMaster] isSequential]
                            && ![[$neighbour getMaster] isBlock]} {
                        dict set cells $neighbour 1
                    }
                }
            }
        }
        set area 0.0
        foreach inst [dict keys $cells] {
            set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
        set macro [find_macro fakeram7_64x256 "*u_bank_$name?u_data?u_macro"]
        set box [$macro getBBox]
        set orient [$macro getOrient]
        set width [expr {round(($bank_channel - 2 * $macro_halo) * $dbu) - 2 * $::endcap_dbu}]
        set height [expr {round($area / $width / $write_region_fill)}]
        if {$orient in {R0 MX}} {
            set x1 [expr {[$box xMin] - $halo_dbu - $::endcap_dbu}]
            set x0 [expr {$x1 - $width}]
        } else {
            set x0 [expr {[$box xMax] + $halo_dbu + $::endcap_dbu}]
            set x1 [expr {$x0 + $width}]
        }
        set middle [expr {round($write_pin_offset * $dbu)}]
        set y [expr {$orient in {R0 MY} ? [$box yMin] + $middle : [$box yMax] - $middle}]
        set y0 [expr {$y - $height / 2}]
        set y1 [expr {$y0 + $height}]
        set region [odb::dbRegion_create $block write_$name]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region write_$name]
        foreach inst [dict keys $cells] {
            $group addInst $inst
        }
        lappend write_fences $region $group
        puts $pipe_report [format "write_%s %4d cells %6.1f um2  x %7.2f .. %7.2f  y %7.2f .. %7.2f um" $name \
            [dict size $cells] [expr {$area / $dbu / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
            [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
    }
}

# APB PORT REGISTERS
# The registers that the APB inputs reach and those that drive the APB outputs
# stand in a region by the APB pins on the east edge. Left alone, the placer
# drew them some 60 um west towards the configuration crossing, the inputs'
# wires got repeaters, and the inputs' setup figures in the views grew by 110
# to 190 ps over release 1.0's (run record faults1). The region spans the
# pins' heights and a margin, and holds other cells too.
set apb_inputs {}
set apb_outputs {}
foreach bterm [$block getBTerms] {
    if {[string match apb_p* [$bterm getName]]} {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend apb_inputs $bterm
        } else {
            lappend apb_outputs $bterm
        }
    }
}
set apb_ports [concat $apb_inputs $apb_outputs]
set apb_cells [lsort -unique [concat [pipe_cells $apb_inputs forward] [pipe_cells $apb_outputs backward]]]
set apb_low {}
set apb_high {}
foreach bterm $apb_ports {
    set box [$bterm getBBox]
    lappend apb_low [$box yMin]
    lappend apb_high [$box yMax]
}
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set apb_margin [expr {round($apb_region_margin * $dbu)}]
set apb_region [odb::dbRegion_create $block apb_ports]
odb::dbBox_create $apb_region [expr {[$core xMax] - round($apb_region_depth * $dbu)}] \
    [expr {max([$core yMin], [tcl::mathfunc::min {*}$apb_low] - $apb_margin)}] [$core xMax] \
    [expr {min([$core yMax], [tcl::mathfunc::max {*}$apb_high] + $apb_margin)}]
set apb_group [odb::dbGroup_create $apb_region apb_ports]
foreach inst $apb_cells {
    $apb_group addInst $inst
}
lappend write_fences $apb_region $apb_group
puts $pipe_report [format "apb_ports  %4d cells from %d ports" [llength $apb_cells] [llength $apb_ports]]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach inst $lined_up {
    $inst setPlacementStatus PLACED
}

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

# SCAN LINKS
# Timing repair buffers the flops' functional nets and can leave a scan input
# deep in the tree it builds, beyond the six buffers that the chain trace of
# the floorplan check follows. A scan input more than four buffers or
# inverters from its predecessor's QN goes back onto the QN net, and buffers
# left without loads are removed. Shallower links stay as repair left them,
# because moving all of them loaded the QN nets of late paths.
proc link_depth {net target} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $target} {
            return $depth
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return -1
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return -1
        }
    }
    return -1
}

set relinked 0
foreach {flop_name previous_name} $scan_links {
    set scan_input [[$block findInst $flop_name] findITerm SI]
    set wanted [[[$block findInst $previous_name] findITerm QN] getNet]
    set current [$scan_input getNet]
    set depth [link_depth $current $wanted]
    if {$depth < 0 || $depth > 4} {
        $scan_input disconnect
        $scan_input connect $wanted
        remove_dead_drivers $current
        incr relinked
    }
}
puts "scan links moved back onto their QN nets: $relinked"

# SCAN OUTPUTS
# Each chain's last flop joins its scan_out gate only now, for the same reason.
dict for {gate_name last_name} $scan_outputs {
    set gate [$block findInst $gate_name]
    unset_dont_touch [sta::db_inst_to_sta $gate]
    [$gate findITerm A] connect [[[$block findInst $last_name] findITerm QN] getNet]
}

# The scan_out gates were untouchable when the ports got their buffers, so
# each gate's port net gets one now. Sign-off found the gates driving the
# ports straight in route6.
set scan_out_buffers 0
foreach gate_name [dict keys $scan_outputs] {
    set net [[[$block findInst $gate_name] findITerm Y] getNet]
    if {[llength [$net getBTerms]] == 0} {
        continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    insert_buffer -net [sta::db_net_to_sta $net] -buffer_cell $port_buffer \
        -buffer_name ${port}_buffer -net_name ${port}_gated
    incr scan_out_buffers
}
puts "scan_out ports given a buffer: $scan_out_buffers"
estimate_parasitics -placement
repair_design

# A chain's last flop can stand far from its scan_out pin, and that path is
# timed in the functional mode too, so the paths that still fail after the
# buffers are repaired here, and only those.
repair_timing -setup -few_cells
detailed_placement
improve_placement
check_placement -verbose

# The DEF readers of the checks need no regions once the cells are legal.
foreach {region group} $write_fences {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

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

# NODE-RETURN SLACK
proc worst_path {args} {
    set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
    if {$path eq ""} {
        error "no node-return path for $args"
    }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set first_registers [lmap inst $first_registers {sta::db_inst_to_sta $inst}]
set second_registers [lmap inst $second_registers {sta::db_inst_to_sta $inst}]
foreach {label from_to} [list \
        "input to stage 1" [list -from [get_ports node_return_in*]] \
        "stage 1 to stage 2" [list -from $first_registers -to $second_registers] \
        "stage 2 to output" [list -to [get_ports node_return_out*]]] {
    lassign [worst_path {*}$from_to] slack start end
    puts $pipe_report [format "%-20s %8.1f ps  %s -> %s" $label $slack $start $end]
    puts $summary [format "node-return %-20s %8.1f ps" $label $slack]
}
close $pipe_report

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
