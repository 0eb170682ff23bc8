# Reading the views, loading and saving the database, timing setup

proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc read_timing_libs {corner vts} {
  global macro_libs
  foreach lib [concat [cell_libs $corner $vts] $macro_libs] {
    read_liberty $lib
  }
}

# Stage database from the build folder, with views and the mode's SDC
proc load_stage {stage} {
  global build_dir timing_corner timing_vts
  read_views
  read_timing_libs $timing_corner $timing_vts
  read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_verilog $build_dir/$stage.v
}

# Constraints of a mode, parasitics by the platform's layer and wire estimates
proc read_mode {mode} {
  global project_dir rc_setup
  read_sdc $project_dir/constraints/$mode.sdc
  source $rc_setup
}

# Constraints that match nothing stop the run
# read_sdc only warns when a pattern matches nothing, so the object queries
# are wrapped while the SDC is read, and each pattern that finds nothing
# becomes an error.
proc read_mode_strict {mode} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set arg [lindex $args $i]
        if {$arg in {-filter -of_objects -hsc}} {
          lappend options $arg [lindex $args [incr i]]
        } elseif {[string match -* $arg]} {
          lappend options $arg
        } else {
          lappend patterns {*}$arg
        }
      }
      if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {![llength [::strict_QUERY {*}$options $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return [::strict_QUERY {*}$args]
    }]
  }
  set failed [catch {read_mode $mode} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "constraints of mode $mode: $message"
  }
}

# Every endpoint constrained, or the stage stops
proc check_timing_complete {mode} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    error "constraints of mode $mode leave the timing incomplete (check_setup above)"
  }
}

# Electrical repair with the test pins free
# The modes hold test_mode and scan_en by case analysis, and repair_design
# passes constant nets by: test_mode reached the clock gates' SE pins at
# 411 ps at TT on the routed layout (run 09), after the stages behind
# placement had left it alone. The pins in held are set to 0 again after it.
proc repair_design_test_pins_free {held args} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design {*}$args
  foreach port $held {
    set_case_analysis 0 [get_ports $port]
  }
}
