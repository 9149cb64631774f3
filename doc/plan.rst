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
     - 10,268 own
     - port stages, branch ack decode, APB register block and crossing,
       reset tree, clock entry
   * - port tile
     - ``mrn_tile``
     - 4 (``u_tile0`` to ``u_tile3``)
     - 19,000 each
     - 18,014 each
     - input link and buffer, mask split, branch FIFO in nine SRAMs, output
       link, ack tracker
   * - switch
     - ``mrn_switch``
     - 1 (``u_switch``)
     - 22,000
     - 11,234
     - target queues, age-ranked allocator, FIFO credit counters, 4x4
       crossbar

The tile gets its index on ``tile_id`` (tied in the top), so one layout serves
all four instances. Shared sizes live in the package ``mrn_pkg``. SRAMs, clock
gates and synchronizers are used only through ``mrn_sram_128x64``,
``mrn_clock_gate`` and ``mrn_sync``.

The synthesized counts come from each level's synthesis report (``cells.rpt``
and ``synth.log`` under ``build/synth/<level>``) at ``ACK_TAGS`` = 64. The
tile's figure includes its nine SRAMs and 8,694 registers. The switch holds
2,717 registers and the top 4,975. The switch came out at half its planned
size because the crossbar's output registers and muxes make most of it. No
logic is added to reach a size.

At detailed placement the levels hold more cells, since the scan swap, port
buffers and repairs add to the netlist. The flow's placement reports
(``6_detail_place.rpt`` of each level) give the following.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Synthesized
     - Placed
     - Placed, whole node
   * - top (own)
     - 10,268
     - 17,092
     - 17,092
   * - port tile
     - 18,014
     - 23,720
     - 94,880
   * - switch
     - 11,234
     - 18,507
     - 18,507
   * - node
     - 93,558
     -
     - 130,479

``ACK_TAGS`` is the sizing parameter (64 to 192), set so that the placed
cells of all levels come nearest 110,000. The tile was synthesized at every
allowed value (trial reports under ``build/synth/ack/<tags>``). Each tag costs
about 44 cells a tile, and the estimate over all levels was about 132,500
placed cells at 128 tags and about 121,000 at 64. Every value lies above
110,000, so the smallest is the nearest and ``ACK_TAGS`` = 64.

.. list-table:: Trial synthesis of the tile
   :header-rows: 1
   :widths: 20 26 26 28

   * - ``ACK_TAGS``
     - Cells
     - Registers
     - Area (um2, with SRAMs)
   * - 64
     - 17,954
     - 8,694
     - 5,933
   * - 96
     - 19,450
     - 8,858
     - 6,098
   * - 128
     - 20,765
     - 9,022
     - 6,263
   * - 160
     - 21,910
     - 9,186
     - 6,431
   * - 192
     - 23,225
     - 9,350
     - 6,593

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
leaves at the edge of the pop that frees its entry. A flit with no target is
granted even in the holdoff, so a sender that was not reset with the node can
raise the count by one in each holdoff cycle. The count therefore reaches at
most ``IN_CREDITS`` + ``CREDIT_HOLDOFF`` = 42 and is 6 bits wide.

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

Each of the nine SRAM slices has a write clock gate and a read clock gate of
its own, enabled by the FIFO's write and read of that cycle. The register
file's model draws its clock energy on every edge of ``wclk`` and ``rclk``,
whatever ``wen_in`` and ``ren_in`` say, and in the workload run every flit
bypasses, so without the gates the 36 idle macros drew 210 mW of the node's
393 mW (release-1.2). The gates' test enable is ``scan_en``, as for every
other gate. A gate stuck enabled changes no port's behaviour, only power.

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
* sets the done bit of every tag whose count reaches 0 from a non-zero value
  by acks alone, and of a tag whose count is set to 0 (in a set cycle the tag
  becomes done only when the last flit has no target),
* picks one done tag in round-robin order (starting after the last one sent),
  registers it on ``up_ack_valid`` and ``up_ack_tag``, and clears its done bit
  unless the same cycle sets it again.

All of this is one read-modify-write per tag within one cycle, so up to four
acks and one set can meet on one tag without a hazard. The picker is a
rotating priority search over twice ``ACK_TAGS`` bits (the tags above the
last one sent, then all tags), built as a prefix OR in groups of eight.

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
and the latency run checks it at the ports, where all four links return their
first credit in one cycle (the ``rst_q`` flops cannot be seen from the ports). ``apb_rst_n`` passes through ``mrn_sync`` in the APB domain.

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
chains are stitched in the layout flow, balanced within each partition. At
placement the tile's chains held 2,238, 2,238, 2,238 and 2,236 flops
(tile-place-1, on a netlist of 8,950 registers) and the switch's 680, 680, 680
and 677 (switch-place-1). In shift mode both clock pins run at 100 MHz,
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
partition clock pin is about 250 um away. The flow's own tree builder did not
serve the top. It gave 545 to 1,000 ps of latency at the top's flops and put
the switch's clock pin 266 ps after tile 0's, which broke hold from tile 0
into the switch across a 6 um gap (node-cts-1).

The top therefore builds its core clock as a trunk of its own. A root buffer
stands under the clock pin, two lane buffers carry the clock along link 3's
lane, and a hub on each side drops over the upper tiles on M7 into the mid
channel, where a tap of equal delay stands beside each tile's clock pin. The
switch gets as many stages straight down the centre column to its pin on
the north face. Every group of port stages hangs on a hub fed from the trunk
through padding buffers, so that its registers are clocked as late as the
partitions' own. The tree builder builds only below the hubs. Link 3's stage
is fed from the root, one stage ahead of the other west stages, because its
path to tile 3 is the longest on the die. The south group's gates (link 2's
and branches 0 and 1's flit registers) hang on their feed without a padding
buffer, since with one they came last of the node's registers and set its
skew (record clock-skew-1). The record of the trunk is node_clock, and its
figures (slow corner, global-route wires, before that change) are these.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Point
     - Slow (ps)
     - Fast (ps)
   * - tile 0 and 1 clock pins
     - 189
     - 124
   * - tile 2 and 3 clock pins
     - 180
     - 121
   * - switch clock pin
     - 208
     - 122
   * - top's own core-clock registers
     - 391 to 434
     - 217 to 264
   * - tile registers (pin plus view)
     - 370 to 489
     - 232 to 293
   * - switch registers (pin plus view)
     - 389 to 454
     - 233 to 261

Insertion is at most 489 ps against the 600 ps limit. On the views of
node_clock the skew over the whole block read 119 ps, mostly from the tile's
own tree, whose last SRAM sat at the end of a long branch (tile-cts-2). With
each SRAM on its own clock buffer, the flat clock check of the routed node in
run release-1 reads 352 to 412 ps of insertion and 60 ps of skew at SS, which
meets both limits. The ``apb_clk`` tree reaches only the APB side near
the north edge (189 to 206 ps).

Tile clock
~~~~~~~~~~

Inside the tile three groups of sinks are clocked from the tree's first net,
the output of the root buffer beside the clock pin, instead of from the level
that the tree builder gives them. The tree builder makes the tree below each
gate as usual, and the flow then moves the gate up.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Why it is early
   * - ``u_input_link.u_in_gate`` (``in_q``)
     - ``in_q`` takes ``up_flit`` straight from the pins, which arrives only
       the 28 ps minimum budget after the tile's mean clock arrival. Left
       where the tree builder puts it, at the end of a long wire, ``in_q`` was
       clocked 28 ps after the mean at FF and every bit needed a hold cell.
   * - ``u_branch_fifo.u_fin_gate`` (``fin_q``)
     - The same for ``xb_flit`` from the switch's crossbar register.
   * - The 18 SRAM gates, three buffers of their own (a BUFx12f for three
       slices), each gate sized up to ICGx4 because it drives one 25 fF clock
       pin alone. The runs of slices 0 to 2 and 3 to 5 take one more BUFx12f
       ahead of their own, so that no run clocks its SRAMs before the run of
       slices 6 to 8 (clock-skew-1)
     - The SRAMs' write pins need 50 ps of hold after ``wclk``. With the
       SRAMs clocked as late as ``fin_q``, whose outputs are their write
       data, every data bit needed about two hold cells (about 2,300 a tile
       in release-1.2). Clocked from the first net, the SRAMs' clock arrives
       no later than ``fin_q``'s, and the clock-to-output of ``fin_q`` with
       its inverter covers most of the 50 ps.

