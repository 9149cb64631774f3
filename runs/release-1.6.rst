release-1.6: every level passes sign-off
=========================================

Run release-1.6 is ``make signoff SIGNOFF_FLAGS=--record -j3`` on a clean
checkout of commit db99bc5, with an empty build folder, followed by
``make handoff``. It built all five levels to GDS, ran the sign-off command
on each, one whole run at a time, then the project's own checks, and then the
back-pressure power runs (``make signoff-backpressure``): whole runs of the
tile and both switches, and the tops' power and IR checks, at the activity of
``+test=backpressure``.

The layouts are release-1.5's: the final DEF of every level has the same
SHA-256 as in release-1.5, since no flow script, setting or constraint
changed. What changed is the testbench (record bench-survivors-1), the flat
timing check, which now also holds every partition pin to its partition's
budgets (record partition-budgets-1), and the back-pressure power runs.

Verdicts
--------

::

  SIGNOFF PASS mrn_tile: 27 passed
  SIGNOFF PASS mrn_switch: 26 passed
  SIGNOFF PASS mrn_node: 29 passed
  SIGNOFF PASS mrn_switch_revb: 26 passed
  SIGNOFF PASS mrn_node_revb: 29 passed

Every level of both revisions gives SIGNOFF PASS. The verdict lines of each
level are in ``release-1.6/``. The project's flat timing check fails (below),
so the design is not signed off as the requirements define it.

.. list-table:: Mutants caught, drawn over all modules and in control logic
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - release-1.5
     - release-1.6
     - bar
   * - tile
     - 25 of 30 (open), 18 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - switch (Rev A and Rev B)
     - 27 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - node (Rev A and Rev B)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20

The tile's survivor is still slice 2's ``wen_in`` held at 1, which shows
only when the clock gates' test pin rises; the command kept it, so the
``tool:`` row stays, and the project's proof (``make slice-write-proof``)
passed again. The tile meets its bar without it. The switch's survivor needs a
credit at a count of 128, which only a fault inside the node returns. The
node's survivors are the allocator's compare with 2, which the mutated bit
cannot change, the write-gate enable (power only) and the two ack trackers'
lost ``up_ack_valid`` resets, which no port shows with the 8-cycle minimum
reset. Each stands in ``signoff/pending``.

Project checks
--------------

``release-1.6/checks.txt`` holds every verdict line. The flat clock tree,
SLVT share, scan shift, the four-state reset check, the floorplan check, the
revision tie and the slice write proof pass, as in release-1.5. The flat
timing check fails on both tops, in every mode and corner, on the partition
budgets alone; setup and hold over the whole node pass with the figures of
release-1.5 (Rev A +32.5 ps at SS and +6.2 ps at FF, Rev B +18.7 and
+6.5 ps)::

  flat timing func FF: FAIL, u_tile0: 167 budgets broken, u_tile1: 557 budgets broken, u_tile2: 451 budgets broken, u_tile3: 263 budgets broken, u_switch: 1573 budgets broken
  flat timing func FF: FAIL, u_tile0: 329 budgets broken, u_tile1: 615 budgets broken, u_tile2: 335 budgets broken, u_tile3: 289 budgets broken, u_switch: 1624 budgets broken

The worst pin of each partition, functional mode, figure in ps from the
partition's mean clock arrival against its budget:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Partition
     - Rev A
     - Rev B
   * - tile 0
     - ``xb_flit[461]`` 17.0 against 28 (FF); ``scan_in[0]`` 656.5 against 471.5 (SS)
     - ``xb_flit[461]`` 11.1 against 28; ``scan_in[3]`` 678.8 against 471.5
   * - tile 1
     - ``up_flit[395]`` 13.0 against 28 (FF); ``scan_in[3]`` 653.4 against 471.5 (SS)
     - ``up_valid`` 11.7 against 28; ``scan_in[3]`` 663.0 against 471.5
   * - tile 2
     - ``br_flit[51]`` needed 20.5 past the mean against 0 (SS); ``scan_in[2]`` 645.9 against 471.5 (SS)
     - ``br_flit[35]`` 18.6 against 0; ``scan_in[3]`` 655.2 against 471.5
   * - tile 3
     - ``br_flit[110]`` 16.6 against 0 (SS); ``up_flit[70]`` 768.0 against 565.8 (SS)
     - ``br_flit[118]`` 18.7 against 0; ``up_flit[48]`` 783.0 against 565.8
   * - switch
     - ``out0_flit[436]`` needed 28.8 past the mean against 0 (FF); ``scan_out[1]`` 628.7 against 471.5 (SS)
     - ``out0_flit[436]`` 30.9 against 0; ``scan_in[3]`` 602.8 against 471.5

