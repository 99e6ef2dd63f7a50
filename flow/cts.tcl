source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/clock_report.tcl

load_checkpoint 7_place
read_constraints
set_wire_parasitics
flow_dont_use
estimate_parasitics -placement

# CLOCK WIRE PARASITICS
# The trunk and spine route on M5 to M7, so clock wires are estimated from
# the M5 (vertical) and M6 (horizontal) figures, not the platform's
# lower-layer default.
set_wire_rc -clock -layers {M5 M6}

set block [ord::get_db_block]
set clock_buffer BUFx12f_ASAP7_75t_SL

# STEP DIGESTS
# With CTS_DIGEST_DIR set, the stage writes every instance (name, master,
# location, orientation, status, in database order) and every net (name,
# type, pins in database order) after each of its steps, so that runs from
# one placement can be compared step by step. The database is not changed.
proc step_digest {step} {
  if {![info exists ::env(CTS_DIGEST_DIR)]} return
  global block
  file mkdir $::env(CTS_DIGEST_DIR)
  set channel [open $::env(CTS_DIGEST_DIR)/$step.txt w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $channel "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach net [$block getNets] {
    set pins {}
    foreach term [$net getITerms] {
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
      lappend pins "port:[$term getName]"
    }
    puts $channel "net [$net getName] [$net getSigType] $pins"
  }
  close $channel
}
step_digest 00_loaded

proc micron {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc dbu {micron} {
  return [expr {round($micron * 1000)}]
}

proc make_buffer {name master x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# FLOORPLAN FIGURES
# The band is the gap between the macro rows. The trunk runs from the clk
# pin straight down the north channel to the middle of the band.
set core [$block getCoreArea]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $core_middle_y} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
puts [format "band %.2f to %.2f um, trunk at x %.2f um" \
  [micron $band_low] [micron $band_high] $trunk_x]

# SINKS OFF THE ROOT
# The tree builder puts macro clock pins on a tree of their own and clocks
# them about 150 ps early, so the SRAM clock pins are taken off the clock
# here and get leaf buffers of the register tree after it is built. The unit
# clock gates are taken off too, and hung on the spine once its arrivals
# are known.
set root_net [$clock_port getNet]
set sram_pins {}
foreach inst $srams {
  set term [$inst findITerm clk]
  if {[$term getNet] ne $root_net} {
    error "SRAM [$inst getName] is not clocked by clk"
  }
  lappend sram_pins $term
  $term disconnect
}
# The tree and the unit gates are SLVT: the LVT tree reached 413 ps of
# insertion at SS after the tree, over the 350 ps target, and the gate's own
# delay is on every gated sink's path.
set gate_cell ICGx4_ASAP7_75t_SL
set gates {}
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm CLK]
  if {[$term getNet] ne $root_net} {
    error "clock gate [$inst getName] is not on the root clock"
  }
  $inst swapMaster [[ord::get_db] findMaster $gate_cell]
  lappend gates $inst
  lappend gate_nets [[$inst findITerm GCLK] getNet]
  $term disconnect
}
puts "[llength $sram_pins] SRAM clock pins and [llength $gates] clock gates held off the tree"

# TRUNK
# A root buffer under the clk pin drives the trunk down the north channel.
# The tree builder puts its first buffer at the middle of the sinks, which
# is the middle of the band, and spreads from there east and west along it.
set row_height 0.270
set root [make_buffer clk_root $clock_buffer $trunk_x [expr {[micron [$core yMax]] - 2 * $row_height}]]
set trunk_net [make_clock_net clk_trunk]
foreach term [$root_net getITerms] {
  $term disconnect
  $term connect $trunk_net
}
[$root findITerm A] connect $root_net
[$root findITerm Y] connect $trunk_net

# The trunk takes double width and spacing on M6 and M7.
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width {M6:M7 *2}
assign_ndr -ndr clock_trunk -net clk_trunk

# GATE CLONES
# A unit gate whose registers spread over much of the die would need a
# branch as deep as the whole tree, and its registers would arrive late. Its
# registers are split into groups by recursive bisection of their locations,
# and each group gets its own copy of the gate with the same enables.
proc clock_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend pins $term
    }
  }
  return $pins
}

