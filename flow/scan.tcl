source [file join [file dirname [info script]] common.tcl]

read_libraries SS
read_db $build_dir/pdn/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Every plain flop becomes its scan twin, with the same drive and Vt. The twin
# has QN only, like the flop, so the chains invert from cell to cell. SI is
# looped to the flop's own QN until the chains are stitched after global
# placement. Reset synchronizers and first synchronizer stages stay plain.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
set without_twin 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
        if {[string match DFF* $master_name]} {
            incr without_twin
        }
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
            break
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name ($name)"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![dict exists $connections QN]} {
        dict set connections QN [odb::dbNet_create $block "${name}_scan_qn"]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $connections QN]
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the SE pin of every gate that it adds low. In shift such a
# gate would follow its enable logic, which is unknown, and its flops would
# not shift, so every gate's SE goes to scan_en.
set gates 0
set rewired 0
set gated_flops 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr rewired
    }
    set gated_clock [[$inst findITerm GCLK] getNet]
    if {$gated_clock ne "NULL"} {
        foreach iterm [$gated_clock getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock]
                    && ![string match ICG* [$master getName]]} {
                incr gated_flops
            }
        }
    }
}
global_connect

set report [open [stage_dir scan]/swap.rpt w]
puts $report "scan flops: $swapped"
puts $report "flops without a scan twin (asynchronous set or reset): $without_twin"
puts $report "clock gates: $gates, SE moved to scan_en: $rewired"
puts $report "flops behind a clock gate: $gated_flops"
puts $report "plain flops kept: [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops, [llength $kept] kept plain"

save_stage scan
