read_db $::env(MIRROR_IN)
set_placement_padding -global -left $::env(MIRROR_PADDING) -right $::env(MIRROR_PADDING)
optimize_mirroring

set channel [open $::env(MIRROR_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $channel "[$inst getName] [$inst getOrient] $x $y"
}
close $channel