proc bisect {pins parts} {
  if {$parts <= 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [location $pin] 0}]
  set ys [lmap pin $pins {lindex [location $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap pin $pins {list [lindex [location $pin] $axis] $pin}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 1}]
  return [concat [bisect $low [expr {$parts / 2}]] [bisect $high [expr {$parts / 2}]]]
}

proc location {term} {
  lassign [$term getAvgXY] ok x y
  return [list [micron $x] [micron $y]]
}

set registers_per_gate 800
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins [clock_pins $gated_net]
  set parts 1
  while {$parts * $registers_per_gate < [llength $pins]} {
    set parts [expr {$parts * 2}]
  }
  if {$parts == 1} continue
  set groups [bisect $pins $parts]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lindex $groups $part]
    set name "[$gate getName]_$part"
    set xs [lmap pin $group {lindex [location $pin] 0}]
    set ys [lmap pin $group {lindex [location $pin] 1}]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    $clone setLocation [dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    $clone setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [make_clock_net "[$gated_net getName]_$part"]
    [$clone findITerm GCLK] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    lappend gates $clone
    lappend gate_nets $net
  }
  puts "gate [$gate getName]: [llength $pins] registers in $parts groups"
}
global_connect
step_digest 01_gates

# TREE
# The tree builder balances the free registers below the spine, each gated
# branch below its gate, and the APB clock, with LVT BUFx12 buffers.
set apb_net [[$block findBTerm apb_pclk] getNet]
set tree_nets [list clk_trunk [$apb_net getName]]
foreach net $gate_nets {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -repair_clock_nets
step_digest 02_tree

# The tree builder moves the root buffer to the middle of the sinks, where
# it puts its own first buffer too. The root goes back under the clk pin, so
# that the trunk is one wire down the north channel.
$root setLocation [dbu $trunk_x] [dbu [expr {[micron [$core yMax]] - 2 * $row_height}]]

# The clock net repair can put a wire buffer between the clk pin and the
# root while the root stands at the middle of the sinks. With the root back
# under the pin that buffer is a detour of twice the trunk (95 ps at SS on
# the compact outline), so it is taken out.
proc port_buffer {net root} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {$inst ne $root && [$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}
set port_net [$clock_port getNet]
while {[set buffer [port_buffer $port_net $root]] ne ""} {
  set out_net [[$buffer findITerm Y] getNet]
  foreach term [$out_net getITerms] {
    if {[$term getInst] eq $buffer} continue
    $term disconnect
    $term connect $port_net
  }
  puts "removed [$buffer getName] between the clk pin and the root"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}

step_digest 03_port_buffer
set_placement_padding -global -left 1 -right 1
detailed_placement
step_digest 04_placed
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE WALK
# Nets below a clock net through buffers only, so never through a gate.
proc nets_below {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    lappend found $current
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend todo $out
      }
    }
  }
  return $found
}

