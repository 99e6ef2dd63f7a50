include = ["signoff/rpn_head_compact.limits.toml", "signoff/rpn_head_common.toml", "signoff/rpn_head_compact_power.toml"]
design = "$compact/src/design.json"
patience = 4

[vars]
compact = "build/rpn_head_compact"

[files]
synth = "$compact/1_synth.v"
odb = "$compact/final/rpn_head.odb"
gds = "$compact/final/rpn_head.gds"

# FAULTS OF THE PATCHED BENCH
# The bench's checks of CORE bit 2 must fail on the release 1.1 RTL, on a
# busy bit that leaves out the bias load, and on one that misses the first
# cycle of a pointwise phase.
[[fault]]
name = "bit2_release_rtl"
build = "cp rtl/rpn_apb_regs.sv rtl/rpn_frame_ctrl.sv rtl/rpn_head.sv build/rpn_head_compact/src/rtl/"
fails = "bench"

[[fault]]
name = "bit2_pointwise_only"
build = "sed -i 's/assign weight_busy  = pw_phase || bias_loading;/assign weight_busy  = pw_phase;/' build/rpn_head_compact/src/rtl/rpn_frame_ctrl.sv"
fails = "bench"

[[fault]]
name = "bit2_first_cycle"
build = "sed -i 's/assign weight_busy  = pw_phase || bias_loading;/assign weight_busy  = pw_reading || bias_loading;/' build/rpn_head_compact/src/rtl/rpn_frame_ctrl.sv"
fails = "bench"
