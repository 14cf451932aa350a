P6 and P7: carry-save multiply in the lanes
===========================================

After P5 (WNS -37.3 ps) all 33 failing endpoints were the lanes' partial
products: a 22x9 and a 22x8 Booth multiply with compression and the
carry-propagate add in one cycle.

Each component now uses one radix-4 Booth multiply of the whole 16-bit
coefficient: eight rows and a correction row, reduced to 38-bit sum and
carry vectors in four levels of 3:2 adders, both registered. The next stage
does one 38-bit add and keeps bits 37:6 (pre * coef >>> 6), where the old
stage added the two partial products. The lane pipeline is no deeper, so
the schedule and the cycle figures did not change.

ABC maps a module against one required time, which the deep multiply had
set. In a synthesis of one lane alone, the unchanged accumulate stage went
from +42 to +288 ps once the multiply was shallower. In P6 the rounding
into the result buffers became the worst path (+19.9 ps) because the
saturation select waited for the carry of the +256 add. In P7 the rounding
compares the accumulator with the two limits beside the rounding add.

====  ======================================  =========  ========  ==================  ======
Run   Change                                  WNS (ps)   TNS (ns)  Cells synth/placed  Util.
====  ======================================  =========  ========  ==================  ======
P5    before                                  -37.3      -0.50     48,891 / 55,137     54.1%
P6    carry-save multiply                     +19.9      0         46,651 / 49,142     n/a
P7    rounding limits on the accumulator      +40.7      0         46,701 / 49,172     52.3%
====  ======================================  =========  ========  ==================  ======

Worst lane stages in P7: multiply +95.7 ps, final add +248.6 ps,
accumulate +103.4 ps. The worst path is now the M read into
R = sat(M - S)::

   239.8 v u_m_plane.u_macro/rd_out[105]
   ...
   809.8 ^ r_word[124]_reg/D
   slack 40.7

The new lane was compared with the old one in lockstep on 359,923 products
with random and extreme operands without a mismatch, and the new rounding
with the old on four million values including every boundary; a planted
error failed each comparison. The engine harness (14 cases at LANES 5, 7 at
LANES 6), the bench through ``signoff run --only bench`` and
``make check-sde_part`` pass.

Not run: gate-level simulation and formal equivalence of the new netlist,
hold, LANES 7 and 8 in the harness. The floorplan growth allowance of
1.055 was measured while repair still had work to do, which is why P7
placed at 52.3% against the 54% target.
