Kaolin-MRN integration notes
============================

Kaolin-MRN is a hard block of the weight-distribution fabric, placed 32 times
in the accelerator. It takes four upstream links on its west edge, drives
branches 0 and 1 on its south edge and branches 2 and 3 on its east edge, and
has APB, clocks, resets and scan on its north edge. The port list, the link
and ack protocols, the registers and every outcome at the ports are in the
interface specification (Kaolin-MRN interface). These notes give what the chip
team needs to place and connect it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Functional mode
     - Notes
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - Drives every link port. Insertion from the pin to every flop and SRAM
       is at most 600 ps with at most 100 ps of skew, to match the
       neighbouring nodes. The link budgets assume the neighbours' clocks
       arrive with the same insertion. The latest layout reads at most
       489 ps of insertion but 119 ps of skew over the block, which misses
       the 100 ps (record node_clock).
   * - ``apb_clk``
     - 5 ns (200 MHz)
     - Asynchronous to ``core_clk``. Drives only the APB ports.
   * - both
     - 10 ns (100 MHz) in shift mode
     - With ``scan_en`` high. ``scan_en`` must be held low in functional
       mode.

.. list-table:: External delays at the pins
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Clock
     - Delay
   * - ``upK_valid``, ``upK_flit``
     - ``core_clk``
     - input 420 ps
   * - ``upK_credit``, ``upK_ack_valid``, ``upK_ack_tag``
     - ``core_clk``
     - output 380 ps
   * - ``brJ_valid``, ``brJ_flit``
     - ``core_clk``
     - output 470 ps
   * - ``brJ_credit``, ``brJ_ack_valid``, ``brJ_ack_port``, ``brJ_ack_tag``
     - ``core_clk``
     - input 470 ps
   * - APB inputs and outputs
     - ``apb_clk``
     - 2.0 ns each way
   * - ``scan_in``, ``scan_out``
     - shift clock
     - 4 ns each way

Every link port is registered beside its pin inside the block, so the chip
sees one register, the pin budget and its own wire on each link.

Resets
------

Both resets are active low and may be asserted and released at any time,
because each is synchronized inside the block. Both clocks must run while a
reset is low.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Reset
     - Minimum low time
     - Scope
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - All traffic, buffers, trackers, the branch ranges and the error flags.
       APB accesses end with an error response until the core is ready again,
       60 ns after release at the latest.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - The APB side of the register crossing only. Traffic and register
       contents are kept.

The block's core logic runs from the 6th ``core_clk`` edge after
``core_rst_n`` is sampled high (the 7th when the synchronizer resolves late).
The upstream credits start 32 cycles after that. After a scan shift both
resets must be applied before functional traffic.

Link integration rules
----------------------

* Every link neighbour (the four upstream senders and the four branch
  receivers) must be reset together with ``core_rst_n``, and each end's logic
  must leave reset within 32 ``core_clk`` cycles of the other's. A neighbour
  outside that window loses its initial credits, and a neighbour that is not
  reset with the block ends up with a wrong credit count. The interface
  specification lists what the block does in each case. The block's first
  credit comes 38 cycles after ``core_rst_n`` is sampled high. In the
  testbench, neighbours released up to 31 cycles after the block and
  downstreams released 25 cycles before it keep every credit
  (``+test=reset_traffic``), and a sender released 40 cycles after the block
  loses the credits sent before its release (``+test=link_rules``).
* An upstream sender starts with 0 credits, counts every ``upK_credit``
  pulse, may hold up to 10 credits and sends one flit per credit. To run at
  one flit per cycle, a credit seen on ``upK_credit`` in cycle c must be used
  by a flit presented by cycle c + 3.
* A branch receiver starts returning credits 32 cycles after its own release,
  one per cycle. Its depth must be at most 63 flits, and for one flit per
  cycle it must cover its own part of the loop plus the block's 6 cycles.
* A branch receiver acks each transfer once, after its last flit, echoing the
  flit's ``src`` field on ``brJ_ack_port`` and its tag on ``brJ_ack_tag``.
* Senders keep one mask and one tag for all flits of a transfer, use tags
  below ``ACK_TAGS`` (read it in PARAMS) and reuse a tag only after its merged
  ack.
* Branch ranges are set through APB while no flit is inside the block, for
  example after reset before the first flit.

Pins
----

