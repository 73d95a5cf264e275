source [file join [file dirname [info script]] common.tcl]

read_libraries SS
read_db $build_dir/floorplan/$design.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Power bumps sit on a square grid, VDD where column plus row is even and VSS
# elsewhere. Without a frozen phase the grid is centred on the die, which
# leaves bumps of both nets within half a pitch of every edge.
if {[llength $bump_phase] == 2} {
    lassign $bump_phase bump_x0 bump_y0
} else {
    set bump_x0 [expr {($die_width - $bump_pitch * floor($die_width / $bump_pitch)) / 2}]
    set bump_y0 [expr {($die_height - $bump_pitch * floor($die_height / $bump_pitch)) / 2}]
}
set bump_columns [expr {int(floor(($die_width - $bump_x0) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_y0) / $bump_pitch)) + 1}]

# STANDARD CELL GRID
# M6 and M7 straps are 0.544 um wide in VDD and VSS pairs, each strap centred
# on a routing track, so a pair blocks 21 tracks. M6 pairs repeat every 85
# tracks. M7 has seven pairs in each bump pitch, one centred on the bump
# column and six between, snapped to the 625 tracks of the pitch, so that
# each bump lands on a strap of its own net.
set track_pitch 0.064
set track_offset 0.016
set strap_spacing 0.096
set half_pair [expr {($strap_width + $strap_spacing) / 2}]

proc on_track {value} {
    return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

set m6_offset [expr {[on_track [expr {$core_y0 + 0.8}]] - $strap_width / 2 - $core_y0}]
set bump_pair_x0 [on_track $bump_x0]
set m7_offsets {}
for {set pair 0} {$pair < $m7_pairs_per_bump} {incr pair} {
    set center [on_track [expr {$bump_x0 + $pair * $bump_pitch / $m7_pairs_per_bump}]]
    set offset [expr {$center - $half_pair - $strap_width / 2 - $core_x0}]
    lappend m7_offsets [expr {fmod($offset + 100 * $bump_pitch, $bump_pitch)}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch_m6 \
    -offset $m6_offset -starts_with POWER
foreach offset $m7_offsets {
    add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
        -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRID
# The macros bring their supplies as M4 bars across their width, which the
# core grid's M5 straps cross and join.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 OVER THE MACRO BAND
# The banks draw their supply through their own M4 bars and the M5 macro
# grid, and over the band M6 is the only horizontal routing layer, so only
# every n-th M6 pair is kept there. The others are cut from the west halo edge
# to the east halo edge of the band, with their vias to M5 and M7.
set band_step [expr {round($strap_pitch_m6_band / $strap_pitch_m6)}]
set band_cut {}
if {$band_step > 1} {
    set dbu [$block getDefUnits]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
            lappend banks [$inst getBBox]
        }
    }
    set halo_dbu [expr {round($macro_halo * $dbu)}]
    set cut_x0 [expr {[tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]] - $halo_dbu}]
    set cut_x1 [expr {[tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]] + $halo_dbu}]
    set band_y0 [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
    set band_y1 [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
    set band_cut [list $cut_x0 $band_y0 $cut_x1 $band_y1]

    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
                    lappend straps [list [expr {([$wire yMin] + [$wire yMax]) / 2}] $swire $wire]
                }
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set m6 [[ord::get_db_tech] findLayer M6]
    set removed {}
    for {set index 0} {$index < [llength $straps]} {incr index} {
        lassign [lindex $straps $index] y swire wire
        set pair [expr {$index / 2}]
        if {$pair % $band_step == 0 || [$wire yMin] < $band_y0 || [$wire yMax] > $band_y1} {
            continue
        }
        set x0 [$wire xMin]
        set x1 [$wire xMax]
        set y0 [$wire yMin]
        set y1 [$wire yMax]
        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $m6 $x0 $y0 $cut_x0 $y1 STRIPE
        odb::dbSBox_create $swire $m6 $cut_x1 $y0 $x1 $y1 STRIPE
        lappend removed [list $y0 $y1]
    }
    set cut_straps [llength $removed]
    set cut_vias 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach via [$swire getWires] {
                if {![$via isVia]} {
                    continue
                }
                set via_master [$via getBlockVia]
                if {$via_master eq "NULL"} {
                    set via_master [$via getTechVia]
                }
                lassign [$via getViaXY] via_x via_y
                if {"M6" ni [list [[$via_master getBottomLayer] getName] [[$via_master getTopLayer] getName]]
                        || $via_x <= $cut_x0 || $via_x >= $cut_x1} {
                    continue
                }
                foreach span $removed {
                    if {$via_y >= [lindex $span 0] && $via_y <= [lindex $span 1]} {
                        odb::dbSBox_destroy $via
                        incr cut_vias
                        break
                    }
                }
            }
        }
    }
    puts "M6 over the band: $cut_straps straps cut, $cut_vias vias removed"
}

