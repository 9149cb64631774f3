Kaolin-MRN plan
===============

Kaolin-MRN is the multicast replication node of the weight-distribution
fabric. Four upstream links on the west edge bring 576-bit flits, and each
flit is written to every branch that its destination mask selects. Branches 0
and 1 leave on the south edge, branches 2 and 3 on the east edge. The node runs
at 943 ps (1.06 GHz) in ASAP7 and is built as a top level with five hardened
partitions, which are four copies of one port tile and one switch. Tile k serves
upstream link k and branch k, so a flit enters in one tile, crosses the switch
and leaves from the tile of each branch it targets.

This plan is the specification as the team keeps it. What is seen at the pins
and registers, with every outcome that verification checks, is in the
interface specification (Kaolin-MRN interface). The targets come from the
requirements (Targets, Floorplan, Rev B) and are not repeated where they are
only limits.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 12 14 26

   * - Level
     - Module
     - Instances
     - Planned cells
     - Synthesized cells
     - Contents
   * - top
     - ``mrn_node``
     - 1
     - 12,000 own
     - set after the first synthesis
     - port stages, branch ack decode, APB register block and crossing,
       reset tree, clock entry
   * - port tile
     - ``mrn_tile``
     - 4 (``u_tile0`` to ``u_tile3``)
     - 19,000 each
     - set after the first synthesis
     - input link and buffer, mask split, branch FIFO in nine SRAMs, output
       link, ack tracker
   * - switch
     - ``mrn_switch``
     - 1 (``u_switch``)
     - 22,000
     - set after the first synthesis
     - target queues, age-ranked allocator, FIFO credit counters, 4x4
       crossbar

The tile gets its index on ``tile_id`` (tied in the top), so one layout serves
all four instances. Shared sizes live in the package ``mrn_pkg``. SRAMs, clock
gates and synchronizers are used only through ``mrn_sram_128x64``,
``mrn_clock_gate`` and ``mrn_sync``.

``ACK_TAGS`` is the sizing parameter (64 to 192). It is set after the first
synthesis so that the placed cells of all levels come nearest 110,000. Our
flop count puts about 8,600 flops in a tile (10 buffer entries, four flit
stages of 576 bits and the tracker), and the crossbar's output registers make
most of the switch, so the switch may come out well under its planned 22,000.
No logic is added to reach a size. ``ACK_TAGS``: set after the first
synthesis.

Pipeline
--------

Each partition registers its outputs. The top registers every wide link once
beside its pins, so all four tiles see the same boundary budgets although they
sit at different distances from the pins. The edges below count from the edge
that samples a flit at the upstream pin, without contention.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Where
     - Register loaded
   * - 1
     - top
     - Upstream port stage beside the west pins (valid and flit).
   * - 2
     - tile k
     - Input register ``in_q``, with ``src`` written as k.
   * - 3
     - tile k
     - Input buffer entry (flops), with the targets from the mask split.
       ``tq_valid`` and ``tq_targets`` registered toward the switch.
   * - 4
     - switch
     - Target queue of input k (a copy of the buffer order, targets only).
   * - 5
     - switch
     - Allocation. ``grant[k]`` registered, one pulse per pop. FIFO credits
       debited.
   * - 6
     - tile k
     - Grant pops the buffer head into ``sw_flit``. Upstream credit and
       tracker count set.
   * - 7
     - switch
     - Crossbar. ``outJ_valid`` and ``outJ_flit`` for each granted branch J.
       The top's credit stage drives ``upK_credit``.
   * - 8
     - tile j
     - FIFO input register ``fin_q``. Mask bits outside branch j's range are
       cleared here.
   * - 9
     - tile j
     - SRAM write, or bypass into the output register ``out_q``.
   * - 10
     - top
     - Branch port stage beside the south or east pins.

Pin to pin is 10 cycles against a limit of 12. The two spare cycles are kept
for stages that placed timing may ask for. Any stage added later changes the
loops below, which must then be re-derived here.

The grant is used in the tile straight from the switch's register. If
``grant[k]`` is high in cycle c, ``sw_flit`` of tile k holds the popped flit in
cycle c + 1 and the switch registers it into ``outJ`` at the end of cycle
c + 1. The switch keeps the route of each grant for that one cycle.

The switch's target queue of input k stays in step with tile k's buffer
because both see the same writes (``tq_valid`` is the buffer write, one cycle
late) and the same pops (``grant``), and both leave reset in the same cycle.
The queue can hold ``IN_CREDITS`` entries, which is all the buffer can hold.