proc drives_flops {net} {
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc arrival {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

# LEAF DRIVERS TO THEIR REGISTERS
# The tree builder puts each leaf buffer at a point of its H-tree, not at its
# registers. Under a unit gate whose registers lie in two far groups (the
# ingress write data, at the west and east ends of the band) that left 16
# leaf buffers 21 to 64 um from the middle of their registers, and one leaf
# with a register 136 um from the rest, so those leaves were long wires on
# the lower layers and their far clock pins reached 60.4 ps of slew at TT at
# sign-off against a limit of 60 (run r15). Here a leaf driver more than
# leaf_offset_um from the median of its registers moves there, with the
# tree builder's dummy loads on it; a register more than leaf_reach_um from
# its driver then moves to the nearest leaf of the same tree (the same clock
# and gate, so no function changes), and the drivers move once more. The
# long wire goes to the parent, which drives only buffer inputs.
set leaf_offset_um 10.0
set leaf_reach_um 30.0
package require json
set channel [open $::env(OUTLINE)]
set stray_registers_to_leaves [dict get [json::json2dict [read $channel]] clock_tree stray_registers_to_leaves]
close $channel

proc is_register {term} {
  set master [[$term getInst] getMaster]
  return [expr {[$term isInputSignal] && ([$master isSequential] || [$master isBlock]) &&
                ![string match ICG* [$master getName]]}]
}

proc register_count {net} {
  set count 0
  foreach term [$net getITerms] {
    incr count [is_register $term]
  }
  return $count
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Leaves of one tree: buffer-driven nets whose loads are registers and the
# tree builder's dummy loads only.
proc tree_leaves {root} {
  set leaves {}
  foreach net [nets_below $root] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} continue
    set registers 0
    set other 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[is_register $term]} {
        incr registers
      } elseif {![string match clkload* [[$term getInst] getName]]} {
        incr other
      }
    }
    if {$registers && !$other} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc center_leaf {net} {
  global leaf_offset_um
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {![is_register $term]} continue
    lassign [location $term] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [list [median $xs] [median $ys]]
  set driver [[$net getFirstOutput] getInst]
  set offset [distance $middle [location [$driver findITerm Y]]]
  if {$offset <= $leaf_offset_um} {
    return 0
  }
  lassign $middle x y
  $driver setLocation [dbu $x] [dbu $y]
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match clkload* [[$term getInst] getName]]} {
      [$term getInst] setLocation [dbu $x] [dbu $y]
    }
  }
  puts [format "leaf %s: driver moved %.1f um to the median of its registers" [$net getName] $offset]
  return 1
}

set tree_roots [list $trunk_net $apb_net]
foreach gate $gates {
  lappend tree_roots [[$gate findITerm GCLK] getNet]
}
set moved 0
set reassigned 0
foreach root $tree_roots {
  set leaves [tree_leaves $root]
  foreach net $leaves {
    incr moved [center_leaf $net]
  }
  set changed {}
  foreach net $leaves {
    set here [location [[[$net getFirstOutput] getInst] findITerm Y]]
    foreach term [$net getITerms] {
      if {![is_register $term]} continue
      set pin [location $term]
      if {[distance $pin $here] <= $leaf_reach_um} continue
      if {[register_count $net] <= 1} continue
      set best ""
      foreach other $leaves {
        set gap [distance $pin [location [[[$other getFirstOutput] getInst] findITerm Y]]]
        if {$best eq "" || $gap < $best_gap} {
          set best $other
          set best_gap $gap
        }
      }
      if {$best eq $net} continue
      puts [format "register %s: from leaf %s (%.1f um) to %s (%.1f um)" [[$term getInst] getName] \
        [$net getName] [distance $pin $here] [$best getName] $best_gap]
      $term disconnect
      $term connect $best
      lappend changed $net $best
      incr reassigned
    }
  }
  # The tree builder can hang a single register on a net that also drives
  # buffers. The leaf balance below then pads that net as an early leaf and
  # delays every leaf under it: on the compact outline the latest leaf grew
  # by 32 ps in two rounds and the skew reached 83 ps at SS. Where the
  # outline asks for it, such registers move to the nearest leaf of the
  # same tree. Release 1.1 keeps its tree as built.
  if {$stray_registers_to_leaves} {
    foreach net [nets_below $root] {
      if {$net in $leaves || [$net getFirstOutput] eq "NULL"} continue
      foreach term [$net getITerms] {
        if {![is_register $term]} continue
        set pin [location $term]
        set best ""
        foreach other $leaves {
          set gap [distance $pin [location [[[$other getFirstOutput] getInst] findITerm Y]]]
          if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
          }
        }
        if {$best eq ""} continue
        puts [format "register %s: from tree net %s to leaf %s (%.1f um)" [[$term getInst] getName] \
          [$net getName] [$best getName] $best_gap]
        $term disconnect
        $term connect $best
        lappend changed $best
        incr reassigned
      }
    }
  }
  foreach net [lsort -unique $changed] {
    incr moved [center_leaf $net]
  }
}
step_digest 05_leaves_moved
puts "$moved leaf driver moves, $reassigned registers moved to a nearer leaf"
if {$moved || $reassigned} {
  detailed_placement
  estimate_parasitics -placement
}
step_digest 06_leaves_placed

