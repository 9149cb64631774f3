Kaolin-MRN interface
====================

Kaolin-MRN is the multicast replication node of the weight-distribution
fabric. It takes 576-bit flits from four upstream links on the west edge and
writes each flit to every branch that its destination mask selects. Branches 0
and 1 leave on the south edge and branches 2 and 3 on the east edge. Each
upstream link gets one merged ack per transfer once every branch that took the
transfer has acked it. An APB port on its own clock sets the branch ranges and
reads the error flags.

This document gives everything that can be seen at the ports and registers.
Cycle numbers count rising edges of ``core_clk`` unless a sentence names
``apb_clk``. "Cycle 0" is the cycle in which a signal is presented at a pin,
so the node samples it at the end of cycle 0. The parameters are those of the
package ``mrn_pkg``.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 22 12 66

   * - Name
     - Value
     - Meaning
   * - ``ACK_TAGS``
     - 64
     - Transfer tags tracked per input, 0 to ``ACK_TAGS``-1. Allowed range
       64 to 192. It can be read in PARAMS.
   * - ``IN_CREDITS``
     - 10
     - Depth of each upstream link, in flits.
   * - ``FIFO_DEPTH``
     - 128
     - Flits held for each branch inside the node.
   * - ``BR_CREDIT_MAX``
     - 63
     - Largest branch credit count. A downstream buffer must hold at most 63
       flits.
   * - ``CREDIT_HOLDOFF``
     - 32
     - Cycles that a receiver waits after its reset is released before it
       returns its first credit.

Ports
-----

All link ports are sampled and driven on the rising edge of ``core_clk``. The
APB ports belong to ``apb_clk``. Budgets are the external delays from the
requirements. They count from the node's clock as a neighbour sees it, which
is the mean clock arrival over every register of the node, the partitions'
registers included. An input budget is the time after that edge at which the
input arrives, and an output budget is the time that the outside needs before
the next edge. Every port stage register sits beside its pins, so that an
output path is a clock-to-output delay and a short wire. Ports named with ``K`` exist
for K = 0 to 3, and those named with ``J`` for J = 0 to 3.

.. list-table:: Top ports of ``mrn_node``
   :header-rows: 1
   :widths: 24 9 6 6 10 10 35

   * - Port
     - Edge
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``upK_valid``
     - west
     - in
     - 1
     - core_clk
     - in 420 ps
     - A flit is presented on upstream link K in this cycle.
   * - ``upK_flit``
     - west
     - in
     - 576
     - core_clk
     - in 420 ps
     - The flit. Ignored while ``upK_valid`` is low.
   * - ``upK_credit``
     - west
     - out
     - 1
     - core_clk
     - out 380 ps
     - One credit returned to the sender of link K. High for one cycle per
       credit.
   * - ``upK_ack_valid``
     - west
     - out
     - 1
     - core_clk
     - out 380 ps
     - One merged ack for a transfer of link K.
   * - ``upK_ack_tag``
     - west
     - out
     - 8
     - core_clk
     - out 380 ps
     - Tag of the merged ack. Valid with ``upK_ack_valid``.
   * - ``brJ_valid``
     - south (J = 0, 1), east (J = 2, 3)
     - out
     - 1
     - core_clk
     - out 470 ps
     - A flit leaves on branch J in this cycle.
   * - ``brJ_flit``
     - south, east
     - out
     - 576
     - core_clk
     - out 470 ps
     - The flit. Don't care while ``brJ_valid`` is low.
   * - ``brJ_credit``
     - south, east
     - in
     - 1
     - core_clk
     - in 470 ps
     - One credit from the downstream of branch J.
   * - ``brJ_ack_valid``
     - south, east
     - in
     - 1
     - core_clk
     - in 470 ps
     - The downstream of branch J acks one transfer.
   * - ``brJ_ack_port``
     - south, east
     - in
     - 2
     - core_clk
     - in 470 ps
     - Input that sent the acked transfer (the ``src`` field it carried).
   * - ``brJ_ack_tag``
     - south, east
     - in
     - 8
     - core_clk
     - in 470 ps
     - Tag of the acked transfer.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - north
     - in
     - 1 each
     - apb_clk
     - in 2.0 ns
     - APB select, enable and write.
   * - ``apb_paddr``
     - north
     - in
     - 12
     - apb_clk
     - in 2.0 ns
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - north
     - in
     - 32
     - apb_clk
     - in 2.0 ns
     - Write data.
   * - ``apb_prdata``
     - north
     - out
     - 32
     - apb_clk
     - out 2.0 ns
     - Read data, meaningful in the cycle ``apb_pready`` ends a read.
   * - ``apb_pready``
     - north
     - out
     - 1
     - apb_clk
     - out 2.0 ns
     - Ends the access phase.
   * - ``apb_pslverr``
     - north
     - out
     - 1
     - apb_clk
     - out 2.0 ns
     - Error response, only together with ``apb_pready``.
   * - ``core_clk``
     - north
     - in
     - 1
     - 
     - 
     - Datapath clock, 943 ps (1.06 GHz).
   * - ``apb_clk``
     - north
     - in
     - 1
     - 
     - 
     - APB clock, 5 ns (200 MHz), asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - north
     - in
     - 1
     - async
     - 
     - Core reset, active low. Synchronized inside.
   * - ``apb_rst_n``
     - north
     - in
     - 1
     - async
     - 
     - APB reset, active low. Synchronized inside.
   * - ``scan_en``
     - north
     - in
     - 1
     - both
     - shift mode
     - Scan shift enable. Must be low in functional mode.
   * - ``scan_in``
     - north
     - in
     - 24
     - both
     - shift mode
     - Scan chain inputs.
   * - ``scan_out``
     - north
     - out
     - 24
     - both
     - shift mode
     - Scan chain outputs.

