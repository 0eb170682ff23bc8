# Synthesis of lex_engine for yosys (yosys -c)
yosys -import
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
file mkdir $build_dir

# Cells and macros as black boxes
set map_libs [cell_libs $synth_corner $synth_vts]
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions --keep-hierarchy {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Clamps, clock gates and macros stay, whatever their loads
foreach master $kept_masters {
  setattr -set keep 1 t:$master
}

# Domain boundary
# Each block under the top is synthesized flat on its own, so that no logic
# moves across the clamps between VDD_SW and VDD. It is flattened into the
# top at the end with its instance name in front of every cell name, and
# u_core.* then forms the fence.
select -set blocks $design/c:* %M A:liberty_cell %d
setattr -mod -set keep_hierarchy 1 @blocks

# -nofsm: state registers keep the RTL's encoding. Yosys re-encoded the
# round-robin arbiters' last-served registers one-hot, and signoff's check of
# the final netlist against the RTL then found no partner for them and 64
# registers whose next state it could not match (runs/08-first-signoff.rst).
synth -top $design -flatten -noabc -nofsm -run :fine
synth -top $design -flatten -noabc -nofsm -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Register names
# Each flop is named after the register bit that it holds, so that the scan
# swap and timing reports can find it by its RTL name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DFFE* t:\$_SDFF* t:\$_DLATCH*

# Flops from one flavour, then logic from all synthesis flavours
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline -glob [cell_libs $synth_corner $synth_flop_vt] *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Timing-driven mapping against the period, with no adder map
set constr_file $build_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constr_file -D $synth_period_ps
setundef -zero
opt_clean -purge

# One flat module
# Flattening names a block's gates $flatten\BLOCK.$abc$..., so each gets a
# short public name under its block's prefix (u_core.g1234), which placement
# and the fence can read.
setattr -mod -unset keep_hierarchy @blocks
flatten
yosys cd $design
set count 0
foreach cell [split [string trim [tee -q -s result.string select -list c:\$flatten*]] "\n"] {
  set name [lindex [split $cell /] end]
  if {[regexp {^\$flatten\\([^$]+)\.\$} $name -> prefix]} {
    yosys rename $name ${prefix}.g[incr count]
  }
}
yosys cd ..
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped

# Flops that stay off the scan chains: every stage of the synchronizers
set excluded [open $build_dir/scan_exclude.txt w]
foreach source {lex_sync.sv lex_rst_sync.sv} {
  foreach cell [split [string trim [tee -q -s result.string select -list $design/a:src=*$source*]] "\n"] {
    if {$cell ne ""} { puts $excluded [string range $cell [string length $design/] end] }
  }
}
close $excluded

write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
