release-1.7: Rev B's ID by ECO, and every configuration passes sign-off
=======================================================================

Run release-1.7 is ``make signoff SIGNOFF_FLAGS=--record -j3`` on a clean
checkout of commit 3276131, with an empty build folder, followed by
``make handoff``. It built all five levels to GDS, made the ECO on the frozen
Rev B top (``mrn_node_revb_id``, record eco-revb-id-1), ran the sign-off
command on each of the six configurations, one whole run at a time, then the
project's own checks, and then the back-pressure power runs.

No flow script, setting or constraint of the frozen levels changed, and each
frozen level's final DEF has the same SHA-256 as in release-1.6 (and
release-1.5):

.. list-table::
   :header-rows: 1

   * - Level
     - final DEF, SHA-256 (first 16 digits)
   * - mrn_tile
     - 7c205127bf244e0b
   * - mrn_switch
     - 6005b8fa5ae7b251
   * - mrn_node
     - f74b820b55ac43dd
   * - mrn_switch_revb
     - cb5a7e777a911f33
   * - mrn_node_revb
     - 4c931fbdccc5da7c
   * - mrn_node_revb_id (the ECO)
     - 3c236c9cb43c1994, as in the ECO's development runs

Verdicts
--------

::

  SIGNOFF PASS mrn_tile: 27 passed
  SIGNOFF PASS mrn_switch: 26 passed
  SIGNOFF PASS mrn_node: 29 passed
  SIGNOFF PASS mrn_switch_revb: 26 passed
  SIGNOFF PASS mrn_node_revb: 29 passed
  SIGNOFF PASS mrn_node_revb_id: 30 passed

All six configurations give SIGNOFF PASS: the five frozen levels and the
Rev B top after the ID ECO, which also runs the frozen and goals checks. The
verdict lines of each configuration are in ``release-1.7/``. The project's
flat timing check fails on the partition budgets (below), so the design is not
signed off as the requirements define it.

The mutant runs catch what they caught in release-1.6: the tile 29 of 30 and
20 of 20 in control logic, each switch 29 of 30 and 20 of 20, each top 28 of
30 and 18 of 20, the ECO's top included (bars 26 of 30 and 14 of 20). The
``tool:`` row was tried again: the tile's survivor is still slice 2's
``wen_in`` held at 1, which the command keeps rather than sets aside, so the
row stays, and the project's proof (``make slice-write-proof``) passed.

The ECO
-------

The ECO ran on the frozen Rev B top that this run built, and made the edit of
record eco-revb-id-1, with the same final DEF as its development runs. The
equivalence steps printed, in project terms: the frozen top's routed netlist
differs from the patched RTL's synthesis at exactly ``u_regs.resp_q[0]`` and
``resp_q[1]`` (``make eco-cone``), and the edited layout's netlist is equal to
it (``make eco-equiv``; the tool's lines are in
``tools/logs/eco_revb_id_cone.txt``). The patched bench on the frozen RTL
failed at its first ID read, as it must::

  eco bench on the frozen RTL: ERROR cycle 91: ID reads 4d524e41, BENCH FAIL as it must

Sign-off's frozen check and the ECO's goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - release-1.7
   * - cells_added
     - at most 1
     - 1
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 5
     - 5