Flit format
-----------

A flit is 576 bits. Bits 511:0 are the payload and bits 575:512 the header.
The node never changes the payload. Header bit h is flit bit 512 + h.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 16 16 16 52

   * - Field
     - Header bits
     - Flit bits
     - Use
   * - ``mask``
     - 31:0
     - 543:512
     - Destination mask. Selects the branches (see Routing). Each copy
       leaves with the bits outside its branch's range cleared.
   * - ``tag``
     - 39:32
     - 551:544
     - Transfer tag. Passes unchanged.
   * - ``last``
     - 40
     - 552
     - Last flit of a transfer. Passes unchanged.
   * - ``src``
     - 42:41
     - 554:553
     - Source input. The node overwrites it with K on arrival on link K, so
       whatever the sender puts there is lost.
   * - reserved
     - 63:43
     - 575:555
     - Passes unchanged.

A transfer is a run of consecutive flits of one input with one tag, ending
with a flit whose ``last`` bit is set. Transfers of one input never
interleave. Every flit of a transfer carries the mask and the tag of its first
flit. A single flit with ``last`` set is a transfer of its own.

Links
-----

Every link carries at most one flit per cycle and is credit based. A sender
sends a flit only while it holds a credit and spends one credit per flit. A
receiver returns one credit for each buffer entry that it frees, at most one
credit per cycle. It keeps a count of credits owed, so credits that it cannot
send in one cycle follow in later cycles. A sender holds no credits after
reset.

Upstream links
~~~~~~~~~~~~~~

The node is the receiver of link K and holds ``IN_CREDITS`` = 10 flits for it.
A flit is presented with ``upK_valid`` high. Its entry is freed when the flit
leaves the input buffer toward the switch, and the credit for that entry is
high on ``upK_credit`` in the next cycle, unless credits owed from the initial
return are still queued. Without contention a flit presented in cycle 0 frees
its entry in cycle 6 and its credit is high on ``upK_credit`` in cycle 7. A
sender that registers the credit and sends on the following edge sees a loop
of 9 cycles, so 10 credits keep the link running at one flit per cycle with
one to spare.

Branch links
~~~~~~~~~~~~

The node is the sender of branch J. Its credit counter starts at 0 after
reset and counts every credit that arrives on ``brJ_credit`` once its logic
has left reset (see Core reset). A flit is sent only with a credit. The counter
holds at most ``BR_CREDIT_MAX`` = 63, so the downstream buffer must not be
deeper than 63 flits. The node's share of the branch loop is at most 6
cycles. A credit presented on ``brJ_credit`` in cycle 0 lets a waiting flit appear on
``brJ_valid`` in cycle 6 at the latest. A downstream keeps branch J at one
flit per cycle when its depth covers those 6 cycles plus its own part of the
loop.