# BUMP SITES
# A feed point of each bump is written on the centre of the strap of its net
# under the bump, for the IR-drop analysis.
set sites [open [stage_dir pdn]/bumps.txt w]
set sources [open [stage_dir pdn]/power_sources.toml w]
set points [dict create VDD {} VSS {}]
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set pair_x [expr {$bump_pair_x0 + $column * $bump_pitch}]
        set strap_x [expr {$net eq "VDD" ? $pair_x - $half_pair : $pair_x + $half_pair}]
        if {$strap_x < $core_x0 || $strap_x > $die_width - $core_x0} {
            continue
        }
        puts $sites [format "%s %.3f %.3f" $net $x $y]
        dict lappend points $net [format {["M7", %.3f, %.3f]} $strap_x [expr {min(max($y, $core_y0), $die_height - $core_y0)}]]
    }
}

# power.toml holds the same points as a [power] table, which the sign-off
# configuration can include, so that its feed points follow the outline.
set power_table [open [stage_dir pdn]/power.toml w]
puts $power_table "\[power\]"
foreach net {VDD VSS} {
    set line "sources.$net = \[[join [dict get $points $net] {, }]\]"
    puts $sources $line
    puts $power_table $line
}
close $sites
close $sources
close $power_table

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [stage_dir pdn]/$net.grid.rpt
}

# Track share of M6 and M7, both nets together: a track counts as taken when
# a minimum-width wire on it would come closer to a strap than the spacing
# that the strap's width asks for.
set share_report [open [stage_dir pdn]/strap_share.rpt w]
foreach {layer_name limit} {M6 0.25 M7 0.25} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
    set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
    set taken {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                    continue
                }
                set from [expr {$vertical ? [$wire xMin] : [$wire yMin]}]
                set to [expr {$vertical ? [$wire xMax] : [$wire yMax]}]
                set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing [expr {$to - $from}]]}]
                set first [expr {int(ceil(($from - $clearance - $low) / double($pitch)))}]
                set last [expr {int(floor(($to + $clearance - $low) / double($pitch)))}]
                for {set track $first} {$track <= $last} {incr track} {
                    dict set taken $track 1
                }
            }
        }
    }
    set tracks [expr {($high - $low) / $pitch}]
    set share [expr {[dict size $taken] / double($tracks)}]
    puts $share_report [format "%s %d of %d tracks %.1f%% limit %.0f%%" $layer_name [dict size $taken] $tracks \
        [expr {100 * $share}] [expr {100 * $limit}]]
    if {$share > $limit} {
        close $share_report
        error "$layer_name straps take [format %.1f [expr {100 * $share}]]% of the tracks"
    }
}

# Over the band only the straps that cross its middle count.
if {[llength $band_cut] == 4} {
    lassign $band_cut cut_x0 band_y0 cut_x1 band_y1
    set layer [[ord::get_db_tech] findLayer M6]
    set pitch [$layer getPitch]
    set middle [expr {($cut_x0 + $cut_x1) / 2}]
    set taken {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"
                        || [$wire xMin] > $middle || [$wire xMax] < $middle} {
                    continue
                }
                set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing [expr {[$wire yMax] - [$wire yMin]}]]}]
                set first [expr {int(ceil(([$wire yMin] - $clearance - $band_y0) / double($pitch)))}]
                set last [expr {int(floor(([$wire yMax] + $clearance - $band_y0) / double($pitch)))}]
                for {set track [expr {max($first, 0)}]} {$track <= $last && $track * $pitch <= $band_y1 - $band_y0} {incr track} {
                    dict set taken $track 1
                }
            }
        }
    }
    set tracks [expr {($band_y1 - $band_y0) / $pitch}]
    puts $share_report [format "M6 over the macro band %d of %d tracks %.1f%%" [dict size $taken] $tracks \
        [expr {100.0 * [dict size $taken] / $tracks}]]
}
close $share_report

save_stage pdn