Buffers and loops
-----------------

Upstream buffer
~~~~~~~~~~~~~~~

A flit sampled at edge 1 is popped at edge 6, and its credit leaves the top's
credit stage at edge 7. A neighbour that registers the credit (edge 8) and
sends on its next edge puts a new flit at the pin that we sample at edge 10.
Each credit is therefore away for 9 cycles, and 9 credits keep one flit per
cycle. ``IN_CREDITS`` = 10 leaves one cycle for a neighbour with one more
register. The buffer is 10 entries of 576 bits in flops plus the targets and
target count of each entry, so the head and its count are ready when the grant
comes.

Credits owed are counted in the tile (``owed``, reset to ``IN_CREDITS``) and
one is sent per cycle once the holdoff has passed. In steady state the credit
leaves at the edge of the pop that frees its entry.

Branch FIFO credits
~~~~~~~~~~~~~~~~~~~

The switch debits FIFO j at the grant (edge 5). The flit reaches ``fin_q`` at
edge 8 and bypasses into ``out_q`` at edge 9, which frees its slot, and
``fifo_credit`` leaves the tile at that edge. The switch adds it to its
counter at edge 10 and can grant on it at edge 11. A FIFO credit is away for 6
cycles. A flit that goes through the SRAM frees its slot at read issue, which
comes no earlier. The FIFO holds 128 flits because nine 128x64 macros make one
576-bit FIFO of 128 rows. Six entries cover the loop and the other 122 absorb
a downstream stall of 122 cycles at full rate. The switch's counter runs from
0 to 128 (8 bits).

The FIFO never writes and reads one SRAM row in the same cycle. A read needs a
stored entry, and the write goes to the tail, which equals the head only when
the FIFO is empty or full. Empty means no read, and full cannot be written
because the switch holds no credit. The macro's old-data outcome for a
same-row read and write is therefore never used.

Branch credits
~~~~~~~~~~~~~~

A credit at ``brJ_credit`` is registered by the top's branch stage (edge 1),
again on entry to the tile (edge 2) and added to the counter (edge 3). A
waiting flit then bypasses or issues its read (edge 4), enters ``out_q`` at
edge 4 or 5 and the top's stage at edge 5 or 6. The node's share of the branch
loop is thus at most 6 cycles. ``BR_CREDIT_MAX`` = 63 is the largest value of
a 6-bit counter, so a downstream may be up to 63 flits deep and still run at
one flit per cycle if its own share of the loop is at most 57 cycles.

Switch
------

Target queues
~~~~~~~~~~~~~

Each input has a queue of ``IN_CREDITS`` target vectors. The allocator sees
the head of each queue, and the head that follows it, so that the next head is
ready in the cycle after a grant.

Allocator
~~~~~~~~~

The allocator replaces the plan's parking rule and second pointer. Inputs are
ranked by age, so the input granted longest ago ranks highest. The reset
order is 0, 1, 2, 3. Each cycle the inputs are judged in rank order. Input i,
with a valid head that targets the branch set T_i, is granted when, for every
branch b in T_i:

a. no higher-ranked input was granted b in this cycle, and
b. credits(b) is greater than the number of higher-ranked inputs that are not
   granted in this cycle and target b.

A head with no target is granted at once. Granted inputs drop to the lowest
ranks in their previous order, and the others keep theirs.

Rule (b) is what makes the order hold. While the highest-ranked waiting input
targets b, every lower input needs at least two credits on b, and at most one
of them is granted b per cycle, so b never falls below one credit. Once each
of its branches has regained a credit, the highest-ranked waiting input is
granted in the next cycle. Credits above the reserved one go to lower inputs,
so branches that the oldest input does not wait for keep draining. Below the
top, the same holds one rank at a time.

This gives the bound in the interface specification. Let every branch FIFO
free an entry at least once in every N cycles while a flit waits for it. The
highest-ranked waiting input is granted within N + 1 cycles. Each grant of an
input ranked above a waiting input X moves X up, and an input that was granted
drops below X, so X waits behind at most three grants. An idle input above X
that gets a new head can interrupt the current top once, which adds at most
three more intervals. X is granted within 7(N + 1) cycles, and within
4(N + 1) when every input keeps a waiting head.

The review's starvation cases work out as follows.

