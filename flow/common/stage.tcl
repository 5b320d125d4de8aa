set build $::env(BUILD)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

proc open_stage {name} {
    global build
    read_db $build/$name.odb
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# mode is one of the constraints' modes
proc read_constraints {sdc mode} {
    set ::env(VSB_MODE) $mode
    read_sdc $sdc
}
