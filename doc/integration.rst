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
     - Drives every link port. Its insertion and skew limits are given
       under Integration limits.
   * - ``apb_clk``
     - 5 ns (200 MHz)
     - Asynchronous to ``core_clk``. Drives only the APB ports.
   * - both
     - 10 ns (100 MHz) in shift mode
     - With ``scan_en`` high. ``scan_en`` must be held low in functional
       mode.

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
  must leave reset within the release spread given under Integration limits.
  A neighbour outside that window loses its initial credits, and a neighbour
  that is not reset with the block ends up with a wrong credit count. The
  interface specification lists what the block does in each case. The
  block's first credit comes 38 cycles after ``core_rst_n`` is sampled high.
  In the testbench, neighbours released up to 31 cycles after the block and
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
* Branch ranges are set through APB while no flit is inside the block and no
  transfer is open, for example after reset before the first flit.

Integration limits
------------------

The limits below come from the requirements through the plan (Clock tree,
Power) and the interface specification (Integration rule). The right-hand
column gives where the block stood in run release-1.0 (commit 34ef614,
recorded in ``runs/release-1.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Limit
     - Value
     - Release-1.0
   * - Reset release spread
     - Both ends of every link are reset together, and their logic leaves
       reset within 32 ``core_clk`` cycles of each other.
     - Run in the testbench (``+test=reset_traffic`` and
       ``+test=link_rules``, see Link integration rules)
   * - ``core_clk`` insertion
     - At most 600 ps from the ``core_clk`` pin to every flop and SRAM
     - 357.7 to 420.5 ps (Rev A) and 356.8 to 423.4 ps (Rev B) at SS
       (flat clock check)
   * - ``core_clk`` skew
     - At most 100 ps over the whole block
     - 62.7 ps (Rev A) and 66.5 ps (Rev B) at SS (flat clock check)
   * - Neighbours' clocks
     - The link budgets assume that each neighbour's clock arrives with the
       same insertion as the block's.
     -
   * - Port budgets
     - The external delays in the table below, the same in both modes
     - Sign-off passes the top with +16.5 ps of setup at SS. The project's
       flat timing passes with +13.5 ps of setup at SS and +2.8 ps of hold
       at FF (Rev A), +13.3 ps and +2.0 ps (Rev B).
   * - Static IR drop
     - At most 2% a rail inside the block, split as 0.6% in a partition and
       1.4% in the top
     - Tile 0.39%, switch 0.27% (Rev B 0.33%), top 0.55% (Rev B 0.54%)

.. list-table:: Port budgets (external delays at the pins)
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
     - clock of the chain
     - half the period each way (5 ns in shift mode)

Every link port is registered beside its pin inside the block, so the chip
sees one register, the pin budget and its own wire on each link. The
constraints count each budget from the register nearest the block's mean
clock arrival. They get that register from the sign-off command's SDC helpers
(``/opt/signoff/sdc.tcl``), so a flow that reads the handed-off constraints
must provide that file or its own ``at_mean_arrival``. Which mean depends on
what is loaded. The top's sign-off loads the partitions as views, so the mean
is that of the top's own registers (243.0 ps at FF on the trial Rev A top of
record top-buffers-1, run h). Read flat with the partitions' netlists, as the
project's flat timing check and a flat chip run read it, the mean covers
every register of the node and fell on a tile register at 233.1 ps on the
same layout. Outputs then read up to 10 ps worse flat than in the block's
sign-off, and inputs as much better. The top's repairs keep 6 ps of hold in
hand, and every release runs the flat check at both corners. Its setup and
hold over the whole node passed in release-1.5 and release-1.6 (hold at FF
+6.2 ps and +6.5 ps), and its partition budget part fails, as the next
paragraph says.

A partition's views are timed against the partition budgets in the plan
(Partition port budgets). This block's tops do not keep those budgets: the
flat timing check, which holds every partition pin to them, fails on both
revisions at about 3,000 pins at FF (record partition-budgets-1). The tops
close timing flat through the partitions' layouts, which are faster than
their budgets. A partition's views therefore serve only in this block's tops,
with the tops' own timing, and must not be placed in another top on the
strength of the budgets alone.

