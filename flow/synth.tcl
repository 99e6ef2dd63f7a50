yosys -import
source [file dirname [info script]]/platform.tcl

set top $::env(TOP)
set out_dir $::env(BUILD_DIR)
file mkdir $out_dir/reports
set slow_libs [concat [corner_libs SS] $macro_libs]

# LIBRARY CELLS
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --top $top --ignore-assertions \
  {*}$::env(RTL_FILES)
hierarchy -check -top $top
setattr -unset init

# REGISTER ARRAYS
# Unpacked arrays are mapped to flops here, one word per element, so that the
# flops keep the element names that the RTL checks match (product[3]). Left to
# synth, memory_share and opt_mem_widen pack the words into wide rows, and
# memory_dff retimes the address flops of the lookup tables to their outputs.
memory_collect
memory_map
# memory_map leaves the reads past the end of bias undriven.
opt_expr -undriven
opt_clean

# GENERIC SYNTHESIS
# The stock full-adder map gives slow ripple adders here, so it is left out,
# and the Kogge-Stone carry map is used instead.
synth -top $top -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# Flops are named before opt -purge, which keeps only one name of each net,
# often a port of another module (u_frame.wb_box for u_sorter.entry_cx[0]).
splitnets
renames -wire t:*DFF*
opt -purge

# FLOPS
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# LOGIC MAPPING
# ABC's area script is used because it maps for delay (map -B 0.9), which
# gives faster logic on this kit than the stock speed script.
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
  -constr $constr_file -D [expr {int($::env(PERIOD_PS))}]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
