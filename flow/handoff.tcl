source flow/settings.tcl

# One view per session. With several corners loaded, the fast timing view
# took the slow corner's clock-to-output, which hides hold misses at the top.
set view $::env(VIEW)
set out $design(build)/handoff
file mkdir $out
read_db $design(build)/9_final.odb

switch -glob $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/$design(name).lef
  }
  lib_* {
    set corner [string toupper [string range $view 4 end]]
    if {$corner ni {SS TT FF}} {
      error "unknown corner $corner"
    }
    source $kit(dir)/liberty_suppressions.tcl
    foreach lib $kit(libs_$corner) {
      read_liberty $lib
    }
    read_liberty $kit(macro_lib)

    # The view is written without the port drivers of the functional
    # constraints, because write_timing_model counts the clock port's driver
    # into every arc.
    set ::clock_tree_built 1
    set ::handoff_view 1
    read_spef $design(build)/9_final.spef
    read_sdc $design(sdc)
    read_spef $design(build)/9_final.spef
    write_timing_model -library_name $design(name)_$corner $out/$design(name)_$corner.lib
  }
  sdc_* {
    # The constraints of one mode, with the port budgets resolved to numbers.
    set mode [string range $view 4 end]
    if {$mode ni {func shift}} {
      error "unknown mode $mode"
    }
    source $kit(dir)/liberty_suppressions.tcl
    foreach lib $kit(libs_SS) {
      read_liberty $lib
    }
    read_liberty $kit(macro_lib)
    set ::clock_tree_built 1
    read_spef $design(build)/9_final.spef
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $out/$design(name)_$mode.sdc
  }
  default {
    error "unknown view $view"
  }
}