Credit start after reset
~~~~~~~~~~~~~~~~~~~~~~~~

A receiver waits ``CREDIT_HOLDOFF`` = 32 cycles after its own reset is
released and then returns its whole depth, one credit per cycle. For the node
this gives the following behaviour on each upstream link:

* ``upK_credit`` stays low through the reset and the holdoff.
* Counting the first ``core_clk`` edge that samples ``core_rst_n`` high as
  edge 1, the first credit is high on ``upK_credit`` after edge 38 (edge 39
  when the synchronizer resolves late).
* From there ``upK_credit`` is high for at least 10 consecutive cycles. Over
  any time, the credits returned equal ``IN_CREDITS`` plus the flits that have
  left the input buffer.

The node waits the same holdoff before it returns the 128 credits of each
branch FIFO to the switch. That link is internal and does not slow the first
flits, because the upstream credits start in the same cycle.

Integration rule
~~~~~~~~~~~~~~~~

Both ends of every link must be reset together and released within 32
``core_clk`` cycles of each other, counted from the cycle in which each end's
logic leaves reset. Counting the first edge that samples ``core_rst_n`` high
as edge 1, the node's logic runs from edge 6 (edge 7 when the synchronizer
resolves late). The holdoff covers that spread, so a sender that leaves reset
up to 32 cycles after the node still receives all 10 initial credits. The node
counts branch credits from the cycle its logic leaves reset, including during
its own holdoff, so a downstream that was released up to 32 cycles earlier is
served as well.

A neighbour that breaks the rule is not detected as such. The node behaves as
follows.

.. list-table:: Integration rule broken
   :header-rows: 1
   :widths: 45 55

   * - Case
     - What the node does
   * - An upstream sender leaves reset more than 32 cycles after the node.
     - The initial credits that arrive while the sender is in reset are lost.
       The link runs with fewer credits, or stops if all 10 were lost. No
       error is raised. Both ends must be reset again.
   * - The node is reset while an upstream sender is not.
     - The sender keeps the credits it held and then receives 10 more. It can
       then send more flits than the buffer holds. Each flit that arrives with
       the buffer full is dropped and raises ``up_overflow``.
   * - A flit arrives without a credit (for example during the holdoff).
     - It is accepted like any other flit while the buffer has room. The
       sender's count is then too high by one for every such flit.
   * - The downstream of branch J is reset while the node is not.
     - The node keeps its count and adds the depth that the downstream
       returns again. If the count would pass 63, ``br_credit_overflow`` is
       raised and the count stays at 63. Below that the node cannot tell and
       may overrun the downstream.
   * - The node is reset while the downstream of branch J is not.
     - The node learns only the credits for flits that the downstream still
       held and frees later. Credits that the downstream had already returned
       are lost, so branch J runs with fewer credits. No error is raised.
   * - The downstream of branch J leaves reset more than 32 cycles before
       the node.
     - Its initial credits arrive while the node is in reset and are lost.
       Branch J runs with fewer credits or stops. No error is raised.

Routing
-------

Branch J has a range [LO_J, HI_J] of mask bits, set in the register RANGEJ.
A flit targets branch J when at least one mask bit i with LO_J <= i <= HI_J is
set. A range with LO_J > HI_J is empty and targets nothing. Ranges may
overlap, and a mask bit inside two ranges targets both branches. After reset
LO_J = 8J and HI_J = 8J + 7, so branch J takes mask bits 8J to 8J + 7.

The copy that leaves on branch J has every mask bit outside [LO_J, HI_J]
cleared and ``src`` set to the input it came from. All other bits are
unchanged. For example, with the reset ranges a flit from input 2 with mask
0x0000_0301 leaves on branch 0 with mask 0x0000_0001 and on branch 1 with mask
0x0000_0300, both with ``src`` = 2.

A flit is written into the FIFOs of all its target branches in one cycle. Each
branch then sends it when its own credits allow, so the copies may leave at
different times. A flit with no target is consumed. It leaves the input
buffer and its credit is returned, but nothing is sent.

