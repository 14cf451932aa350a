E1 and E2: why the partition's clock moved in the ECO
======================================================

P14's clock spread over its registers and SRAMs read 84.5 ps at SS on its
detailed route and 100.4 ps in sign-off, after the ECO's two rounds. Every
round destroyed every wire, clock nets included, and routed the partition
again from a fresh global route. Two probes repeated P14's first ECO round
on a copy of P14's routed database and SPEF (``route.odb``,
``route.spef``), in a scratch folder, with the round's own script changed in
one or two places. Both ran on three or four threads beside other runs, so
their times are not the pinned stage's.

- E1: clock nets keep their wires unless a changed cell sits on them;
  every signal net is routed again as before. The round still moves the
  clock leaf buffers that lie more than 6 um from their registers' centre.
- E2: as E1, and the leaf buffers stay where the tree put them.

The clock nets' wires were compared shape by shape (a digest of each net's
wire shapes) and their lengths summed; the spread is the probe script of
P14's record (latency midway between early and late over 10,253 sinks, on
a SPEF extracted in a session of its own).

=========================  ==========  ==========  ==========  ==========
Figure                     P14 route   P14 ECO 1   E1          E2
=========================  ==========  ==========  ==========  ==========
cells changed              -           226         226         0
clock nets, same wires     1,742       438         1,348       1,697
clock wire (um)            32,791.5    33,662.1    33,725.6    32,791.9
spread at SS               84.5 ps     99.9 ps     99.6 ps     80.7 ps
spread at FF               49.0 ps     64.8 ps     63.2 ps     46.2 ps
detailed route             -           19 min      66 min      39 min
                                       (14 thr.)   (3 thr.)    (4 thr.)
violations left            -           0           0           0
=========================  ==========  ==========  ==========  ==========

Keeping the clock's wires did not keep its latency in E1: the spread rose
as much as in P14's own round. The cause is the round's first edit. The
tree builder leaves 226 of 1,217 leaf buffers more than 6 um from their
registers' centre (37.9 um at most), already at the tree stage and
unchanged through global and detailed route. Moving such a buffer onto its
registers puts the long wire on its input instead, and the branch comes
out later. The latest registers of E1, behind
``clkbuf_2_3__f_u_buffer.g_column_entry[5].entry_clk`` (moved 31.5 um),
arrive 387.5 ps at SS against 373.2 ps before the move, and the buffer's
stage delay, its input wire included, grew from 26.0 to 48.3 ps. Branch by
branch, the split leaf nets and the ``u_buffer`` column entries moved
18 to 26 ps later.

E2 changes no cell (P14's routed database has no data net slower than
0.30 ns, so the round's other edit finds nothing), yet it routes every
signal net again. 45 clock nets near rerouted signals were touched by the
router, and the spread moved by 3.8 ps.

Changes taken into the flow for the next partition run:

- the ECO's first round no longer moves clock leaf buffers;
- clock nets keep their wires unless a changed cell sits on them;
- a round with no changed cell does not route at all.

The leaf buffers' distance from their registers belongs to the tree stage,
where balancing can take it into account. It is still open: the clock slew
that made the ECO move them (250 ps at TT on one far leaf in P10) has to be
watched in the next sign-off.
