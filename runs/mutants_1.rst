M1: mutants at both levels
==========================

``signoff run --only lock,design,bench,mutants`` on the partition and
``--only mutants`` on the top, bench at commit f7c641f. Before the bench
checked CYCLES exactly and every register read against the map, the
partition caught 23 of 30 (76.7%, below the 85% bar) on the RTL of that
time and 26 of 30 after the lane changes; the top caught 27 of 30 and 17
of 20 in control logic.

::

   sde_part  PASS mutants: all 86.667%, 26 of 30; control 80%, 16 of 20
   sde       PASS mutants: all 90%, 27 of 30; control 90%, 18 of 20

Survivors, with the reason no port shows them:

- ``sde_part.sv:381``, ``xb_req_valid`` set during reset. The four spurious
  requests after a core flush are reads to banks 2p plus a common offset,
  so they never share a bank, and their data returns while no column load
  waits for it.
- ``sde_lane.sv:117``, ``mul_last`` stuck at 1 (and ``pre_last`` in control,
  ``acc_last`` at the top). The buffers also take partial sums, but the
  schedule overwrites each with the block's final capture before the word
  leaves. This rests on bit-exact frames, not on a proof.
- ``sde_lane.sv:104``, ``add_valid`` or ``mul_valid`` set during reset: one
  stale product after the reset, cleared by the first tap of the next block.
- ``sde_lane.sv:104`` and ``sde_part_ctrl.sv:66``, ``acc_valid`` and
  ``twrite`` without reset: their inputs are reset, so they are 0 from the
  second reset cycle on.
- ``sde_part_buffer.sv:64``, lane 0 ``result_valid`` stuck at 1 in the
  capture of S entry 0: the write-back reads the entry before the next
  column's first block reaches it.
- ``sde_part_ctrl.sv:66``, ``creq`` set during reset: one read per
  partition to distinct banks, into a staging word that is reloaded before
  use.
- ``sde_cmd_pipe.sv:61``, mask bit 1 stuck at 1: lane 1 is valid in every
  block at LANES = 5.
- ``sde_lane.sv:63``, a constant input bit of a 3:2 adder inverted in one
  lane. This one is not redundant: it adds two units of 2^-15 to every product of that
  lane, which changes an output sample only rarely, and no frame of the six
  runs reaches such a step. Catching it needs frames aimed at the rounding
  boundaries, which the 40 s budget of the bench does not leave room for.
- ``sde_frame_ctrl.sv:73``, bit 12 of the frame counter: needs 4,096 frames.
