set lib_dir $::env(LIB_DIR)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Synthesis maps to LVT only, so flops and clock buffers are LVT and SLVT enters only through repair.
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  lappend cell_libs [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_*.lib]
}
set flop_lib [lindex $cell_libs end]
set macro_libs [list $kit_lib/fakeregfile_128x64.lib $kit_lib/fakeregfile_64x64.lib]
set gate_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_*.lib]

# DFFHQx4 has no scan twin, and the small xp and x1p cells congest the rows.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# CELLS AND BLACK BOXES
foreach lib [concat $cell_libs $macro_libs [list $gate_lib]] {
  yosys read_liberty -lib $lib
}

# ELABORATION
yosys read_slang --top $top {*}$slang_options {*}$files
yosys hierarchy -check -top $top

# Assertions are for simulation and proofs, never for the netlist.
yosys chformal -remove

# GENERIC SYNTHESIS
# No adder map: the generic carry logic goes to ABC, which maps it for delay.
yosys synth -top $top -noabc
yosys opt_clean -purge

# FLOP NAMES
yosys splitnets
yosys rename -wire t:*DFF*

# MAPPING
yosys dfflibmap -liberty $flop_lib {*}$dont_use_args
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
yosys abc -D $clock_period {*}$liberty_args {*}$dont_use_args
yosys opt_clean

# NETLIST
yosys flatten
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys setundef -zero
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys opt_clean -purge
yosys check -assert

set stat_args {}
foreach lib [concat $cell_libs $macro_libs [list $gate_lib]] {
  lappend stat_args -liberty $lib
}
yosys tee -o $out_dir/synth_stat.txt stat {*}$stat_args
yosys tee -q -o $out_dir/synth_stat.json stat -json {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
