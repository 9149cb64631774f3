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
       arrive with the same insertion.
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
  specification lists what the block does in each case.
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

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Placement
   * - west
     - upstream links 0 to 3
     - Link 2 at the bottom of the edge, then links 0, 1 and 3 going north.
       Every pin lies below 80% of the Rev A height.
   * - south
     - branches 0 and 1
     - Branch 0 at the south-west corner, branch 1 under the south-west tile.
   * - east
     - branches 2 and 3
     - Near mid-height, below 80% of the Rev A height.
   * - north
     - APB, ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - Centred, in the order of the port list.

West and east pins use M4 and M6, south and north pins M5 and M7. The exact
positions are in the pin placement of each revision's hand-off. The die
outline is set after the first synthesis (first estimate 354 x 283 um).

Scan
----

There are 24 chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15
lie in the four port tiles (four each, tile k on chains 4k to 4k + 3), chains
16 to 19 in the switch and chains 20 to 23 in the top. Chain 23 holds the
``apb_clk`` flops and no chain mixes the two clocks. Chain lengths are set
after placement and listed with the hand-off.

Hand-off views
--------------

The Makefile builds these views for each level and each revision from a clean
checkout. Timing views are given at the slow corner (SS, 0.63 V, 100 C) and
the fast corner (FF). Figures that rest on the SRAM's typical-only model are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - View
     - ``mrn_node``
     - ``mrn_tile``
     - ``mrn_switch``
   * - GDS
     - merged, with the partitions and SRAMs
     - with its nine SRAMs placed
     - standard cells only
   * - LEF
     - abstract, routing to M7
     - abstract, routing to M6
     - abstract, routing to M6
   * - Liberty
     - SS and FF
     - SS and FF
     - SS and FF
   * - Netlist
     - routed, scan stitched, partitions as instances
     - routed, scan stitched
     - routed, scan stitched
   * - SPEF
     - SS and FF
     - SS and FF
     - SS and FF
   * - SDC
     - functional and shift modes
     - functional and shift modes
     - functional and shift modes
   * - Pin placement
     - in the LEF and as a pin list by edge
     - in the LEF
     - in the LEF

What moves in Rev B
-------------------

Rev B gives the north neighbour a full-width strip along the north edge, 6%
of the block's height, so the block is 6% shorter. The port tiles keep their
Rev A layouts and positions. The switch is laid out again in an outline 8%
smaller. West, south and east pins keep their Rev A positions, and the north
pins move down with the new north edge in the same order. Every target of
Rev A stands in Rev B, and both revisions are handed off with the same views.
