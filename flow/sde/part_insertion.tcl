source [file dirname [info script]]/../common/kit.tcl

# Mean clk_core arrival at the partition's registers, from its clock pin, at
# each corner, on the routed partition with its extracted wires: the same
# result that its timing views are written from. The top drives each copy's
# pin from a BUFx12f beside it (flow/sde/cts.tcl), so the pin is driven by
# that cell here.
# Measured on the tree stage's estimates instead, as before run T16, the
# figure read 344.6 ps at SS and 225.4 ps at FF for P16, where the routed P16
# reads 300.9 and 182.2 ps from an ideal edge: the top's tree then set the
# copies about 40 ps too early against its own registers.
load_stage final {SS FF}
create_clock -name clk_core -period 909 [get_ports clk_core]
set_propagated_clock [all_clocks]
read_spef -corner slow $::build/final.spef
read_spef -corner fast $::build/final.spef
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports clk_core]
source /opt/signoff/sdc.tcl

set output [open $::env(OUT) w]
foreach {corner name} {SS slow FF fast} {
  set arrival [mean_clock_arrival clk_core $name]
  puts $output [format "%s %.1f" $corner $arrival]
  puts [format "partition insertion delay at %s: %.1f ps" $corner $arrival]
}
close $output
