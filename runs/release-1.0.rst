release-1.0: both revisions to GDS and through the whole sign-off
=================================================================

``make signoff SIGNOFF_FLAGS=--record -j3`` ran on a clean checkout of commit
34ef614 (with the locked limits beside it). It built every level of both
revisions from synthesis to GDS, ran the sign-off command on each level, one
whole run at a time, in the order tile, switch, top, Rev B switch, Rev B top,
and then the project's own checks. It took 71 minutes.

The verdict lines of each run are in ``release-1.0/<level>.txt``, the project's
checks in ``release-1.0/checks.txt`` and the hand-off file list in
``release-1.0/handoff.txt``. The figures were written to ``signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup ps
     - Hold ps
     - IR %
     - DRC
     - Placed
     - Util. %
   * - mrn_tile
     - PASS
     - +65.0
     - +14.3
     - 0.39
     - 0
     - 27,326
     - 66.0
   * - mrn_switch
     - PASS
     - +25.0
     - +11.1
     - 0.27
     - 0
     - 19,682
     - 36.6
   * - mrn_node
     - PASS
     - +16.5
     - +7.6
     - 0.55
     - 0
     - 30,683
     - 58.8
   * - mrn_switch_revb
     - PASS
     - +40.3
     - +9.1
     - 0.33
     - 0
     - 19,738
     - 37.9
   * - mrn_node_revb
     - PASS
     - +15.1
     - +0.6
     - 0.54
     - 0
     - 29,368
     - 62.3

Setup is the worst over both modes at SS and hold the worst at every corner,
as sign-off reads them with its own extraction. IR is the worst of the two
rails. Placed cells are sign-off's count, without the register-file macros and
the partitions. Utilization is the final one.

Every check of the project's own passed on both revisions
(``release-1.0/checks.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Rev A
     - Rev B
   * - Flat timing, setup at SS and hold at FF (func)
     - +13.5 ps, +2.8 ps
     - +13.3 ps, +2.0 ps
   * - Clock tree at SS, core_clk insertion and skew
     - 357.7 to 420.5 ps, 62.7 ps
     - 356.8 to 423.4 ps, 66.5 ps
   * - SLVT share over the node
     - 10.48%
     - 10.69%
   * - Scan shift
     - 24 chains, 42,468 flops
     - 24 chains, 42,468 flops
   * - Four-state reset check, floorplan check on the final layouts
     - tile, switch, top pass
     - switch, top pass
   * - Revision tie (tile GDS cell by XOR, tile abstract, pins)
     - PASS
     -

The switch's starting utilization is a listed miss of the floorplan check in
both revisions (23.3% and 24.0%). ``make handoff`` then wrote all five
levels' views on the same checkout (``release-1.0/handoff.txt``).

The Rev B top passes hold by 0.6 ps in sign-off and by 2.0 ps flat at FF,
the thinnest margin of the release.

An earlier run of this release
------------------------------

The same target on commit fcbeef1 gave SIGNOFF PASS on the tile, the switch,
the top and the Rev B switch, with the figures above, and SIGNOFF FAIL on the
Rev B top, on one pin::

  FAIL  electrical   11 of 13 items passed, 259 s
        fail slew/func/SS: 1 pins over; worst u_switch/in2_flit[366] 0.26 ns (at most 0.2332)
        fail slew/shift/SS: 1 pins over; worst u_switch/in2_flit[366] 0.26 ns (at most 0.2332)

The pin is the Rev B switch's input from tile 2. Its view gave it 22.0 fF and a
limit of 233 ps, against 1.6 fF for its neighbours, because placement had left
the pin's port buffer 90 um inside the switch. In that layout 827 of the 4,646
port buffers lay more than 10 um from their pins (818 in the Rev A switch,
whose worst pin stayed within its limit). Commit 34ef614 moves every such
buffer of the Rev B switch beside its pin after the electrical repair and
repairs again; after detailed placement 21 remain just over 10 um. The Rev A
levels' inputs did not change, and the rerun rebuilt them to the same layouts.
Every project check passed in that run as well.

Not run or not judged here
--------------------------

The Rev A switch keeps its far port buffers (818 beyond 10 um); its pins meet
their limits at the Rev A top, but the step that fixes Rev B's was not applied
to it in this release, since that would have changed a signed-off level. The
SRAM is modelled by the project's own model with typical-only timing and a
10% derate, so figures that rest on it are estimates.
