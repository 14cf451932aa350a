yosys -import

set top $::env(TOP)
set out $::env(OUT)
set libs [split [string trim $::env(SYNTH_LIBS)]]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DH* DL*}

# LIBRARIES
# Cells and macros are read as black boxes first, so that the clock gate and
# SRAM instances in the wrappers bind to them and are never mapped again.
foreach lib $libs {
  read_liberty -lib -ignore_miss_func $lib
}
foreach lib [split [string trim $::env(MACRO_LIBS)]] {
  read_liberty -lib $lib
}

# Hardened partitions are read by their ports alone.
foreach stub [split [string trim $::env(STUBS)]] {
  read_verilog -lib $stub
}

# ELABORATION
# Submodules are found by file name in rtl/. A level that reads stubs gets
# its files listed instead, or the search would find the partitions' RTL
# before their stubs.
set search {}
if {[string trim $::env(STUBS)] eq ""} {
  set search {-y rtl --libext .sv}
}
read_slang --keep-hierarchy --top $top {*}$search {*}[split [string trim $::env(RTL_FILES)]]
hierarchy -check -top $top

# Assertions are for simulation only and would reach the netlist as cells.
chformal -remove

# Record the modules read, so that make hashes only their files.
tee -q -o $out/modules.txt ls

# GENERIC SYNTHESIS
# The lanes keep their own hierarchy, so that each is mapped for delay on
# its own and no register is merged across lanes.
foreach module [split [string trim $::env(KEEP_MODULES)]] {
  setattr -mod -set keep_hierarchy 1 "$module"
}
# Multipliers get Booth encoding, and adders keep the stock Brent-Kung
# carry tree. The generic ABC pass is left out: its rewriting turns the
# carry trees into ripple chains, several hundred ps too slow at SS.
synth -top $top -flatten -booth -run :fine
synth -top $top -noabc -run fine:
opt_clean -purge

# FLOPS
# Only the plain QN flop is offered, with the asynchronous-clear flop for
# the reset synchronizers. The plain flop has a scan twin (SDFH), which the
# scan step swaps in by instance.
set dff_args {}
foreach cell $dont_use {
  lappend dff_args -dont_use $cell
}
# Flops are named after the registers they hold, so that reports name them.
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap {*}$dff_args -liberty [lindex $::env(SEQ_LIBS) 0]
opt

# COMBINATIONAL MAPPING
set abc_args {}
foreach lib $libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
set constr_file $out/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.9"
close $constr
# The mapping script keeps the structure that synthesis built. The stock
# script's choice computation (dch) and resynthesis gave ripple carries again
# whatever the delay target, and without buffering and sizing the Booth
# select lines come out unbuffered.
# ABC sees only the logic between flops, without wires and with light
# loads, so its target is half the period.
set target [expr {$::env(CLOCK_PS) / 2}]
set script_file $out/abc.script
set script [open $script_file w]
puts $script "strash"
puts $script "&get -n"
puts $script "&nf -D $target"
puts $script "&put"
puts $script "topo"
puts $script "stime -c"
puts $script "buffer -c"
puts $script "upsize -c"
puts $script "dnsize -c"
close $script
abc -script $script_file -constr $constr_file {*}$abc_args

# CLEAN UP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert
tee -o $out/synth_stat.txt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]

write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# PORT STUB
# The level above reads this in place of the RTL.
blackbox $top
select =$top
write_verilog -blackboxes -selected -noattr $out/$top.stub.v
