partition-budgets-1: the partitions' budgets in the tops
==========================================================

The check
---------

Each partition is signed off against port budgets counted from its own mean
clock arrival (``constraints/mrn_tile.ports.sdc``, ``mrn_switch.ports.sdc``
and the switch budget files). The flat timing check now holds every partition
pin of each top to those budgets, at SS and FF, in both modes. A session of
each partition level writes its constraints as timed on its own layout
(``make partition-budgets-LEVEL``), and the top's flat session then reads, for
every pin, the time that the top gives it, counted from the mean clock
arrival of that partition's registers in the flat top:

* an input's earliest arrival, at the driver outside, against the minimum,
  and its latest arrival, at the last load inside, against the maximum;
* an output's setup requirement, at the driver inside, as the share of the
  cycle that the top takes after it, against the maximum, and its hold
  requirement at the latest load outside, against the minimum.

Each figure is read where the wire between driver and loads counts against
the top. A tied input (``tile_id``), an input that the partition never reads
(``up_flit[553:554]``) and a pin without a budget (``scan_en``) are listed and
not judged.

To see the check fail on a known case, the switch's written budgets were
copied with ``tq_valid[1]``'s minimum raised from 28 to 90 ps, and the Rev A
check at FF was run on release-1.5's layouts with that copy. The switch's
broken pins went from 1,573 to 1,574, and the new one was that pin::

  u_switch  input_min   2333      1    90.0     -10.1  tq_valid[1] (79.9)

Release-1.5's layouts
---------------------

The check was run on release-1.5's sign-off netlists and parasitics (commit
afcb1cc) in this record's working tree, at commit 90bb81e. It fails on both
tops. Pins with a broken budget, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12

   * - Top and corner
     - tile 0
     - tile 1
     - tile 2
     - tile 3
     - switch
   * - Rev A, SS
     - 17
     - 16
     - 646
     - 1,005
     - 217
   * - Rev A, FF
     - 167
     - 557
     - 451
     - 263
     - 1,573
   * - Rev B, SS
     - 45
     - 16
     - 695
     - 1,059
     - 249
   * - Rev B, FF
     - 329
     - 615
     - 335
     - 289
     - 1,624

Shift mode breaks the same hold budgets and the scan ports' maximum. The
groups behind these counts, with the worst pin (Rev A unless named):

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 42

   * - Pins
     - Budget
     - Worst
     - Cause
   * - tiles 0 and 1 ``up_flit``, ``up_valid`` (FF)
     - in, min 28 ps
     - 13.0 ps (Rev B 11.7)
     - links 0 and 1's port stage sits beside the tiles and launches near
       the tiles' mean, so the bit arrives after a clock-to-output, an
       inverter and the tile's input buffer
   * - tiles' ``xb_flit`` (FF)
     - in, min 28 ps
     - 16.0 ps (Rev B 11.1)
     - the switch's registers are clocked 19 to 26 ps before the tiles'
   * - switch ``out0_flit`` to ``out3_flit`` (FF)
     - out, min 0 ps
     - 28.8 ps (Rev B 30.9)
     - the same paths seen from the switch: the tiles capture up to 37 ps
       after the switch's mean
   * - tiles 2 and 3 ``br_flit`` (SS and FF)
     - out, min 0 ps
     - 20.5 ps at SS
     - the east group's branch registers (branches 2 and 3) are clocked
       after the tiles' mean
   * - tile 3 ``up_flit`` (SS)
     - in, max 566 ps
     - 768 ps (Rev B 783)
     - link 3 runs about 640 ps of repeated wire across the die from the
       west pins to tile 3
   * - ``ack_tag``, ``range_lo`` (tiles 2 and 3), ``grant`` (tiles 0 to 2) (SS)
     - in, max 60% and 30%
     - 625 to 639 ps, grant 323 ps
     - the east branch stages, the north register block and the switch
       sit far from these pins
   * - tiles' ``tq_*``, ``fifo_credit``, ``sw_flit`` toward the switch (SS)
     - out, max 50%
     - 523 ps
     - the switch's target queues take more of the cycle than 50%
   * - every partition's ``scan_in``, ``scan_out`` (SS)
     - in and out, max 50%
     - 609 to 679 ps
     - the node's own scan pins take 50%, and the top's repeaters about
       110 ps more each way

The flat timing of the same layouts passes, so every path closes through the
partitions' layouts; what fails is the split. The partitions' own paths
behind these pins are faster than their budgets allow for, and the tops
spend that difference.

Attempts
--------

Every attempt rebuilt the changed levels from the committed flow in its own
working tree and build, and ran the check and the cell counts on the filled
layouts (the flow's own extraction, not sign-off's). The changes are in the
table. "Node cells" and "node hold" are the whole node's, against the last
work's goals of 145,000 and 6,000.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - Change
     - Result
   * - a
     - tile: link and crossbar minimum 20 and 24 ps, maxima widened (below);
       top: switch trunk 8 stages, link 1's gates two padding buffers later
     - tile hold and delay cells 171 to 695 (425 at ``in_q``, 92 at the
       FIFO input); both tops failed global route, where hold repair found
       no room (Rev A after 1,491 buffers, 566 sites short; Rev B 5 sites
       short)
   * - b
     - tile: minima back at 28 ps; maxima widened to what the tops deliver
       (``up_flit`` 80%, ``ack``/``range`` 72%, ``grant`` 38%, outputs to
       the switch 60%, ``up_credit`` and the merged acks 72%, scan 75%/70%); outputs toward
       the top hold 25 ps past the mean; switch: outputs hold 20 ps, grant
       60%, scan 70%/75%; top: switch trunk 8 stages
     - broken pins at FF down to 577 (Rev A) and 650 (Rev B), almost all
       links 0 and 1; but the tile's ``br_flit`` paths came 25 ps later and
       the Rev A top took 959 more repeaters on them: node cells 145,415
       (Rev A), node hold cells 6,225 (Rev B); flat setup +2.7 ps at SS
   * - c
     - tile unchanged; switch and top as in b
     - node cells 144,554 and 144,838, hold 5,402 and 5,706; the switch's
       trunk stage moved it only 4 ps later; broken pins at FF 1,070
       (Rev A) and 921 (Rev B); Rev B flat hold -2.5 ps at FF at
       ``up3_credit``, a node port
   * - d
     - as b, but the tile's outputs toward the top keep a 0 ps minimum
     - node cells 145,899 (Rev A; top 29,507), 144,964 (Rev B); broken pins
       at FF 934 (Rev A) and 731 (Rev B)

Run a shows that the tile cannot take the links' early arrival with its own
cells within the hold-cell goal, and that the top cannot clock link 1's stage
later without padding its 577 west inputs further. Runs b and d show the
cost of widening a partition's maximum budgets: the partition's own repair
spends the new slack (the tile's ``up_flit`` setup slack fell from 191.7 to
21.7 ps, ``scan_in`` from 286.9 to 65.3 ps), and the top's setup repair
pays for it in buffers. Run c moves the switch too little to close the
crossbar's hold split, and costs the Rev B node a port.

None was kept. Release-1.6 builds release-1.5's layouts unchanged, and the
check fails on them as above. The miss stands in ``signoff/pending``
(partition-budgets), with these figures.

Not done
--------

No attempt re-derived the top's port-stage placement or the node's own scan
budgets (a smaller node scan budget would leave the partitions' scan
budgets whole at the cost of the chip's scan timing). The check's figures are
read at the flow's extraction in the attempts and at sign-off's in the
release; the two were not compared pin by pin.
