release-1.9: the tile with the 6-bit count of credits owed, and every level through sign-off again
==================================================================================================

Run release-1.9 is ``make signoff SIGNOFF_FLAGS=--record -j3`` on a clean
checkout of commit ce67ddc, with an empty build folder, followed by
``make handoff -j3`` in the same checkout, which ran beside the sign-off runs
of the later levels and read none of the files that they write. Against
release-1.8 it holds three changes that reach a build: the input link's count
of credits owed is 6 bits wide (commit c52e2c8, record credit-owed-1), the
testbench's ``link_rules`` run sends flits with no target in the holdoff of a
core reset (0b21a7e), and both tops' shift constraints give apb_clk 150 ps of
setup uncertainty (fb39483), as the locked limits of both revisions and the
grade now require.

The tile was laid out again from the mended RTL, and with it every level that
holds it. The switches' inputs did not change, and their final DEFs keep
release-1.8's SHA-256:

.. list-table::
   :header-rows: 1

   * - Level
     - final DEF, SHA-256 (first 16 digits)
   * - mrn_tile
     - 36df97054157172f (release-1.8: 7c205127bf244e0b)
   * - mrn_switch
     - 6005b8fa5ae7b251, as in release-1.8
   * - mrn_node
     - 9f7e57e2e818ec45 (f74b820b55ac43dd)
   * - mrn_switch_revb
     - cb5a7e777a911f33, as in release-1.8
   * - mrn_node_revb
     - a80b097e2c73bbea (4c931fbdccc5da7c)
   * - mrn_node_revb_id (the ECO)
     - bbefa8cd52a65e3e (3c236c9cb43c1994)
   * - mrn_tile_1150
     - f1e6165ddc04ab24 (d19f6eb62fb5ea79)
   * - mrn_switch_1150
     - c46f3fff87d07cec, as in release-1.8
   * - mrn_node_1150
     - fb450c55a2c2a2b2 (9d241a6975c960ca)

A development build of the same commits' layouts before the release gave
the same nine SHA-256. No script or patch of an ECO or metal change became
unneeded: the ID ECO's patches and edit run on the rebuilt frozen Rev B top as
on the old one, and the other levels have none.

Verdicts
--------

::

  SIGNOFF PASS mrn_tile: 27 passed
  SIGNOFF PASS mrn_switch: 26 passed
  SIGNOFF PASS mrn_node: 29 passed
  SIGNOFF PASS mrn_switch_revb: 26 passed
  SIGNOFF PASS mrn_node_revb: 29 passed
  SIGNOFF PASS mrn_node_revb_id: 30 passed
  SIGNOFF PASS mrn_tile_1150: 27 passed
  SIGNOFF PASS mrn_switch_1150: 26 passed
  SIGNOFF FAIL mrn_node_1150 (not signed off): 28 passed; failed: clocks

Eight configurations give SIGNOFF PASS. The grade's top fails one item of
sign-off's clocks check::

  FAIL  clocks       15 of 16 items passed, 1990 s
          fail port_skew/func/SS/core_clk: 0.044066 ns (at most 0.04345), u_up3.tile_flit[302]$_DFF_P_/CLK at 0.3427, mean 0.3868; 65 of 4709 port registers over

Link 3's port stage is clocked 44.1 ps before the top's mean arrival at SS,
0.6 ps outside the grade's window, where release-1.8's grade top read
30.1 ps. The grade's settings did not change; its top's layout and clock tree
were rebuilt around the new tile's views. No fix was tried in this run (new
row grade-port-skew in ``signoff/pending``).

The verdict lines of each configuration are in ``release-1.9/``, and the
project checks' lines in ``release-1.9/checks.txt``. Sign-off's ``--record``
wrote the figures to ``signoff.csv``. The tile's ``tool:`` row was tried
again: both tiles' mutant runs keep slice 2's ``wen_in`` held at 1 as a
survivor, as before. Every configuration's bench check passed; the node's
twelve runs include ``link_rules`` with its new case, which printed::

  no-target flits in the holdoff: last sent 36 cycles after the release, credits 16 10 41 10

Rev B's ECO edited the rebuilt frozen top as it did the old one: sign-off's
frozen check reads 0 changes to ports, pins, pin order, outline, clock tree
and placement, and its goals read 1 cell added (``eco_id_resp_bit1``, now at
(198.720, 220.050) um), 0 removed, resized or moved, and 5 nets rerouted.