On every branch, the flits of one input leave in the order in which they
arrived. Flits of different inputs to one branch interleave in the order in
which the allocator grants them. The allocator ranks the inputs by age (the
input granted longest ago ranks highest) and grants the highest-ranked input
whose target branches all hold FIFO space. A flit with no target is granted at
once. The exact rule is given in the plan, Allocator, and the reference model
follows it. The guarantees at the ports are these:

* A branch takes at most one flit per cycle, and each branch can take one flit
  in every cycle. A four-branch broadcast uses all four branch writes of its
  cycle.
* No input starves while its branches drain. If every branch FIFO frees an
  entry at least once in every N cycles while a flit waits for it, the flit at
  the head of an input is granted within 7(N + 1) cycles of reaching the head,
  and within 4(N + 1) cycles when every other input holds a waiting flit
  throughout. The grant can be seen at the pins as the flit's credit on
  ``upK_credit`` one cycle after its entry is freed.
* A branch whose downstream stops blocks the flits that target it and, on
  their inputs, the flits queued behind them. Such a flit, while it is the
  oldest waiting, keeps one FIFO credit of each of its other branches for
  itself, and every other branch keeps draining.

Changing a range while traffic runs is undefined. A range may be changed when
no flit is inside the node and no input has a transfer open, which is the case
once every upstream sender holds all 10 of its credits and has sent the last
flit of its transfer. A flit inside the node when a range changes may target
and carry the bits of either range, but it is still written to every branch
that it was granted to, and the credits and the ack counts stay consistent.

Acks
----

The downstream of each branch acks every transfer once, after it has taken the
transfer's last flit. It presents ``brJ_ack_valid`` with ``brJ_ack_port`` set
to the ``src`` field of the flits and ``brJ_ack_tag`` set to their tag, at
most one ack per branch per cycle. The node passes the ack to the tracker of
input ``brJ_ack_port``.

The tracker of input K keeps a count and a done bit for each tag below
``ACK_TAGS``. When the last flit of a transfer leaves the input buffer, the
count of its tag is set to the number of branches that the flit targets (1 to
4). Each ack lowers it by one. When it reaches 0 the tag is done, and the node
sends one merged ack on ``upK_ack_valid`` and ``upK_ack_tag``. A last flit
with no target is done at once. Done tags of one input are sent one per cycle
in round-robin order of tags, starting after the last tag sent, or at tag 0
after a reset. Without other done tags waiting, the merged ack appears on
``upK_ack_valid`` within 8 cycles of the cycle in which the final branch ack
is presented.

The sender may reuse a tag once it has received the merged ack for it. The
count follows only the transfer's last flit, so the rule that a transfer keeps
one mask matters. A transfer whose earlier flits went to other branches would
be acked by a branch that saw only part of it. The node raises
``transfer_mismatch`` for such a flit, routes it by its own mask, and the
merged ack counts only the branches of the last flit.

The tracker counts acks per tag, not per branch. An ack from a branch that the
transfer did not target still lowers the count, and is not detected unless it
takes the count below zero.

APB registers
-------------

The APB port follows the APB protocol with wait states. An access is a setup
cycle with ``apb_psel`` high and ``apb_penable`` low, then access cycles with
both high, held until ``apb_pready`` is high. ``apb_pready`` is high for one
``apb_clk`` cycle per access and low outside accesses. ``apb_pslverr`` is high
only together with ``apb_pready``. Every access ends within 12 wait states
while the APB side is out of reset. The registers live in the core domain, so
every access crosses to ``core_clk`` and back, and about 4 to 8 wait states
are normal.