# SRAM LEAVES
# Each SRAM clock pin gets its own leaf buffer beside the pin, fed from the
# parent of the nearest register leaf, so it sits at the registers' depth.
# A 25 fF macro pin on a shared leaf would slow that leaf's registers.
set free_nets [nets_below $trunk_net]
set leaf_drivers {}
foreach net $free_nets {
  if {[drives_flops $net]} {
    lappend leaf_drivers [[$net getFirstOutput] getInst]
  }
}
set index 0
foreach term $sram_pins {
  set pin_location [location $term]
  set best ""
  foreach driver $leaf_drivers {
    set gap [distance $pin_location [location [$driver findITerm Y]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $driver
      set best_gap $gap
    }
  }
  set macro_box [[$term getInst] getBBox]
  set side [expr {[lindex $pin_location 0] < [micron [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]] ? -1.5 : 0.5}]
  set buffer [make_buffer clk_sram_buf_$index $clock_buffer \
    [expr {[lindex $pin_location 0] + $side}] [lindex $pin_location 1]]
  set net [make_clock_net clk_sram_$index]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $term connect $net
  incr index
}
detailed_placement
estimate_parasitics -placement
step_digest 07_sram_leaves

# GATES ON THE SPINE
# Each unit clock gate hangs on the tree net whose arrival, plus the gate and
# its own branch, lands its registers on the mean arrival of the free
# registers. Nets are weighed by their distance from the gate, since a long
# spur adds load to that net.
set free_arrivals {}
foreach net $free_nets {
  if {![drives_flops $net]} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [[$inst getMaster] isSequential]} {
      lappend free_arrivals [arrival $inst [[$term getMTerm] getName]]
    }
  }
}
set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
puts [format "free registers: mean arrival %.1f ps over %d sinks" $free_mean [llength $free_arrivals]]

proc gated_mean {gate} {
  set total 0.0
  set count 0
  foreach net [nets_below [[$gate findITerm GCLK] getNet]] {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [[$inst getMaster] isSequential]} {
        set total [expr {$total + [arrival $inst [[$term getMTerm] getName]]}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}

# The root net, whose arrival is the earliest, takes at most two gates, the
# first two that ask for it, which are the deepest branches. With five gates
# spread over the die its slew at the far gates reached 486 ps at sign-off
# against a limit of 320 (run r14); with the two of run r10 it passed. Any
# net also takes a gate only while the slew at every clock pin on it stays
# within gate_slew_ps in this placement estimate, which reads about 1.4
# times the routed slew, or spine_slew_ps below the root. Without the
# second bound nine gates crowded the first spine net, and the last four
# gated branches arrived 50 to 90 ps after the others.
proc net_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

set gate_slew_ps 400.0
set spine_slew_ps 150.0
set root_gates_max 2
set root_gates 0
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  $clock_pin connect $trunk_net
  estimate_parasitics -placement
  set branch [expr {[gated_mean $gate] - [arrival $gate CLK]}]
  set wanted [expr {$free_mean - $branch}]
  set gate_location [location $clock_pin]
  set ranked {}
  foreach net $free_nets {
    set driver [$net getFirstOutput]
    set at [get_property [sta::find_pin "[[$driver getInst] getName]/Y"] arrival_max_rise]
    set cost [expr {abs($at - $wanted) + 0.2 * [distance $gate_location [location $driver]]}]
    lappend ranked [list $cost $net]
  }
  set best ""
  foreach item [lsort -real -index 0 $ranked] {
    set net [lindex $item 1]
    if {$net eq $trunk_net && $root_gates >= $root_gates_max} continue
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    if {[net_slew $net] <= ($net eq $trunk_net ? $gate_slew_ps : $spine_slew_ps)} {
      set best $net
      break
    }
  }
  if {$best eq ""} {
    error "no clock net takes [$gate getName] within $gate_slew_ps ps of slew"
  }
  if {$best eq $trunk_net} {
    incr root_gates
  }
  puts [format "gate %s: branch %.1f ps, wanted %.1f ps, on %s (slew %.1f ps), registers at %.1f ps" \
    [$gate getName] $branch $wanted [$best getName] [net_slew $best] [gated_mean $gate]]
}

step_digest 08_gates_on_spine

# DRIVER SIZES
# Tree nodes that feed many leaves get a stronger buffer, which takes the
# slow slew off the leaves in the dense corners of the band.
set strong_buffer BUFx24_ASAP7_75t_SL
set tree_nets [nets_below $trunk_net]
foreach gate $gates {
  lappend tree_nets {*}[nets_below [[$gate findITerm GCLK] getNet]]
}
set resized 0
# A leaf whose slew reads over leaf_slew_ps gets it as well: four flops of the
# ingress reached 60.4 ps at TT at sign-off against a limit of 60 (run r14).
set leaf_slew_ps 45.0
foreach net $tree_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  if {[drives_flops $net]} {
    set stronger [expr {[net_slew $net] > $leaf_slew_ps}]
  } else {
    set stronger [expr {$loads >= 6}]
  }
  if {$stronger} {
    $driver swapMaster [[ord::get_db] findMaster $strong_buffer]
    incr resized
  }
}
puts "$resized tree drivers resized to $strong_buffer"
step_digest 09_sizes
estimate_parasitics -placement

