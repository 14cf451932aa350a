source [file dirname [info script]]/../common/kit.tcl

# Mean clk_core arrival at the partition's registers, from its clock pin, at
# each corner of its tree stage. No driving cell is set on the pin.
load_stage cts {SS FF}
create_clock -name clk_core -period 909 [get_ports clk_core]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

set output [open $::env(OUT) w]
foreach {corner name} {SS slow FF fast} {
  set arrival [mean_clock_arrival clk_core $name]
  puts $output [format "%s %.1f" $corner $arrival]
  puts [format "partition insertion delay at %s: %.1f ps" $corner $arrival]
}
close $output
