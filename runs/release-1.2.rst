release-1.2: both revisions with the 55.188 um Rev B switch
==========================================================

``make signoff SIGNOFF_FLAGS=--record -j3`` ran on a clean checkout of commit
54f363f, with the locked limits beside it. It built every level of both
revisions from synthesis to GDS, ran the sign-off command on each level, one
whole run at a time, in the order tile, switch, top, Rev B switch, Rev B top,
and then the project's own checks. It took 72 minutes, and every level
gave SIGNOFF PASS and every project check passed.

Against release-1.1 the Rev B switch takes the outline 8.1% smaller in area
than Rev A's (55.188 x 122.04 um, switch-revb-3): M1 carries the crossing nets
inside its band, its M5 straps keep one track within 21 um of the midline, and
a pair of narrow straps inside each face feeds the port buffers. The Rev B top
takes its straps out of the switch's halo, and its last repair holds the paths
that the flat check reads worse (tile inputs, outputs, stacked buffers, the
links' hold). The floorplan check holds the Rev B switch's outline to at most
92% of Rev A's.

The verdict lines of each run are in ``release-1.2/<level>.txt``, the project's
checks in ``release-1.2/checks.txt`` and the hand-off file list in
``release-1.2/handoff.txt``. The figures were written to ``signoff.csv``.

Results by level
----------------

Setup is the worst over both modes at SS and hold the worst at every corner,
as sign-off reads them with its own extraction. IR is the worst of the two
rails. Placed cells are sign-off's count, without the register-file macros and
the partitions. Utilization is the final one.

The Rev A levels rebuilt to the same layouts: the final DEF, the netlist and
the flow's SPEF of the tile, the switch and the top, and the tile's and the
switch's timing views, have the same SHA-256 as release-1.1's, and every
figure of their sign-off runs is the same. The Rev B levels' final DEFs and
netlists are the same as those of the working build whose sign-off runs are
in switch-revb-3.

.. list-table:: mrn_tile
   :header-rows: 1

   * - Run
     - Verdict
     - Setup ps
     - Hold ps
     - IR %
     - DRC
     - Placed
     - Util. %
   * - release-1.1
     - PASS
     - +65.0
     - +14.3
     - 0.39
     - 0
     - 27,326
     - 66.0
   * - release-1.2
     - PASS
     - +65.0
     - +14.3
     - 0.39
     - 0
     - 27,326
     - 66.0

.. list-table:: mrn_switch
   :header-rows: 1

   * - Run
     - Verdict
     - Setup ps
     - Hold ps
     - IR %
     - DRC
     - Placed
     - Util. %
   * - release-1.1
     - PASS
     - +25.0
     - +11.1
     - 0.27
     - 0
     - 19,682
     - 36.6
   * - release-1.2
     - PASS
     - +25.0
     - +11.1
     - 0.27
     - 0
     - 19,682
     - 36.6

.. list-table:: mrn_node
   :header-rows: 1

   * - Run
     - Verdict
     - Setup ps
     - Hold ps
     - IR %
     - DRC
     - Placed
     - Util. %
   * - release-1.1
     - PASS
     - +16.5
     - +7.6
     - 0.55
     - 0
     - 30,683
     - 58.8
   * - release-1.2
     - PASS
     - +16.5
     - +7.6
     - 0.55
     - 0
     - 30,683
     - 58.8

.. list-table:: mrn_switch_revb
   :header-rows: 1

   * - Run
     - Verdict
     - Setup ps
     - Hold ps
     - IR %
     - DRC
     - Placed
     - Util. %
   * - release-1.1
     - PASS
     - +27.7
     - +9.8
     - 0.30
     - 0
     - 18,443
     - 36.2
   * - release-1.2
     - PASS
     - +45.2
     - +11.7
     - 0.44
     - 0
     - 18,270
     - 38.5

The Rev B switch is 55.188 um wide. Its setup margin rose from +27.7 to
+45.2 ps and its drop from 0.30% to 0.44%, with the necked straps beside the
band, and it places 173 fewer cells.

.. list-table:: mrn_node_revb
   :header-rows: 1

   * - Run
     - Verdict
     - Setup ps
     - Hold ps
     - IR %
     - DRC
     - Placed
     - Util. %
   * - release-1.1
     - PASS
     - +10.6
     - +6.3
     - 0.59
     - 0
     - 31,081
     - 62.4
   * - release-1.2
     - PASS
     - +24.6
     - +8.4
     - 0.61
     - 0
     - 31,647
     - 62.0

The Rev B top's last repair took 330 stacked buffers out of 130 runs,
repaired 131 setup endpoints (under the 88 ps uncertainty at the tiles' pins
and the 30 ps margin) by resizing 242 cells, and inserted 867 hold buffers
against the links timed 21 ps early (``hold eco`` lines and the repair's
messages in its detail route log). Its hold cells rose from 6,975 to 7,558, and its placed cells from 31,081
to 31,647.

Project checks
--------------

Every check passed on both revisions (``release-1.2/checks.txt``), all on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Rev A
     - Rev B
   * - Flat timing, setup at SS and hold at FF (func)
     - +15.9 ps, +1.6 ps
     - +38.5 ps, +6.2 ps
   * - Clock tree at SS, core_clk insertion and skew
     - 361.9 to 431.9 ps, 70.0 ps
     - 367.7 to 439.0 ps, 71.3 ps
   * - SLVT share over the node
     - 10.48%
     - 10.53%
   * - Scan shift
     - 24 chains
     - 24 chains
   * - Four-state reset check, floorplan check on the final layouts
     - tile, switch, top pass
     - switch (with its outline 8.09% smaller than Rev A's), top pass
   * - Revision tie (tile GDS cell by XOR, tile abstract, pins)
     - PASS
     -

The Rev A figures are those of release-1.1. The Rev B node's flat margins
(+38.5 ps setup, +6.2 ps hold) are wider than release-1.1's (+4.2 and +3.2 ps).
The thinnest margin of the release is the Rev A node's flat hold at FF, 1.6 ps,
as in release-1.1. The switch's starting utilization is a listed miss of the
floorplan check in both revisions (23.3% and 25.4%). ``make handoff`` then
wrote all five levels' views on the same checkout (``release-1.2/handoff.txt``),
and the pictures in ``doc/images`` come from this run (the Rev A ones are the
same bytes as release-1.1's).

Not run or not judged here
--------------------------

The Rev A levels keep their signed-off layouts: the Rev A switch keeps its far
port buffers and its 0 ps input budgets, and the Rev A top its own last repair
on the flow's parasitics. The SRAM is modelled by the project's own model with
typical-only timing and a 10% derate, so figures that rest on it are
estimates.
