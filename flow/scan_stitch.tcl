source [file dirname [info script]]/common.tcl

load_checkpoint 5_global_place

set block [ord::get_db_block]
set chain_count 8

# CLOCK DOMAIN OF A PIN
# Follows the clock net back through buffers, inverters and clock gates to
# its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# FLOPS BY DOMAIN
set flops {clk {} apb_pclk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst [expr {$x / 1e3}] [expr {$y / 1e3}]]
}
set core_flops [dict get $flops clk]
set apb_flops [dict get $flops apb_pclk]
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
if {[llength $apb_flops] < $chain_count} {
  error "only [llength $apb_flops] APB flops, too few to end every chain"
}

# ORDER BY LOCATION
# Flops are sorted into vertical slabs, one a chain, and each slab is walked
# in a serpentine over 10 um bands from south to north.
proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int($y / 10.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc split_by_x {entries sizes} {
  set sorted [lsort -real -index 1 $entries]
  set groups {}
  set start 0
  foreach size $sizes {
    lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

# CHAIN SIZES
# Every chain holds core flops first and APB flops last, and lengths differ
# by one flop at most.
set core_sizes {}
set apb_sizes {}
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {$total / $chain_count + ($i < $total % $chain_count)}]
  set apb_length [expr {[llength $apb_flops] / $chain_count + ($i < [llength $apb_flops] % $chain_count)}]
  lappend apb_sizes $apb_length
  lappend core_sizes [expr {$length - $apb_length}]
}
set core_groups [split_by_x $core_flops $core_sizes]
set apb_groups [split_by_x $apb_flops $apb_sizes]

# STITCHING
# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the nearest APB flop before it.
proc qn_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $term connect $net
  }
  return $net
}

set plan [open $build_dir/reports/scan_chains.txt w]
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_in_delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$scan_in_delay_master eq "NULL"} {
  error "no HB4xp67_ASAP7_75t_R master for the scan input delay"
}
set scan_in_delay_cells 3
set test_mode_net [[$block findBTerm test_mode] getNet]

for {set i 0} {$i < $chain_count} {incr i} {
  set chain [concat [serpentine [lindex $core_groups $i]] [serpentine [lindex $apb_groups $i]]]
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k > $last - [lindex $apb_sizes $i]} {incr k -1} {
    if {![string match {*.stage\\\[0\\\]*} [[lindex $chain $k] getName]]} break
  }
  if {$k != $last} {
    set keep [lindex $chain $k]
    set chain [lreplace $chain $k $k [lindex $chain $last]]
    set chain [lreplace $chain end end $keep]
  }
  if {[string match {*.stage\\\[0\\\]*} [[lindex $chain end] getName]]} {
    error "chain $i can only end on a synchronizer's first stage"
  }

  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$i"]
    $scan_in connect $previous
  }
  # HOLD AT THE CHAIN INPUTS
  # scan_in arrives at the mean clock arrival with no minimum delay, and the
  # first flop of a chain can lie far from the south pins on a late branch.
  # Hold repair at global route brought these paths to its 10 ps margin, and
  # extraction then took 17 to 20 ps more (second full sign-off, run r08:
  # -10.3 ps at FF, -7.2 ps at SS). Each chain input therefore passes three
  # RVT delay cells at its first flop, about 110 ps at FF and 220 ps at SS,
  # which the 470 ps functional input budget and the shift period leave room
  # for.
  set first_location [[lindex $chain 0] getLocation]
  for {set k 0} {$k < $scan_in_delay_cells} {incr k} {
    set cell [odb::dbInst_create $block $scan_in_delay_master "scan_in_delay_${i}_$k"]
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_${i}_delayed_$k"]
    [$cell findITerm Y] connect $previous
    $cell setLocation {*}$first_location
    $cell setPlacementStatus PLACED
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [qn_net $block $inst]
    puts $plan "$i [$inst getName]"
  }
  # Seven chains end on APB data flops, which have no reset, so each chain
  # reaches scan_out through an AND with test_mode: the interface holds
  # scan_out low in functional mode.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$i"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set out_net [odb::dbNet_create $block "scan_out_$i"]
  [$gate findITerm Y] connect $out_net
  $scan_out connect $out_net
  $gate setLocation {*}[[lindex $chain end] getLocation]
  $gate setPlacementStatus PLACED
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach term [$tie_net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach term [$tie_net getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "chain $i: [llength $chain] flops, [lindex $apb_sizes $i] on apb_pclk"
}
close $plan

read_constraints
require_constrained

save_checkpoint 6_scan_stitch
