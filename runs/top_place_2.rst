T3: one return select per field in the crossbar
===============================================

In T2 the worst paths (131 endpoints under 80 ps, worst +3.1 ps) ran from
the crossbar's return select ``ready_bank`` into the return mux registers.
One select flop per partition drove the 8:1 mux of all 126 data bits
through four buffer levels, and the slack moved between -86.6 and +3.1 ps
over the last four runs.

The crossbar now registers one copy of the select for each 42-bit field
(``field_bank``), loaded from the same ``read_bank`` register. The bench
passed through ``signoff run --only lock,design,bench`` with the change
(bench_iteration_cycles 46,009), and ``make place-sde`` ran end to end on
the new top netlist with the partition model of run P7.

=========================  ==========  ==========
Figure                     T2          T3
=========================  ==========  ==========
WNS setup (SS)             +3.1 ps     +11.3 ps
TNS setup                  0           0
Hold (SS)                  +30.7 ps    +30.6 ps
Standard cells placed      44,239      43,723
=========================  ==========  ==========

The worst path is now on the request side::

   Startpoint: u_xbar.stage_bank[12]_reg
   Endpoint: u_xbar.bank_wdata[710]_reg
   11.3   slack (MET)

The bank field of each request decides the grant and drives the 4:1
request mux of all 126 data bits. The same split per field is the next
fix. Not run: the picture of T3, the fast corner, the clock tree.

Correction: synthesis merged the return-side ``field_bank`` copies of T3
back to 12 flops, because the keep attribute stood on the declaration and
not on the register's ``always_ff``. T3's netlist therefore had no split
select, and its change from T2 is placement variation. The copies are kept
from commit 584be8e on, together with per-field copies of the request
grant.
