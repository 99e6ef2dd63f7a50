include = ["signoff/rpn_head.limits.toml", "signoff/rpn_head_common.toml", "signoff/rpn_head_power.toml"]
design = "$eco/src/design.json"
patience = 4

[vars]
eco = "build/rpn_head_eco1"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/final/rpn_head.odb"
gds = "$eco/final/rpn_head.gds"

# FROZEN LAYOUT
# The 22 touched nets are routed again on M2 to M6 and land on their pins
# with V1, so those layers and cuts change only on them. M7 to M9 and the
# cuts V6 to V8 stay as the release left them.
[frozen]
start = "$eco/start/rpn_head.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 1 adds the CORE bit 2 logic to the release 1.1 database; no start cell moves, and only the touched nets are routed again"

# TARGETS OF THE ECO
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22

# FAULTS OF THE ECO
# The bench's checks of bit 2 must fail on the release RTL, on a busy bit
# that leaves out the bias load, and on one that misses the first cycle of a
# pointwise phase.
[[fault]]
name = "bit2_release_rtl"
build = "cp rtl/rpn_apb_regs.sv rtl/rpn_frame_ctrl.sv rtl/rpn_head.sv build/rpn_head_eco1/src/rtl/"
fails = "bench"

[[fault]]
name = "bit2_pointwise_only"
build = "sed -i 's/assign weight_busy  = pw_phase || bias_loading;/assign weight_busy  = pw_phase;/' build/rpn_head_eco1/src/rtl/rpn_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "bit2_first_cycle"
build = "sed -i 's/assign weight_busy  = pw_phase || bias_loading;/assign weight_busy  = pw_reading || bias_loading;/' build/rpn_head_eco1/src/rtl/rpn_frame_ctrl.sv"
fails = "bench"