The address is a byte address and ``apb_paddr[1:0]`` is ignored. Any other
address, and any write to a read-only register, ends with ``apb_pslverr``,
changes nothing, and returns read data 0. A read that ends with
``apb_pslverr`` for any reason returns 0. Bits of a register that the table
does not name read as 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 14 8 16 52

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D52_4E41 (Rev A), 0x4D52_4E42 (Rev B)
     - Fixed value of the revision, "MRNA" or "MRNB" in ASCII, so that
       software can tell the two apart.
   * - 0x004
     - PARAMS
     - RO
     - 0x0020_0A40
     - [7:0] ``ACK_TAGS``, [15:8] ``IN_CREDITS``, [23:16]
       ``CREDIT_HOLDOFF``.
   * - 0x010
     - RANGE0
     - RW
     - 0x0000_0700
     - [4:0] LO, [12:8] HI of branch 0.
   * - 0x014
     - RANGE1
     - RW
     - 0x0000_0F08
     - [4:0] LO, [12:8] HI of branch 1.
   * - 0x018
     - RANGE2
     - RW
     - 0x0000_1710
     - [4:0] LO, [12:8] HI of branch 2.
   * - 0x01C
     - RANGE3
     - RW
     - 0x0000_1F18
     - [4:0] LO, [12:8] HI of branch 3.
   * - 0x020
     - ERR
     - RW1C
     - 0x0000_0000
     - Sticky error flags. Bit 8K + e is tile K's error e (e = 0 to 6, see
       Errors), bit 8K + 7 is the switch's FIFO credit overflow of branch K
       (``err_credit[K]``). Writing 1
       clears a bit, writing 0 leaves it.
   * - 0x024
     - RANGE_STATUS
     - RO
     - 0x0000_0000
     - [3:0] empty. Bit J is set when LO_J > HI_J.
       [7:4] overlap. Bit 4 + J is set when range J shares a mask bit with
       another non-empty range.

A RANGE write affects flits that reach the upstream pins after the write has
ended with ``apb_pready``. RANGE_STATUS follows the ranges, and any access
that starts after a RANGE write has ended reads the new status.

Errors
------

Each error is a one-cycle event inside the node that sets its bit in ERR. The
bit is set within 16 ``core_clk`` cycles of the event that causes it (the
flit, ack or credit at the pins, or the flit leaving the input buffer for
``tag_reuse``). No error stops the node.

.. list-table:: Errors of tile K (ERR bit 8K + e)
   :header-rows: 1
   :widths: 5 20 35 40

   * - e
     - Name
     - Cause
     - Outcome
   * - 0
     - ``up_overflow``
     - A flit arrives on link K with the input buffer full.
     - The flit is dropped. No credit is returned for it. Whether a flit
       that arrives in the cycle in which the last full entry is freed is
       taken or dropped is free. A dropped flit still takes part in the
       transfer check, so a dropped last flit closes its transfer.
   * - 1
     - ``tag_range``
     - A flit arrives on link K with a tag of ``ACK_TAGS`` or above.
     - Raised for each such flit. The flit is routed as usual. No count is
       set and no merged ack is sent for its transfer.
   * - 2
     - ``tag_reuse``
     - The last flit of a transfer leaves the buffer while its tag's count is
       not 0 or its done bit is set.
     - The count is replaced by the new one. A done bit that is set stays
       set and its merged ack is still sent. The merged acks for that tag are
       no longer reliable until the sender has seen one for every use.
   * - 3
     - ``ack_unmatched``
     - An ack names a tag whose count is 0, or more acks for one tag arrive
       in a cycle than its count.
     - The surplus acks are ignored and the count stays at 0. A count that
       reaches 0 in that cycle from a non-zero value still makes the tag
       done.
   * - 4
     - ``ack_tag_range``
     - An ack for input K names a tag of ``ACK_TAGS`` or above.
     - The ack is ignored.
   * - 5
     - ``transfer_mismatch``
     - A flit's mask or tag differs from the first flit of the transfer open
       on link K.
     - Raised for each such flit. The flit is routed by its own mask. The
       transfer stays open until a flit with ``last``, and the merged ack
       counts the branches of that last flit under its own tag.
   * - 6
     - ``br_credit_overflow``
     - A credit arrives on ``brK_credit`` while the counter of branch K is
       at 63.
     - The credit is dropped. If a flit is sent in the same cycle the counter
       ends at 62, otherwise at 63.

.. list-table:: Error of the switch for branch K (ERR bit 8K + 7)
   :header-rows: 1
   :widths: 25 35 40

   * - Name
     - Cause
     - Outcome
   * - ``err_credit[K]``
     - The FIFO of branch K returns a credit while the switch's counter for
       it is at 128.
     - The credit is dropped. This can follow only from a fault inside the
       node.

Clocks, resets and modes
------------------------

