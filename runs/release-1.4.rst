release-1.4: area and power recovery on both revisions
======================================================

Run release-1.4 is ``make signoff SIGNOFF_FLAGS=--record -j3`` on a clean
checkout of commit b0e2baf, with an empty build folder, followed by
``make handoff``. It built all five levels to GDS, ran the sign-off command
on each, one whole run at a time, and then the project's own checks. It took
80 minutes. A first run at commit 0f375af, with the same layouts, stopped
after three levels when the tile's mutant bar failed, and was started again
once ``signoff/pending`` listed that item.

The release changes the tile's clocking (the SRAMs' clock gates and the early
gates of record tile-clock-1), gives the Rev A switch input budgets from the
Rev A node (switch-budgets-1), times the tops' routed figures and last repair
on the open extractor's parasitics (router-parasitics-1) and repairs the tops'
hold at global route (node-hold-1).

Verdicts
--------

::

  SIGNOFF OPEN mrn_tile (not signed off): 26 passed; open: mutants
  SIGNOFF PASS mrn_switch: 26 passed
  SIGNOFF OPEN mrn_node (not signed off): 28 passed; open: levels
  SIGNOFF PASS mrn_switch_revb: 26 passed
  SIGNOFF OPEN mrn_node_revb (not signed off): 28 passed; open: levels

The tile's mutant run catches 25 of the 30 drawn mutants against a bar of 26.
The RTL change moved the draw, which now holds four mutants in the mask
split's range compare and the ack tracker's over flags that the locked
testbench does not catch, and one that holds slice 2's ``wen_in`` at 1, which
no port shows while ``scan_en`` is low. The tops' ``levels`` item is open
because the tile's run is. Every other check of every level passed. The
verdict lines of each level are in ``release-1.4/``.

The project's own checks (``release-1.4/checks.txt``) passed but for the flat
clock tree at SS in the functional mode on both tops::

  clock tree func SS: FAIL, core_clk: skew 105.4 ps over 100 (mrn_node)
  clock tree func SS: FAIL, core_clk: skew 101.6 ps over 100 (mrn_node_revb)

The earliest sinks are the SRAMs' clock pins (326.8 ps in Rev A), which the
tile now clocks from its tree's first net, and the latest are branch 1's port
stage (432.2 ps). Release-1.3 read 70.0 ps. Both misses stand in
``signoff/pending``; the release is not signed off, and release-1.3 (commit
8639c65) stays the last signed-off hand-off.

Before and after
----------------

Figures are sign-off's unless marked; hold and delay cells and placed cells by
kind come from ``scripts/cell_kinds.py`` on the final DEF (sign-off's
``placed_cells`` leaves out the tile's nine macros). Release-1.2's layouts,
figures and checks are release-1.3's.

.. list-table:: Tile
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.2
     - release-1.4
   * - Placed cells (hold and delay)
     - 27,335 (3,387)
     - 24,495 (150)
   * - Setup at SS, hold (ps)
     - +65.0, +14.3
     - +65.8, +11.5
   * - Power at the workload (mW): total, clock, sequential, combinational, macros
     - 86.48, 2.32, 6.17, 7.53, 70.45
     - 33.58, 1.89, 6.20, 6.33, 19.16
   * - IR drop
     - 0.39%
     - 0.19%

.. list-table:: Switch, Rev A and Rev B
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.2
     - release-1.4
   * - Placed cells (hold and delay), Rev A
     - 19,682 (1,652)
     - 18,393 (225)
   * - Placed cells (hold and delay), Rev B
     - 18,270 (250)
     - 18,270 (250), the same layout
   * - Setup at SS, hold (ps), Rev A / Rev B
     - +25.0, +11.1 / +45.2, +11.7
     - +25.8, +15.9 / +45.2, +11.7
   * - Power (mW), Rev A / Rev B
     - 17.77 / 17.35
     - 17.63 / 17.35
   * - IR drop, Rev A / Rev B
     - 0.27% / 0.44%
     - 0.30% / 0.44%

.. list-table:: Top, Rev A and Rev B
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.2
     - release-1.4
   * - Top's own placed cells (hold and delay), Rev A
     - 30,683 (6,065)
     - 28,599 (4,855)
   * - Top's own placed cells (hold and delay), Rev B
     - 31,647 (7,558)
     - 30,173 (5,777)
   * - Setup at SS, hold (ps), Rev A / Rev B
     - +16.5, +7.6 / +24.6, +8.4
     - +25.5, +6.0 / +17.9, +6.6
   * - Node power (mW), Rev A / Rev B: total, combinational, macros
     - 393.29, 19.37, 363.67 / 392.87, 19.31, 363.25
     - 180.46, 18.17, 151.93 / 180.66, 18.65, 151.65
   * - IR drop, Rev A / Rev B
     - 0.55% / 0.61%
     - 0.53% / 0.53%
   * - Flat setup at SS, hold at FF (ps, own check), Rev A / Rev B
     - +15.9, +1.6 / +38.5, +6.2
     - +25.3, +6.2 / +10.8, +6.6
   * - Flat clock insertion and skew at SS (own check), Rev A
     - 361.9 to 431.9 ps, 70.0 ps
     - 326.8 to 432.2 ps, 105.4 ps (fail)
   * - Flat clock insertion and skew at SS (own check), Rev B
     - 367.7 to 439.0 ps, 71.3 ps
     - 319.3 to 420.9 ps, 101.6 ps (fail)
   * - SLVT share over the node (own check), Rev A / Rev B
     - 10.48% / 10.53%
     - 10.94% / 10.68%

Goals of this work
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Rev A
     - Rev B
   * - Hold and delay cells over the node, at most 6,000
     - 5,680 (met)
     - 6,627 (not met)
   * - Placed cells over the node, at most 145,000
     - 144,972 (met)
     - 146,423 (not met)
   * - Node power at least 5% below release-1.2
     - 180.46 mW, 54.1% below 393.29 mW (met)
     - 180.66 mW, 54.0% below 392.87 mW (met)
   * - Flat hold at FF at least +5 ps
     - +6.2 ps (met)
     - +6.6 ps (met)
   * - SIGNOFF PASS on every level
     - tile and top open
     - tile and top open

Margins that changed: the tops' last repair no longer adds a 60 ps setup
uncertainty at the tiles' clock pins, a 30 ps setup margin or a link offset
(records router-parasitics-1 and node-hold-1); the top's clock tree stage no
longer repairs hold (its 10 ps margin is gone), and global route repairs it
with the 6 ps margin as before; the Rev A switch's inputs take minimum
budgets of 17 and 28 ps in place of 0 ps; the tile's outline is held at its
frozen size. Rev B's hold and placed-cell goals stand in ``signoff/pending``
with their attempts, as do the tiles' link budget, which the top no longer
meets (10.6 ps at tile 1 against 28 ps), and the stacked buffers before the
tiles' output pins.

The hand-off (``make handoff``) wrote the views of all five levels; its file
list is ``release-1.4/handoff.txt``. The layout pictures in ``doc/images``
come from this run (``make picture-<level> PICTURE_FROM=10_fill``).

Not run or not compared: the hand-off SPEF against sign-off's parasitics (run
release-1.3 compared them), and the whole sign-off at commit 0f375af beyond
the tile, the Rev A switch and the Rev A top.
