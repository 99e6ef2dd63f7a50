source [file dirname [info script]]/common.tcl

# The start is a copy of a signed-off database, taken by make.
read_libraries
read_db $build_dir/start/$top.odb
set block [ord::get_db_block]

# FLOPS
# Flops keep their RTL names with the mapped cell type appended.
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_apb\.(core_in_reset|u_core_reset_sync\.stage\[[01]\]))\$_} $name -> register]} {
    if {[dict exists $flops $register]} {
      error "eco2: two flops for $register"
    }
    dict set flops $register $inst
  }
}
if {[dict size $flops] != 3} {
  error "eco2: found the flops [dict keys $flops], expected the in-reset flag and two synchronizer stages"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco2: net [$net getName] has no driver"
}

# True when the net carries the flop's QN, directly or through buffers.
proc carries {net flop} {
  set qn [[$flop findITerm QN] getNet]
  while {$net ne $qn} {
    set driver [driver_of $net]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# SYNCHRONIZER STAGES
# Each stage takes D from a NOR2 of the stage ahead's QN and the inverted
# APB reset. The reset input is moved onto the data net, so the gate inverts
# QN as the patched RTL's inverter does, and no cell is added or moved.
set touched {}
set record {}
foreach {stage source} {stage[0] core_in_reset stage[1] u_core_reset_sync.stage[0]} {
  set flop [dict get $flops u_apb.u_core_reset_sync.$stage]
  set gate [driver_of [[$flop findITerm D] getNet]]
  set master [[$gate getMaster] getName]
  if {![string match NOR2* $master]} {
    error "eco2: D of $stage comes from [$gate getName] ($master), not a NOR2"
  }
  set data_pin ""
  foreach pin {A B} {
    if {[carries [[$gate findITerm $pin] getNet] [dict get $flops u_apb.$source]]} {
      set data_pin $pin
    }
  }
  if {$data_pin eq ""} {
    error "eco2: no input of [$gate getName] carries the QN of $source"
  }
  set reset_pin [expr {$data_pin eq "A" ? "B" : "A"}]
  set data_net [[$gate findITerm $data_pin] getNet]
  set reset_iterm [$gate findITerm $reset_pin]
  set reset_net [$reset_iterm getNet]
  $reset_iterm disconnect
  $reset_iterm connect $data_net
  lappend touched [$data_net getName] [$reset_net getName]
  lappend record "$stage: [$gate getName] ($master) $reset_pin from [$reset_net getName], driven by\
    [[driver_of $reset_net] getName], to the data net [$data_net getName] of $data_pin"
}

# RECORD
set touched [lsort -unique $touched]
set report [open $build_dir/reports/eco2_patch.txt w]
puts $report [join $record "\n"]
puts $report "touched [llength $touched] nets: $touched"
close $report
set touched_file [open $build_dir/reports/eco2_touched_nets.txt w]
puts $touched_file [join $touched "\n"]
close $touched_file
puts [join $record "\n"]

save_checkpoint 11_eco2_patch
