source [file join [file dirname [info script]] settings.tcl]
file mkdir $platform_dir

set removed_layers {M8 M9 V7 V8}
set removed_pattern {\m(M8|M9|V7|V8)\M}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# TECHNOLOGY LEF
# A LAYER block of a removed layer goes, and so does every VIA or VIARULE block
# that names one, since it could not be read without the layer.
set kept {}
set block {}
set block_kind {}
set dropped {}
foreach line [split [read_file $kit_dir/lef/asap7_tech_1x_201209.lef] \n] {
    if {$block_kind eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> block_kind block_name]} {
        set block [list $line]
        continue
    }
    if {$block_kind ne ""} {
        lappend block $line
        if {[regexp "^END\\s+$block_name\\s*\$" $line]} {
            set names_removed [expr {$block_kind eq "LAYER" ? [lsearch -exact $removed_layers $block_name] >= 0 \
                                                             : [regexp $removed_pattern [join [lrange $block 1 end] \n]]}]
            if {$names_removed} {
                lappend dropped "$block_kind $block_name"
            } else {
                lappend kept {*}$block
            }
            set block_kind {}
        }
        continue
    }
    lappend kept $line
}
if {$block_kind ne ""} {
    error "unterminated $block_kind $block_name in the technology LEF"
}
set tech_text [join $kept \n]
foreach layer $removed_layers {
    if {[regexp "\\m$layer\\M" $tech_text]} {
        error "layer $layer is still named in the derived technology LEF"
    }
}
write_file $platform_dir/tech.lef $tech_text
puts "technology LEF: dropped [join $dropped {, }]"

# RC AND TRACKS
foreach {source target} {setRC.tcl setRC.tcl openRoad/make_tracks.tcl make_tracks.tcl} {
    set lines {}
    foreach line [split [read_file $kit_dir/$source] \n] {
        if {[regexp {^\s*(set_layer_rc|make_tracks)\s} $line] && [regexp $removed_pattern $line]} {
            continue
        }
        if {[regexp {^\s*make_tracks\s+Pad\M} $line]} {
            continue
        }
        lappend lines $line
    }
    write_file $platform_dir/$target [join $lines \n]
}

# KLAYOUT
set lyt [read_file $kit_dir/KLayout/asap7.lyt]
regsub -all {'(M8|M9|V7|V8)(\.[A-Z]+)? : [0-9]+/[0-9]+';} $lyt {} lyt
regsub -all {\s*<connection>[^<]*\m(M8|M9|V8)\M[^<]*</connection>} $lyt {} lyt
regsub -all {\s*<symbols>(M8|M9|V7|V8)=[^<]*</symbols>} $lyt {} lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$platform_dir/tech.lef</lef-files>" lyt
write_file $platform_dir/asap7.lyt $lyt
file copy -force $kit_dir/KLayout/asap7.lyp $platform_dir/asap7.lyp