Released levels
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - release-1.8
     - release-1.9
   * - Tile: setup at SS, hold (sign-off, est.)
     - +65.3, +11.0 ps
     - +46.4, +8.5 ps
   * - Rev A top: setup, hold (sign-off, est.)
     - +38.2, +6.2 ps
     - +28.0, +3.0 ps
   * - Rev B top, frozen and after the ECO: setup, hold
     - +28.4, +6.0 ps
     - +33.3, +4.1 ps
   * - Flat setup at SS, hold at FF, Rev A (own check)
     - +32.5, +6.2 ps
     - +16.5, +0.1 ps
   * - Flat setup at SS, hold at FF, Rev B (own check)
     - +18.7, +6.5 ps
     - +32.9, +6.4 ps
   * - Flat insertion and skew at SS, Rev A
     - 338.0 to 427.6 ps, 89.6 ps
     - 343.4 to 425.2 ps, 81.9 ps
   * - Flat insertion and skew at SS, Rev B
     - 330.8 to 422.5 ps, 91.7 ps
     - 329.6 to 413.0 ps, 83.4 ps
   * - Partition pins over budget, FF and SS, Rev A
     - 3,011 and 1,901
     - 3,433 and 1,832
   * - Partition pins over budget, FF and SS, Rev B and the ECO's top
     - 3,192 and 2,064
     - 2,844 and 1,758
   * - SLVT share over the node, Rev A and Rev B
     - 10.65%, 10.55%
     - 10.77%, 10.62%
   * - Power at the workload: tile, Rev A top, Rev B top (sign-off)
     - 33.58, 180.44, 180.3 mW
     - 33.98, 181.76, 181.45 mW
   * - Node with each SRAM at 2.0 mW, Rev A and Rev B
     - 175.8, 175.7 mW
     - 177.1, 176.8 mW
   * - Static IR drop: tile, Rev A top, Rev B top
     - 0.22%, 0.50%, 0.56%
     - 0.20%, 0.60%, 0.64%
   * - Placed cells, Rev A and Rev B (``scripts/cell_kinds.py``)
     - 144,251 and 144,265
     - 143,946 and 143,581
   * - Hold and delay cells, Rev A and Rev B
     - 5,409 and 5,674
     - 5,804 and 5,894
   * - Scan flops on the 24 chains
     - 42,468
     - 42,476

The flat hold goal of +5 ps is missed on the Rev A top, at ``scan_out[22]``
(+0.1 ps at FF, from the flat check's mean clock arrival over every register,
270.1 ps, where sign-off counts the same port from the top's own registers
and reads +42.7 ps). It is a new row in ``signoff/pending``. Every other goal
met in release-1.8 is met.

Grade beside Rev A
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Rev A, 943 ps
     - Grade, 869 ps
   * - Setup at SS (sign-off): tile, switch, top
     - +46.4, +25.8, +28.0 ps
     - +2.4, +19.5, +23.8 ps (release-1.8: +1.5, +19.5, +12.3)
   * - Hold (sign-off): tile, switch, top
     - +8.5, +15.9, +3.0 ps
     - +9.6, +8.8, +15.3 ps (+7.4, +8.8, +15.2)
   * - Sign-off insertion, skew and port skew of the top at SS
     - 384.3, 61.5, 40.5 ps
     - 386.8, 65.3, 44.1 ps (385.2, 55.2, 30.1)
   * - Power at the workload: tile, switch, top (sign-off)
     - 33.98, 17.63, 181.76 mW
     - 36.02, 19.15, 194.59 mW
   * - Node with each SRAM at 2.0 mW
     - 177.1 mW
     - 190.0 mW
   * - Static IR drop: tile, switch, top
     - 0.20%, 0.30%, 0.60%
     - 0.24%, 0.39%, 0.54%
   * - Placed cells (``scripts/cell_kinds.py``)
     - 143,946
     - 152,562 (151,781)
   * - Hold and delay cells
     - 5,804
     - 12,429 (10,990)

On the grade:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing
     - fails: setup -1.0 ps at SS and hold -2.1 ps at FF, both at the node
       port ``up3_credit``, counted from the mean over every register; 7
       partition pins over budget at SS (links 2 and 3 into tiles 2 and 3,
       tile 3's acks) and 312 at FF (link 1 early at tile 1); release-1.8:
       +6.0 and -1.9 ps, 30 and 626 pins
   * - Flat clock tree
     - passes: 346.3 to 440.3 ps at SS, skew 94.0 ps (release-1.8: 100.7 ps,
       failed); FF 211.3 to 281.7 ps, skew 70.4 ps; shift mode passes. The
       pending row grade-clock-skew is taken out.
   * - SLVT share
     - passes: tile 14.01%, switch 28.09%, node 3.22%, over the node 13.69%
   * - Scan shift, four-state reset, floorplan
     - pass on all three levels
   * - Port entries (``make grade-ports``)
     - passes on both partitions

Project checks
--------------

On the released levels every check passes but flat timing on the partition
budgets, with the counts in the table above. The ECO's checks passed: the
frozen top's netlist differs from the patched RTL's synthesis at exactly
``u_regs.resp_q[0]`` and ``resp_q[1]``, the edited layout is equal to it, and
the patched bench on the frozen RTL fails as it must::

  eco bench on the frozen RTL: ERROR cycle 91: ID reads 4d524e41, BENCH FAIL as it must

Both revision ties passed, with the tile's abstract read by both tops and its
GDS equal under XOR. SLVT share, scan shift (24 chains, 42,476 flops), the
four-state reset check, the floorplan check and the slice write proof passed.

CI
--

``.ci/run``'s test command, ``make ci``, ran on a clean clone of commit
ce67ddc with an empty HOME beside the release run, in 22 min 41 s: 13 of its
14 steps passed and ``ci-reference`` failed, because the run called ``make ci``
directly, without ``.ci/run``'s install of the test runner. With the runner
installed, ``python3 -m pytest -q tests`` passed its 49 tests in the same
clone.

Hand-off
--------

``make handoff`` wrote 111 files in eight folders (``release-1.9/handoff.txt``)
and proved Rev B's handed-off top equal to the ECO's synthesis.

Back-pressure power
-------------------

``make signoff-backpressure``, the last step of ``make signoff``, started
once the project checks had ended. When this record was written its first
run, the tile's at the back-pressure activity, was still under way, and none
of its figures is recorded here; the README gives release-1.6's figures at
full FIFOs, on the previous tile, and says so. The release's ``make signoff``
fails in any case, since the project's flat timing check fails on the three
tops and sign-off fails on the grade's top.

