P17: the partition rebuilt from a clean build folder, sign-off at SS
====================================================================

P17 is P16's flow built again by ``make final-sde_part abstract-sde_part``
from an empty build folder, at the same thread counts (back end eight,
ECO fourteen). The only flow change since P16 is in the stitch script,
which no longer takes the reset synchronizers' retiming flops off the
chains; the partition has no reset synchronizer, so its chains do not
change. The limits now judge the static drop at SS (``[power] corner``),
so this is the first partition sign-off with IR and power at 0.63 V.

Rebuild
-------

Every stage repeated P16's figures: 357 pad buffers in the tree, ECO
round 2 starting at +13.1 / -0.2 ps with 219 cells changed and 0 router
violations, and the final report at +8.1 ps setup and +4.4 ps hold. The
detailed route took 27.6 minutes and the ECO's second round 24.6 minutes
(P16 18 and 14 minutes), with the top's placement and a sign-off run
beside them.

Sign-off
--------

``signoff run signoff/sde_part.toml --record -j 8`` in the project folder,
with the testbench of commit 29f96b2 (twelve runs, the new register-reset
sweep among them): **SIGNOFF PASS, 28 checks** (about an hour beside the
top's global route).

::

    slack setup/func/SS 0.008108 ns (at least 0), g_lane[3].u_lane/acc_q[8]_reg/QN to u_buffer.row_word[498]_reg/D
    ir drop/VDD 0.64095 % (at most 1), 4.04 mV at clkbuf_sram_0 (18.9, 150.39)
    ir drop/VSS 0.6354 % (at most 1), 4 mV at clkbuf_sram_0 (18.9, 150.12)
    power total 31.13 mW on the run test=workload,seed=1, mode func, corner SS
    mutants all 86.667 % (at least 85), 26 of 30 caught
    mutants control 80 % (at least 70), 16 of 20 caught

=====================  ===================  ===================
Figure                 P16 (typical, 0.7 V)  P17 (SS, 0.63 V)
=====================  ===================  ===================
Static drop VDD        0.643%                0.641%, 4.04 mV
Static drop VSS        not recorded          0.635%, 4.00 mV
Power                  33.03 mW              31.13 mW
=====================  ===================  ===================

Both rails meet the partition's share of 6.3 mV at 0.63 V. The power and
drop rest on the SRAMs' locked powers and are estimates. The bench's
twelve runs took 165 s in all, which sign-off notes makes gatesim (49
minutes here) and mutants (52 minutes) slow.

Own checks on P17: targets PASS (utilization 55.8%, SLVT 0%), scan shift
PASS (two chains of 5,125), rule report 340 clock-layer violations and no
padding or reserved-track violation, as in P16.
