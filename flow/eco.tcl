source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

load_checkpoint 11_fill
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
flow_dont_use
set block [ord::get_db_block]

# This session only decides the ECO. Extraction drops the router's patches,
# and a database saved after it lost 9 wires and broke M2 and V1 rules in
# the GDS (first full sign-off, run r07), so flow/eco_apply.tcl makes the
# changes on the filled database in a session of its own.

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/reports/eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# HOLD BY THRESHOLD SWAP
# The incremental route re-routed every net on top of the old wires (1.78
# million markers after the first pass, run r06), so the ECO changes no wire.
# A path that still misses hold gets its launching flop's RVT twin, which has
# the same footprint and pins, so the routing stays as it is and the slower
# clock-to-output adds hold. A swap is kept only when the endpoint then
# meets hold with the margin and the worst setup slack stays at or above
# the lower of 0 and its value before the ECO. The paths are taken at both
# corners, worst first, up to 200 at each.
set hold_margin_ps 2.0
set setup_floor [expr {min(0.0, $setup_slack)}]
set swaps {}

# The candidates are noted by name first, since a swap makes the path ends
# of the search stale.
set candidates {}
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $hold_margin_ps] {
    set endpoint [[$path_end path] pin]
    set end_name [get_full_name [get_cells -of_objects $endpoint]]
    # The pins of a path run from its endpoint back through the launching
    # flop to the clock root; the launching flop is the first scan flop on
    # the way from the root. A path from a port has none before its endpoint.
    set name ""
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[string first / [get_full_name $pin]] < 0} continue
      set cell [get_cells -of_objects $pin]
      if {[string match SDFH* [get_name [get_lib_cells -of_objects $cell]]]} {
        set name [get_full_name $cell]
        break
      }
    }
    if {$name eq "" || $name eq $end_name} {
      puts "eco: no launching flop on the path to [get_full_name $endpoint]"
      continue
    }
    lappend candidates [list $corner [get_full_name $endpoint] $name [expr {[$path_end slack] * 1e12}]]
  }
}

set tried {}
foreach candidate $candidates {
  lassign $candidate corner endpoint_name name before
  if {[dict exists $tried $name]} continue
  dict set tried $name 1
  set inst [sta::find_instance $name]
  set master [get_name [get_lib_cells -of_objects $inst]]
  if {![regexp {^(SDFH.*_ASAP7_75t_)L$} $master -> stem]} {
    puts "eco: no swap for $name ($master) on the path to $endpoint_name"
    continue
  }
  set twin ${stem}R
  replace_cell $inst $twin
  set after [expr {[[lindex [find_timing_paths -to [sta::find_pin $endpoint_name] -path_delay min \
                               -corner $corner] 0] slack] * 1e12}]
  set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$after >= $hold_margin_ps && $setup_after >= $setup_floor} {
    lappend swaps [list $name $twin]
    puts [format "eco: %s to %s, hold at %s (%s) %.1f to %.1f ps, worst setup %.1f ps" \
            $name $twin $endpoint_name $corner $before $after $setup_after]
  } else {
    replace_cell $inst $master
    puts [format "eco: %s to %s rejected, hold at %s %.1f ps, worst setup %.1f ps" \
            $name $twin $endpoint_name $after $setup_after]
  }
}

# SETUP BY THRESHOLD SWAP
# A path that still misses setup at the slow corner gets one cell of its data
# path moved to the next faster threshold (RVT to LVT, LVT to SLVT), again
# with the same footprint and pins. Each round tries every cell of the worst
# path and keeps the swap that raises the endpoint most, if every hold check
# then still meets the margin, or its value before the ECO where that was
# lower. The rounds stop when setup has a margin of 5 ps, which covers the
# difference between this extraction and sign-off's, or no swap helps.
proc faster_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}SL
  }
  return ""
}

proc endpoint_slack {endpoint_name} {
  set path_end [lindex [find_timing_paths -to [sta::find_pin $endpoint_name] -path_delay max -corner slow] 0]
  return [expr {[$path_end slack] * 1e12}]
}

set hold_floor [expr {min($hold_margin_ps, [sta::worst_slack_cmd min] * 1e12)}]
set setup_margin_ps 5.0
set setup_rounds 60
for {set round 0} {$round < $setup_rounds} {incr round} {
  set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set slack [expr {[$worst slack] * 1e12}]
  if {$slack >= $setup_margin_ps} break
  set endpoint_name [get_full_name [$worst pin]]
  set end_cell [get_full_name [get_cells -of_objects [$worst pin]]]

  # The data path runs from the endpoint back to the launching flop.
  set path_cells {}
  foreach pin [[$worst path] pins] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name eq $end_cell} continue
    if {[string match SDFH* [get_name [get_lib_cells -of_objects $cell]]]} break
    if {$name ni $path_cells} {
      lappend path_cells $name
    }
  }

  set best ""
  set best_slack $slack
  foreach name $path_cells {
    set inst [sta::find_instance $name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    set twin [faster_twin $master]
    if {$twin eq "" || [catch {replace_cell $inst $twin}]} continue
    set trial [endpoint_slack $endpoint_name]
    replace_cell $inst $master
    if {$trial > $best_slack + 0.1} {
      set best [list $name $master $twin]
      set best_slack $trial
    }
  }
  if {$best eq ""} {
    puts [format "eco: no swap raises setup at %s (%.1f ps)" $endpoint_name $slack]
    break
  }
  lassign $best name master twin
  replace_cell [sta::find_instance $name] $twin
  set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$hold_after < $hold_floor} {
    replace_cell [sta::find_instance $name] $master
    puts [format "eco: %s to %s rejected for setup at %s, worst hold %.1f ps" $name $twin $endpoint_name $hold_after]
    break
  }
  lappend swaps [list $name $twin]
  puts [format "eco: %s to %s, setup at %s %.1f to %.1f ps, worst hold %.1f ps" \
          $name $twin $endpoint_name $slack $best_slack $hold_after]
}

set plan [open $build_dir/reports/eco_swaps.txt w]
foreach swap $swaps {
  puts $plan $swap
}
close $plan
puts [format "after the ECO: setup %.1f ps, hold %.1f ps, %d swaps" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $swaps]]
