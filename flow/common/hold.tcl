# HOLD REPAIR WITH THE KIT'S HOLD BUFFERS
# The kit-wide dont_use list keeps every xp cell out, the hold buffers
# HB1xp67 to HB4xp67 among them. Hold repair may use HB1xp67 and HB2xp67:
# the resizer takes the allowed buffer with the most delay per area, which
# is HB2xp67 (35.8 ps at SS for a BUFx2's area, against the BUFx2's 24.4 ps,
# at the smallest slew and load of the kit's tables). On P15's tree stage
# this took the stage's hold buffers from 2,195 BUFx2 to 1,476 HB2xp67 and
# the design area from 12,550 to 12,497 um2 (probe on P15's stitched
# database, four threads). The cells go back on the dont_use list
# afterwards, so that no other repair picks them.
set ::hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

proc repair_hold {margin_ps buffer_percent} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $buffer_percent
  set_dont_use [get_lib_cells $::hold_cells]
}