Coupling noise has not been analysed at any level: no tool on the project's
machine judges it, and the specification sets no noise limit. Every slack
that the block reports leaves crosstalk out. The router buffers the tops' nets
into and over the partitions against noise from their neighbours (about
6,000 buffers a top), but the nets between two partitions cross the 6 um
channels unbuffered, and the links run up to about 450 um with repeater banks
about 110 um apart. The thinnest hold margins are about 6 ps at FF, at link
and port-stage registers. The hand-off SPEF carries the coupling
capacitances, so a chip-level noise and crosstalk-delay run can take the
block's routed nets.

Power at full FIFOs
-------------------

The workload run, from which sign-off takes the block's power, bypasses every
FIFO, so no register file is written or read in it. A second run,
``+test=backpressure``, stops each branch's downstream for 300 of every 1,000
cycles, so that every FIFO fills to its 128 flits and drains while the inputs
keep sending. ``make signoff-backpressure`` runs the sign-off command's own
power and IR checks at that run's activity, each partition in a whole run of
its own and each top counting the partitions at that power. On the layouts
of release-1.10 (commit c686740) it gave these figures, which are estimates,
since the register file's Liberty view has typical figures only and sign-off
adds the requirements' 2.0 mW a macro to it (``runs/release-1.10.rst``, Power
at full FIFOs, which names the runs).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Power (mW)
     - Of which macros (mW)
     - Static IR drop
   * - tile
     - 47.26
     - 34.32 (nine SRAMs)
     - 0.17%
   * - switch, Rev A and Rev B
     - 12.88 and 12.64
     - 0
     - 0.27% and 0.33%
   * - node, Rev A
     - 226.65 (top's own cells 24.7)
     - 201.94 (the partitions)
     - 0.58%
   * - node, Rev B (before and after the ID ECO)
     - 226.40 (top's own cells 24.7)
     - 201.69
     - 0.77%
   * - 1.15 GHz grade: tile, switch
     - 50.12 and 14.07
     - 35.50 and 0
     - 0.20% and 0.39%
   * - 1.15 GHz grade: node
     - 241.78 (top's own cells 27.2)
     - 214.55
     - 0.53%

The Rev A top's own cells draw 2.26 mW in the clock tree, 6.33 mW in
sequential and 16.13 mW in combinational cells. The block's throughput figures
come from the workload run only.

Supply pins and grid
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. The top's supply pins are
its M7 straps, which cross the whole die from south to north, 36 of each net,
0.544 um wide. 33 of each lie at a 10.4 um pitch, a VSS and VDD pair 0.64 um
apart, placed so that a pair straddles the centre of every partition column,
and three more of each net stand 1.04 um out from those centres. They run from
0.531 um above the south edge to 0.531 um below the north edge in both
revisions. The top routes to
M7 only, so the chip's grid meets these straps from the layers above.

Inside the block the top feeds each partition from its M7 straps through the
partition's own M6 straps, which are the partition's supply pins, with 21 cuts
at every crossing. Both partitions carry horizontal M6 straps of 0.288 um at a
5.4 um pitch for each net. In the top's own regions the rails reach M7 through
M5 and M6 straps every 5.4 um. The drop limits of the block and of each level are given under
Integration limits.

Pins
----

The Rev A die is 342.252 x 289.98 um and the Rev B die 342.252 x 272.16 um.
Positions are measured from the south-west corner along each edge, and the
table gives the window of each group as the settings place it. West and east
pins use M4 and M6, south and north pins M5 and M7. The pin table of each
level (``<module>_pins.csv`` in its hand-off folder) gives every signal pin
as placed.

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

``make handoff`` writes one folder a level under ``build/handoff/``, and
``make handoff-<level>`` (``tile``, ``switch``, ``node``, ``switch_revb``,
``node_revb``, or ``tile_1150``, ``switch_1150`` and ``node_1150`` for the
1.15 GHz grade) writes one. Each folder comes from that level's filled layout
under ``build/flow/mrn_<level>``, except the Rev B top's, which comes from the
layout of Rev B's ID ECO under ``build/flow/mrn_node_revb_id`` (below), and its
files are named by the module, so the Rev B folders hold ``mrn_switch`` and
``mrn_node`` files. ``make handoff`` ends by proving the Rev B top's netlist
equal to the synthesis of the ECO's RTL (``make handoff-revb-id``), so that
its ID reads "MRNB". Rev B builds the
Rev A modules in its own outlines and reuses the Rev A tile, so there is no
Rev B tile folder.

.. list-table:: Hand-off folders
   :header-rows: 1
   :widths: 24 16 12 48

   * - Folder
     - Module
     - Revision
     - Partitions read by the top's views
   * - ``mrn_tile``
     - ``mrn_tile``
     - A and B
     -
   * - ``mrn_switch``
     - ``mrn_switch``
     - A
     -
   * - ``mrn_node``
     - ``mrn_node``
     - A
     - ``mrn_tile``, ``mrn_switch``
   * - ``mrn_switch_revb``
     - ``mrn_switch``
     - B
     -
   * - ``mrn_node_revb``
     - ``mrn_node``
     - B, after the ID ECO
     - ``mrn_tile``, ``mrn_switch_revb``
   * - ``mrn_tile_1150``
     - ``mrn_tile``
     - A, 1.15 GHz grade
     -
   * - ``mrn_switch_1150``
     - ``mrn_switch``
     - A, 1.15 GHz grade
     -
   * - ``mrn_node_1150``
     - ``mrn_node``
     - A, 1.15 GHz grade
     - ``mrn_tile_1150``, ``mrn_switch_1150``

.. list-table:: Files of each folder, for a module ``M``
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - File
     - Written from
   * - GDS
     - ``M.gds``
     - The final DEF streamed with the kit's cell layouts. The top takes in
       the partitions' own GDS.
   * - DEF
     - ``M.def``
     - The filled layout
   * - Pin table
     - ``M_pins.csv``
     - The final DEF, by ``scripts/pin_table.py``. One row a signal pin
       (``name``, ``edge``, ``layer``, ``x_um``, ``y_um``, the centre of its
       shape), ordered along each edge from the south-west corner. Supply
       pins are area pins and are given in the LEF.
   * - Abstract
     - ``M.lef``
     - The filled layout. A partition's abstract reaches M6 and the top's M7.
   * - Liberty
     - ``M_slow.lib``, ``M_typical.lib``, ``M_fast.lib``
     - The filled layout with its extracted parasitics, in the functional
       mode, at SS, TT and FF. The top's views read the partitions' Liberty
       of the same corner.
   * - Netlist
     - ``M.v``
     - The filled layout, scan stitched. The top holds its partitions as
       instances.
   * - SPEF
     - ``M.spef``
     - The filled layout, extracted by the open extractor with the kit's rules
       and cut resistances, as sign-off extracts it (equal to sign-off's
       parasitics of the level but for the date on all five levels in run
       release-1.3, commit 8639c65). A top's file holds its own nets; each
       partition's file holds that partition's.
   * - Constraints
     - ``constraints/M.func.sdc``, ``M.shift.sdc``, with ``M.ports.sdc`` and
       ``mrn_variation.sdc``, which both modes read
     - The repository's constraints of the module. The Rev B top's folder
       takes the Rev A files. The Rev B switch's folder also holds
       ``mrn_switch_revb.func.sdc`` and ``.shift.sdc``, which set its inputs'
       hold budgets and then read the Rev A files.

Every level's views are written by ``flow/views.tcl`` (``make views-tile``,
``views-switch``, ``views-switch_revb``, ``views-node`` and, for the Rev B top
after the ID ECO, ``views-node_revb_id``), in one session for the abstract,
netlist and parasitics and one session for each corner. Each corner gets a session of its own
because, with several corners loaded, the fast view took the slow
clock-to-output. A partition's Liberty is written without input drivers, since
the top's cells drive those pins. The timing models leave out the
exceptions that name ``-through`` or ``-to`` points, such as the bounds of the
APB crossing, so they may be tighter than the block's own timing. The Liberty
views of a routed partition are timed on the open extractor's parasitics, the
ones that the SPEF holds, with the constraints read after them as sign-off
reads them. Against views timed on the router's own extraction this moved the
partitions' input pins by -8.4 to +6.7 ps of hold and -4.3 to +18.1 ps of
setup on release-1.3's layouts, and the tops' worst slacks by at most 0.3 ps
(record router-parasitics-1). Timed on the router's own extraction, the views
had read the paths from the tops' registers into the partitions within 7.9 ps
of flat timing (record node-views-1).

The router's extraction gives the tops' nets the same resistance and
capacitance as the open extractor, but spreads each straight run's
capacitance along it where the open extractor puts it at the run's far end,
so it reads long nets up to 27 ps faster. The tops' last repair
(``flow/node/hold_eco.tcl``) therefore runs in rounds on the open extractor's
parasitics, and every level's routed stage and fill stage report on them, so
a stage's figures are sign-off's to within 0.3 ps. The register
file's kit ships no layout, so its GDS cell is empty at every level. Figures
that rest on the SRAM's typical-only model are estimates.

What moves in Rev B
-------------------

Rev B gives the north neighbour a full-width strip of 17.82 um along the
north edge (6% of the Rev A height, rounded up to whole row pairs), so the die
is 342.252 x 272.16 um. The port tiles keep their Rev A layouts and positions,
link 3's lane keeps its place under the new north edge, and west, south and
east pins stay where they are. Rev B builds like Rev A, with
``make flow-switch_revb-<stage>``, ``make flow-node_revb-<stage>`` and
``make gds-node_revb``. Every target of Rev A stands in Rev B, and both
revisions are handed off with the same views.

The figures below come from the settings and, where a row says so, from the
final DEFs of the two tops in run release-1.2 (commit 54f363f).

.. list-table:: Switch
   :header-rows: 1
   :widths: 40 30 30

   * -
     - Rev A
     - Rev B
   * - Outline (um)
     - 60.048 x 122.04
     - 55.188 x 122.04
   * - Core (um)
     - 58.92 x 120.96
     - 54.108 x 120.96
   * - Area (um2)
     - 7,328
     - 6,735 (8.1% less)
   * - Pin heights on each face
     - as set for Rev A
     - the same
   * - Place of the lower-left corner (um)
     - (141.102, 76.41); (141.168, 76.416) as placed
     - (143.532, 76.41); (143.52, 76.416) as placed
   * - Plain gap on each side (um)
     - 6.048; 6.078 west and 6.006 east as placed
     - 8.478; 8.43 west and 8.514 east as placed, with the rows and the
       top's straps in the gaps taken out

The switch keeps its height, so each face still spans both tile windows at
the Rev A pin heights, and it stays centred, so the gaps beside it widen by
half the width it gives up. The layout then moves each partition by less than
one track period (0.192 um) to bring its pins onto the top's tracks, which
gives the as-placed figures.

.. list-table:: Blocks moved out of the strip
   :header-rows: 1
   :widths: 30 35 35

   * - Instances
     - Rev A region (um)
     - Rev B region (um)
   * - APB block (``u_apb``, ``u_regs``) and reset synchronizers
       (``u_reset``)
     - North band above link 3's lane, x 111.126 to 231.126,
       y 272.16 to 289.44
     - Centre column above the switch, x 143.532 to 198.72,
       y 198.45 to 247.86

The ``core_clk`` root stays 4 um under the north edge (y 285.98 in Rev A and
268.16 in Rev B), so it follows the pin down with the edge.

.. list-table:: North pins
   :header-rows: 1
   :widths: 34 10 24 16 16

   * - Ports
     - Pins
     - x (um), both revisions
     - y Rev A (um)
     - y Rev B (um)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 49
     - 111.132 to 162.156
     - 289.938 on M5, 289.945 on M7
     - 272.118 on M5, 272.125 on M7
   * - ``core_clk``
     - 1
     - 170.640
     - 289.945 on M7
     - 272.125 on M7
   * - ``core_rst_n``, ``apb_rst_n``, ``apb_clk`` and the APB ports
     - 84
     - 179.148 to 250.064
     - 289.938 on M5, 289.945 on M7
     - 272.118 on M5, 272.125 on M7

The x positions and the Rev A y are the pin centres in the release-1 DEF.
Rev B keeps every x, and every north pin moves down by the 17.82 um of the
strip in the same order.

Power grid
~~~~~~~~~~

The grid of Rev B is Rev A's. The M7 straps keep their x and pitch and end
0.531 um below the new north edge, so each supply pin is 17.82 um shorter. The
switch's centre stays within 0.07 um of Rev A's, so the pair that straddles it
serves both revisions. The M5 and M6 straps of the top's own regions keep their
pitch, and the strip holds no strap of the block.

Rev B's ID ECO
~~~~~~~~~~~~~~

Rev B's ID reads 0x4D52_4E42 ("MRNB"). The change was made by an ECO on the
frozen Rev B top, as rebuilt around the current tile (``doc/plan.rst``, Rev B's
ID), and the Rev B top is handed off from the ECO's database,
``build/flow/mrn_node_revb_id``.
The tiles, the Rev B switch, every pin, the outline, the clock tree and the
placement of every other cell are those of the frozen top. What moved:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Object
     - Change
     - Connections
   * - ``eco_id_resp_bit1`` (AO21x1_ASAP7_75t_R)
     - added, at (198.720, 220.050) um, 4.05 um from ``u_regs.resp_q[1]``
     - A1 the decode of ID (``_14457_``), A2 not-write (``net1705``), B bit 1's
       old data (``_14610_``), Y ``resp_q[1]``'s D (``eco_id_resp_d1``)
   * - ``_19868_`` (AO21x1_ASAP7_75t_R)
     - input B rewired, not moved or resized
     - B from the decode of ID (``_14457_``) to ``write_c`` (``_14420_``)
   * - nets ``_14457_``, ``_14420_``, ``net1705``, ``_14610_``,
       ``eco_id_resp_d1``
     - rerouted
     - the five nets whose pins changed
   * - ``FILLER_813_3670``, ``FILLER_813_3672`` and ``FILLER_813_3674``
     - fillers under the new cell taken out
     - none

No cell was removed or resized. In run release-1.10 (commit c686740), as in
release-1.9, the Rev B top's sign-off timing is the frozen top's: setup
+33.3 ps at SS and hold +4.1 ps at FF before and after, on the same paths. Of
the edited registers, ``resp_q[1]``'s path gains the new gate (setup slack
314.2 to 273.9 ps, hold slack 33.3 to 48.3 ps, on the open extractor's
parasitics in the ECO's own session) and ``resp_q[0]``'s setup slack moves
from 391.5 to 386.3 ps (record eco-revb-id-1 for the first run of the edit).

The 1.15 GHz grade
------------------

The grade (``mrn_node_1150``) drops into Rev A's place: the same outline
(342.252 x 289.98 um), pins, pin layers and power grid, with ``core_clk`` at
869 ps. Its neighbours must run the same clock, and see the link budgets of
the interface specification (The 1.15 GHz grade): 387 ps for flits in, 350 ps
for credits and acks out, 433 ps for branch flits out and for branch credits
and acks in. APB, the resets, scan shift and the throughput are Rev A's.

What differs from Rev A lies inside the outline:

- Every level is laid out again from its own synthesis at 869 ps, so no
  layout, view or netlist of Rev A serves the grade, and Rev A's views
  must never be mixed with the grade's. The modules keep Rev A's names, so
  the views of the grade are told apart by their folder
  (``build/handoff/mrn_tile_1150/`` and so on).
- The switch's clock arrives two trunk stages later, in line with the
  tiles' at SS (plan, Speed grade).
- The tile's input register sits behind a BUFx5 on its early clock gate,
  so that it stays within sign-off's window for port registers at 869 ps.
- In the top, the hub buffer of link 3's gated flit registers
  (``clock_link3_gates``) is the regular-threshold BUFx12f where Rev A's is
  the low-threshold one, a clock ECO on the routed top that keeps those
  registers within the same window (plan, Speed grade).
- The partitions' port budgets are those of the grade's own budgets files,
  taken from its flat prototype, and differ from Rev A's shares.
- In the functional mode the scan ports take 25% of the cycle, where Rev A's
  take half.

In run release-1.10 (commit c686740) the grade's top drew 194.6 mW at the
workload run's activity in sign-off (190.0 mW with each SRAM counted at 2.0 mW,
against 177.1 mW for Rev A), with static IR drops of 0.24% (tile), 0.39%
(switch) and 0.54% (top), and all three levels gave SIGNOFF PASS. The grade
is not signed off as the requirements define it, since the project's flat
check of its top fails (``signoff/pending``). Its partitions' views hold only
inside this top, as
Rev A's do: the budgets that its flat check still breaks are listed in
``signoff/pending``. Its hand-off folders are ``build/handoff/mrn_tile_1150/``,
``mrn_switch_1150/`` and ``mrn_node_1150/``.
