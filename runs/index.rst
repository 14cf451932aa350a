Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty, on the functional SDC.
Placement-stage timing uses ideal clocks and placement parasitics.

=====  ==========  ========  =========  =========  ========  ========  =====  =========  ===========================
Run    Level       Stage     WNS (ps)   TNS (ns)   Hold      Overflow  DRC    Cells      Record
=====  ==========  ========  =========  =========  ========  ========  =====  =========  ===========================
P1     sde_part    place     -290       -126       not run   not run   not    53,634     part_place_1.rst
=====  ==========  ========  =========  =========  ========  ========  =====  =========  ===========================