# LEAF BALANCE
# A leaf whose registers arrive well ahead of the latest leaf gets a delay
# buffer ahead of its driver. Only early leaves are padded, so the insertion
# delay is set by the latest leaf and grows only through the loads that the
# pads add to shared parents, about 11 ps in the first round on the frozen
# RTL. The rounds stop once it has grown by 20 ps.
proc sink_arrivals {net} {
  set values {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$term isInputSignal] && ([$master isSequential] || [$master isBlock]) &&
        ![string match ICG* [$master getName]]} {
      lappend values [arrival $inst [[$term getMTerm] getName]]
    }
  }
  return $values
}

set pad_buffer BUFx4_ASAP7_75t_L
set pad_tolerance 45.0
set padded 0
for {set round 0} {$round < 3} {incr round} {
  set leaves {}
  foreach net [concat $tree_nets [lmap term $sram_pins {$term getNet}]] {
    set values [sink_arrivals $net]
    if {[llength $values]} {
      lappend leaves [list $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
  if {$round == 0} {
    set target $latest
  } elseif {$latest > $target + 20.0} {
    puts [format "balance stopped: latest leaf %.1f ps, above the target %.1f ps" $latest $target]
    break
  }
  set count 0
  foreach leaf $leaves {
    lassign $leaf net mean
    if {$target - $mean < $pad_tolerance} continue
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    set parent [$input getNet]
    lassign [location $input] x y
    set buffer [make_buffer clk_pad_buf_$padded $pad_buffer $x $y]
    set net [make_clock_net clk_pad_$padded]
    $input disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $input connect $net
    incr padded
    incr count
  }
  estimate_parasitics -placement
  puts [format "balance round %d: latest leaf %.1f ps, %d leaves padded" $round $latest $count]
  if {$count == 0} break
}
step_digest 10_balance
detailed_placement
estimate_parasitics -placement
step_digest 11_balance_placed

report_clock_classes clk $build_dir/reports/cts_tree_classes.rpt

# PORT BUDGETS
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired where it binds at SS and hold
# at FF. The hold cells are barred elsewhere in the flow and freed here.
repair_timing -setup -repair_tns 100
step_digest 12_setup
detailed_placement
step_digest 13_setup_placed
estimate_parasitics -placement

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
step_digest 14_hold
detailed_placement
step_digest 15_hold_placed
repeatable_mirroring 1
step_digest 16_mirrored
estimate_parasitics -placement

# HOLD CELL SHARE
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_line [format "hold cells: %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
puts $hold_line

# REPORTS
global_connect
require_supplies_connected
check_placement -verbose
report_clock_classes clk $build_dir/reports/cts_clock_classes.rpt
report_stage cts
set report [open $build_dir/reports/cts.rpt a]
puts $report $hold_line
close $report
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1

step_digest 17_final
save_checkpoint 8_cts
