source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {corner} {
    read_lef $::platform_dir/tech.lef
    foreach flavor $::vt_flavors {
        read_lef $::kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::kit_dir/lef/$macro.lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# Exactly one instance of the master whose name fits the pattern; '?' in a
# pattern stands for the hierarchy separator, which synthesis may change.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc stage_dir {stage} {
    file mkdir $::build_dir/$stage
    return $::build_dir/$stage
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    write_db $dir/$::design.odb
    write_def $dir/$::design.def
}
