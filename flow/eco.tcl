source [file join [file dirname [info script]] stages.tcl]

set_thread_count $threads
read_corners
read_db $build_dir/route/$design.odb
set_layout_rc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use $dont_use
set block [ord::get_db_block]
set out [stage_dir eco]
set congestion [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
set runtime {}

set parasitics [read_routed_parasitics $out/routed.spef]
read_constraints 1
set before [list "before: setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps, $parasitics"]

# Each cell's master and place, and each net's pins, as they stand before the repair.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc cell_nets {name} {
    set inst [[ord::get_db_block] findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

global_route -start_incremental {*}$congestion
# PCLK CLOCKS
# Release 1.0's views clocked the pclk registers at 209 ps at SS and 115 ps at
# FF, and the tree of faults2 at 160 and 82 ps. The APB inputs' hold budgets
# count from the pclk registers' mean arrival, so an input's setup figure in
# the views can fall only as far as that mean is late: apb_pwrite, apb_paddr,
# scan_in[15] and presetn lost 8 to 119 ps against 1.0's (run record
# faults2). A chain of buffers ahead of the clock pins of every pclk register
# but those behind the APB outputs, apb_psel and apb_penable makes them later
# by more than 1.0's margin at FF; the output registers keep the tree's
# arrival, since their late output figures are at 1.0's already. The core reset synchronizer's two registers
# get a shorter chain for rst_n's setup figure, whose path is a chain of eight
# repeaters. This is done here on the routed layout, since a new placement
# moves the clk tree and the clk ports' figures with it (trials 1 and 2 in
# run record faults5).
proc register_behind {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no register behind port [$bterm getName] through buffers and inverters"
}

# Buffers in a chain ahead of pins of one net, the last at the first place
# given (or where the tool puts it), each earlier one at the next place.
proc delay_chain {pins master count prefix places} {
    set ends $pins
    set nets {}
    for {set step 0} {$step < $count} {incr step} {
        set where [expr {$step < [llength $places] ? [list -location [lindex $places $step]] : {}}]
        set buffer [insert_buffer -buffer_cell [get_lib_cells */$master] -load_pins $ends {*}$where \
            -buffer_name ${prefix}_$step -net_name ${prefix}_$step]
        set ends [get_pins [get_full_name $buffer]/A]
        lappend nets [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet]
    }
    return $nets
}

proc clock_groups {pins} {
    set groups [dict create]
    foreach pin $pins {
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    return $groups
}

proc mean_arrival {pins kind} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $kind]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# HEAD OF CHAIN 15
# scan_in[15] enters at the south edge, and the pclk registers all stand with
# the APB interface in the north strip; chain 15 began 203 um of wire from the
# pin, behind two repeaters, where 1.0's began 124 um from it. One pclk
# register with no port path (a request data register, whose paths run on the
# 10 ns pclk or into the crossing's bound) moves by the pin and becomes the
# head of the chain: it leaves its place in the chain, whose neighbours are
# linked to each other, the repeaters behind the scan_in[15] port buffer go,
# and the former head follows it. Its clock comes through its own chain of
# buffers from its leaf, spread over the way.
set head_cells [lmap inst [$block getInsts] {
    expr {[string match $scan_head_register [$inst getName]] ? $inst : [continue]}
}]
if {[llength $head_cells] != 1 || [[lindex $head_cells 0] findITerm SI] eq "NULL"} {
    error "scan_head_register matches [llength $head_cells] cells, not one scan flop"
}
set head [lindex $head_cells 0]
set head_name [$head getName]
set head_in [[$head findITerm SI] getNet]
set head_out [[$head findITerm QN] getNet]
set next_flops [lmap iterm [$head_out getITerms] {
    expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]}
}]
if {[llength $next_flops] != 1} {
    error "$head_name drives [llength $next_flops] scan inputs, not one"
}
set next_flop [lindex $next_flops 0]
set scan_port_buffer [lindex [[[$block findBTerm {scan_in[15]}] getNet] getITerms] 0]
set scan_net [[[$scan_port_buffer getInst] findITerm Y] getNet]
set repeaters {}
set old_first ""
while {$old_first eq ""} {
    set loads [lmap iterm [$scan_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        error "the scan_in\[15\] path forks at [$scan_net getName]"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} {
        set old_first [$load getInst]
    } elseif {[string match BUF* [[[$load getInst] getMaster] getName]]} {
        lappend repeaters [$load getInst]
        set scan_net [[[$load getInst] findITerm Y] getNet]
    } else {
        error "the scan_in\[15\] path reaches [[$load getInst] getName]"
    }
}
if {[llength $repeaters]} {
    remove_buffers {*}[lmap inst $repeaters {get_cells [$inst getName]}]
}
set port_side [[$old_first findITerm SI] getNet]
if {[$port_side getFirstOutput] eq "NULL" || [[$port_side getFirstOutput] getInst] ne [$scan_port_buffer getInst]} {
    error "[$old_first getName] is not on the scan_in\[15\] port buffer's net after the repeaters went"
}
[$next_flop findITerm SI] disconnect
[$next_flop findITerm SI] connect $head_in
[$old_first findITerm SI] disconnect
[$old_first findITerm SI] connect $head_out
[$head findITerm SI] disconnect
[$head findITerm SI] connect $port_side
set relinked_nets [list $head_in $head_out $port_side]

# The stitching report gets the new head, for the scan shift check.
set chains_in [open $build_dir/place/scan_chains.rpt]
set chains_out [open $out/scan_chains.rpt w]
set changed 0
while {[gets $chains_in line] >= 0} {
    if {[regexp {^(chain +\d+ +\S+ +\d+ flops  )(\S+) \.\. (\S+)$} $line -> lead first last]} {
        if {$first eq [$old_first getName]} {
            if {$last eq $head_name} {
                error "$head_name ended chain 15"
            }
            set line "$lead$head_name .. $last"
            incr changed
        }
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out
if {$changed != 1} {
    error "no chain of the stitching report starts at [$old_first getName]"
}

set dbu [$block getDefUnits]
lassign $scan_head_place head_x head_y
set head_x [expr {round($head_x * $dbu)}]
set head_y [expr {round($head_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$head_y >= [$box yMin] && $head_y < [$box yMax]} {
        set head_y [$box yMin]
        $head setOrient [$row getOrient]
    }
}
$head setLocation $head_x $head_y
set head_clock [get_pins $head_name/CLK]
set leaf [[[[sta::sta_to_db_pin $head_clock] getNet] getFirstOutput] getInst]
lassign [$leaf getLocation] leaf_x leaf_y
set head_places {}
for {set step 0} {$step < $pclk_delay_buffers} {incr step} {
    set share [expr {double($pclk_delay_buffers - $step) / $pclk_delay_buffers}]
    lappend head_places [list [expr {($leaf_x + ($head_x - $leaf_x) * $share) / double($dbu)}] \
        [expr {($leaf_y + ($head_y - $leaf_y) * $share) / double($dbu)}]]
}
puts "eco: $head_name heads chain 15 at [join $scan_head_place {, }] um before [$old_first getName],\
    [llength $repeaters] repeaters of scan_in\[15\] removed, [$next_flop getName] follows its old predecessor"

# The registers behind apb_psel and apb_penable stay on the tree as well:
# their setup figures were within 1.0's, and delayed, their hold figures at
# FF went over 1.0's by up to 13.6 ps, more than the drop-in ECO's buffers
# could take back without passing the setup figure at SS (trial 4).
proc register_ahead {bterm} {
    set found [dict create]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    dict set found $inst 1
                    continue
                }
                foreach onward [$inst getITerms] {
                    if {[$onward isOutputSignal] && [$onward getNet] ne "NULL"} {
                        lappend next [$onward getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

set undelayed [dict create]
set output_registers 0
foreach bterm [$block getBTerms] {
    if {[string match apb_p* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        dict set undelayed [[register_behind $bterm] getName] 1
        incr output_registers
    }
}
set input_registers 0
foreach name $pclk_undelayed_inputs {
    foreach inst [register_ahead [$block findBTerm $name]] {
        dict set undelayed [$inst getName] 1
        incr input_registers
    }
}
set pclk_pins {}
foreach pin [all_registers -clock pclk -clock_pins] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $undelayed $name] && $name ne $head_name} {
        lappend pclk_pins $pin
    }
}
set reset_pins [get_pins u_core_reset_sync.u_*/CLK]
if {$output_registers != 34 || $input_registers != [llength $pclk_undelayed_inputs] || [llength $reset_pins] != 2} {
    error "$output_registers APB output registers (34 planned), $input_registers registers behind\
        $pclk_undelayed_inputs, [llength $reset_pins] reset synchronizer registers (2)"
}
set clock_report [open $out/register_clocks.rpt w]
puts $clock_report "# pclk registers delayed: [llength $pclk_pins] and the head of chain 15; left on the tree:\
    $output_registers APB output registers and $input_registers behind $pclk_undelayed_inputs"
puts $clock_report "# chain: pins, buffers, mean arrival before and after (ps; late at SS, early at FF; new nets not yet routed)"
set index 0
set chains {}
dict for {net group} [clock_groups $pclk_pins] {
    lappend chains pclk_delay_$index $group $pclk_delay_buffer $pclk_delay_buffers {}
    incr index
}
lappend chains pclk_delay_head [list $head_clock] $pclk_delay_buffer $pclk_delay_buffers $head_places
lappend chains reset_sync_delay $reset_pins $reset_sync_buffer $reset_sync_buffers {}
set clock_nets {}
foreach {prefix group master count places} $chains {
    set late [mean_arrival $group arrival_max_rise]
    set early [mean_arrival $group arrival_min_rise]
    set nets [delay_chain $group $master $count $prefix $places]
    puts $clock_report [format "%-18s %3d pins, %d x %s, late %6.1f -> %6.1f, early %6.1f -> %6.1f" $prefix \
        [llength $group] $count $master $late [mean_arrival $group arrival_max_rise] \
        $early [mean_arrival $group arrival_min_rise]]
    foreach net $nets {
        $net setSigType CLOCK
        lappend clock_nets $net
    }
}
close $clock_report
set layer_nets $clock_nets
set net_layers $clock_net_layers
source $::env(PLACE_NET_LAYERS)

# Only the moved register and the new buffers move while the placement is
# made legal. Their nets and the relinked scan nets are routed and the layout
# extracted before the repair below, which saw the head's clock about 120 ps
# late on estimated wires and put eight hold buffers on scan_in[15] (trial 4
# in run record faults5).
set clock_eco_cells [lmap inst [$block getInsts] {
    expr {[regexp {^(pclk_delay|reset_sync_delay)} [$inst getName]] || [$inst getName] eq $head_name ? $inst : [continue]}
}]
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $clock_eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set clock_eco_nets [dict create]
foreach net $relinked_nets {
    dict set clock_eco_nets $net 1
}
foreach inst $clock_eco_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set clock_eco_nets [$iterm getNet] 1
        }
    }
}
foreach net [dict keys $clock_eco_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental {*}$congestion
set_thread_count $detail_route_threads
detailed_route -output_drc $out/clock_eco_drc.rpt -droute_end_iter $eco_detail_route_iterations -verbose 1
set_thread_count $threads
global_connect
puts "eco: [llength $clock_eco_cells] cells placed and [dict size $clock_eco_nets] nets routed for the clock changes"

# The port budgets count from the register nearest the pclk mean, which the
# SDC picked before the chains. Read again, it picks one of the delayed
# registers; with the earlier pick, an APB output register, hold repair put
# some 80 ps of buffers on each APB input (trial 3 in run record faults5).
read_routed_parasitics $out/clock_eco.spef
read_constraints 1
set clock_report [open $out/register_clocks.rpt a]
puts $clock_report "# routed and extracted: mean arrival (ps; late at SS, early at FF)"
foreach {label pins} [list "pclk registers delayed" $pclk_pins "head of chain 15" [list $head_clock] \
        "core reset synchronizer" $reset_pins] {
    puts $clock_report [format "%-24s late %6.1f, early %6.1f" $label [mean_arrival $pins arrival_max_rise] \
        [mean_arrival $pins arrival_min_rise]]
}
close $clock_report

set old_cells [cell_states]
set old_nets [dict create]
dict for {name state} $old_cells {
    dict set old_nets $name [cell_nets $name]
}

# REPAIR
# Slew and load first, since route8's routed layout still had 59 pins over the
# slew limit; then setup by sizing and pin swaps, and hold with a cap on new
# buffers. With drop-in budgets, setup repair may also buffer: sizing alone
# left the ports' budgets up to 59 ps short in a trial.
set started [clock seconds]
global_route -start_incremental {*}$congestion


repair_design
repair_timing -setup -skip_buffering -skip_gate_cloning
if {[dropin_budgets]} {
    repair_timing -setup -skip_gate_cloning
}
# Hold repair ends with RSZ-0060 once it reaches the cap, and keeps the
# buffers it has put in, so the stage goes on and the summary says so.
set hold_capped {}
set buffer_cap [expr {[dropin_budgets] ? $eco_dropin_buffer_percent : $eco_max_buffer_percent}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_cap} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    set hold_capped [list "hold repair stopped at its cap of $buffer_cap% new buffers"]
}
detailed_placement

# Nets of new, resized, moved and removed cells lose their wires, and are
# routed again from their new guides.
set touched [dict create]
set new_cells [cell_states]
dict for {name state} $new_cells {
    if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne $state} {
        foreach net [cell_nets $name] {
            dict set touched $net 1
        }
    }
}
dict for {name state} $old_cells {
    if {![dict exists $new_cells $name]} {
        foreach net [dict get $old_nets $name] {
            dict set touched $net 1
        }
    }
}

proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

set destroyed [destroy_wires [dict keys $touched]]
global_route -end_incremental {*}$congestion
lappend runtime "repair and global route [expr {[clock seconds] - $started}] s"
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"

# DETAILED ROUTE
# A pin that the router finds no access to stops detailed_route (DRT-1231),
# also on nets that the repair did not touch. The wires of the nets and pins
# that the message names are then destroyed, and the route is run once more.
proc named_nets {message} {
    set block [ord::get_db_block]
    set names {}
    foreach word [regexp -all -inline {[^\s'"`,;()]+} $message] {
        if {[$block findNet $word] ne "NULL"} {
            lappend names $word
            continue
        }
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
        }
    }
    return [lsort -unique $names]
}

set started [clock seconds]
set_thread_count $detail_route_threads
if {[catch {detailed_route -output_drc $out/drc.rpt -droute_end_iter $eco_detail_route_iterations -verbose 1} message]} {
    set names [named_nets $message]
    if {[llength $names] == 0} {
        error "detailed route stopped and named no net: $message"
    }
    puts "eco: detailed route stopped on [llength $names] nets, rerouting them: $message"
    global_route -start_incremental {*}$congestion
    destroy_wires $names
    global_route -end_incremental {*}$congestion
    detailed_route -output_drc $out/drc.rpt -droute_end_iter $eco_detail_route_iterations -verbose 1
}
lappend runtime "detailed route [expr {[clock seconds] - $started}] s"
set_thread_count $threads

global_connect
save_stage eco

# REPORTS
set parasitics [read_routed_parasitics $out/$design.spef]
read_constraints 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_clock_arrivals $out/clock_tree.rpt
write_summary $out/summary.rpt [concat $before $hold_capped [list $parasitics "nets touched [dict size $touched]" \
    "router DRC [drc_count $out/drc.rpt]" "unrouted nets [unrouted_nets]"] $runtime]
