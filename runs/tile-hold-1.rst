tile-hold-1: scan chains along the clock tree and a real minimum input budget
=============================================================================

The routed tile holds 7,079 hold buffers at commit 1e5bdf7 (6,152 in
release-1), nearly a quarter of its placed cells. We traced every hold buffer
back to the first cell ahead of it that is not a hold buffer, and forward to
the pins it serves. Two causes gave two thirds of them.

* 2,656 sat on scan hops, between one flop's QN and the next flop's SI. The
  chains are stitched by location after global placement, and the ten input
  buffer entries, ``in_q``, ``sw_flit``, ``fin_q`` and ``out_q`` each have a
  clock gate of their own, with their bits placed among each other. A chain
  in location order changed clock gate on 6,282 of its 8,690 hops and leaf
  net on 6,731, and the arrivals of two gated branches differ by up to the
  tree's skew.
* 2,185 sat behind input ports, mostly ``up_flit`` into ``in_q`` and
  ``xb_flit`` into ``fin_q``. Every input had a minimum delay of 0 at the
  tile's mean clock arrival, while its capture flops are clocked up to 40 ps
  after that mean, so each bit got two or three buffers.

The rest (2,238) mostly pad ``fin_q`` into the SRAMs' write data, whose clock
comes late by design (record tile-cts-2). Neither fix below touches them.

Fix
---

A new step orders the chains along the built tree. It runs in the clock tree
stage through the new hook point ``tree_built``, after the tree and the SRAM
leaf buffers and ahead of the timing repairs. It walks down from
``core_clk``, taking at each net the flop or branch nearest to the last flop
taken, and cuts the walk into four runs between the same ``scan_in`` and
``scan_out`` ports. Each chain starts at the flop nearest to its ``scan_in``
pin and ends at a flop beside its ``scan_out`` pin whose own net is short, so
that the top's paths to and from the chains stay short. A first try without
that rule ended chain 0 of every tile far from its ``scan_out`` pin, and the
flat timing of the release-1 top with that tile read -41.4 ps of setup at SS
on ``scan_out[8]``. The walk changes leaf net on 460 hops and clock gate on
21.

