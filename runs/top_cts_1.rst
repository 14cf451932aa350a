C1 to C4: clock tree of the top
================================

The core clock enters at the south pin and reaches the top's 9,200 flops,
104 clock gates, the test clock muxes, eight banks, two column sum SRAMs
and the four partition copies. Until the routed partition's model exists,
the copies' insertion delay is the default of 250 ps at SS (150 ps at FF,
an estimate), written into a copy of the placed partition's model by
``flow/sde/partition_model.py``.

C1 gave the copies' clock pins the partition model's own load, the whole
unbuffered clock net of 561 fF. The tree builder then read a huge delay
into the macro tree, and balanced the register tree against it with one
chain of delay buffers::

   [INFO CTS-0036]  inserted 898 delay buffers
   network latency u_xbar.g_request_stage[2].prior_addr[6]_reg/CLK  3041.1
   2550.2 skew

The model copy now gives the clock pin one BUFx12f input (2.26 fF), the
load that the routed partition's root buffer will present. The builder
then inserted 131 delay buffers, but the core sinks still spread over
206 ps at SS: gated branches from 497 to 653 ps, the register tree from
538 to 670 ps. Other clustering settings changed nothing.

C2 adds ``flow/sde/clock_balance.tcl`` after the tree. Every core sink, a
flop or a copy's pin plus its insertion delay, is raised toward the
arrival that 90% of the sinks reach, by chains of BUFx2 placed as high in
the tree as the earliest sink below allows. Three rounds put in 320
buffers. The SRAMs then hang on the register tree by buffers of their
own, at a measured arrival. C2's hold repair stopped on the buffer limit::

   [INFO RSZ-0046] Found 4581 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11077 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Half of the misses were scan paths between flops on different gated
branches, where 5% OCV on 380 ps of latency at FF outweighs the clock to
output of the flop, and a quarter were SRAM inputs, whose clock came
later than the flops' at FF. C3 clocks the SRAMs ahead of the flops and
frees the HB delay cells for the hold step only.

=======================================  =========  =========  =========  =========
Figure                                   C1         C2         C3         C4
=======================================  =========  =========  =========  =========
Delay buffers from the tree builder      898        131        147        147
Balancing buffers                        none       320        320        about 320
Core flops at SS (ps)                    491-3041   653-700    645-704    665-739
Core flops at FF (ps)                    not run    not run    365-400    373-424
SRAMs and copies at SS (ps)              not run    not run    574-680    615-697
Spread over the hierarchy, SS / FF       not run    not run    129 / 102  124 / 75
Setup after repair (SS)                  not run    +10.4 ps   +9.7 ps    +10.4 ps
Hold buffers                             not run    11,077     3,279      4,803
Hold after repair                        not run    -23.1 ps   -5.1 ps    +0.9 ps
Standard cells, taps aside               not run    not run    49,176     50,676
=======================================  =========  =========  =========  =========

C3 clocked the SRAMs 80 ps ahead of the flops at SS. C4 aims 40 ps ahead
and starts from the new placement of run R1. Its first attempt put the
delay chain for ``u_part0`` at the copy's origin, 138 um from its clock
pin, which made the pin 190 ps late. Chains now stand at the pin.

The spread over the hierarchy is still above 100 ps at SS in C4: the flops
cover 73 ps, and the column sum SRAMs sit 50 ps ahead of them. The copies'
figure rests on the assumed insertion delay (250 ps at SS, 150 ps at FF).
Not run: the tree with the routed partition's model.
