release-1.10: the grade's top with link 3's clock ECO, and every level through sign-off again
=============================================================================================

Run release-1.10 is ``make signoff SIGNOFF_FLAGS=--record -j3`` on a clean
checkout of commit c686740, with an empty build folder, followed by
``make handoff -j3`` in the same checkout, which ran beside the sign-off runs
of the later levels and read none of the files that they write. Against
release-1.9 (commit ce67ddc) it holds one change that reaches a build: the
grade's top takes a clock ECO on its routed database before its fill
(commit 9e5ecca, record grade-port-skew-1), which gives the hub buffer of
link 3's gated flit registers, ``clock_link3_gates``, the regular-threshold
variant of its BUFx12f. The fill stage of every level now starts from the
database that ``FLOW_START`` names, which only the grade's top sets.

Eight final DEFs keep release-1.9's SHA-256, and the grade's top differs in
the changed buffer and in the filler beside it:

.. list-table::
   :header-rows: 1

   * - Level
     - final DEF, SHA-256 (first 16 digits)
   * - mrn_tile
     - 36df97054157172f, as in release-1.9
   * - mrn_switch
     - 6005b8fa5ae7b251, as in release-1.9
   * - mrn_node
     - 9f7e57e2e818ec45, as in release-1.9
   * - mrn_switch_revb
     - cb5a7e777a911f33, as in release-1.9
   * - mrn_node_revb
     - a80b097e2c73bbea, as in release-1.9
   * - mrn_node_revb_id (the ECO)
     - bbefa8cd52a65e3e, as in release-1.9
   * - mrn_tile_1150
     - f1e6165ddc04ab24, as in release-1.9
   * - mrn_switch_1150
     - c46f3fff87d07cec, as in release-1.9
   * - mrn_node_1150
     - 240d2b2a5c173770 (release-1.9: fb450c55a2c2a2b2)

The development build, in which only the grade top's clock ECO, fill and GDS
were redone at commit 9e5ecca, holds the same nine SHA-256. No script or patch
of an ECO or metal change became unneeded.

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

All nine configurations give SIGNOFF PASS. The grade's top passes sign-off's
clocks check, with its port registers within 39.8 ps of the mean at SS
(window 43.45 ps; release-1.9: 44.1 ps, 65 registers outside); its log line
and the item from its report::

  PASS  clocks       16 of 16 items passed, 2052 s
  port_skew/func/SS/core_clk: 0.039785 ns (at most 0.04345), u_up3.tile_flit[302]$_DFF_P_/CLK at 0.3476, mean 0.3874; 0 of 4709 port registers over