The minimum input delay now comes from what drives each input in the node.
We loaded the routed node of release-1 flat (the netlists and parasitics of
all three levels, as the project's flat timing check loads them) and read,
at FF and SS, the earliest arrival at the first cell behind every tile input
pin, against the mean clock arrival of that tile's own registers.

.. list-table:: Earliest arrival after the tile's mean clock arrival, release-1 node
   :header-rows: 1
   :widths: 30 34 18 18

   * - Tile inputs
     - Driver in the node
     - FF (ps)
     - SS (ps)
   * - ``up_valid``, ``up_flit``
     - top port stage register, one inverter
     - 50.7
     - 107.5
   * - ``xb_valid``, ``xb_flit``
     - switch crossbar register and port buffer
     - 57.5
     - 130.7
   * - ``br_credit``
     - top branch stage register
     - 59.8
     - 121.4
   * - ``scan_in``
     - node scan pin through the top's repeaters
     - 66.6
     - 107.4
   * - ``ack_valid``, ``ack_tag``
     - top branch stage registers
     - 73.2
     - 144.7
   * - ``grant``
     - switch allocator register
     - 96.2
     - 205.3
   * - ``rst_n``, ``range_lo``, ``range_hi``
     - top registers
     - 135.3
     - 306.8

``tile_id`` is tied in the top and has no arrival. The earliest is 50.7 ps,
a clock-to-output of 38.6 ps and one inverter after a register clocked
2.3 ps after the tile's mean. Every data input now has a minimum delay of
28 ps, which keeps 23 ps of that for changes in the top's clock tree and for
the derates that the tile's own run does not see on the top's part of the
clock path. It is written in ps, since the shift mode sources the same port
constraints with a period of 10 ns. The sign-off configuration allows a
minimum of up to 3% of the period (28.3 ps) on these ports.

Results
-------

Both layouts were built with ``make flow-tile-fill gds-tile BUILD=build
PNR_THREADS=4`` from clean exports of commit 1e5bdf7, the second with the
changes of this run, and counted with ``scripts/cell_kinds.py``. A clean
export of commit 3d55032, which holds those changes, gives the same final DEF.
The same changes on commit 72c648a took the tile from 30,360 to 27,528
cells.

.. list-table:: Placed cells by kind
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Before
     - After
     - Change
   * - Logic
     - 9,037
     - 9,042
     - +5
   * - Flops
     - 8,694
     - 8,694
     - 0
   * - Clock tree buffers and gates
     - 569
     - 558
     - -11
   * - Hold and delay cells
     - 7,079
     - 3,387
     - -3,692
   * - Repair buffers
     - 2,662
     - 2,653
     - -9
   * - Port buffers
     - 2,414
     - 2,414
     - 0
   * - Repeaters
     - 0
     - 0
     - 0
   * - Tie cells
     - 578
     - 578
     - 0
   * - Macros
     - 9
     - 9
     - 0
   * - Placed cells (flow)
     - 31,042
     - 27,335
     - -3,707
   * - Placed cells (sign-off, without macros)
     - 31,033
     - 27,326
     - -3,707

.. list-table:: Hold buffers by the path they pad
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Before
     - After
   * - Scan hop, QN to SI
     - 2,656
     - 14
   * - Behind an input port
     - 2,185
     - 963
   * - Other, mostly ``fin_q`` to the SRAMs
     - 2,238
     - 2,410

.. list-table:: Sign-off figures, ``--only timing,placement,routing,power,ir``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Setup, worst mode and corner
     - +49.2 ps
     - +65.0 ps
   * - Hold, worst mode and corner
     - +6.0 ps (FF)
     - +14.3 ps (FF)
   * - Cell area
     - 5,187.1 um2
     - 4,883.4 um2
   * - Wire length
     - 337,247 um
     - 346,588 um
   * - Static IR drop
     - 0.32%
     - 0.39%
   * - Power
     - 86.7 mW
     - 86.5 mW

All twelve checks of both partial runs passed. From the run on the new
layout::

  PASS  placement    4 of 4 items passed, 28 s
  PASS  electrical   13 of 13 items passed, 275 s
  PASS  slack        36 of 36 items passed, 276 s
  PASS  routing      5 of 5 items passed, 295 s
  PASS  ir           2 of 2 items passed, 802 s
  PASS  sdc          20 of 20 items passed, 1309 s

The scan chains hold 2,174, 2,174, 2,174 and 2,172 flops, and ``make
scan-shift-tile`` shifts all four with no wrong bit. The wire grows by 2.8%,
mostly in the scan wiring, because consecutive flops of one gated branch lie
farther apart than neighbours in a row. The distance from flop to flop along
the chains grows from 14,381 um to 24,472 um. The IR drop moved with the
placement and stays within the tile's 0.6%.

The whole sign-off of the new layout (``signoff run signoff/mrn_tile.toml``
from the same export, 20 minutes) passed 27 checks, among them ``equiv``,
``gatesim``, ``lvs`` and ``drc``, and failed ``record`` alone, on three of
the figures that this change moves::

  FAIL  record       14 of 17 items passed, 0 s
        fail cell_area_um2: 4883.4, recorded as 5125.9 (within 103)
        fail setup_slack_ns: 0.065043, recorded as 0.044647 (within 0.0189)
        fail wire_length_um: 3.4659e+05, recorded as 3.3573e+05 (within 6.71e+03)
  SIGNOFF FAIL mrn_tile (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The tile's rows of ``runs/signoff.csv`` still hold the figures of release-1,
and the tile gives SIGNOFF PASS once they are recorded again from this
layout (a whole run with ``--record``).

Flat hold at FF
---------------

The flat check at FF (``make flat-timing-node``) proves the budget at the top,
and it needs a top built with this tile's views. That run must show
``flat timing func FF: PASS`` and ``flat timing shift FF: PASS``, and in its
table of paths across partition edges a hold slack of 0 ps or more on the
``in`` row of every ``u_tileK``. The budget holds as long as the earliest
arrival at a tile input stays at least 28 ps after the tile's mean clock
arrival, so the top's own hold repair should add no buffers on the nets
into the tiles.

As a first look we ran the same check on the release-1 top and switch with
each tile of commit 1e5bdf7 linked in. The tile's pins did not move, but the
top was not placed or repaired against the new views, so this does not stand
in for the integration run.

.. list-table:: Flat timing of the release-1 top with each tile, FF, functional mode
   :header-rows: 1
   :widths: 40 30 30

   * - Paths across partition edges
     - Before
     - After
   * - Hold, tile inputs (worst of four)
     - 52.5 ps
     - 33.8 ps
   * - Hold, tile outputs (worst of four)
     - 17.0 ps
     - 7.2 ps
   * - Hold, whole node
     - 4.1 ps
     - 4.1 ps

The shift mode gave the same hold figures. The output side lost 10 ps
because the new tile's branch output registers are clocked about 5 ps
earlier, and the top's branch stage registers that take them are clocked
43 ps after them. That margin belongs to the top's hold repair. At SS in the
functional mode the tile edges keep 45.3 ps of setup or more with the new
tile, where the old one read -9.2 ps on ``scan_out[4]`` and -8.6 ps on
``scan_out[8]``, since its chains end far from the scan pins. The node's
other failing path, ``br0_flit[555]`` (listed in ``signoff/pending``), reads
-9.2 ps with the new tile.

Not done
--------

* The tile's figures in ``runs/signoff.csv`` were not recorded again, so a
  whole run still fails ``record``.
* The flat check on a top built with this tile was not run.
* The earliest-arrival measurement was a one-off session, and its script is
  not in the repository.
* The stage rule of the clock tree does not list ``flow/scan_reorder.tcl`` as
  an input, so an edit to that script alone does not rebuild the stage.
* The hold buffers on ``fin_q`` into the SRAMs and behind the late gated
  capture flops of ``in_q`` and ``fin_q`` remain.
