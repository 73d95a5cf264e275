source [file join [file dirname [info script]] common.tcl]

set_thread_count $threads
read_libraries SS
read_db $build_dir/$::env(FINAL_FROM)/$design.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set out [stage_dir final]
set summary [open $out/summary.rpt w]
puts $summary "input: $::env(FINAL_FROM)/$design.odb"

# FILL
# Only plain fillers go in. The decaps hold M1 shapes of their own, which the
# routed M1 may already cross. Each flavor's fillers are given, since a gap
# takes the implant of the cells beside it.
set fill_masters {}
foreach flavor $vt_flavors {
    lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
remove_fillers
filler_placement $fill_masters
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set physical_masters {}
set fillers 0
set taps 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $fill_masters} {
        incr fillers
    } elseif {[string match TAPCELL_* $name]} {
        incr taps
    } else {
        continue
    }
    if {$name ni $physical_masters} {
        lappend physical_masters $name
    }
}
puts $summary "fillers: $fillers, taps: $taps"

# NET NAMES
# A net that bears a port's name without being the port's own (the scan_out
# nets ahead of their port buffers) would read as the port in the Verilog
# netlist, while the DEF and SPEF keep its name. It is renamed so that the
# three files agree.
set renamed 0
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} {
        continue
    }
    set new_name net_[regsub -all {[][]} [$net getName] _]
    if {![$net rename $new_name]} {
        error "net [$net getName] cannot take the name $new_name"
    }
    incr renamed
}
puts $summary "nets renamed away from port names: $renamed"

# A port's own net takes the port's name, and a port buffer named after a bus
# port loses the brackets. Sign-off's extraction of route11 left the 16
# scan_out nets and the 16 nets ahead of their buffers without parasitics,
# because the port nets were named scan_out_N and the buffers scan_out[N]_buffer.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
        continue
    }
    if {![$net rename [$bterm getName]]} {
        error "net [$net getName] cannot take the name of its port [$bterm getName]"
    }
    incr port_nets
}
set port_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^[^.]*\[[0-9]+\]_buffer} [$inst getName]]} {
        continue
    }
    if {![$inst rename [regsub -all {[][]} [$inst getName] _]]} {
        error "port buffer [$inst getName] cannot be renamed"
    }
    incr port_buffers
}
puts $summary "port nets named as their ports: $port_nets, port buffers renamed: $port_buffers"

save_stage final

# NETLISTS
# The logic copy leaves out taps and fillers, which have no function.
write_verilog $out/$design.v
write_verilog -remove_cells $physical_masters $out/${design}_logic.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# PARASITICS
# Without signal wires there is nothing to extract, and the SPEF is left out.
set wired_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wired_nets
    }
}
file delete $out/$design.spef
# A route with shorts is refused by the extractor (RCX-0577). The SPEF is
# then extracted with the faults allowed, and the summary says so, since its
# shorted nets are not those of a clean route.
if {$wired_nets > 0} {
    set rules $kit_dir/rcx_patterns.rules
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
        extract_parasitics -ext_model_file $rules -allow_connection_faults
        write_spef $out/$design.spef
        puts $summary "parasitics: extraction refused the layout ($message), $wired_nets wired nets extracted into $design.spef with connection faults allowed"
    } else {
        write_spef $out/$design.spef
        puts $summary "parasitics: $wired_nets wired nets extracted into $design.spef"
    }
} else {
    puts $summary "parasitics: no wired signal net, no SPEF written"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$design.lef
close $summary
