bench-survivors-1: testbench cases for the mutant survivors, and a back-pressure run
====================================================================================

In release-1.5 the tile's mutants check caught 25 of its 30 drawn mutants
against a bar of 26. Four survivors sat in the mask split's range compare and
in the ack tracker's over flags, and the tile's control draw left two more
(the FIFO's credit to the switch and the tracker's round-robin pointer). The
switch and the node passed their bars with survivors in the allocator. We
wrote the missing cases from the interface specification and the plan, and
added a run that fills every branch FIFO, for power. The RTL is unchanged.

What the bench now checks
-------------------------

Routing (interface specification, Routing). The ``registers`` run sets the
four ranges from every mask bit up to bit 31 and from bit 0 up to every bit,
with the branches on different bounds at a time, and then one-bit, empty,
overlapping and adjacent ranges. After each setting it reads RANGE_STATUS and
every input sends all 32 single-bit masks and a full mask. The scoreboard
checks which branches each flit reaches and the mask bits each copy keeps, so
every bit just inside and just outside every bound is seen at the pins.

Acks (Acks, Errors). The ``errors`` run presents an ack with no count at every
tag of every input, four inputs at a time, each in another group of 16 tags,
and ERR must show the four ``ack_unmatched`` bits and no other. One ack more
than the count, in one cycle, is sent in each group of tags. Then, for each
input, four tags become done in one cycle some 40 cycles after the merged ack
of another tag, and their merged acks must leave in round-robin order from
the tag after that one. For example, after tag 30 the tags 21, 29, 31 and 50
must leave as 31, 50, 21, 29.

Allocator and credit loops (plan, Allocator, Branch FIFO credits, Branch
credits). The ``starve`` run takes each branch in turn. One input fills a
second branch's FIFO and downstream and then this branch's, each exactly to
128 flits plus the downstream's depth, and keeps a head waiting here. The
other inputs join one at a time with heads for both branches, so that rule (b)
keeps one credit for each, and the switch's count sits at 0 to 3. Each round
returns the credit that brings the count up to the number waiting (no pop
allowed), then four credits in a row and four apart. Each of these must let the
streaming input pop once, 8 cycles after the credit is at the branch pin (edge
3 counter, 4 FIFO read and credit, 5 switch count, 6 grant, 8 the top's credit
stage). Each round is then repeated with the streaming input ranked right below
the waiting ones, and until the third input waits it streams to a free branch
without a gap.

Back-pressure (Routing, Branch links). The new ``backpressure`` run stops each
branch's downstream for 300 cycles in every 1,000, a quarter period after the
branch before it, while every input sends whenever it holds a credit. The
traffic offers each branch about 0.8 flits a cycle (mostly unicast to the
input's own branch, some two-branch multicast and broadcast, and a third of
the transfers for no branch). Counting pops from the returned credits, the
FIFO of a stopped branch must hold exactly 128 flits when the branch restarts,
and must empty before its next stop. With seed 12 each of the four FIFOs was
full at all four of its stops. The run prints ``FIGURE cycles`` as the workload
does and nothing else. It stands in the tile's and the switch's lists and in
``make bench``, and not in the node's, which has its twelve runs.

Results
-------

All runs were ``signoff run <level> --only bench,mutants``, each into its own
folder, before (commit c94f391) and after (commit bfc206c).

.. list-table:: Drawn mutants caught
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - tile
     - 25 of 30
     - 29 of 30
     - 18 of 20
     - 20 of 20
   * - switch
     - 27 of 30
     - 29 of 30
     - 19 of 20
     - 20 of 20
   * - node
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20

