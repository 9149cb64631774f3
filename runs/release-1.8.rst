release-1.8: the 1.15 GHz grade beside the released levels
============================================================

Run release-1.8 is ``make signoff SIGNOFF_FLAGS=--record -j3`` on a clean
checkout of commit a8a70e2, with an empty build folder, followed by
``make handoff``. It built every level to GDS, the grade's three
(``mrn_tile_1150``, ``mrn_switch_1150`` and ``mrn_node_1150``) among them,
made the ECO on the frozen Rev B top, ran the sign-off command on each of the
nine configurations, one whole run at a time, then the project's own checks,
and then the back-pressure power runs. ``make handoff -j3`` ran in the same checkout
beside the back-pressure runs, which read none of the files that it writes.

No input of a released level changed, and each released level's final DEF
has the same SHA-256 as in release-1.7. The grade's layouts are those of run
p of record grade-budgets-1, with the same SHA-256:

.. list-table::
   :header-rows: 1

   * - Level
     - final DEF, SHA-256 (first 16 digits)
   * - mrn_tile
     - 7c205127bf244e0b, as in release-1.7
   * - mrn_switch
     - 6005b8fa5ae7b251, as in release-1.7
   * - mrn_node
     - f74b820b55ac43dd, as in release-1.7
   * - mrn_switch_revb
     - cb5a7e777a911f33, as in release-1.7
   * - mrn_node_revb
     - 4c931fbdccc5da7c, as in release-1.7
   * - mrn_node_revb_id (the ECO)
     - 3c236c9cb43c1994, as in release-1.7
   * - mrn_tile_1150
     - d19f6eb62fb5ea79, as in run p
   * - mrn_switch_1150
     - c46f3fff87d07cec, as in run p
   * - mrn_node_1150
     - 9d241a6975c960ca, as in run p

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
  SIGNOFF PASS mrn_node_1150: 29 passed

All nine configurations give SIGNOFF PASS. The verdict lines of each are in
``release-1.8/``, with the project checks' lines in ``release-1.8/checks.txt``.
The tile's ``tool:`` row was tried again: its mutant run keeps slice 2's
``wen_in`` held at 1 as a survivor, as before, and the project's proof passed.

Project checks
--------------

On the released levels every check gives what it gave in release-1.7: all
pass but flat timing on the partition budgets, with the same broken pins. The
ECO's checks passed: the frozen top's netlist differs from the patched RTL's
synthesis at exactly ``u_regs.resp_q[0]`` and ``resp_q[1]``, the edited
layout is equal to it, and the patched bench on the frozen RTL fails as it
must::

  eco bench on the frozen RTL: ERROR cycle 91: ID reads 4d524e41, BENCH FAIL as it must

Both revision ties passed.

On the grade:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing
     - fails: setup +6.0 ps at SS and hold -1.9 ps at FF (``br0_flit[398]``,
       a node port counted from the mean over every register); 30 partition
       pins over budget at SS and 626 at FF (records grade-budgets-1,
       ``signoff/pending``)
   * - Flat clock tree
     - fails at SS: 345.2 to 445.9 ps, skew 100.7 ps against 100; FF 217.6
       to 286.7 ps, skew 69.1 ps; shift mode passes
   * - SLVT share
     - passes: tile 13.92%, switch 28.09%, node 3.89%, over the node 13.76%
   * - Scan shift
     - passes on all three levels (24 chains in the top)
   * - Four-state reset
     - passes on the top; on the two partitions the check stopped at its
       wrapper, whose control outputs the grade's levels did not name in
       commit a8a70e2; with commit 883b269, which names them, both passed on
       this run's netlists
   * - Floorplan
     - passes on all three levels, against Rev A's targets
   * - Port entries (``make grade-ports``)
     - passes on both partitions

The grade's top bounds every path between the APB and core clocks by its own
period: ``constraints/mrn_node_1150.ports.sdc`` sets ``crossing_bound`` from
``grade_period`` (869 ps, where Rev A writes 943), and sign-off's crossings
and exceptions checks passed on it (``release-1.8/mrn_node_1150.txt``).

Grade beside Rev A
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Rev A, 943 ps
     - Grade, 869 ps
   * - Setup at SS (sign-off): tile, switch, top
     - +65.3, +25.8, +38.2 ps
     - +1.5, +19.5, +12.3 ps
   * - Hold (sign-off): tile, switch, top
     - +11.0, +15.9, +6.2 ps
     - +7.4, +8.8, +15.2 ps
   * - Flat setup at SS, hold at FF
     - +32.5, +6.2 ps
     - +6.0, -1.9 ps
   * - SLVT share over the node
     - 10.65%
     - 13.76%
   * - Sign-off insertion, skew and port skew of the top
     - 381.1, 53.4, 32.5 ps
     - 385.2, 55.2, 30.1 ps
   * - Flat insertion and skew at SS
     - 338.0 to 427.6 ps, 89.6 ps
     - 345.2 to 445.9 ps, 100.7 ps
   * - Power at the workload: tile, switch, top (sign-off)
     - 33.58, 17.63, 180.44 mW
     - 35.51, 19.15, 192.54 mW
   * - Node with each SRAM at 2.0 mW
     - 175.8 mW
     - 187.9 mW
   * - Static IR drop: tile, switch, top
     - 0.22%, 0.30%, 0.50%
     - 0.28%, 0.39%, 0.62%
   * - Placed cells (``scripts/cell_kinds.py``)
     - 144,251
     - 151,781
   * - Hold and delay cells
     - 5,409
     - 10,990

CI
--

``make ci`` passed on a clean clone of commit d4ea9a4 with an empty HOME, 14
steps in 16 min 46 s, and again on commit aad0c92 in 17 min 47 s, each run
beside this release run, the grade's lock, design, port-entry and early runs
among them.

Hand-off
--------

``make handoff`` wrote 121 files in nine folders (``release-1.8/handoff.txt``)
and proved Rev B's handed-off top equal to the ECO's synthesis. At commit
a8a70e2 the grade's folders also took the Rev A module's constraints beside
the grade's own; from commit 523c476 a grade folder holds its own alone.

Back-pressure power
-------------------

Of the back-pressure runs (``make signoff-backpressure``), the five
partition runs passed, the grade's two among them, and the Rev A and Rev B
tops' power and IR runs passed with the figures of release-1.7 (225.6 mW
each). The ECO top's and the grade's top's runs, and the power table, had not
finished when this record was last written, at the end of the session; the
grade's node power at full FIFOs is therefore not recorded.