.. list-table:: Rev B top before and after the ECO (sign-off, ps and mW)
   :header-rows: 1

   * - Figure
     - mrn_node_revb (frozen)
     - mrn_node_revb_id
   * - setup at SS
     - +28.4 (``br1_ack_port[0]``)
     - +28.4 (same path)
   * - hold at FF
     - +6.0 (``up2_flit[302]``)
     - +6.0 (same path)
   * - power at the workload
     - 180.32
     - 180.32
   * - placed cells (sign-off's count)
     - 27,922
     - 27,923
   * - flat setup at SS / hold at FF (own check)
     - +18.7 / +6.5
     - +18.7 / +6.5

Project checks
--------------

``release-1.7/checks.txt`` holds every verdict line. On all six layouts the
flat clock tree, SLVT share, scan shift, the four-state reset check (the ECO's
top with its patched bench) and the floorplan check pass; the revision tie
passes for the frozen Rev B top and for the ECO's; the slice write proof and
the ECO's cone, equivalence and frozen-RTL bench pass. The flat clock tree
reads core_clk 338.0 to 427.6 ps, skew 89.6 ps (Rev A), and 330.8 to 422.5 ps,
skew 91.7 ps (Rev B, frozen and after the ECO).

Flat timing fails on every top, in every mode and corner, on the partition
budgets alone; setup and hold over the whole node pass (Rev A +32.5 ps at SS
and +6.2 ps at FF, Rev B and the ECO's top +18.7 and +6.5 ps). The broken pins
are release-1.6's, and the ECO's top breaks the frozen Rev B top's::

  flat timing func FF: FAIL, u_tile0: 167 budgets broken, u_tile1: 557 budgets broken, u_tile2: 451 budgets broken, u_tile3: 263 budgets broken, u_switch: 1573 budgets broken
  flat timing func FF: FAIL, u_tile0: 329 budgets broken, u_tile1: 615 budgets broken, u_tile2: 335 budgets broken, u_tile3: 289 budgets broken, u_switch: 1624 budgets broken
  flat timing func FF: FAIL, u_tile0: 329 budgets broken, u_tile1: 615 budgets broken, u_tile2: 335 budgets broken, u_tile3: 289 budgets broken, u_switch: 1624 budgets broken

In pins, 3,011 at FF and 1,901 at SS (Rev A), and 3,192 and 2,064 on both
Rev B tops. The causes and four attempts to mend them are in record
partition-budgets-1; the miss stands in ``signoff/pending``
(partition-budgets).

Power at full FIFOs
-------------------

``make signoff-backpressure`` ran the tile and both switches whole at the
activity of ``+test=backpressure +seed=12`` (each SIGNOFF PASS under its own
name), and the power and IR checks of the three tops at that activity. Every
figure equals release-1.6's, and the ECO's top draws what the frozen Rev B top
draws. The figures are estimates, for the register file's typical-only
Liberty view. ``release-1.7/backpressure.txt`` holds the verdicts and the
table; the table's line for the ECO's top was printed by
``scripts/power_table.py`` as changed after the run's commit (it lists
``mrn_node_revb_id`` too), from this run's reports.

.. list-table:: Power (mW) and static IR drop at the back-pressure run
   :header-rows: 1

   * - Level
     - total
     - IR drop
     - SRAMs at 2.0 mW
   * - tile
     - 46.95
     - 0.18%
     - 30.63
   * - switch
     - 12.88
     - 0.27%
     - 12.88
   * - Rev B switch
     - 12.64
     - 0.33%
     - 12.64
   * - node, Rev A
     - 225.65
     - 0.50%
     - 160.40
   * - node, Rev B (frozen)
     - 225.57
     - 0.60%
     - 160.31
   * - node, Rev B after the ECO
     - 225.57
     - 0.60%
     - 160.31

Before and after
----------------

Against release-1.6 (``runs/release-1.6.rst``) every frozen level's figure
is unchanged: the tile +65.3 / +11.0 ps, 33.58 mW, 0.22%; the switch
+25.8 / +15.9 ps, 17.63 mW, 0.30%; the Rev B switch +45.2 / +11.7 ps,
17.35 mW, 0.44%; the Rev A top +38.2 / +6.2 ps, 180.44 mW, 0.50%; the Rev B
top +28.4 / +6.0 ps, 180.32 mW, 0.56%. The ECO's top gives the Rev B top's
figures with one cell more (the ECO's AO21), and the goals of earlier work
stay met (5,409 and 5,674 hold and delay cells, 144,251 and 144,265 placed
cells by the flow's count, flat hold +6.2 and +6.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - Item
     - release-1.6
     - release-1.7
   * - configurations with SIGNOFF PASS
     - 5 of 5
     - 6 of 6
   * - Rev B's ID at the APB port
     - 0x4D52_4E41 ("MRNA")
     - 0x4D52_4E42 ("MRNB"), in the handed-off Rev B top
   * - frozen layouts' final DEF
     - release-1.5's
     - the same SHA-256
   * - partition pins broken, FF / SS (Rev A; Rev B)
     - 3,011 / 1,901; 3,192 / 2,064
     - the same, and 3,192 / 2,064 on the ECO's top

The hand-off (``make handoff``) wrote the views of all five hand-off levels,
Rev B's top from the ECO's database, and proved that top's netlist equal to
the patched RTL's synthesis (equal, register by register, with
``scan_en`` at 0); its file list is ``release-1.7/handoff.txt``.
The pictures in ``doc/images`` are release-1.6's, whose layouts these are; the
ECO's picture is in record eco-revb-id-1.

CI (``make ci``, 12 steps, the ECO's lock, design and bench groups among them)
passed on a clean clone of commit 3276131 with an empty HOME in 10 min 25 s.
