include = ["signoff/rpn_head_compact.limits.toml", "signoff/rpn_head_common.toml", "signoff/rpn_head_compact_power.toml"]
design = "$eco/src/design.json"
patience = 4

[vars]
eco = "build/rpn_head_compact_eco2"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/final/rpn_head.odb"
gds = "$eco/final/rpn_head.gds"

# FROZEN LAYOUT
# Only the reset input of the two synchronizer NOR2s moves, so every cell
# stays as the compact build placed it and only the touched nets are routed again,
# on M2 to M6.
[frozen]
start = "$eco/start/rpn_head.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 2 takes the core-in-reset synchronizer out of the APB reset in the compact database by metal alone"

# TARGETS OF THE ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# FAULTS OF THE ECO
# The bench's reset status checks must fail on the synchronizer back on the
# APB reset, and on one that the APB reset sets to 1. Its checks of CORE
# bit 2 from ECO 1 must still fail on a bit that reads 0 as in release 1.1,
# on one that leaves out the bias load, and on one that misses the first
# cycle of a pointwise phase.
[[fault]]
name = "status_apb_reset"
build = "sed -i '/u_core_reset_sync (/,/);/s/(1.b1)/(apb_rst_n)/' build/rpn_head_compact_eco2/src/rtl/rpn_apb_regs.sv"
fails = "bench"

[[fault]]
name = "status_reset_to_one"
build = "sed -i -e '/u_core_reset_sync (/,/);/{s/(1.b1)/(apb_rst_n)/;s/(core_in_reset)/(!core_in_reset)/;s/(core_reset_seen)/(core_reset_clear)/}' -e '/rpn_sync u_core_reset_sync (/i logic core_reset_clear; assign core_reset_seen = !core_reset_clear;' build/rpn_head_compact_eco2/src/rtl/rpn_apb_regs.sv"
fails = "bench"

[[fault]]
name = "bit2_reads_zero"
build = "sed -i 's/assign weight_busy  = pw_phase || bias_loading;/assign weight_busy  = 0;/' build/rpn_head_compact_eco2/src/rtl/rpn_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "bit2_pointwise_only"
build = "sed -i 's/assign weight_busy  = pw_phase || bias_loading;/assign weight_busy  = pw_phase;/' build/rpn_head_compact_eco2/src/rtl/rpn_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "bit2_first_cycle"
build = "sed -i 's/assign weight_busy  = pw_phase || bias_loading;/assign weight_busy  = pw_reading || bias_loading;/' build/rpn_head_compact_eco2/src/rtl/rpn_frame_ctrl.sv"
fails = "bench"