The verdict lines of each configuration are in ``release-1.10/`` (the lines
of its sign-off log that give the verdict, a group's result or the figures),
and the project checks' result lines, taken from the make output, in
``release-1.10/checks.txt``. Sign-off's ``--record`` wrote the figures to
``signoff.csv``. The eight configurations whose layouts
kept their SHA-256 gave the same figures as in release-1.9, every one of them
(the sign-off reports' figures were compared, leaving out the simulator's
run time). The tile's ``tool:`` row was tried again: both tiles' mutant runs
keep slice 2's ``wen_in`` held at 1 as a survivor, as before.

Grade's top
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.9
     - release-1.10
   * - Verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS, 29 passed
   * - Port register skew at SS (window 43.45 ps)
     - 44.07 ps, 65 of 4,709 over
     - 39.79 ps, none over (TT 36.83, FF 35.79)
   * - Mean clock arrival and skew of the top's registers at SS
     - 386.8 ps, 65.3 ps
     - 387.4 ps, 60.4 ps
   * - Setup at SS, hold (worst of the corners)
     - +23.8 ps, +15.3 ps
     - +23.2 ps, +13.9 ps
   * - Power at the workload, static IR drop
     - 194.59 mW, 0.54%
     - 194.59 mW, 0.54%
   * - Placed cells, cell area
     - 28,814, 4,024.6 um2
     - 28,814, 4,024.6 um2

The figures that moved are the clock arrivals of the top's registers and the
slacks that they set; the paths behind them are those of record
grade-port-skew-1, whose run of the timing and clocks groups gave the same
figures.

Project checks
--------------

On the released levels every check passes but flat timing on the partition
budgets, with the same results as in release-1.9 (the layouts and sign-off's
netlists and parasitics are the same): Rev A flat setup +16.5 ps at SS and hold
+0.1 ps at FF (the goal of +5 ps missed at ``scan_out[22]``), Rev B +32.9 and
+6.4 ps, partition pins over budget 3,433 at FF and 1,832 at SS (Rev A) and
2,844 and 1,758 (Rev B and the ECO's top). The ECO's checks passed: the
frozen top's netlist differs from the patched RTL's synthesis at exactly
``u_regs.resp_q[0]`` and ``resp_q[1]``, the edited layout is equal to it, and
the patched bench on the frozen RTL fails as it must::

  eco bench on the frozen RTL: ERROR cycle 91: ID reads 4d524e41, BENCH FAIL as it must

Both revision ties passed, with the tile's abstract read by both tops and its
GDS equal under XOR. SLVT share, scan shift, the four-state reset check, the
floorplan check and the slice write proof passed on every level.

On the grade:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing
     - fails: hold -2.6 ps at FF at the node port ``up3_credit``, counted
       from the flat check's mean over every register (release-1.9: -2.1 ps);
       setup passes at +0.2 ps at SS (release-1.9: -1.0 ps at
       ``up3_credit``); 7 partition pins over budget at SS and 312 at FF, as
       in release-1.9, with link 3 reaching tile 3 at 674.6 ps against the
       budget of 651.8 (669.3 ps in release-1.9), since the clock ECO clocks
       its flit registers later; through tile 3's inputs the flat setup
       slack is +23.2 ps (+28.5)
   * - Flat clock tree
     - passes: 346.3 to 440.3 ps at SS, skew 94.0 ps, as in release-1.9
   * - SLVT share, scan shift, four-state reset, floorplan
     - pass on all three levels
   * - Port entries (``make grade-ports``)
     - passes on both partitions

CI
--

``.ci/run``, with ``make ci`` as its test command, ran on a clean clone of
commit c686740 with an empty HOME and only PATH and FLOW_HOME set, beside the
release run: 14 of its 14 steps passed, in 23 min 19 s.

Hand-off
--------

``make handoff -j3`` wrote 111 files in eight folders, the same list as in
release-1.9 (``release-1.10/handoff.txt``), and proved Rev B's handed-off top
equal to the ECO's synthesis. The grade's top's DEF names
``clock_link3_gates`` as ``BUFx12f_ASAP7_75t_R``.

Power at full FIFOs
-------------------

``make signoff-backpressure`` ran after release-1.9, in that run's own
checkout and build (commit ce67ddc), whose layouts release-1.10 rebuilt with
the same SHA-256 but the grade's top: each of the five partitions in a whole
run at the back-pressure activity (``+test=backpressure +seed=12``), all five
SIGNOFF PASS, then each top's power and IR checks alone, counting each
partition at its own run's power. The grade's top was then run again in the
same way in that checkout advanced to commit c686740, where make redid only
the grade top's clock ECO, fill and GDS (final DEF 240d2b2a5c173770, as in
release-1.10) and the partitions' GDS kept the SHA-256 that their runs had
read. It drew 241.78 mW with 0.53% of IR drop, as before the ECO. The lines
and the table of ``scripts/power_table.py`` are in
``release-1.10/backpressure.txt``; all are estimates, since the register
file's Liberty view has typical figures only.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Power (mW)
     - With each SRAM at 2.0 mW
     - Static IR drop
   * - tile, grade's tile
     - 47.26, 50.12
     - 30.94, 32.62
     - 0.17%, 0.20%
   * - switch: Rev A, Rev B, grade
     - 12.88, 12.64, 14.07
     - the same
     - 0.27%, 0.33%, 0.39%
   * - node: Rev A, Rev B (and after the ID ECO), grade
     - 226.65, 226.40, 241.78
     - 161.36, 161.11, 171.77
     - 0.58%, 0.77%, 0.53%

The release's own ``make signoff`` ends with ``make signoff-backpressure``.
That step started once the project checks had ended and was stopped three
minutes into its first run, the tile's, since the whole step takes about two
and a half hours; it recorded nothing, and the figures above come from the
runs named in this section. The release's ``make signoff`` fails in any case,
since the project's flat timing check fails on every top.