The causes and four attempts to mend them are in record partition-budgets-1;
the miss stands in ``signoff/pending`` (partition-budgets).

Power at full FIFOs
-------------------

``make signoff-backpressure`` ran the tile and both switches whole at the
activity of ``+test=backpressure +seed=12`` (4,556 ns, in which each branch's
FIFO fills to its 128 flits four times while the inputs keep sending), each
under a name of its own, and each gave SIGNOFF PASS
(``mrn_tile-backpressure`` and so on). The tops then ran the power and IR
checks at that activity, counting each partition at its own back-pressure
run (46.95 mW a tile, 12.88 mW the switch, 12.64 mW the Rev B switch). The
figures are estimates: the register file's Liberty view has typical figures
only, and sign-off adds 2.0 mW a macro to it. ``release-1.6/backpressure.txt``
holds the verdicts and the table of ``scripts/power_table.py``.

.. list-table:: Power (mW) and static IR drop at the back-pressure run
   :header-rows: 1
   :widths: 20 11 11 11 11 11 11 14

   * - Level
     - total
     - clock
     - sequential
     - combinational
     - macros
     - IR drop
     - SRAMs at 2.0 mW
   * - tile
     - 46.95
     - 1.82
     - 5.64
     - 5.17
     - 34.31
     - 0.18%
     - 30.63
   * - switch
     - 12.88
     - 1.13
     - 3.54
     - 8.21
     - 0
     - 0.27%
     - 12.88
   * - Rev B switch
     - 12.64
     - 1.07
     - 3.50
     - 8.06
     - 0
     - 0.33%
     - 12.64
   * - node, Rev A
     - 225.65
     - 2.28
     - 6.23
     - 16.48
     - 200.67
     - 0.50%
     - 160.40
   * - node, Rev B
     - 225.57
     - 2.30
     - 6.32
     - 16.52
     - 200.43
     - 0.60%
     - 160.31

A node's clock, sequential and combinational figures are the top's own
cells, and its macros are the partitions. With the FIFOs written and read,
the tile's nine SRAMs draw 34.31 mW against 19.16 mW at the workload run, and
the node 225.7 mW against 180.4 mW. The switch and the top's own cells draw
less than at the workload, since the crossbar and the links idle while
branches wait. Counted with each SRAM at exactly 2.0 mW the node draws
160.4 mW, so the rise is the register file's Liberty read and write energy.
Every IR drop stays within its level's limit (0.6% a partition, 1.4% the
top). The throughput figures still come from the workload run.

Before and after
----------------

Every layout figure equals release-1.5's (``runs/release-1.5.rst``): the
tile 24,517 placed cells (171 hold and delay), +65.3 / +11.0 ps, 33.58 mW,
0.22%; the switch 18,393 (225), +25.8 / +15.9 ps, 17.63 mW, 0.30%; the
Rev B switch 18,270 (250), +45.2 / +11.7 ps, 17.35 mW, 0.44%; the Rev A top
27,790 (4,500), +38.2 / +6.2 ps, 180.44 mW, 0.50%; the Rev B top 27,927
(4,740), +28.4 / +6.0 ps, 180.32 mW, 0.56%. The goals of the last work stay
met: 5,409 and 5,674 hold and delay cells, 144,251 and 144,265 placed cells,
the node's power 54.1% below release-1.2's at the workload (4.2% and 4.0%
with each SRAM counted at 2.0 mW), and flat hold +6.2 and +6.5 ps at FF.

The hand-off (``make handoff``) wrote the views of all five levels; its file
list is ``release-1.6/handoff.txt``. The layout pictures in ``doc/images``
come from this run (``make picture-<level> PICTURE_FROM=10_fill``).

Not run or not compared: a noise or crosstalk analysis (no tool on the
machine); the hand-off SPEF against sign-off's parasitics (run release-1.3
compared them); the partition budgets check at the flow's extraction against
sign-off's, pin by pin.