Straight on the first net, ``in_q`` came 47.4 ps before the tile's mean at
SS, past sign-off's window of 47.15 ps for registers on port paths, so its gate
takes one BUFx12f between. With only that buffer (layout i of record
tile-clock-1) the arrivals were these, on sign-off's parasitics, and with
``fin_q``'s 3.75 ps inside the window its gate takes a buffer too (layout j,
where the port register farthest from the mean at SS is 28.2 ps early).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Point
     - SS (ps)
     - FF (ps)
   * - Tile mean (every register)
     - 250.1
     - 150.4
   * - Earliest port register (``fin_q``), window 47.15 ps
     - 206.7
     - 127.3

At FF the SRAM of slice 7 is clocked at 121.3 ps and the ``fin_q`` bit that
writes it at 123.5 ps, so every SRAM write pin meets its 50 ps hold time with
at most one cell (9.0 ps of hold slack at FF, the tile's worst path). The
tile's hold and delay cells fall from 3,387 to 231, and to 150 once
``fin_q``'s gate also sits behind a buffer (layout j, the one released).

The early SRAM clock costs the block's skew. In release-1.4 the flat clock
check read 326.8 to 432.2 ps at SS in Rev A (105.4 ps of skew) and 319.3 to
420.9 ps in Rev B (101.6 ps), over the requirements' 100 ps. The SRAMs' clock
pins came earliest, the first run's 10.6 ps and the second's 4.5 ps ahead of
the last run's, and branch 1's port stage latest. With the first two runs
behind one more buffer each (15.5 ps at SS on the tile alone), write-data
hold at FF on the tile alone falls from 29.1 to 36.4 ps to 18.3 to 25.7 ps on
slices 0 to 2 and from 19.5 to 24.1 ps to 11.7 to 13.9 ps on slices 3 to 5
(estimates, since the register file's model has typical timing only),
and the tile's hold and delay cells rise from 150 to 171. With that and the
south group's earlier clock, the trial layouts of record top-buffers-1 (run i)
read 338.0 to 427.6 ps (89.6 ps) on Rev A and 330.8 to 422.5 ps (91.7 ps) on
Rev B, the earliest sink still an SRAM and the latest a tile's output
register, and release-1.5 reads the same. The split of the table above no longer holds for the tile, whose own
skew is about 42 ps at SS.

Power
-----

The static IR-drop limit of 2% per rail is shared between the levels, since
their drops add. A partition gets 0.6% and the top 1.4% (4.2 mV and 9.8 mV at
0.7 V). The top feeds each partition through the partition's M6 straps from
the top's M7 straps. Each SRAM macro counts 2.0 mW, so a tile's nine macros draw 18 mW and
the node's 36 macros 72 mW for the drop analysis.

The estimated static drops so far rest on 20% activity on every net at the
slow corner, not on the workload.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Level
     - Straps
     - Drop
     - Run
   * - tile
     - M5 at 2.7 um, M6 at 5.4 um, M5 at 1.35 um over each SRAM
     - 0.33% (VDD)
     - tile-route-2
   * - switch
     - M5 and M6 at 5.4 um
     - 0.40% VDD, 0.27% VSS
     - switch-route-1b
   * - top
     - M5 and M6 at 5.4 um in the top's own regions, M7 at 10.4 um with a
       VSS and VDD pair at each partition's centre, 21 cuts at every M6 and M7
       crossing
     - 1.20% VDD, 1.36% VSS (M6 at 10.8 um)
     - node-ir-1

The tile first read 0.96% with a 5.4 um M5 pitch, with its worst spots at the
top of the SRAM channels. Halving the pitch and giving each SRAM straps of its
own brought it within the partition's 0.6%.

The top's grid is set by how the drop analysis sees a partition. It draws the
partition's whole current from one node on each of its M6 supply pins, at the
partition's centre x, and the M6 between that node and the nearest crossing
M7 strap, with that crossing's cuts, sets the partition's drop. With M7 at a
10.8 um pitch the nearest strap crossed tiles 2 and 3 3.0 um from their centre,
and they read 3.35% (release-1). The tile columns' centres lie 187.206 um apart
and the switch's halfway between, so at a 10.4 um pitch a VSS and VDD pair lies
0.32 um either side of every centre. A second pair per column, the other way
round, gives each rail a second path, and the tiles then read 0.29% on VDD and
0.53% on VSS. The top's own cells set the rest: the M5 and M6 straps in the
strips and channels are 5.4 um apart, and the 63 M5 pitches are centred on the
core so that no cell at either edge is more than 0.5 um past a strap. Branch
1's repeater bank beside tile 1's window is the densest load of the top's own
(node-ir-1).

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off computes each level's power from the workload run's activity (one
flit a cycle on every input and every branch, 4,841 ns), in its own run, and
a top counts each partition at its own run's power as a macro. The table
gives each level by kind, in mW, for release-1.2, 1.4 and 1.5 (the switches
are the same layouts in 1.4 and 1.5). The
partitions' macro power is their SRAMs: the 2.0 mW that sign-off counts for
each register file, their leakage, and, in release-1.2, the clock energy of
their ``wclk`` and ``rclk`` pins. A node's clock, sequential and
combinational figures are the top's own cells, and its macros are the
partitions.

.. list-table:: Power at the workload (mW), release-1.2 to release-1.5
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level and release
     - total
     - clock
     - sequential
     - combinational
     - macros
     - leakage
   * - tile, release-1.2
     - 86.48
     - 2.32
     - 6.17
     - 7.53
     - 70.45
     - 1.20
   * - tile, release-1.4
     - 33.58
     - 1.89
     - 6.20
     - 6.33
     - 19.16
     - 1.19
   * - tile, release-1.5
     - 33.58
     - 1.90
     - 6.18
     - 6.34
     - 19.16
     - 1.19
   * - switch, release-1.2
     - 17.77
     - 1.71
     - 5.52
     - 10.55
     - 0
     - 0.05
   * - switch, release-1.4
     - 17.63
     - 1.72
     - 5.50
     - 10.41
     - 0
     - 0.05
   * - Rev B switch, release-1.2 and 1.4
     - 17.35
     - 1.66
     - 5.44
     - 10.25
     - 0
     - 0.05
   * - node, release-1.2
     - 393.29
     - 2.65
     - 7.59
     - 19.37
     - 363.67
     - 0.02
   * - node, release-1.4
     - 180.46
     - 2.65
     - 7.71
     - 18.17
     - 151.93
     - 0.02
   * - node, release-1.5
     - 180.44
     - 2.64
     - 7.58
     - 18.26
     - 151.96
     - 0.01
   * - Rev B node, release-1.2
     - 392.87
     - 2.65
     - 7.65
     - 19.31
     - 363.25
     - 0.02
   * - Rev B node, release-1.4
     - 180.66
     - 2.65
     - 7.70
     - 18.65
     - 151.65
     - 0.02
   * - Rev B node, release-1.5
     - 180.32
     - 2.65
     - 7.71
     - 18.28
     - 151.69
     - 0.01

The node drew 393.3 mW (Rev A) and 392.9 mW (Rev B) in release-1.2, and
180.5 mW and 180.7 mW in release-1.4, 54.1% and 54.0% less. Almost all
of the saving is the register files' clock pins. In the workload every flit
bypasses the FIFO, so the SRAMs are never read or written, and with their
clocks gated the 36 macros fall from 282 mW to 77 mW, of which 72 mW is the
2.0 mW a macro that sign-off counts. The rest of the node's power is the
tiles' flops and logic (about 14.4 mW a tile), the switch (17.6 mW, 10.4 of
it combinational) and the top's own 28.5 mW, of which 18.2 mW is
combinational: the repeaters, repair buffers and hold cells of the links among
other logic, not split further here. The combinational power, which holds the
hold and delay cells, fell by 6.1 mW over the Rev A node (1.2 mW a tile and
1.2 mW in the top). Release-1.5 draws 180.4 mW (Rev A) and 180.3 mW (Rev B):
its fewer but larger hold cells on the tops leave the power where it was.

Most of that saving rests on the register file's Liberty view, which has
typical figures only, and on a run that never writes or reads an SRAM. To show
the part that comes from the cells, ``scripts/power_table.py`` counts each
SRAM at exactly the requirements' 2.0 mW, in place of its Liberty energy and
leakage. Counted so, a tile drew 34.03 mW in release-1.2 and 32.42 mW in
release-1.5, and the node 183.5 mW (Rev A) and 183.1 mW (Rev B) against
175.8 mW and 175.7 mW, 4.2% and 4.0% less. Release-1.6 rebuilds
release-1.5's layouts and draws the same at the workload. At the
back-pressure run, which writes and reads every FIFO, the node drew 225.7 mW
(Rev A) and 225.6 mW (Rev B) in release-1.6, 160.4 and 160.3 mW with each SRAM
at 2.0 mW, and on release-1.10's layouts 226.7 and 226.4 mW (161.4 and
161.1 mW, runs named in ``runs/release-1.10.rst``, Power at full FIFOs); the
integration notes (Power at full FIFOs) give each level.