* First review, case 1. FIFOs 0 and 1 are full, input 0's head targets both,
  branch 0 frees an entry on even cycles and branch 1 on odd cycles, and
  inputs 1 and 2 stream to branches 0 and 1. Input 0 ranks highest. When
  branch 0 regains one credit, input 1 would need two, so the credit stays.
  One cycle later branch 1 regains one, and input 0 is granted. It waits at
  most N + 1 = 3 cycles.
* First review, case 2. Branch 3 stalls with input 0 waiting on branches 0
  and 3, and inputs 1 and 2 both stream to branch 1. Input 0 keeps one credit
  of branch 0 and nothing of branch 1. Inputs 1 and 2 compete only for branch
  1, and each grant drops the granted one below the other, so they alternate.
  Over any window their grant counts differ by at most one.
* Second review, case 3. Input 0 waits on a stopped branch 3 and on branch 0.
  Input 1's head is a multicast to branches 0 and 1, and inputs 2 and 3
  stream to branch 0. Under parking, input 1 needed two credits on branch 0
  and one on branch 1 in the same cycle while the rotating pointer handed the
  spare credits of branch 0 to inputs 2 and 3, so it could starve. Now inputs
  2 and 3 drop below input 1 at their first grants. Input 1 then ranks second,
  a lower input needs three credits of branch 0, and branch 0 fills to two
  while branch 1 drains, so input 1 moves.

The rule is built without combinational loops. The queue heads are muxed into
four rank slots held in registers, the slots are evaluated in fixed order
(slot 0 first), and the grants are demuxed back to the inputs. The 8-bit
counters stay out of the loop. Registered flags "credits >= 1" to "credits >= 4"
are updated from the next-state of each counter, and the number of higher
slots that target b selects the flag. Allocation and debit form one
single-cycle loop inside the switch.

Crossbar
~~~~~~~~

The crossbar is registered at its outputs only. Output J takes the input
recorded in the route of the previous cycle's grant. ``outJ_valid`` is set
for every branch that was granted. Each output register is clock-gated on
its valid. A four-branch broadcast loads all four outputs from one input.

FIFO credit counters
~~~~~~~~~~~~~~~~~~~~

Counter j starts at 0 and learns FIFO j's 128 credits after the holdoff, one
per cycle. A return at 128 is ``err_credit[j]`` and the counter saturates.

Tile
----

Input link
~~~~~~~~~~

``in_q`` takes the flit from the top's port stage and writes ``src``. The
mask split computes the four targets from ``in_q`` with the four ranges, and
the flit, its targets and its target count are written into the buffer at the
next edge. The arrival checks work on ``in_q``. A flit that finds the buffer
full is dropped (``err[0]``), a tag at or above ``ACK_TAGS`` raises
``err[1]``, and a flit whose mask or tag differs from the first flit of the
open transfer raises ``err[5]``. The transfer opens at the first flit after a ``last`` and closes
with the next ``last``.

Branch FIFO and bypass
~~~~~~~~~~~~~~~~~~~~~~

``fin_q`` goes straight into ``out_q`` when the FIFO holds no entry, no SRAM
read is in flight and a branch credit is held. Otherwise it is written to the
SRAM FIFO. A read is issued when the FIFO holds an entry and a credit is held,
the credit is debited at read issue, and the data enters ``out_q`` one cycle
later. Both paths sustain one flit per cycle.

The condition "no read in flight" is the fix of the first review's case 3.
Without it, a flit arriving in the cycle after the last stored flit's read
was issued would bypass into ``out_q`` on the same edge as that read's data.

Output link
~~~~~~~~~~~

The branch credit counter (0 to 63) counts returns from the cycle the tile
leaves reset. A flit enters ``out_q`` only with a credit. A return at 63 is
``err[6]`` and is dropped.

Ack tracker
~~~~~~~~~~~

Each tile keeps, for every tag below ``ACK_TAGS``, a count (0 to 4, 3 bits)
and a done bit. The four branch acks that name this input are registered on
entry (``ack_q``). In one cycle the tracker:

* lowers each count by the acks for its tag, holding at 0 and raising
  ``err[3]`` for any surplus,
* sets the count of a popped last flit's tag to its number of targets, after
  the acks of that cycle have been taken from the old count (a transfer's own
  acks can only follow its last flit, so an ack in the set cycle is stray),
* sets the done bit of every tag whose count reaches 0 from a non-zero value,
  or is set to 0,
* picks one done tag in round-robin order (starting after the last one sent),
  registers it on ``up_ack_valid`` and ``up_ack_tag``, and clears its done bit
  unless the same cycle sets it again.