The Rev A die is 342.252 x 289.98 um and the Rev B die 342.252 x 272.16 um.
Positions are measured from the south-west corner along each edge, as the
layout places them. West and east pins use M4 and M6, south and north pins
M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Position (um)
   * - west
     - upstream link 2
     - 0.6 to 25.0
   * - west
     - upstream link 0
     - 77.44 to 101.94
   * - west
     - upstream link 1
     - 172.92 to 197.42
   * - west
     - upstream link 3
     - 197.92 to 222.42
   * - east
     - branch 2
     - 102.44 to 126.94
   * - east
     - branch 3
     - 147.92 to 172.42
   * - south
     - branch 0
     - 0.6 to 25.0
   * - south
     - branch 1
     - 57.48 to 112.48
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 111.13 to 163.13
   * - north
     - ``core_clk``
     - 170.63 to 173.13
   * - north
     - ``core_rst_n``, ``apb_rst_n``, ``apb_clk`` and the APB ports
     - 179.13 to 251.13

The highest west or east pin is at 222.42 um, which is 76.7% of the Rev A
height and 81.7% of the Rev B height. West, south and east pins are the same
in both revisions. The north pins keep their x positions and follow the north
edge down in Rev B.

Scan
----

There are 24 chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15
lie in the four port tiles (four each, tile k on chains 4k to 4k + 3), chains
16 to 19 in the switch and chains 20 to 23 in the top. Chain 23 holds the
``apb_clk`` flops and no chain mixes the two clocks. At placement a tile's
chains held 2,236 to 2,238 flops each (tile-place-1, on an earlier netlist)
and the switch's 677 to 680 (switch-place-1). The top's own chain lengths are
not recorded yet.

Hand-off views
--------------

The layout flow writes every level's results under ``build/flow/<level>``
(``build/flow/mrn_node_revb`` for the Rev B top). A partition's views for the
top are written by ``make views-tile`` and ``make views-switch`` into
``build/flow/<level>/views``, from the stage that ``FLOW_VIEW_FROM`` names
(detailed placement unless set; the current views come from the filled
layout). Timing views are written at the slow (SS), typical (TT) and fast (FF)
corners. Figures that rest on the SRAM's typical-only model are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - View
     - ``mrn_node``
     - ``mrn_tile``
     - ``mrn_switch``
   * - GDS
     - ``final.gds``, merged with the partitions' own GDS
     - ``final.gds``, with its nine SRAMs as empty cells
     - ``final.gds``, standard cells only
   * - DEF
     - ``final.def``
     - ``final.def``
     - ``final.def``
   * - LEF
     - not written yet
     - ``views/mrn_tile.lef``, abstract to M6
     - ``views/mrn_switch.lef``, abstract to M6
   * - Liberty
     - not written yet
     - ``views/mrn_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``views/mrn_switch_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Netlist
     - ``10_fill.v``, partitions as instances
     - ``views/mrn_tile.v``, scan stitched
     - ``views/mrn_switch.v``, scan stitched
   * - SPEF
     - not written yet
     - ``views/mrn_tile.spef`` (copied from ``10_fill.spef``)
     - ``views/mrn_switch.spef`` (copied from ``10_fill.spef``)
   * - SDC
     - ``constraints/mrn_node.func.sdc``, ``.shift.sdc``
     - ``constraints/mrn_tile.func.sdc``, ``.shift.sdc``
     - ``constraints/mrn_switch.func.sdc``, ``.shift.sdc``
   * - Pin placement
     - in the DEF, and by edge in the Pins table above
     - in the LEF
     - in the LEF

The register file's kit ships no layout, so its GDS cell is empty at every
level. The Rev B target (``make floorplan-node-revb``) runs to the power grid,
and the Rev B switch has no layout yet.

What moves in Rev B
-------------------

Rev B gives the north neighbour a full-width strip of 17.82 um along the
north edge (6% of the Rev A height, rounded up to whole row pairs), so the
die is 342.252 x 272.16 um. The port tiles keep their Rev A layouts and
positions, and the APB block moves into the centre column above the switch.
West, south and east pins keep their Rev A positions, and the north pins move
down with the new north edge in the same order. Every target of Rev A must
stand in Rev B, and both revisions are handed off with the same views.

The switch is to be laid out again in an outline 8% smaller, 60.048 x
112.32 um. Its faces need 120 um to meet the tiles' 50 um windows across the
mid channel, so how the Rev B switch meets them is still open.
