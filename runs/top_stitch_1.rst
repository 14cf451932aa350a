S1: scan stitching of the top's own chains
==========================================

``make build/sde/stitch.odb`` runs ``flow/common/stitch.tcl`` on the
placed top with ``FIRST_CHAIN=8``, so that only ``scan_in[9:8]`` and
``scan_out[9:8]`` get chains of top flops. The lower eight ports pass
through the partition copies.

The first run left every reset synchronizer flop on a chain and put no
lockup latch between clock domains::

   stitch: 0 reset synchronizer flops left off the chains
   stitch: 9197 flops in 2 chains of at most 4599
   stitch: 2 lockup latches

The top's synchronizers are instances of ``sde_reset_sync`` named
``u_*_sync``, whose retiming flop is ``rst_q``. The script looked for
``*reset_sync*`` only, which matches the partition's names and none of
the top's. It now also takes flops named ``*.rst_q_reg``.

The flops are grouped by functional clock with ``all_registers -clock``,
which ignores case analysis. A stream or register flop behind a test
clock mux is therefore also found under ``clk_core``, and it was put in
the core group. The clocks fed through the muxes are now taken first.

=======================================  ===========  ===========
Figure                                   First run    Now
=======================================  ===========  ===========
Reset synchronizer flops off the chains  0            7
Flops on chains                          9,197        9,190
Chain 8 (flops)                          4,599        4,595
Chain 9 (flops)                          4,598        4,595
Lockup latches                           2            4
=======================================  ===========  ===========

Chain 8 holds core flops only. Chain 9 runs through core, stream and
register flops, with a lockup latch at each of the two clock changes and
one at each chain end. Neither chain ends on a synchronizer's first
stage. The partition's result does not change, since it has one clock
and no ``rst_q`` flop. Not checked here: a shift simulation of the
chains.