All of this is one read-modify-write per tag within one cycle, so up to four
acks and one set can meet on one tag without a hazard. The picker is a
128-bit rotating priority search built as a prefix OR in groups of eight.

Top
---

The top holds the upstream port stages beside the west pins, the branch port
stages beside the south and east pins, the reset tree, the APB block and the
clock entry. Each branch stage registers the branch credit and ack inputs and
decodes ``brJ_ack_port`` there, so every tile receives a registered ack
vector in which only its own acks are valid. The upstream stages register the
tile's credit and merged ack toward the west pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - north pin
     - all partitions and the top's datapath
   * - ``apb_clk``
     - 5 ns (200 MHz), asynchronous
     - north pin
     - APB side of the register crossing
   * - both in shift mode
     - 10 ns (100 MHz)
     - north pins
     - scan shift with ``scan_en`` high

Equal reset depth
~~~~~~~~~~~~~~~~~

ASAP7's scan flop has no asynchronous reset, so every register is reset
synchronously. ``core_rst_n`` passes through ``mrn_sync`` in the core domain,
then two pipeline stages in the top shared by every destination, then each
partition's own entry register ``rst_q``. The top's own
core logic gets the same two stages and an ``rst_q`` of its own. Every
register of the core domain is therefore reset and released in the same
cycle, five stages after the pin. This is the fix of the first review's case 5
(a switch leaving reset one cycle after a tile would miss a target vector),
and the reset testbench run checks that every partition's ``rst_q`` rises in
one cycle. ``apb_rst_n`` passes through ``mrn_sync`` in the APB domain.

The wide registers (buffer entries, flit stages, FIFO input and output
registers, crossbar outputs) are clock-gated on their enables and hold data
only. Their valid bits are separate, ungated and reset, so a gated clock never
needs to run for a reset to take effect.

Credit holdoff
~~~~~~~~~~~~~~

Senders start with 0 credits. A receiver waits ``CREDIT_HOLDOFF`` = 32 cycles
after its own release and then returns its whole depth, one credit per cycle.
Inside the node every link releases in one cycle, so the holdoff matters only
at the pins, where it covers a neighbour released up to 32 cycles after the
node. Without it, credits returned to a sender still in reset are lost for
good (the second review's case 1). The integration rule (both ends reset
together and released within 32 cycles) is stated in the interface
specification and in the integration notes.

APB crossing
~~~~~~~~~~~~

The configuration registers and ERR live in the core domain and are reset by
``core_rst_n`` only. An APB access crosses by a four-phase level handshake.

1. The APB side loads the address, write flag and data into registers that
   have no reset and load only when a request starts, and raises ``req``.
2. The core side sees ``req`` through a synchronizer, applies the access in
   one cycle, loads the read data into a held response register and raises
   ``ack``.
3. The APB side sees ``ack``, takes the response, gives ``apb_pready`` and
   drops ``req``.
4. The core side sees ``req`` low and drops ``ack``. A new request starts only
   when the APB side has seen ``ack`` low.

Either reset clears its own side (``req`` or ``ack``). After its reset the
core is not armed until it has seen ``req`` low, and ``core_ready`` rises when
it is armed and its 32-cycle holdoff has passed. ``core_ready`` crosses to the
APB side. An access that finds it low ends with ``apb_pslverr`` and no
request, and an outstanding request whose ``core_ready`` falls is dropped and
ends with ``apb_pslverr``. Because the core applies an access in a single
cycle, a write is applied in full or not at all whichever reset interrupts it.
The held data registers have no reset, so a reset of one side never changes
data that the other side is about to take.