``core_clk`` runs at 943 ps and ``apb_clk`` at 5 ns, with no relation between
them. In shift mode both run at 100 MHz with ``scan_en`` high. Both clocks
must run during every reset. ``apb_clk`` may stop while no APB access is under
way.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - All link logic, buffers, FIFO pointers, trackers, the allocator, the
       configuration registers and ERR, and the core side of the APB
       crossing.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - The APB side of the APB crossing.

Core reset
~~~~~~~~~~

``core_rst_n`` is synchronized and reaches every core register through the
same number of stages, so the whole core domain is reset and released in the
same cycle. Counting the first edge that samples ``core_rst_n`` low as edge
1, every core register is reset at edge 6 and later, so ``upK_credit``,
``upK_ack_valid`` and ``brJ_valid`` are 0 after edge 6. Counting the first
edge that samples it high as edge 1, the registers are still reset at edge 5
and run from edge 6. Each of these edges is one later when the synchronizer
resolves late.

A core reset alone loses every flit, credit and count inside the node. The
integration rule requires the link neighbours to be reset with it. The ranges
and ERR return to their reset values. No port accepts a transfer while the
logic behind it is in reset. Flits on ``upK_valid`` and credits and acks on the
branch inputs are ignored during the reset. ``upK_credit`` and ``brJ_valid``
stay 0 through the reset and the 32-cycle holdoff after it. An APB access that
starts 25 ns or more after ``core_rst_n`` falls ends with ``apb_pslverr`` until
the core is ready. One that starts earlier races the reset. The APB side
itself is not disturbed.

The core is ready for APB accesses when it has finished its holdoff and has
seen the APB request line low. An access that starts 60 ns or more after
``core_rst_n`` rises is served normally, if the APB side is out of reset.

APB reset
~~~~~~~~~

``apb_rst_n`` is synchronized in the APB domain and resets only the APB side
of the crossing. The configuration registers, ERR and all traffic are not
affected. An access in progress is abandoned without ``apb_pready``. A write
in progress is applied in full or not at all. An access that starts in the
first cycle after ``apb_rst_n`` rises waits with ``apb_pready`` low until the
APB side has left reset and its synchronizers have settled (at most 5
``apb_clk`` cycles) and is then served normally.

Both resets
~~~~~~~~~~~

With both resets asserted for at least their minimum lengths, in any order and
released in any order, the crossing is idle afterwards and no access is
applied that was not started after the releases. The node then behaves as
after power-up.

Modes
~~~~~

In functional mode ``scan_en`` is low. In shift mode the 24 chains run from
``scan_in[c]`` to ``scan_out[c]``. Chains 4K to 4K + 3 lie in tile K, chains
16 to 19 in the switch and chains 20 to 23 in the top. No chain mixes the two
clocks. After a shift the functional state is arbitrary, so both resets must
be applied before functional traffic.

The 1.15 GHz grade
~~~~~~~~~~~~~~~~~~

The grade (``mrn_node_1150``) has Rev A's ports, pins, registers and
behaviour, and runs ``core_clk`` at 869 ps (1.15 GHz). Its neighbours run at
the same clock, so each link budget keeps Rev A's share of the cycle, counted
the same way. APB, the resets and the shift mode are as above.

.. list-table:: Port budgets of the grade
   :header-rows: 1
   :widths: 44 14 14 28

   * - Ports
     - Dir
     - Budget
     - Share of 869 ps
   * - ``upK_valid``, ``upK_flit``
     - in
     - 387 ps
     - 44.5%, as 420 of 943
   * - ``upK_credit``, ``upK_ack_valid``, ``upK_ack_tag``
     - out
     - 350 ps
     - 40.3%, as 380 of 943
   * - ``brJ_valid``, ``brJ_flit``
     - out
     - 433 ps
     - 49.8%, as 470 of 943
   * - ``brJ_credit``, ``brJ_ack_valid``, ``brJ_ack_port``, ``brJ_ack_tag``
     - in
     - 433 ps
     - 49.8%, as 470 of 943
   * - ``scan_in``, ``scan_out`` (functional mode only)
     - in, out
     - 217 ps
     - 25%
   * - APB, against ``apb_clk``
     - in, out
     - 2.0 ns
     - of 5 ns