Floorplan
---------

The die is a rectangle wider than tall, routed to M7 in the top and to M6 in
the partitions. Over a partition the top has only M7, which is vertical, so
every horizontal run of a link needs a channel region of the top. Sizes below
are as built in the layout settings (``flow/settings``), in rows of 0.27 um.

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
     - M5, M6, M7
     - M5, M6 (pins on M6)

Channel widths
~~~~~~~~~~~~~~

A link carries 577 wires one way (valid and flit) and up to 12 the other way
(credit, ack valid, ack port, ack tag), 589 in all. Horizontal channels route
on M4 (48 nm pitch) and M6 (64 nm pitch), which give 36.5 tracks per um, and
vertical strips on M3 (36 nm) and M5 (48 nm), 48.6 tracks per um. The plan
derived its widths at 75% use of those two layers alone, which gives
589 / (0.75 x 36.5) = 21.5 um for a horizontal link channel (planned as 22 um)
and 16.2 um for a vertical strip (planned as 17 um).

The layout gives every channel that carries only a link 74 rows, 19.98 um,
in both directions. That puts a horizontal link at about 81% of the M4 and M6
tracks, above the plan's 75%. The global route of the top runs on M2 to M7
with the flow's 25% layer adjustment, and with the kept floorplan it left no
overflow (node-route-1). The built figure is therefore 19.98 um, and the 22 um
derivation stands only as the conservative estimate it was. The vertical strips
are 19.98 um as well, wider than the 17 um derived, and hold the port stages
beside their pins.

A channel that also holds cells needs more than its wires. Cells take M2 and
their vias block the tracks that a passing link needs. The plan's south strip
held link 2 and the stages of branches 0 and 1 at link width, and its global
route left 9,299 overflow markers, full in both directions at the south-west
corner (node-route-plan). The built south strip is 100 rows (27.0 um) and holds
branch 1's stage under link 2's lane. Branch 0's stage moved beside tile 0's
branch window. Link 3's lane holds its repeater banks and is 90 rows
(24.3 um). At 19.98 um the lane left 2 markers and -56.2 ps after placement,
and at 24.3 um none (node_route).

.. list-table:: Regions as built
   :header-rows: 1
   :widths: 30 16 16 38

   * - Region
     - Plan (um)
     - Built (um)
     - Carries
   * - south strip
     - 22
     - 27.0
     - link 2, branch 1's and link 2's stages
   * - mid channel
     - 22
     - 19.98
     - branch 1
   * - link 3 lane (north band)
     - 22
     - 24.3
     - link 3 and its repeater banks
   * - Rev A part of the north band
     - 17
     - 17.82
     - APB block and reset synchronizers
   * - west and east strips
     - 17
     - 19.98
     - link 3 and branch 0 in the west, links 2 and 3 in the east, and the
       port stages beside their pins
   * - gaps beside the switch
     - 6
     - 6.048
     - straight wires between tile and switch faces, no rows

The gaps carry no cells because the switch's halo is half a gap. A net that
crosses a gap takes no buffer, since one that did was legalized outside the
gap and cost the switch-to-tile path 120 ps (node-place-2).

Partitions
~~~~~~~~~~

The tile's outline comes from its synthesized area at a starting utilization
of 53% with the 2x2 grid's width over height of 1.15. With the 64-tag netlist
that gives 115.074 x 100.44 um. Its nine SRAMs sit in one row along the bottom
edge, backs together in pairs, which leaves channels for their pins. The upper
50 um of the left face carries the branch link (0.5 to 25 um below the inner
corner) and the upstream link (25.5 to 50 um), and the upper 50 um of the
right face carries the switch interface.

The switch's outline comes from its faces and its crossbar, not from its cell
count. Its die is 60.048 x 122.04 um (core 58.92 x 120.96 um). The crossbar's
2,304 input bits cross the horizontal midline on M3 and M5 in about 60 um,
about 80% of those tracks. Each side face holds two windows that face the
tiles' switch windows across the mid channel, from 10.5 to 60 um off the
switch's horizontal midline, so a face spans 120 um of its 122.04 um. The band
between the two windows of a face (20.4 um around the midline) is kept free of
cells, so that its M3 and M5 carry only the crossing wires. With cells there,
detailed routing stopped at 42 markers, and without them it closed
(switch-route-1a and switch-route-1b).

.. list-table:: Partition utilization
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Level and run
     - Floorplan
     - After scan swap
     - Placed
     - Routed
     - Die (um)
   * - tile, tile-place-1 and tile-route-1b
     - 53%
     - 58.5%
     - 60.6%
     - 66.2%
     - 117.8 x 102.6
   * - tile, tile-route-2
     -
     -
     -
     - 67.2%
     - 115.1 x 100.4
   * - tile, flow reports of the 64-tag netlist
     - 52.8%
     - 58.4%
     - 62.1%
     - 67.6%
     - 115.074 x 100.44
   * - switch, switch-place-1 and switch-route-1b
     - 23%
     - 26.1%
     - 29.3%
     - 31.0%
     - 60.048 x 122.04
   * - switch, flow reports
     - 23.3%
     - 26.1%
     - 34.4%
     - 36.2%
     - 60.048 x 122.04

The tile starts at its 53% target. The switch misses the requirement's 48%
starting utilization and starts at 23%. This target is not met. Its outline is
set by the faces and the crossbar cut, and the cells at that count fill less
than half of it. The miss is listed in the floorplan check's file of known
misses, and the switch is placed at a density of 0.40 to spread its cells for
wiring room.

Placement
~~~~~~~~~

The tiles sit at the four corners of a 2x2 grid, and the switch sits centred
on the mid channel in the centre column between them, so every tile's inner
corner faces the switch near the die centre.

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
     - branch link from 0.5 to 25 um below the top corner, upstream link
       from 25.5 to 50 um below it
   * - right (inner)
     - switch interface from 0.5 to 50 um below the top corner
   * - top (inner)
     - clock, reset, ranges, branch acks in, errors, scan

The plan kept the switch interface in 45 um of the inner face. The layout
uses 50 um, and the switch's faces follow it.

The die is built from these sizes. From south to north Rev A stacks the
south strip (27.0), tile 0 (100.44), the mid channel (19.98), tile 1
(100.44), link 3's lane (24.3) and the strip that Rev B gives away (17.82),
289.98 um in all. From west to east it stacks the west strip (19.98), a tile
(115.074), a gap (6.048), the switch (60.048), a gap (6.048), a tile
(115.074) and the east strip (19.98), 342.252 um in all. The Rev A die is
342.252 x 289.98 um, a ratio of 1.18 (node-route-1), and the Rev B die
342.252 x 272.16 um (release-1.0). The plan's first estimate was
354 x 283 um.

Link routes
~~~~~~~~~~~

