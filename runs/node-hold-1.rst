node-hold-1: the tops' hold cells with the new partitions
========================================================

Cause
-----

Every link input of the top has a minimum budget of 0 ps at the top's mean
clock arrival. The timer takes that arrival from the register nearest the
mean, derated early, and the capturing port-stage register derated late, with
no reconvergence credit between the two. At FF some 240 ps of clock latency
then costs about 24 ps, and with the 8 ps of hold uncertainty and the
register's hold time a link bit needs about 47 ps of hold delay before any
margin. On the Rev A top of run a4 below, for example::

  up0_flit[100] -> u_up0.tile_flit[100]  (fast)
  reference u_up0.tile_flit[231]/CLK   230.7 (early)
  capture   u_up0.tile_flit[100]/CLK   268.5 (late)
  + uncertainty 8.0, hold time 4.1     280.6 required, 233.5 without cells

The largest delay cell of the kit gives 50.7 ps at FF (HB4xp67), so with the
6 ps margin most link bits take two cells. Record node-ports-clock-1 tried to
clock link stages early within sign-off's 47.15 ps window; buffer offsets
shrink to about 0.63 of themselves at FF, and the tiles' minimum input budget
holds links 0 and 1 back.

Runs
----

All runs built both tops on the partitions of records tile-clock-1 (layout j)
and switch-budgets-1, whose tile registers sit about 20 ps later behind the
clock pin at FF than release-1.3's (142 ps against 122.6 ps). Hold cells are
the top's own, counted on the filled layout by endpoint
(``runs/node-ports-clock-1/stage_clocks.tcl``); flat figures are the project's
flat timing check on the open extractor's parasitics of every level.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 26

   * - Run
     - Top settings
     - Hold cells A / B
     - Flat setup SS, hold FF (ps) A / B
     - Result
   * - a4, b4
     - release-1.3 trunk, last repair with link offsets 7 and 21 ps
       (commit 3296af4)
     - 6,264 / 8,344
     - not run / +3.7, +7.2
     - Rev B's last repair added 1,348 hold cells and left 3,277 route
       markers; its flat link-input hold read 27.8 to 42.2 ps
   * - a5
     - record node-ports-clock-1's trunk (commit 060c3f8)
     - 6,456 / not run
     - not run
     - link 3's stage 59.5 ps before the top's mean at SS (window
       47.15 ps), switch-to-tile flits at 0.3 ps of hold; taken back
       (0696153)
   * - a7, b7
     - release-1.3 trunk, no link offset (69d9964)
     - 6,159 / 6,982
     - +1.8, +8.5 / +8.4, +7.2
     - link 3's inputs 38.0 to 45.5 ps over the margin at FF in the top's
       own timing, with two cells a bit
   * - x1, x2
     - a7, b7 with hold repaired at global route, not after the clock tree
       (3595fdc)
     - 4,855 / 5,777
     - +25.3, +6.2 / +10.8, +6.6
     - kept

The offset in a4 and b4 came from release-1.3, where the flat check, which
counts the link budgets from the mean over every register of the node, read
the links 6.9 ps (Rev A) and 20.6 ps (Rev B) worse than the top's own timing
(record router-parasitics-1). With the later tile registers the node's mean
moved, and on b4 the flat check read the link inputs 4 ps better than the top's
own timing, so the offset was dropped.

The clock tree stage's hold repair works on placement estimates, which read
the trunk's long M6 and M7 wires slower than global route. In a7 it left link
3's inputs 38 to 45 ps of hold at FF once routed, over a margin of 6 ps. From
x1 on, the tops repair hold at global route (``cts(hold_repair)``), and the
routed repair and the last repair add what is left.

.. list-table:: Hold cells by endpoint
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - a7
     - x1
     - b7
     - x2
   * - ``u_up0`` flit registers
     - 1,156
     - 1,397
     - 1,542
     - 1,753
   * - ``u_up1`` flit registers
     - 1,184
     - 966
     - 1,689
     - 1,298
   * - ``u_up2`` flit registers
     - 1,193
     - 1,471
     - 1,219
     - 1,179
   * - ``u_up3`` flit registers
     - 1,134
     - 675
     - 1,152
     - 1,228
   * - branch 2 and 3 flit outputs
     - 1,121
     - 0
     - 1,045
     - 20
   * - all
     - 6,159
     - 4,855
     - 6,982
     - 5,777

Repaired at global route, the branch outputs need no cells and link 3 of
Rev A about one a bit. Rev B's link 3 still takes two a bit, and links 0 and 2
of Rev A take more than after the clock tree; why was not traced.

Link budget of the tiles
------------------------

The tiles' ``up_flit`` inputs keep a minimum budget of 28 ps after the tile's
mean clock arrival. In x1 at FF the earliest link bit reaches tile 1 10.6 ps
after that mean and tile 0 21.8 ps after it, because the tiles' registers now
sit later behind their clock pin. The flat check times these paths through the
tiles' own layouts and reads +14.7 ps of hold at tile 1's ``in_q`` and +25.6 ps
at tile 0's, since ``in_q`` is clocked ahead of the tile's mean and the flat
timing credits the clock path that the top's port stage and ``in_q`` share.
Set to 8 ps, the budget made the tile place 891 hold cells (1,120 with its
hold repaired at global route) against 150, so it stays at 28 ps and the miss
stands in ``signoff/pending``.

Not run here: the whole sign-off of x1 and x2 (release-1.4 ran it on the same
settings), and runs a5 to x2 in shift mode beyond the flat check.
