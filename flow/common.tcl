source [file dirname [info script]]/platform.tcl

set build_dir $::env(BUILD_DIR)
set top $::env(TOP)
file mkdir $build_dir/reports

# LIBRARIES
# Timing repair works at the slow corner with the fast corner loaded beside
# it, so hold is seen where it binds.
proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [corner_libs FF] $macro_libs] {
    read_liberty -corner fast $lib
  }
}

proc load_checkpoint {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# CONSTRAINTS
# Object queries are made fatal while the SDC is read, so that a constraint
# matching nothing stops the flow instead of leaving a warning.
proc read_constraints {} {
  set ::scan_pins_free 1
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::checked_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint query 'QUERY $args' matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {source $::env(SDC_FILE)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$failed} {
    error "reading $::env(SDC_FILE): $message"
  }
}

proc require_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup reports unconstrained or unclocked logic"
  }
}

# WIRE PARASITICS
# Clock wires are estimated on M5, since the platform's default resistance
# is for the lower layers.
proc set_wire_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc flow_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# MIRRORING
# optimize_mirroring takes its candidates from nets sorted by wire length,
# and nets of equal length keep the order of a hash map keyed on their
# memory addresses. Nets made during a stage get addresses that vary with
# the thread schedule, so one compact placement gave three clock trees that
# differed in the orientation of one or two cells. The command therefore
# runs on a freshly loaded copy of the database in a process of its own,
# where the addresses follow the load order, and the orientations come back.
set flow_dir [file dirname [info script]]

proc repeatable_mirroring {padding} {
  global build_dir flow_dir
  set scratch $build_dir/mirroring
  file mkdir $scratch
  write_db $scratch/in.odb
  puts [exec env MIRROR_IN=$scratch/in.odb MIRROR_OUT=$scratch/orient.txt MIRROR_PADDING=$padding \
    openroad -no_init -exit -threads 1 $flow_dir/mirroring.tcl 2>@1]
  set block [ord::get_db_block]
  set channel [open $scratch/orient.txt]
  set changed 0
  set count 0
  while {[gets $channel line] >= 0} {
    # Names carry escaped brackets, so the line is split, not read as a list.
    lassign [split $line " "] name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mirroring returned an unknown instance $name"
    }
    if {[$inst getOrient] ne $orient} {
      $inst setLocationOrient $orient
      incr changed
    }
    if {[$inst getLocation] ne [list $x $y]} {
      error "mirroring moved $name to $x $y"
    }
    incr count
  }
  close $channel
  if {$count != [llength [$block getInsts]]} {
    error "mirroring returned $count of [llength [$block getInsts]] instances"
  }
  file delete -force $scratch
  puts "mirroring: $changed instances take the orientation of a fresh load"
}

# SUPPLY CHECK
# Every supply pin of every instance must sit on a supply net.
proc require_supplies_connected {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$term getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

proc report_stage {name} {
  global build_dir
  set report $build_dir/reports/$name.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_design_area >> $report
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}