* Links 0 and 1 enter their tiles straight from the west pins beside them.
* Link 2 enters at the bottom of the west edge, runs east in the south strip
  and rises in the east strip to tile 2's window near mid-height.
* Link 3 enters just above link 1's pins, rises in the west strip, runs east
  in its lane in the north band and comes down the east strip to tile 3.
* Branches 2 and 3 leave straight east beside their windows near mid-height.
* Branch 0 runs from tile 0's branch window down the west strip to its stage
  in the south-west corner, beside its pins, so that the stage's outputs see
  a clock-to-output delay and a short wire (node-ir-1). Link 2's wires pass
  over the stage from their west pins.
* Branch 1 leaves tile 1 through a repeater bank beside its window, turns
  into the mid channel at a second bank and goes down over tile 0 on M7 to
  the south pins under tile 0, in a band of 55 um.

No stretch of a strip or channel carries two links. No port stage lies in a
lane that a link runs along. Links 2 and 3 have banks of BUFx6f repeaters
at their corners and along the way (link 2 at the south centre and the
south-east corner, link 3 at both ends and two points of its lane), which
keep each stretch near 110 um. Repair then adds repeaters between two banks
inside the channel that joins them (node-place-2 and node-route-1). The routes
need repeaters but no extra pipeline stage. After placement link 3 keeps
150 ps, link 2 161 ps and branch 1 304 ps (node-place-2).

Pins
~~~~

West and east pins must stay below 80% of the Rev A height (232.0 um) and
85% of the Rev B height (231.3 um). Positions are from the south-west corner
as the settings place them.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Edge
     - Group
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
     - 57.48 to 112.48, under tile 0
   * - north
     - scan
     - 111.13 to 163.13
   * - north
     - ``core_clk``
     - 170.63 to 173.13
   * - north
     - resets and APB
     - 179.13 to 251.13

The highest west pin is at 222.42 um, 76.7% of the Rev A height and 81.7% of
the Rev B height, so it lies 8.9 um below the tighter of the two limits. The
floorplan check holds Rev A's west and east pins below 80% of the Rev A height
and Rev B's within the southern 85% of the Rev B edge, on the placed and on the
final layout, and the revision check holds every west, south and east pin of
Rev B to its Rev A place.

Rev B
~~~~~

Rev B gives the north neighbour a full-width strip of 6% of the height. Six
percent of the Rev A height is 17.40 um, rounded up to 17.82 um so that both
cores keep whole row pairs, and the Rev B die is 342.252 x 272.16 um. The tiles
keep their Rev A layouts and positions, and the north band gives up the strip
and keeps link 3's lane. The APB block and the reset synchronizers move into the
centre column above the switch. West, south and east pins keep their places, and
the north pins keep their x and order and follow the new edge.

The Rev A switch outline, the tiles' switch windows and the Rev B switch were
decided together. The tiles' windows stay as laid out (0.5 to 50 um from each
inner corner), so a switch face needs the Rev A height of 122.04 um, and the
Rev B switch can only give up width. Every flit bit crosses the switch's
horizontal midline, and about 2,420 nets cross it in all, 2,304 of them flit
bits that cannot be moved off it. At the Rev A width they take 86% of the M3
and M5 tracks, and the switch routes with a 20.4 um band free of rows along the
midline. The outline 8% smaller in area, 55.188 um wide, puts them at 94%. Its
band routes, but the rows beside the band, which every crossing still passes and
whose cells take M3 for their pins, stopped at 2,721 violations, and none of
six settings changes closed them (switch-revb-1). With M1 for the crossing nets
inside the band as well, 23 violations stayed in one corner just above the band
(switch-revb-2). In those rows each M5 strap pair of the grid and its three-cut
via stacks took about 14 of the tracks the crossings need. Within 21 um of the
midline each strap now keeps one track at its inner edge, with single-cut stacks
from the rails, and a pair of such straps 0.9 um inside each face feeds the
port buffers there, where the drop is largest. The 55.188 um switch then routes
clean (switch-revb-3), and Rev B takes that outline, 8.1% smaller in area than
Rev A. It starts at 25.4% utilization against the requirements' 52%.

.. list-table::
   :header-rows: 1

   * - Item
     - Rev A
     - Rev B
   * - die (um)
     - 342.252 x 289.98
     - 342.252 x 272.16
   * - north band (um)
     - 42.12 (24.3 lane, 17.82 strip)
     - 24.3 (lane)
   * - switch outline (um)
     - 60.048 x 122.04
     - 55.188 x 122.04
   * - gaps beside the switch (um)
     - 6.048
     - 8.478
   * - APB block and reset synchronizers
     - north band, above link 3's lane
     - centre column, above the switch

The switch stays centred on the centre column and on the mid channel, so its
faces meet the tiles' windows at the Rev A pin heights, and the gaps beside it
widen. The halo stays half the Rev A gap, and a step after the taps takes the
rows that the wider gaps leave out of them. Those gaps then hold no cells, so
the top's M5 straps within the halo are taken out and its M6 straps end at the
halo. One M5 pair had come to lie 0.15 um from the switch's west face, where it
stopped the top's detailed route (switch-revb-3).

Rev B's ID
~~~~~~~~~~

Rev B's ID register reads 0x4D52_4E42 ("MRNB"), where Rev A's reads 0x4D52_4E41.
Rev B's design is frozen, so the change is made as an ECO on the frozen Rev B
top, and the RTL, testbench and flow in the repository stay as frozen for both
revisions. Make rebuilds the frozen top from them around the current tile,
which release-1.9 laid out again for the 6-bit count of credits owed, and the
ECO then edits that database. ``eco/revb_id/`` holds the ECO's change to the RTL
(the ID constant in ``rtl/mrn_regs.sv``) and to the testbench (the ID that it
expects at the APB port), which make applies to a copy in
``build/eco/revb_id/``. That copy's RTL is synthesized as the top is, and the
equivalence tool, run between the frozen top's routed netlist and this
synthesis, names the differing cone: the next state of ``u_regs.resp_q[0]`` and
``resp_q[1]``, the read data's two low bits, the only bits in which the two IDs
differ.

The edit (``flow/eco/revb_id.tcl``) runs on the frozen top's routed and filled
database and finds each object from the registers' names.

- Bit 0. Its read mux ORs the ID decode with the status term in an AO21 whose
  output is ANDed with not-write. The AO21's ID input is rewired to
  ``write_c``, which that AND turns into 0, so the term reads the status bit
  alone. This part changes metal only.
- Bit 1. Its read mux ends in a NAND2 of two OA gates, and every OR group of
  those is already 1 when ID is read, so no input of a placed cell can take the
  ID term, and the design has no spare cells. One AO21 (ID decode and
  not-write, or the old data) is added before the register's D pin, in the
  nearest free sites.

Every other cell is locked while the new gate is placed, only the fillers that
it covers are taken out, and only the nets whose pins change are routed again.
The result, in ``build/flow/mrn_node_revb_id/``, is signed off under
``signoff/mrn_node_revb_id.toml`` with Rev B's limits and a ``[frozen]`` table
that starts at the frozen top, and it is the Rev B top that is handed off. The
tiles, the Rev B switch and every Rev A database stay as they were.

Speed grade (1.15 GHz)
----------------------

The 1.15 GHz grade is Rev A built again at a core period of 869 ps. Its RTL
and testbench are Rev A's as released, and it keeps Rev A's outline
(342.252 x 289.98 um), pins and power grid, so that it drops into the same
place in the fabric. Every other Rev A target stands: 28 ps of setup and 8 ps
of hold uncertainty, setup at SS and hold at SS and FF, insertion at most
600 ps and skew at most 100 ps, SLVT at most 35% of the cells, 2% of IR drop
per rail split as in Rev A, the channels, pin sides and the tile's 53%
starting utilization. APB (2.0 ns at 200 MHz) and scan shift (100 MHz) do not
change, and the bench's throughput goals of 3,960 per kcycle count per cycle.