The toggle handshake of the plan failed when both resets came together (the
second review's case 2). Each side took the other's synchronized toggle as its
own on release, so the two sides could swap values and start a transfer that
nobody asked for. Level signals cleared by either reset, with the armed rule,
have no such state, and both resets together leave the crossing idle.

The APB side's synchronizers for ``ack`` and ``core_ready`` restart with the
APB reset, so the APB side waits two cycles after its release before it
trusts them. An access that starts in that time waits with ``apb_pready`` low.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The lengths come from the handshake that each reset must clear, with both
clocks running.

``apb_rst_n`` must be low for at least 4 ``apb_clk`` cycles. The APB side
clears ``req`` at its first reset edge. The core sees ``req`` low within three
``core_clk`` edges and drops ``ack`` at the next, which is less than one
``apb_clk`` cycle (4 x 943 ps = 3.8 ns). The APB side sees ``ack`` low two or
three edges later. Four cycles therefore let the APB side leave reset with the
crossing idle.

``core_rst_n`` must be low for at least 8 ``core_clk`` cycles. The
synchronizer needs the pin low at two edges, and one cycle of internal reset
clears every core register, including ``ack`` and ``core_ready``. The APB side
must then see ``core_ready`` low, which it does because ``core_ready`` stays
low for the reset plus 5 stages plus the 32-cycle holdoff, at least 45 cycles
or 42 ns, against the APB side's 15 ns to see it. The remaining cycles of the
8 are margin over the 3 that the logic needs, so that a reset source with a
short glitch still resets the whole domain.

Scan
----

There are 24 chains, four in each tile, four in the switch and four in the
top. ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` belong to tile k,
``[19:16]`` to the switch and ``[23:20]`` to the top. No chain mixes the two
clocks. In the top, chains 20 to 22 hold the core-domain flops and chain 23
the APB-domain flops. The RTL ties the partitions' ``scan_out`` to 0, and the
chains are stitched in the layout flow, balanced within each partition. Chain
lengths are set after placement. In shift mode both clock pins run at 100 MHz,
``scan_en`` drives every clock gate's test enable, and the state after a shift
is arbitrary until both resets are applied.

Clock tree
----------

The requirements cap insertion at 600 ps from the block's clock pin to every
flop and SRAM, with skew at most 100 ps. We split both between the levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Insertion
     - Skew
     - Note
   * - Inside a partition (from its clock pin)
     - 250 ps
     - 40 ps
     - the four tiles share one layout and one latency
   * - In the top (pin to each partition's clock pin and to the top's flops)
     - 300 ps
     - 50 ps
     - the switch's arrival is set earlier by the difference in latency
   * - Margin
     - 50 ps
     - 10 ps
     -

The ``core_clk`` pin is in the middle of the north edge and the farthest
partition clock pin (tile 0's or tile 2's, on the tile's inner top face) is
about 250 um away, so the top's 300 ps covers the route with buffers. The
``apb_clk`` tree reaches only the APB side near the north edge.

Power
-----

The static IR-drop limit of 2% per rail is shared between the levels, since
their drops add. A partition gets 0.6% and the top 1.4% (4.2 mV and 9.8 mV at
0.7 V). The top feeds each partition through the partition's M6 straps from
the top's M7 straps. Each SRAM macro counts 2.0 mW, so a tile's nine macros draw 18 mW and
the node's 36 macros 72 mW. Cell power comes from the workload run's activity
and is set after the first power run. The top's M7 straps over tile 0 must
leave room for branch 1's band (see Floorplan), so the strap pitch there is
set from the first power run as well.

Floorplan
---------

The die is a rectangle of about 5:4, wider than tall, routed to M7 in the top
and to M6 in the partitions. Over a partition the top has only M7, which is
vertical, so every horizontal run of a link needs a channel region of the top.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layer
     - Top
     - Partitions
   * - signal routing
     - M1 to M7
     - M1 to M6
   * - power straps
     - M6, M7
     - M5, M6 (pins on M6)

Channel widths
~~~~~~~~~~~~~~

A link carries 577 wires one way (valid and flit) and up to 12 the other way
(credit, ack valid, ack port, ack tag), 589 in all. Horizontal channels route
on M4 (48 nm pitch) and M6 (64 nm pitch), which give 36.5 tracks per um. At
75% use a link needs 589 / (0.75 x 36.5) = 21.5 um, so each horizontal link
channel is 22 um (577 wires alone would need 21.1 um). Vertical strips route
on M3 (36 nm) and M5 (48 nm), 48.6 tracks per um, so a link needs 16.2 um and
each strip is 17 um, with M7 left for straps. Plain channels between
partitions carry no link and are at most 12 um (the 6 um gaps beside the
switch).

The switch's width is set by its crossbar. The inputs of the two north tiles
must reach the outputs of the two south tiles and the reverse, so 4 x 576 =
2,304 wires cross the switch's horizontal midline on M3 and M5. At 75% use
that needs 2,304 / (0.75 x 48.6) = 63 um, so the switch is 64 um wide. Its
height is set by its faces. Each tile keeps its switch interface (1,160 pins)
in the 45 um of its inner face nearest the inner corner, which uses 71% of the
M4 and M6 tracks there. A switch face spans two such windows across the
22 um mid channel, 112 um in all, and Rev A gives it 122 um.

Placement
~~~~~~~~~

The tiles sit at the four corners of a 2x2 grid, and the switch sits at
mid-height in the centre column between them, so every tile's inner corner
faces the switch near the die centre.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Instance
     - Corner
     - Orientation
     - Inner corner
   * - ``u_tile0``
     - south-west
     - R0 (N)
     - top right
   * - ``u_tile1``
     - north-west
     - MX (FS)
     - bottom right
   * - ``u_tile2``
     - south-east
     - MY (FN)
     - top left
   * - ``u_tile3``
     - north-east
     - R180 (S)
     - bottom left

In the tile's own frame (R0) the pins are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Tile face (R0)
     - Pins
   * - left (outer)
     - branch link from 0 to 25 um below the top corner, upstream link from
       25 to 50 um below it
   * - right (inner)
     - switch interface in the 45 um below the top corner
   * - top (inner)
     - clock, reset, ranges, branch acks in, errors, scan

The stack from south to north is the south strip (22 um, link 2), tile 0, the
mid channel (22 um, branch 1), tile 1 and the north band. The north band holds
link 3 (22 um) and, in Rev A, the 6% of the height that Rev B gives away. With
tile height h the die height is H = (66 um + 2h) / 0.94. Across, the stack is
the west strip (17 um), tile, a 6 um gap, the switch (64 um), a 6 um gap,
tile and the east strip (17 um). With a first estimate of h = 100 um this gives
H = 283 um, W = 354 um for 5:4, and tiles of about 122 x 100 um. These are
estimates. The die outline is set after the first synthesis. Partition
outlines and utilizations are set after the first synthesis as well (tiles
start at 53% and the switch keeps the outline that its pins and crossbar
need).

Link routes
~~~~~~~~~~~

* Links 0 and 1 enter their tiles straight from the west pins beside them.
* Link 2 enters at the bottom of the west edge, runs east in the south strip
  and rises in the east strip to tile 2's window near mid-height.
* Link 3 enters just above tile 1's upstream window, rises in the west strip,
  runs east in the north band and comes down the east strip to tile 3.
* Branches 2 and 3 leave straight east beside their windows near mid-height.
* Branch 0 runs down the west strip to the south pins at the south-west
  corner.
* Branch 1 leaves tile 1 into the mid channel, runs east and goes down over
  tile 0 on M7 in a band of about 55 um (50 um for 589 wires at 75% of M7,
  plus the straps that cross it) to the south pins under tile 0.

No stretch of a strip or channel carries two links. The longest routes (links
2 and 3 from their port stages to their tiles, and a branch ack to the
farthest tile) are about 450 um. A repeated wire at the slow corner costs
well under 1 ps per um, and we plan with 0.8 ps per um, so these routes need
repeaters but no extra pipeline stage.

Pins
~~~~

With H = 283 um the west and east pins must stay below 0.8 x 283 = 226 um, so
that Rev B (height 266 um, limit 0.85 x 266 = 226 um) keeps them in place.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Edge
     - Group
     - Position (first estimate, from the south-west corner)
   * - west
     - upstream link 2
     - 0 to 22 um
   * - west
     - upstream link 0
     - 72 to 97 um
   * - west
     - upstream link 1
     - 169 to 194 um
   * - west
     - upstream link 3
     - 194 to 219 um
   * - east
     - branch 2
     - 97 to 122 um
   * - east
     - branch 3
     - 144 to 169 um
   * - south
     - branch 0
     - about 0 to 25 um
   * - south
     - branch 1
     - under tile 0, about 40 to 90 um
   * - north
     - APB, clocks, resets, scan
     - centred, in the order of the port list

The highest west pin is 7 um below the limit. The floorplan check in CI fails
on any west or east pin above 80% of the Rev A height.

Rev B
~~~~~

Rev B gives the north neighbour a full-width strip of 6% of the height (17 um
with the estimate above). The tiles keep their Rev A layouts and positions,
and the north band gives up the strip, which leaves its 22 um for link 3. The
APB block moves into the centre column's north region. The switch is laid out
again in an outline 8% smaller, 64 x 112 um instead of 64 x 122 um, which
still spans both tile windows on each face (112 um) with no margin, and its
starting utilization goes from 48% to 52%. West, south and east pins keep
their places. The north pins follow the new edge in the same order.

Partition port budgets
----------------------

A partition's inputs come from a register in the top or in a neighbour plus
wire, and its outputs are registered. The two budgets of one connection
overlap by the wire. The sender's output delay is the wire plus the
receiver's share, the receiver's input delay is the sender's share plus the
wire, and the two add up to at least 915 ps (the period less 28 ps of setup
uncertainty) plus the wire. We plan launch from a register at about 60 ps,
abutted connections at about 50 ps of wire, and the top's long routes at up
to 450 um, 360 ps.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 34 24 14 28

   * - Ports
     - Other end
     - Delay
     - Left inside the tile
   * - ``up_valid``, ``up_flit``
     - top port stage, up to 450 um
     - in 480 ps (51%)
     - 435 ps to ``in_q``
   * - ``ack_valid``, ``ack_tag``
     - top branch stages, up to 450 um
     - in 480 ps (51%)
     - 435 ps to ``ack_q``
   * - ``br_credit``
     - top branch stage, up to 450 um
     - in 480 ps (51%)
     - 435 ps
   * - ``range_lo``, ``range_hi``, ``rst_n``
     - top registers
     - in 480 ps (51%)
     - 435 ps
   * - ``grant``
     - switch register, abutted
     - in 320 ps (34%)
     - 595 ps for the pop mux and gate enables
   * - ``xb_valid``, ``xb_flit``
     - switch output register, abutted
     - in 420 ps (45%)
     - 495 ps to ``fin_q``
   * - ``up_credit``, ``up_ack_valid``, ``up_ack_tag``
     - top port stage, up to 450 um
     - out 480 ps (51%)
     - 435 ps
   * - ``br_valid``, ``br_flit``
     - top branch stage, up to 450 um
     - out 480 ps (51%)
     - 435 ps
   * - ``err``
     - top ERR register
     - out 480 ps (51%)
     - 435 ps
   * - ``tq_valid``, ``tq_targets``, ``fifo_credit``
     - switch, abutted
     - out 550 ps (58%)
     - 365 ps
   * - ``sw_flit``
     - switch crossbar, abutted
     - out 600 ps (64%)
     - 315 ps
   * - ``tile_id``
     - tied in the top
     - none
     - not timed, because it is a constant at every instance

.. list-table:: Switch ports
   :header-rows: 1
   :widths: 34 24 14 28

   * - Ports
     - Other end
     - Delay
     - Left inside the switch
   * - ``tq_valid``, ``tq_targets``, ``fifo_credit``
     - tile registers, abutted
     - in 420 ps (45%)
     - 495 ps
   * - ``in0_flit`` to ``in3_flit``
     - tile ``sw_flit``, abutted
     - in 370 ps (39%)
     - 545 ps across the crossbar
   * - ``rst_n``
     - top reset stage
     - in 480 ps (51%)
     - 435 ps
   * - ``grant``
     - tile pop logic, abutted
     - out 650 ps (69%)
     - 265 ps
   * - ``out0_valid`` to ``out3_flit``
     - tile ``fin_q``, abutted
     - out 550 ps (58%)
     - 365 ps
   * - ``err_credit``
     - top ERR register
     - out 480 ps (51%)
     - 435 ps

In shift mode every partition's ``scan_in``, ``scan_out`` and ``scan_en``
get 4 ns of the 10 ns shift period outside the partition. In functional mode
``scan_en`` is held at 0. The top's own pins use the budgets of the
requirements, listed in the interface specification.

Verification
------------

The specification and a Python reference model come before the RTL. The model
works at the ports. It routes and splits masks by the ranges, applies the
allocator's rank rule, models the branch FIFOs and the tracker, and produces
the expected flits, credits and merged acks for a stimulus. The self-checking
testbench (``mrn_tb``, DUT instance ``dut``) is written from the specification
by someone other than the RTL's author. It runs under Verilator and the
simulator, ends with ``BENCH PASS`` or ``BENCH FAIL``, has a watchdog, and all
its runs together take under 40 s. The partitions are signed off with the same
bench through ``dut.u_tile0`` and ``dut.u_switch``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - ``+test=random``
     - Random unicast and multicast on four inputs with random branch credit
       stalls and ack delays. Content, mask, ``src``, order per input and
       branch, counts and merged acks. Run with two seeds.
   * - ``+test=broadcast``
     - Four-branch broadcast from every input with the same checks.
   * - ``+test=workload``
     - Sustained unicast to four distinct branches and four-branch
       broadcast. Prints ``FIGURE input_flits_per_kcycle`` and
       ``FIGURE branch_writes_per_kcycle`` (3,960 or more each), and gives the
       activity for power.
   * - ``+test=starve``
     - The first review's cases 1 and 2 and the second review's case 3
       (alternating credits against a multicast, a stopped branch with two
       inputs sharing a free one, a multicast beside a waiting input). Bounds
       the gap between pops of every input and checks the shares.
   * - ``+test=drain``
     - The first review's case 3. Backlogs drain through shallow receivers
       while flits keep arriving, with order and count checked on every
       branch.
   * - ``+test=errors``
     - Each ERR bit, and the tracker meetings of the interface
       specification (several acks for one tag, more acks than the count, an
       ack for a tag never set, tag reuse, a last flit with no target,
       transfers with differing masks or tags), overlapping and empty ranges,
       ``up_overflow`` and ``br_credit_overflow``. An ack in the cycle its
       count is set, a tag done and picked in one cycle, a clearing write in
       the cycle of an event and ``err_credit`` are planned additions.
   * - ``+test=registers``
     - Register map, reset values, read-only and unmapped accesses, RANGE
       writes and RANGE_STATUS.
   * - ``+test=reset_traffic``
     - Core reset alone at 8 cycles in mid traffic with the bench's
       neighbours released up to 31 cycles later, APB reset alone in
       traffic, and both resets with a write under way. Register values,
       every credit back and full rate after each.
   * - ``+test=reset_apb``
     - Core, APB and both resets in each cycle of a register write and read,
       and an access in the first cycle after each reset.
   * - ``+test=latency`` (planned)
     - The 10-cycle latency and the credit in cycle 7 on an idle node, the
       first credit after edge 38 following a core reset, and every
       partition's ``rst_q`` rising in one cycle.
   * - ``+test=link_rules`` (planned)
     - The integration rule broken, with a sender released more than 32
       cycles late, the node reset alone while the senders are not, a
       downstream that returns its depth twice, and flits sent without credit.

The reset runs are also built with a random start state for every register.

The credit and ack protocol with the allocator, and the tracker pipeline, are
model-checked in Murphi before their RTL (``make model``, outside CI). The
message model (``model/link_alloc.m``) holds the credit links with their reset
and holdoff, the input buffers, the allocator, the FIFOs and the branch acks,
at the smallest size at which a blocked older input and two others meet. It
checks that credits are conserved on every link, that the switch's copy of
each buffer order keeps pace, that the tracker's counts match the acks still
owed, that there is no deadlock, and that every waiting head is granted within
a bound while its branches keep draining. The pipeline model of the tracker,
cycle by cycle with two tags and up to four acks per cycle, is planned. Each
counterexample becomes a testbench case, and what a model leaves out is
recorded in it.

Sign-off runs with the ``signoff`` command per level (``mrn_tile``,
``mrn_switch``, ``mrn_node``) and both revisions. CI runs the lock, design and
bench checks, the flow through global placement and the early checks. ``make
signoff`` rebuilds every level from a clean checkout to GDS. Our own scripts
cover the scan shift simulation through all 24 chains, a four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy and the floorplan check.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Chosen
     - Needed
     - Margin
   * - Upstream buffer (``IN_CREDITS``)
     - 10 flits
     - 9-cycle loop
     - 1 cycle
   * - Branch FIFO
     - 128 flits
     - 6-cycle loop
     - 122 flits of stall
   * - Branch credit counter
     - 0 to 63
     - node share 6 cycles
     - downstream share up to 57 cycles
   * - Pin to pin latency
     - 10 cycles
     - limit 12
     - 2 stages
   * - Horizontal link channel
     - 22 um
     - 21.5 um
     - 0.5 um
   * - Vertical link strip
     - 17 um
     - 16.2 um
     - 0.8 um
   * - Switch width
     - 64 um
     - 63 um
     - 1 um
   * - Switch height, Rev A and Rev B
     - 122 um, 112 um
     - 112 um
     - 10 um, 0 um
   * - Highest west pin
     - 219 um
     - below 226 um
     - 7 um
   * - Clock insertion
     - 250 + 300 ps
     - 600 ps
     - 50 ps
   * - Clock skew
     - 40 + 50 ps
     - 100 ps
     - 10 ps
   * - IR drop
     - 0.6% + 1.4%
     - 2%
     - none, shared out in full

Figures set after runs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Status
   * - Synthesized cells per level
     - set after the first synthesis
   * - ``ACK_TAGS``
     - set after the first synthesis (128 until then)
   * - Die outline
     - set after the first synthesis (estimate 354 x 283 um)
   * - Partition outlines and utilizations
     - set after the first synthesis (estimated tile 122 x 100 um, switch
       64 x 122 um)
   * - Scan chain lengths
     - set after placement
   * - Cell power and strap pitch
     - set after the first power run