.. list-table:: Survivors of the run before
   :header-rows: 1
   :widths: 10 34 14 42

   * - Mutant
     - Change
     - After
     - Failing line of the repeated run
   * - tile 0
     - ``lo_q[6]`` stuck at 1 in ``i >= LO_1`` (i = 30)
     - registers
     - ``branch 1: flit from input 1 differs: header eb4a1b3d80000000, expected 7ce08b1140000000``
   * - tile 11
     - constant bit 1 inverted in ``i >= LO_1`` (i = 14)
     - registers
     - ``branch 1: flit from input 1 differs: header 86646b3e00008000, expected be0a4b2c00004000``
   * - tile 14
     - ``i <= hi`` stuck at 1
     - registers
     - ``branch 2: flit from input 1 that was not expected (mask 00004000 tag 9)``
   * - tile 25
     - ``over[53]`` stuck at 0 in the group OR
     - errors
     - ``ERR after acks for tags 5 21 37 53 with no count reads 00080808, expected 08080808``
   * - tile 94
     - ``send`` stuck at 0 in the FIFO's ``credit_out``
     - starve
     - ``branch 0 with 0 inputs waiting: credit 0 of the branch gives the credit of input 1 after 9 cycles, expected 8``
   * - tile 96
     - ``any_done`` stuck at 1 as the picker pointer's enable
     - errors
     - ``input 0: merged acks after tag 30 in the order 21 29 31 50, expected 31 50 21 29``
   * - switch 13
     - ``ge_up[15]`` (branch 3, four credits) stuck at 0
     - starve
     - ``branch 3 with 3 inputs waiting: input 0 popped 0 times on 8 credits``
   * - switch 26
     - slot 0's request on branch 0 inverted in the credit test
     - starve
     - ``branch 0 with 1 inputs waiting: input 1 popped without a credit once it ranked below the waiting inputs``
   * - switch 105
     - slot 2's request on branch 2 stuck at 1
     - backpressure
     - ``branch 3: FIFO holds 124 flits at the end of a stop``

The failing lines come from each mutant's ``mutants/runs/NUMBER.log.cmd``,
run again. Switch 105 also fails the ``starve`` run (``branch 0 with 0 inputs
waiting: input 1 popped 0 times on 8 credits``), which the command does not
report because ``backpressure`` fails first.

The bench's simulation time per level (figure ``rtl_simulation_s`` of the
bench check) rose from 2.02 to 2.68 s for the tile's eleven runs, from 1.97 to
2.49 s for the switch's eleven and from 2.15 to 3.02 s for the node's twelve,
far under the 40 s limit. The later ``design,bench,coverage`` runs on the same
commit, three at a time beside a build, read 3.55, 3.28 and 3.13 s. ``make
bench`` took 4.00 s for its thirteen runs (2.67 s for the twelve before), of
which ``registers`` took 0.66 s, ``starve`` 0.40 s, ``errors`` 0.39 s and
``backpressure`` 0.14 s. Line and branch coverage stay at 100% on every level.

What survives
-------------

* Tile 4 holds slice 2's ``wen_in`` at 1 and shows only when a clock gate's
  test pin rises (row mutant-set-aside-tile).
* Switch 9 lets a FIFO credit in at a count of 128. Only a fault inside the
  node returns such a credit, so no port can show it.
* Node 3 holds bit 0 of branch 2's ``count_up`` at 0 in the compare with 2
  (``k`` = 0). The mutated netlist of the run reads ``{count_up[7:1], bit 0}
  >= 2``, which bit 0 cannot change, so the mutant changes no output. The
  command's proof did not finish on the node. In the bursts of the credit
  rounds the count passes 3 (one input waiting) and 5 (three waiting) in a
  cycle with a debit, where bit 0 does decide the compares with 3 and 5.
* Node 10 (a write clock gate's enable held at 1) and 90 and 96 (the
  ``up_ack_valid`` reset of tiles 1 and 2) are not seen at the ports, as their
  pending rows explain.

The tile's mutants check now passes, so its pending row is removed. The tops'
``levels`` rows stay until the tile's full sign-off run is repeated.

Not run
-------

Only ``bench``, ``mutants``, ``design`` and ``coverage`` were run, per level,
and ``make bench``. The new runs were not tried on the gate-level netlists
(``gatesim``) or in the other simulator, and the power of the backpressure
run was not computed, since no power configuration points at it yet.