The grade's levels are ``mrn_tile_1150``, ``mrn_switch_1150`` and
``mrn_node_1150``. The names keep clear of ``_fast``, which the views already
use for the FF corner, and each has its own synthesis, constraints, budgets,
flow settings, layout folder and sign-off configuration:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Files
   * - Constraints
     - ``constraints/mrn_*_1150.func.sdc``, ``.shift.sdc`` and ``.ports.sdc``
   * - Partition budgets
     - ``constraints/mrn_tile_1150.budgets.sdc``, ``mrn_switch_1150.budgets.sdc``
   * - Flow settings
     - ``flow/settings/mrn_*_1150.tcl``, each reading Rev A's and changing
       only what this section names
   * - Sign-off
     - ``signoff/mrn_*_1150.toml`` and the locked ``.limits.toml``
   * - Designs
     - ``designs/mrn_*_1150.json`` (the period and the grade's constraints)

No input of a released level changes, so make rebuilds none of them. Every
value that follows from the period is computed from it: the partitions' shares,
the node's link budgets and scan share, and the APB crossing bound, which is
one core period (``crossing_bound`` in ``mrn_node_1150.ports.sdc``, 869 ps
where Rev A writes 943).

Node port budgets
~~~~~~~~~~~~~~~~~

The neighbours run at the same clock, so the link budgets keep Rev A's share
of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Share
     - Rev A (943 ps)
     - Grade (869 ps)
   * - ``upK_valid``, ``upK_flit`` in
     - 44.5%
     - 420 ps
     - 387 ps
   * - ``upK_credit``, ``upK_ack_*`` out
     - 40.3%
     - 380 ps
     - 350 ps
   * - ``brJ_valid``, ``brJ_flit`` out
     - 49.8%
     - 470 ps
     - 433 ps
   * - ``brJ_credit``, ``brJ_ack_*`` in
     - 49.8%
     - 470 ps
     - 433 ps
   * - ``scan_in``, ``scan_out`` (functional mode)
     - 25%
     - 50%
     - 217 ps
   * - APB, against ``apb_clk``
     - 40%
     - 2.0 ns
     - 2.0 ns

The scan ports take less than in Rev A. In the functional mode a scan path
runs from the node's pin through the top's repeaters to a partition's scan
pin, and Rev A's shares (50% at the node's pins and 50% at the partition's,
with about 110 ps of repeaters between) add up to more than the cycle. In the
grade the node's ports take 25%, the top's repeaters what the prototype
measured, and the partitions the rest (scan inputs within 75% of the tile's
cycle and 60% of the switch's), so the three add up to less than 869 ps by
construction.

Budgets from a flat prototype
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.06 GHz the partitions were closed first and their budgets were mended
afterwards, four times, each time against layouts that could no longer move
(Partition port budgets). The grade turns that round. A first pass of both
partitions at 869 ps, with Rev A's shares, gives placed and routed layouts and
their views, and the top is built around those at 869 ps. The flat timing
check on that prototype measures, for every partition pin, the earliest and
latest arrival after the partition's own mean clock arrival, and for every
output the time that the level needs. ``scripts/grade_budgets.py`` takes each
pin group's worst over a tile's four places, both corners and both modes,
and proposes the budget that keeps 6 ps of hold and 10 ps of setup margin for
the top. Where the partition's own paths could not meet a proposed budget,
the budget was set at what they could meet, and the top was changed where a
figure showed a cause that it could remove. The partitions were then closed
against the budgets that resulted.

Two limits bound what a budget can ask. The earliest input arrival that a tile
can take without hold buffers is set by its input register, which its tree
clocks well ahead of its mean at SS but only a few ps at FF, so the link inputs
need 14 ps (at 4 ps the tile padded every link bit and lost 50 ps of setup, run
e). The latest is set by the tile's own paths, whose slack per pin group
bounded several budgets (the link inputs at 75%, the ranges at 75%, the acks at
78%), and by sign-off's window for port registers, which at 869 ps holds them
within 43.45 ps of the mean: the tile's input register came 44.4 to 47.7 ps
early behind Rev A's padding buffer, and sits behind a BUFx5 in the grade.

The top removes one cause of the 1.06 GHz misses and keeps Rev A's
arrangement elsewhere. The switch's column of trunk buffers has nine stages
where Rev A has seven. In the prototype the switch was clocked 23 ps (SS) and
29 ps (FF) ahead of the tiles' mean; in the grade its mean lies 1 to 6 ps
after the tiles' at SS and 15 to 19 ps ahead at FF, since the trunk's
buffers and the partitions' own trees scale differently between the corners.

The other causes were worked on in the top and given back. Links 0 and 1 reach
tiles 0 and 1 early because their port stages' flit registers are clocked ahead
of the tiles' mean, and branch 2's and 3's take the tiles' outputs late. One
more padding buffer on the west group's gates and one or two fewer on the east
group's moved those figures as planned, but at 869 ps sign-off holds every port
register within 43.45 ps of the mean over the top's registers, and the groups
are already spread across most of that window. Each such change put one group
outside it (record grade-budgets-1, runs n and o), and a padding buffer moves a
group by about 13 ps at SS. The port stages keep Rev A's groups, and the links'
earliest arrival at tiles 0 and 1 stays a miss in ``signoff/pending``.

Link 3's 576 flit registers hang on a clock path of their own from the hub of
the stage's gates down. In the grade's top that hub, ``clock_link3_gates``, is
the regular-threshold variant of its BUFx12f, set by a clock ECO between the
top's detailed routing and its fill (``flow/eco/node_1150_clock.tcl``); the
variant has the same footprint and pins, so no cell or wire moves. It clocks
the group about 5 ps later at SS, 39.8 ps ahead of the top's mean and inside
the window, where the low-threshold hub leaves it 44.1 ps ahead; link 3's
setup to tile 3 is then +23.6 ps at SS (sign-off in run release-1.10, commit
c686740, against release-1.9, commit ce67ddc; record grade-port-skew-1).

Long links
~~~~~~~~~~

At 1.06 GHz link 3 ran about 640 ps of repeated wire from its port stage
beside the west pins to tile 3, and reached the tile 768 ps after its mean at
SS. In the grade's prototype it reached tile 3 at 697 ps and link 2 tile 2 at
700 ps. The wire from the pins to each stage used little of the 454 ps that
the 387 ps input budget leaves, so the stages were placed along the runs, link
3's in its lane and link 2's in the south strip, with banks of repeaters from
the pins (runs g to o). That brought link 3 to 502 to 564 ps and link 2 to
590 to 611 ps. It did not hold together with the rest: 40 um along the lane
the enable of link 3's early clock gate from ``up3_valid`` missed by 53 ps,
the stages' flit registers left sign-off's window for port registers (link 3's
by 87.5 ps ahead of the mean) and, once clocked back into it, the top's hold
repair crowded the lane and the flat paths from the pins missed by 33 ps.
The grade keeps both stages beside their pins. The flat paths of both links
close, and the tile takes the links at up to 75% of the cycle (its input
register is clocked ahead of its mean), which both links miss, link 2 by
19.7 ps and link 3 by 29.5 ps (``signoff/pending``).

Partition budgets
~~~~~~~~~~~~~~~~~

Each budget below is an earliest arrival in ps after the partition's mean
clock arrival (for an output, minus the time until which the output must
hold), and a latest arrival (input) or the time that the level above takes
(output) as a share of the period, so that the shift mode scales it. The last
column gives the worst figure of the layouts that the grade holds (run p of
grade-budgets-1, the same as the release run's) at SS unless marked. Four
groups miss their budget there: ``up_valid`` and ``up_flit`` (links 0 and 1
early at tiles 0 and 1 at FF, links 2 and 3 late at tiles 2 and 3), tile 3's
acks to link 3's stage and tile 0's branch outputs to branch 0's stage, at 30
pins at SS and 627 at FF. Release-1.9, whose tile and top were laid out again
for the 6-bit count of credits owed, breaks 7 pins at SS and 312 at FF (link 1
early at tile 1, links 2 and 3 late, tile 3's acks). They stand in
``signoff/pending``.

.. list-table:: Tile budgets at 869 ps
   :header-rows: 1
   :widths: 34 14 18 34

   * - Ports
     - Earliest
     - Latest
     - Worst figure in the grade's layouts
   * - ``up_valid``
     - 8
     - 60% (521)
     - 1.5 at tile 1 (FF), 550.3 at tile 3
   * - ``up_flit``
     - 14
     - 75% (652)
     - -1.3 at tile 1 (FF), 681.3 at tile 3
   * - ``ack_valid``, ``ack_tag``
     - 20
     - 78% (678)
     - 29.4 at tile 3 (FF), 560.2 at tile 0
   * - ``br_credit``
     - 11
     - 60% (521)
     - 17.3 at tile 3 (FF), 346.8 at tile 1
   * - ``tile_id``
     - 28
     - 68% (591)
     - tied in every place
   * - ``rst_n``, ``range_lo``, ``range_hi``
     - 28
     - 75% (652)
     - 92.3 at tile 3 (FF), 578.9 at tile 2
   * - ``grant``
     - 28
     - 40% (348)
     - 54.4 at tile 1 (FF), 271.2 at tile 2
   * - ``xb_valid``, ``xb_flit``
     - 16
     - 58% (504)
     - 23.5 at tile 1 (FF), 428.3 at tile 1
   * - ``scan_in``
     - 28
     - 75% (652)
     - 46.5 at tile 1 (FF), 570.4 at tile 3
   * - ``up_credit``, ``up_ack_valid``, ``up_ack_tag`` (out)
     - -2
     - 74% (643)
     - 669.6 at tile 3
   * - ``br_valid``, ``br_flit`` (out)
     - -31
     - 66% (574)
     - hold until 5.9 at tile 3, 636.5 at tile 0
   * - ``err`` (out)
     - -13
     - 74% (643)
     - 473.0 at tile 1
   * - ``tq_valid``, ``tq_targets``, ``sw_flit``, ``fifo_credit`` (out)
     - -16
     - 54% (469)
     - 464.5 at tile 3
   * - ``scan_out`` (out)
     - 0
     - 76% (660)
     - 588.2 at tile 3

.. list-table:: Switch budgets at 869 ps
   :header-rows: 1
   :widths: 34 14 18 34

   * - Ports
     - Earliest
     - Latest
     - Worst figure in the grade's layouts
   * - ``tq_valid``, ``tq_targets``, ``fifo_credit``
     - 20
     - 40% (348)
     - 64.8 (FF), 221.8
   * - ``in0_flit`` to ``in3_flit``
     - 17
     - 40% (348)
     - 47.9 (FF), 274.5
   * - ``rst_n``
     - 16
     - 60% (521)
     - 71.1 (FF), 237.8
   * - ``scan_in``
     - 0
     - 60% (521)
     - 25.6 (FF), 410.9
   * - ``grant`` (out)
     - 0
     - 59% (513)
     - 423.2
   * - ``out0_*`` to ``out3_*``, ``err_credit`` (out)
     - -23
     - 50% (434.5)
     - hold until 16.0 (FF), 300.7
   * - ``scan_out`` (out)
     - 0
     - 60% (521)
     - 411.0

Thresholds, clock tree and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps for the slow corner at 869 ps with all three thresholds, and
puts SLVT only where its estimate needs it. The flops and clock buffers stay
at LVT and RVT as in Rev A. Synthesis left 0.3% (switch) to 5.8% (tile) of the
cells at SLVT, but layout repair adds most of the share, as it took Rev A's
switch from 0.3% to 26.9%. Release-1.9 measured 14.0% in the tile, 28.1% in
the switch and 13.7% over the node, under 35% on every level; the SLVT share
check counts it per level and over the node.

The clock tree is Rev A's trunk with the change above. The tiles' mean
clock arrival in the flat node is 411.8 to 416.4 ps at SS (run p),
under the 600 ps cap, and the flat clock tree check holds insertion and skew
to their limits.

Dynamic power scales with the clock, so the grade draws about 8.5% more than
Rev A at the same activity, with each SRAM counted at 2.0 mW as the locked
limits give. The IR drop grows in the same proportion and stays within each
level's share of 2%.

Partition port budgets
----------------------

A partition's inputs come from a register in the top or in a neighbour plus
wire, and its outputs are registered. The constraints (``mrn_tile.ports.sdc``
and ``mrn_switch.ports.sdc``) give each port a delay outside the partition as
a share of the period, counted from a register near the mean clock arrival.
The shares below are those of the functional mode (943 ps), and the rest of the
period is left inside.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 34 24 14 28

   * - Ports
     - Other end
     - Delay
     - Left inside the tile
   * - ``up_valid``, ``up_flit``
     - top port stage, up to 450 um
     - in 60% (566 ps)
     - 377 ps to ``in_q``
   * - ``ack_valid``, ``ack_tag``
     - top branch stages, up to 450 um
     - in 60%
     - 377 ps to ``ack_q``
   * - ``br_credit``
     - top branch stage, up to 450 um
     - in 60%
     - 377 ps
   * - ``rst_n``, ``tile_id``, ``range_lo``, ``range_hi``
     - top registers and ties
     - in 60%
     - 377 ps
   * - ``grant``
     - switch register, abutted
     - in 30% (283 ps)
     - 660 ps for the pop mux and gate enables
   * - ``xb_valid``, ``xb_flit``
     - switch output register, abutted
     - in 50% (472 ps)
     - 472 ps to ``fin_q``
   * - ``up_credit``, ``up_ack_valid``, ``up_ack_tag``
     - top port stage, up to 450 um
     - out 60%
     - 377 ps
   * - ``br_valid``, ``br_flit``, ``err``
     - top branch stage and ERR register
     - out 60%
     - 377 ps
   * - ``tq_valid``, ``tq_targets``, ``sw_flit``, ``fifo_credit``
     - switch, abutted
     - out 50%
     - 472 ps

.. list-table:: Switch ports
   :header-rows: 1
   :widths: 34 24 14 28

   * - Ports
     - Other end
     - Delay
     - Left inside the switch
   * - ``tq_valid``, ``tq_targets``, ``in0_flit`` to ``in3_flit``,
       ``fifo_credit``
     - tile registers, abutted
     - in 40% (377 ps)
     - 566 ps, across the crossbar for the flits
   * - ``rst_n``
     - top reset stage
     - in 60%
     - 377 ps
   * - ``grant``, ``out0_valid`` to ``out3_flit``
     - tile pop logic and ``fin_q``, abutted
     - out 50%
     - 472 ps
   * - ``err_credit``
     - top ERR register
     - out 50%
     - 472 ps

The plan asked that the two budgets of one connection add up to at least
915 ps (the period less 28 ps of setup uncertainty) plus the wire. The
abutted pairs as constrained add up to less. Tile to switch is 50% + 40%
(849 ps), the grant 50% + 30% (754 ps) and the crossbar 50% + 50% (943 ps).
Their inside allowances therefore overlap, and a partition that meets its
own budgets does not by itself close the connection. These paths are closed
in the top's timing with the partitions' views, where tile to switch kept
199.7 ps and switch to tile 218.6 ps after placement (node-route-1).

Hold budgets count the same way, as the earliest arrival after the mean clock
arrival, and are held in ps, since the shift period would scale a share. The
tile's inputs take 28 ps, from their earliest arrival of 51 ps in the routed
node of release-1.0 at FF. The Rev A switch takes budgets derived the same way from the Rev A
node (``mrn_switch.budgets.sdc``). In release-1.3's routed node at FF, on
sign-off's parasitics, the earliest flit bit came 33.8 ps after the switch's
mean clock arrival, the queues and credits 67.8 ps, the reset 93.5 ps and the
scan inputs 10.3 ps. The flits take 17 ps, the queues, credits and reset 28 ps,
and the scan inputs keep 0 ps, which cut the switch's hold and delay cells from
1,652 to 225 (switch-budgets-1). The Rev B switch has constraints of its
own (``mrn_switch_revb.func.sdc`` and ``.shift.sdc``), which set 15 ps on the
flits and 28 ps on the queues, credits and reset before reading Rev A's. In the
routed Rev B node of release-1.0 at FF the earliest flit bit came 30.4 ps after
the switch's mean clock arrival (31.7 ps on sign-off's parasitics), the queues
and credits 65.8 ps and the reset 49.1 ps. The scan inputs came after 4.7 ps and
keep 0.

The flat timing check holds every partition pin of each top to these
budgets, at both corners and in both modes, counting from the mean clock
arrival of the partition's registers in the flat top. The tops of release-1.5
break them at about 3,000 pins at FF and 2,000 at SS. The largest groups are
the link inputs of tiles 0 and 1, which arrive 12 to 13 ps after the tiles'
mean against 28 ps, the crossbar between switch and tiles, whose registers
are clocked about 20 ps apart, the branch outputs of tiles 2 and 3 into the
east group's later registers, link 3's long path into tile 3 (768 ps against
566 ps at SS), and the scan ports, which the top's repeaters take past half
the period. The flat paths close through the partitions' layouts, which are
faster than their budgets; the split does not. Four attempts to mend it
(record partition-budgets-1) each broke the goals on placed cells or hold
cells, or the top's own timing, and the miss stands in ``signoff/pending``.

The scan ports get 50% of the period each way in both modes, 5 ns of the
10 ns shift period. In functional mode ``scan_en`` is held at 0, and the
scan ports' half-period budgets are what limit the top's worst functional
paths (node-place-2, node_clock). The top's own pins use the budgets of the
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
       the gap between pops of every input and checks the shares. On every
       branch the switch's count is then held at 0 to 3 credits, one for each
       higher-ranked input that waits on it and on a full branch. Each credit
       above that count must let the streaming input pop exactly once, 8
       cycles after the credit reaches the branch pin, while a fourth input
       streams to a free branch without a gap. Filling each FIFO from empty
       must take exactly its 128 flits and the downstream's depth.
   * - ``+test=drain``
     - The first review's case 3. Backlogs drain through shallow receivers
       while flits keep arriving, with order and count checked on every
       branch.
   * - ``+test=errors``
     - Each ERR bit, and the tracker meetings of the interface
       specification (several acks for one tag, more acks than the count, an
       ack for a tag never set, tag reuse, a last flit with no target,
       transfers with differing masks or tags), stray acks in the cycle
       before, at and after a set, overlapping and empty ranges,
       ``up_overflow`` and ``br_credit_overflow``. An ack with no count at
       every tag of every input, one ack more than the count in each group of
       16 tags, and four tags done in one cycle after idle cycles, which must
       leave in round-robin order from the tag after the last one sent. A tag
       done and picked in one cycle is not aimed at, and ``err_credit``
       cannot be raised from the ports.
   * - ``+test=registers``
     - Register map, reset values, read-only and unmapped accesses, RANGE
       writes and RANGE_STATUS, and ERR events during a clearing write. Every
       single-bit mask and a full mask from every input under ranges from each
       mask bit up to bit 31, from bit 0 up to each bit, and one-bit, empty,
       overlapping and adjacent ranges, with the branches reached and the bits
       carried.
   * - ``+test=reset_traffic``
     - Core reset alone at 8 cycles in mid traffic with the bench's
       neighbours released up to 31 cycles later, APB reset alone in
       traffic, and both resets with a write under way. Register values,
       every credit back and full rate after each.
   * - ``+test=reset_apb``
     - Core, APB and both resets in each cycle of a register write and read,
       and an access in the first cycle after each reset.
   * - ``+test=latency``
     - The 10-cycle latency, the credit in cycle 7 and the merged ack within
       8 cycles of the branch ack on an idle node, before and after a core
       reset. After the release a flit sampled at edge 5 is lost and one at
       edge 6 is taken. The first credit comes 38 cycles after the release
       on all four links in one cycle, which is how the common release of
       the partitions' ``rst_q`` is seen from the ports.
   * - ``+test=link_rules``
     - The integration rule broken. A downstream returns its depth twice
       (the counter stops at 63 with ``br_credit_overflow``), flits are sent
       without credit in the holdoff, a sender is released 40 cycles late
       (it loses the credits sent before its release, 2 in the run with seed
       10), and the node is reset alone while the senders are not. Both ends
       are then reset together and every credit must come back. Last, the
       node is reset alone again and inputs 0 and 2 send 6 and 31 flits with
       mask 0 in the holdoff, which must come back as 16 and 41 credits
       (10 on the idle inputs) before random traffic runs on every link.
   * - ``+test=backpressure``
     - Each branch's downstream stops for 300 cycles in every 1,000, a
       quarter period after the branch before it, while every input sends
       whenever it holds a credit (about 0.8 flits a cycle for each branch).
       Each FIFO must hold exactly 128 flits when its branch restarts and
       must empty before its next stop, four times over, with the checks of
       the random runs. It gives the activity of full FIFOs for power, and
       runs in the tile's, the switch's and ``make bench``'s lists but not
       the node's, which is full.

The reset runs are also built with a random start state for every register.

Every run ends with ``BENCH PASS`` under Verilator. The thirteen runs of
``make bench`` take 4.0 s together (record bench-survivors-1), of which
``backpressure`` takes 0.14 s.

The protocols are model-checked in Murphi before their RTL is trusted (``make
model``, outside CI). The results, with what each model leaves out, are in
the models' notes (``model/README.rst``).

.. list-table:: Protocol models
   :header-rows: 1
   :widths: 18 40 14 28

   * - Model
     - Checks
     - Result
     - Left out
   * - ack tracker (``tracker_pipe.m``)
     - One input's tracker at three tags, cycle by cycle, with up to four
       acks a cycle. One merged ack per transfer and none early, an ack
       within four cycles, and ``err[2]`` to ``err[4]`` exactly in their
       cases. The old set rule must fail.
     - pass (8,904 and 25,422 states), old rule fails as expected
     - two stray acks in one cycle, and the state after ``err[2]`` or
       ``err[3]``, from which the model restarts at reset
   * - allocator (``allocator.m``)
     - Four inputs and three branches under the ranked rule. A waiting input
       is granted before the seventh round of its wait ends, and six rounds
       are not enough.
     - pass at 7 (25,522,853 states, 226 s), fails at 6
     - acks, and the FIFOs beyond an abstract depth of 4
   * - plan's allocator (``allocator_plan.m``)
     - The parking rule and second pointer on the starvation case.
     - fails as expected
     - every other traffic pattern
   * - link protocol (``protocol.m``)
     - Three inputs, two branches, buffers and FIFOs of two, one tag, a
       holdoff of one cycle. Credit conservation on every link, the order
       copy against the buffer, tag ownership, order of two marked flits,
       and no deadlock.
     - pass (748,051 states); order at two inputs (325,758 states)
     - bypass, SRAM read latency, range masks, the picker over several
       tags, and order with a third input between the marked flits

Each counterexample became a testbench case. The tracker's old-rule trace is
the stray ack at a set in ``+test=errors``, and the allocator's six-round wait
is a case of ``+test=starve``.

Sign-off runs with the ``signoff`` command per level (``mrn_tile``,
``mrn_switch``, ``mrn_node``) and both revisions. CI runs the lock, design and
bench checks, the flow through global placement and the early checks. ``make
signoff`` rebuilds every level from a clean checkout to GDS. Our own scripts
cover the scan shift simulation through all 24 chains, a four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy and the floorplan check. In ``make signoff`` the flat
timing and flat clock checks read the netlists and parasitics that sign-off
writes for each level, because the router's own extraction read the Rev B
top's south port stages 20 ps early at FF (node-revb-hold).

Placed cells
------------

The requirements plan about 110,000 placed cells in all (19,000 a tile,
22,000 for the switch and 12,000 of the top's own), and call every size an
estimate. Release-1.2 placed 159,705 in Rev A and 159,257 in Rev B,
release-1.4 144,972 and 146,423, release-1.5 144,251 and 144,265, and
release-1.9, with the tile laid out again for the 6-bit count of credits owed,
143,946 and 143,581. The tables count each level's final layout by kind
(``scripts/cell_kinds.py``, which fails on a cell that fits no kind); fill and
tap cells are left out, and so are the five partition instances of the top.

.. list-table:: Placed cells by kind, release-1.2
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - Kind
     - tile
     - switch
     - top own
     - switch Rev B
     - top own Rev B
   * - logic
     - 9,042
     - 8,586
     - 5,270
     - 8,578
     - 5,270
   * - flops
     - 8,694
     - 2,717
     - 4,975
     - 2,717
     - 4,975
   * - clock tree
     - 558
     - 151
     - 362
     - 149
     - 357
   * - hold and delay
     - 3,387
     - 1,652
     - 6,065
     - 250
     - 7,558
   * - repair buffers
     - 2,653
     - 1,926
     - 8,431
     - 1,926
     - 8,171
   * - port buffers
     - 2,414
     - 4,650
     - 36
     - 4,650
     - 22
   * - repeaters
     - 0
     - 0
     - 5,536
     - 0
     - 5,286
   * - tie cells and macros
     - 587
     - 0
     - 8
     - 0
     - 8
   * - placed
     - 27,335
     - 19,682
     - 30,683
     - 18,270
     - 31,647

.. list-table:: Placed cells by kind, release-1.4
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - Kind
     - tile
     - switch
     - top own
     - switch Rev B
     - top own Rev B
   * - logic
     - 9,060
     - 8,578
     - 5,271
     - 8,578
     - 5,272
   * - flops
     - 8,694
     - 2,717
     - 4,975
     - 2,717
     - 4,975
   * - clock tree
     - 621
     - 145
     - 358
     - 149
     - 353
   * - hold and delay
     - 150
     - 225
     - 4,855
     - 250
     - 5,777
   * - repair buffers
     - 2,969
     - 2,078
     - 8,078
     - 1,926
     - 8,838
   * - port buffers
     - 2,414
     - 4,650
     - 34
     - 4,650
     - 24
   * - repeaters
     - 0
     - 0
     - 5,020
     - 0
     - 4,926
   * - tie cells and macros
     - 587
     - 0
     - 8
     - 0
     - 8
   * - placed
     - 24,495
     - 18,393
     - 28,599
     - 18,270
     - 30,173

.. list-table:: Placed cells by kind, release-1.5
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - Kind
     - tile
     - switch
     - top own
     - switch Rev B
     - top own Rev B
   * - logic
     - 9,063
     - 8,578
     - 5,270
     - 8,578
     - 5,272
   * - flops
     - 8,694
     - 2,717
     - 4,975
     - 2,717
     - 4,975
   * - clock tree
     - 623
     - 145
     - 353
     - 149
     - 353
   * - hold and delay
     - 171
     - 225
     - 4,500
     - 250
     - 4,740
   * - repair buffers
     - 2,965
     - 2,078
     - 7,691
     - 1,926
     - 7,621
   * - port buffers
     - 2,414
     - 4,650
     - 41
     - 4,650
     - 18
   * - repeaters
     - 0
     - 0
     - 4,947
     - 0
     - 4,935
   * - tie cells and macros
     - 587
     - 0
     - 8
     - 0
     - 8
   * - placed
     - 24,517
     - 18,393
     - 27,790
     - 18,270
     - 27,927

.. list-table:: Placed cells by kind, release-1.9
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - Kind
     - tile
     - switch
     - top own
     - switch Rev B
     - top own Rev B
   * - logic
     - 9,082
     - 8,578
     - 5,270
     - 8,578
     - 5,270
   * - flops
     - 8,696
     - 2,717
     - 4,975
     - 2,717
     - 4,975
   * - clock tree
     - 501
     - 145
     - 351
     - 149
     - 353
   * - hold and delay
     - 349
     - 225
     - 4,183
     - 250
     - 4,248
   * - repair buffers
     - 2,944
     - 2,078
     - 7,416
     - 1,926
     - 7,249
   * - port buffers
     - 2,414
     - 4,650
     - 40
     - 4,650
     - 18
   * - repeaters
     - 0
     - 0
     - 5,018
     - 0
     - 4,898
   * - tie cells and macros
     - 587
     - 0
     - 8
     - 0
     - 8
   * - placed
     - 24,573
     - 18,393
     - 27,261
     - 18,270
     - 27,019

Each kind has its cause.

* Logic and flops are the synthesized netlist. The top's flops are mostly its
  ten port stages of 577 or more bits. The tile's clock tree grew by the 18
  SRAM clock gates and their buffers.
* The tile's hold cells used to pad ``fin_q`` into the SRAMs' write data
  (about 2,300) and the link and crossbar inputs (about 950). With the SRAMs
  and the input registers clocked from the tile tree's first net (Tile
  clock), 150 remain (tile-clock-1), and 171 once the first two SRAM runs
  wait for the last (clock-skew-1). The tile laid out again in release-1.9
  places 349.
* The Rev A switch's inputs now take budgets derived from the Rev A node as
  the Rev B switch's do, and its hold cells fell from 1,652 to 225
  (switch-budgets-1). Its far port buffers moved beside their pins, which
  added 152 repair buffers on the longer nets behind them.
* The top's hold cells sit almost all in front of its link port stages (4,509
  in Rev A and 5,458 in Rev B in release-1.4). The locked minimum budget of
  the links is 0 ps at the top's mean clock arrival, which the timer takes
  derated early, while the stage's own clock is derated late, so each bit is
  about 47 ps short at FF before margin, and the largest delay cell gives
  50.7 ps. Hold repair now
  runs on global route's wires rather than after the clock tree, which cut
  1,300 cells in Rev A and 1,200 in Rev B (node-hold-1). Since record
  top-buffers-1 the tops pad with HB3xp67 and HB4xp67 only, where the smaller
  cells took two or three a bit.
* Repair buffers fix slew, capacitance and setup on the long nets, most of
  them in the top, whose nets cross the die. About 6,000 on each top are the
  router's buffering against coupling noise on nets into and over the
  partitions, which no limit asks for. Trial tops without it placed about
  7,000 cells fewer (record top-buffers-1), but no tool here analyses noise,
  so it stays.
* Each partition buffers every port (the switch has 4,650 ports), and the
  top's repeaters are its link banks and the repeaters between them.

From these counts the planned sizes are corrected to about 24,500 a tile,
18,400 for the switch and 27,800 of the top's own, 144,300 in all. No logic is
added or removed to reach a size.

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
     - 19.98 um
     - 21.5 um at 75% use
     - none, about 81% use, no overflow at global route (node-route-1)
   * - Vertical link strip
     - 19.98 um
     - 16.2 um at 75% use
     - 3.8 um
   * - South strip, link 3 lane
     - 27.0 um, 24.3 um
     - no overflow at global route
     - 0 markers (node-route-1)
   * - Switch width
     - 60.048 um
     - 63 um at 75% use
     - none, about 80% use, detailed route closed (switch-route-1b)
   * - Switch height, Rev A and Rev B
     - 122.04 um in both
     - 120 um for the faces
     - 2.04 um
   * - Switch width, Rev B
     - 55.188 um (8.1% less area)
     - about 58.3 um for the cut beside the band with the Rev A grid
       (switch-revb-1)
     - none; routes with M1 in the band and narrow straps beside it
       (switch-revb-3)
   * - Highest west pin
     - 222.42 um
     - below 231.3 um
     - 8.9 um
   * - Clock insertion
     - at most 427.6 ps (release-1.5)
     - 600 ps
     - 172.4 ps
   * - Clock skew
     - 89.6 ps (Rev A) and 91.7 ps (Rev B) over the block (release-1.5)
     - 100 ps
     - 8.3 ps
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
     - top 10,268 own, tile 18,014, switch 11,234 (Levels and names)
   * - ``ACK_TAGS``
     - 64 (Levels and names)
   * - Die outline
     - Rev A 342.252 x 289.98 um (node-route-1), Rev B 342.252 x 272.16 um
       (release-1.0)
   * - Partition outlines and utilizations
     - tile 115.074 x 100.44 um, switch 60.048 x 122.04 um in Rev A and
       55.188 x 122.04 um in Rev B (Partitions, Rev B)
   * - Scan chain lengths
     - tile and switch at placement (Scan). The top's own chains are not
       recorded.
   * - Strap pitch and static drop
     - every level (Power, node-ir-1, release-1.0)
   * - Placed cells by kind
     - every level (Placed cells, release-1.0)
   * - Cell power
     - not read yet