Latency and throughput
----------------------

Without contention, a flit presented on ``upK_valid`` in cycle 0 appears on
``brJ_valid`` in cycle 10, provided branch J holds a credit, its FIFO is empty
and no other input competes for it. The limit in the requirements is 12
cycles.

.. list-table:: Throughput targets
   :header-rows: 1
   :widths: 40 30 30

   * - Traffic
     - Figure
     - Target per 1000 cycles
   * - Four inputs, unicast to four distinct branches
     - input flits accepted
     - 3,960 or more
   * - Four-branch broadcast
     - branch writes
     - 3,960 or more

Both assume downstreams that return credits promptly and buffers that cover
the loops above. 4,000 is one per cycle on each of four ports. The targets
are 99% of it.

Where requests meet
-------------------

The cases of acks, picks and branch credits below name a cycle of the logic
inside the node. At the pins, an ack presented on ``brJ_ack_valid`` in cycle c
meets the count set by a last flit whose credit is high on ``upK_credit`` in
cycle c + 4, and the pick whose merged ack is on ``upK_ack_valid`` in
cycle c + 4 (outside the initial credit return). A credit presented on
``brK_credit`` in cycle c meets a flit that appears on ``brK_valid`` in
cycle c + 4, or c + 5 when the flit is read from the SRAM.

.. list-table:: Outcomes when requests meet on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two or more acks for one tag of one input in one cycle
     - The count is lowered by the number of acks. Acks beyond the count
       raise ``ack_unmatched`` and the count stays at 0. The tag becomes done
       if the count reached 0 from a non-zero value.
   * - An ack in the cycle in which the count of its tag is set
     - The ack belongs to the tag's earlier state, because a transfer's own
       acks can only follow its last flit. It lowers the old count (or raises
       ``ack_unmatched`` where the old count is lower than the acks), and the
       count is then set to exactly the number of targets. The tag is done in
       that cycle only when the last flit has no target.
   * - An ack for a tag whose count was never set
     - ``ack_unmatched``. Nothing else changes.
   * - A tag reused before its merged ack
     - ``tag_reuse`` when the new last flit leaves the buffer. The new count
       replaces the old one and a set done bit stays set.
   * - A tag becomes done in the cycle in which the picker sends it
     - The done bit stays set, so a second merged ack follows.
   * - A clearing write to ERR in the cycle in which an error of that bit is
       raised
     - The bit stays set. Other bits named in the write are cleared.
   * - An APB write racing a core reset
     - The write ends normally or with ``apb_pslverr``. Either way it is
       applied in full or not at all, and after the reset every register
       holds its reset value. A request left over from before the reset is
       never applied afterwards.
   * - An APB access during a core reset or its holdoff
     - Ends with ``apb_pslverr`` from the time given under Core reset. No
       effect. Read data 0.
   * - An APB access in progress when ``apb_rst_n`` falls
     - Abandoned. A write is applied in full or not at all.
   * - An APB access in the first cycle after ``apb_rst_n`` rises
     - Waits with ``apb_pready`` low for at most 5 ``apb_clk`` cycles, then is
       served normally.
   * - An APB access in the first cycle after ``core_rst_n`` rises
     - Ends with ``apb_pslverr`` because the core is in its holdoff.
   * - A write to a RANGE register while flits are inside the node
     - Undefined routing for those flits (see Routing). Credits, order and
       acks stay consistent.
   * - Two inputs that want one branch in one cycle
     - Only one is granted, the higher-ranked one. No branch is ever granted
       to two inputs in one cycle.
   * - Two ranges that overlap
     - Legal. A mask bit in both targets both branches, and each copy keeps
       the bits of its own range. RANGE_STATUS shows the overlap.
   * - A flit arrives in the cycle in which the full buffer frees an entry
     - The order is free. The flit is taken or dropped with
       ``up_overflow``.
   * - A branch credit arrives at 63 in a cycle in which a flit is sent
     - ``br_credit_overflow``. The counter ends at 62 or 63 and both are
       correct.
   * - Upstream flits and branch credits during the holdoff
     - Taken as usual. Branch credits are counted from the cycle in which the
       logic leaves reset.
