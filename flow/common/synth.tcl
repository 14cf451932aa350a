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

# Record the modules read, so that make hashes only their files.
tee -q -o $out/modules.txt ls

# GENERIC SYNTHESIS
# The lanes keep their own hierarchy, so that each is mapped for delay on
# its own and no register is merged across lanes.
foreach module [split [string trim $::env(KEEP_MODULES)]] {
  setattr -mod -set keep_hierarchy 1 "$module"
}
# Adders get a Kogge-Stone carry tree and multipliers Booth encoding,
# because the default ripple carry is several hundred ps too slow for the
# 32-bit accumulate loop at SS.
synth -top $top -flatten -booth -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -run fine:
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
# ABC sees only the logic between flops, without wires and with light
# loads, and reads about half of the placed delay at SS. Its target is
# therefore half the period. At the full period it met its own estimate with
# ripple carries and recovered area, which left adders 250 ps short.
abc -D [expr {$::env(CLOCK_PS) / 2}] -constr $constr_file {*}$abc_args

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
