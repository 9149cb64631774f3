release-1.1: both revisions to GDS and through the whole sign-off
=================================================================

``make signoff SIGNOFF_FLAGS=--record -j3`` ran on a clean checkout of commit
89adfcc, with the locked limits beside it. It built every level of both
revisions from synthesis to GDS, ran the sign-off command on each level, one
whole run at a time, in the order tile, switch, top, Rev B switch, Rev B top,
and then the project's own checks. It took 67 minutes, and every level gave
SIGNOFF PASS and every project check passed.

Against release-1.0 the Rev B switch's inputs take hold budgets (15 ps on the
flits, 28 ps on the rest), and the Rev B top's last timing repair runs on the
open extractor's parasitics (node-revb-hold). The flat timing and clock checks
now read the netlists and parasitics that sign-off writes. The Rev B switch
keeps its 58.32 um outline, since the 55.188 um outline did not route
(switch-revb-2).

The verdict lines of each run are in ``release-1.1/<level>.txt``, the project's
checks in ``release-1.1/checks.txt`` and the hand-off file list in
``release-1.1/handoff.txt``. The figures were written to ``signoff.csv``.

Results by level
----------------

Setup is the worst over both modes at SS and hold the worst at every corner,
as sign-off reads them with its own extraction. IR is the worst of the two
rails. Placed cells are sign-off's count, without the register-file macros and
the partitions. Utilization is the final one.

The Rev A levels rebuilt to the same layouts: the final DEF, the netlist, the
flow's SPEF and the timing views of the tile, the switch and the top have the
same SHA-256 as release-1.0's, and every figure of their sign-off runs is the
same.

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
   * - release-1.0
     - PASS
     - +65.0
     - +14.3
     - 0.39
     - 0
     - 27,326
     - 66.0
   * - release-1.1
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
   * - release-1.0
     - PASS
     - +25.0
     - +11.1
     - 0.27
     - 0
     - 19,682
     - 36.6
   * - release-1.1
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
   * - release-1.0
     - PASS
     - +16.5
     - +7.6
     - 0.55
     - 0
     - 30,683
     - 58.8
   * - release-1.1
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
   * - release-1.0
     - PASS
     - +40.3
     - +9.1
     - 0.33
     - 0
     - 19,738
     - 37.9
   * - release-1.1
     - PASS
     - +27.7
     - +9.8
     - 0.30
     - 0
     - 18,443
     - 36.2

The Rev B switch's hold cells fell from 1,561 to 227 with the input budgets.
Its setup margin is smaller and still above the Rev A switch's; the paths
behind the change from +40.3 ps were not read.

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
   * - release-1.0
     - PASS
     - +15.1
     - +0.6
     - 0.54
     - 0
     - 29,368
     - 62.3
   * - release-1.1
     - PASS
     - +10.6
     - +6.3
     - 0.59
     - 0
     - 31,081
     - 62.4

The Rev B top's last repair read -8.7 ps of hold and -0.8 ps of setup on the
open extractor's parasitics, added 482 hold buffers and routed them clean
(``hold eco`` lines of its detail route log). Its hold cells rose from 5,797
to 6,975.

Project checks
--------------

Every check passed on both revisions (``release-1.1/checks.txt``). The flat
timing and clock figures are on sign-off's parasitics, so they differ from
release-1.0's, which were on the flow's, even for the unchanged Rev A.

.. list-table::
   :header-rows: 1

   * - Check
     - Rev A
     - Rev B
   * - Flat timing, setup at SS and hold at FF (func)
     - +15.9 ps, +1.6 ps
     - +4.2 ps, +3.2 ps
   * - Clock tree at SS, core_clk insertion and skew
     - 361.9 to 431.9 ps, 70.0 ps
     - 368.6 to 441.0 ps, 72.3 ps
   * - SLVT share over the node
     - 10.48%
     - 10.77%
   * - Scan shift
     - 24 chains, 42,468 flops
     - 24 chains, 42,468 flops
   * - Four-state reset check, floorplan check on the final layouts
     - tile, switch, top pass
     - switch, top pass
   * - Revision tie (tile GDS cell by XOR, tile abstract, pins)
     - PASS
     -

In the flat Rev B node the worst hold path into the switch's inputs keeps
+39.1 ps at FF, so the switch's 15 ps and 28 ps budgets hold. The Rev B node's
flat setup margin at SS is 4.2 ps (``br0_flit[525]``, launched by the south
port stages, whose clock comes late on sign-off's parasitics); it is the
thinnest margin of the release. The Rev A node's flat hold margin at FF is
1.6 ps on the same parasitics, where the flow's read 2.8 ps in release-1.0.

The switch's starting utilization is a listed miss of the floorplan check in
both revisions (23.3% and 24.0%). ``make handoff`` then wrote all five levels'
views on the same checkout (``release-1.1/handoff.txt``).

Not run or not judged here
--------------------------

The Rev A switch keeps its far port buffers and its 0 ps input budgets, and
the Rev A top its own last repair on the flow's parasitics, since release-1.1
leaves the signed-off Rev A levels as they were. The SRAM is modelled by the
project's own model with typical-only timing and a 10% derate, so figures that
rest on it are estimates.

After the release
-----------------

Commits 648ee4a and 1341f3f moved the router's own hold option, violation
count and timing extraction out of the stage scripts and into the tool hooks
(``tools/``). All five levels were rebuilt from the floorplan on 1341f3f in the
working build: every final DEF, netlist, flow SPEF and detail route stage report
has the same SHA-256 as this release's, so the figures above stand for that
commit. Sign-off was not run again on it.
