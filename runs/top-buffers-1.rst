top-buffers-1: the tops' repair buffers and hold cells
=======================================================

Cause
-----

The release-1.4 tops placed 8,078 (Rev A) and 8,838 (Rev B) repair buffers and
4,855 and 5,777 hold and delay cells. On the Rev A top of record clock-skew-1's
run b, 6,052 of its 8,351 repair buffers came from the routed repair (129
stood after placement repair and the tree). Its first electrical round found
338 slew violations and 2,131 long wires, and buffered 6,146 nets in all: the
router also buffers nets into and over hardened partitions against coupling
noise from their neighbours, whether or not a limit is broken. Traced back to
their drivers, the buffers sat mostly behind the port stages' output
inverters (link 3's stage 1,593, each branch stage 514 to 624, the register
block 255) and behind tile 0's outputs (1,134). Neither the specification nor
sign-off sets a noise limit, and the project has no noise analysis.

The hold cells pad the link inputs: each bit needs about 47 ps of delay at FF
against its port stage's derated clock (record node-hold-1), and the repair
reached that with two or three of the smaller HB cells a bit. Counted by the
register that each chain ends at, Rev A's release-1.4 top held 1,474 cells on
link 2's inputs, 1,403 on link 0's, 971 on link 1's and 681 on link 3's.

Fix
---

HB1xp67 and HB2xp67 are barred from the tops (``dont_use`` in the top's
settings), so that hold repair pads with HB3xp67 and HB4xp67 (run i). The
router's noise buffering stays on.

Runs c to h tried the tops without the noise buffering. That placed about
7,000 cells fewer on each top and met every flat check once the switch's tap
took an eighth stage (the crossbar inputs from the switch had lost hold) and
link 3's ungated registers a ninth padding buffer (an acknowledgement output
had lost hold flat). It was not adopted: no tool here analyses coupling noise,
the thinnest hold margins (+6.3 ps at FF) leave crosstalk out, and the review
of the changed plan (``doc/design_review.rst``, Review of the skew and buffer
changes) judged the unmeasured risk serious against a cell count that the
requirements call an estimate. The router setting was taken out again with
the two clock changes that only it needed.

Runs
----

All runs are in this record's working tree, after commit 1e6f561, on the
tile of record clock-skew-1's run t1 and the release-1.4 switches, with
clock-skew-1's change to the south group. Runs c to h have the router's noise
buffering off. Cells are counted on the filled layouts with
``scripts/cell_kinds.py``; flat figures are the project's checks at SS
(setup) and FF (hold), and skew is the flat clock-tree check at SS. Release
1.5 rebuilt run i's layouts cell for cell.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - Run
     - Change
     - Rev A top
     - Rev B top
   * - b
     - clock-skew-1's run b
     - 29,065 cells (hold 5,015, repair 8,351); skew 90.0 ps
     - 29,017 cells; not checked
   * - c
     - b, noise buffering off
     - 22,379 cells; the last repair stalled at +0.3 ps of hold on ten
       crossbar inputs of tile 2, whose nets join two partitions; flat hold
       -0.3 ps at ``u_tile2/u_branch_fifo.fin_flit[436]``
     - 21,722 cells; last repair stalled at +3.2 ps
   * - d
     - c, and a delay cell before each partition input left under the hold
       margin
     - not kept: it put a delay cell on the switch's clock pin (45 ps later
       clock) and then stopped on a kept net (RSZ-3017)
     - stopped
   * - e
     - c, and eight stages on the switch's clock tap
     - 22,326 cells (hold 5,147, repair 1,876); flat +54.8 / +6.3 ps; skew
       92.0 ps
     - 22,841 cells (hold 5,265, repair 2,322); flat +64.3 / +6.3 ps; skew
       91.4 ps
   * - f
     - e, HB1, HB2 and HB3 barred
     - 151 route markers after the last repair, hold +2.6 ps; not kept
     - 21,570 cells (hold 4,061); flat +75.6 / +5.3 ps; skew 87.5 ps
   * - g
     - e, HB1 and HB2 barred
     - 21,087 cells (hold 3,808, repair 1,989); flat hold -2.0 ps at the
       output ``up3_ack_tag[1]``, launched by link 3's early registers (the
       top's own last repair read +6.0 ps against the top's mean); skew
       89.3 ps
     - 22,391 cells (hold 4,787, repair 2,317); not checked flat
   * - h
     - g, link 3's registers behind nine padding buffers
     - 21,801 cells (hold 4,523, repair 1,989); flat +54.9 / +6.3 ps; skew
       89.6 ps (339.4 to 428.9 ps)
     - 22,316 cells (hold 4,710, repair 2,317); flat +33.2 / +6.3 ps; skew
       90.5 ps (328.4 to 418.9 ps)
   * - i
     - b, HB1 and HB2 barred, noise buffering on (seven switch stages,
       eight link 3 register buffers, as in release-1.4)
     - 27,790 cells (hold 4,500, repair 7,691); flat +32.5 / +6.2 ps; skew
       89.6 ps (338.0 to 427.6 ps)
     - 27,927 cells (hold 4,740, repair 7,621); flat +18.7 / +6.5 ps; skew
       91.7 ps (330.8 to 422.5 ps); the last repair took out 247 stacked
       buffers

Hold cell counts moved by up to 700 between runs that differ only in what
repair may use (g and h on Rev A), so each figure is one layout's, not a
trend. In run e the Rev A top's hold cells ended at link 1 (1,430), link 0
(1,376), link 3 (1,184) and link 2 (908): the south group's earlier clock
took 566 cells off link 2, and the noise buffers' delay, now gone, had
covered part of links 1 and 3.

Node totals with four tiles of 24,517 cells (171 hold cells each) and the
release-1.4 switches (18,393 and 18,270 cells, 225 and 250 hold cells):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Rev A cells
     - Rev A hold
     - Rev B cells
     - Rev B hold
   * - release-1.4
     - 144,972
     - 5,680
     - 146,423
     - 6,627
   * - h (noise buffering off)
     - 138,262
     - 5,432
     - 138,654
     - 5,644
   * - i (adopted)
     - 144,251
     - 5,409
     - 144,265
     - 5,674

Barring the small delay cells also costs setup where a small hold need now
takes an HB3xp67: in run h the Rev B top's worst flat setup path at SS ran
from ``br0_ack_port[0]`` to ``u_br0.ack_valid[0]`` through two of them (101.9
and 85.0 ps), +33.2 ps against +64.3 ps in run e.

Sign-off's slack, electrical and clocks checks passed on the Rev A top of
run h (+70.2 / +6.3 ps; ``signoff run --only`` in a folder of its own), with
the worst port register 41.5 ps before the top's mean at SS, inside the
47.15 ps window (sign-off's clocks item: mean 243 ps at FF). The project's
flat timing check of the same layout counted the pin budgets from a tile
register at 233.1 ps at FF (``u_tile3/u_input_link.g_entry[4].flit[226]``),
about 10 ps earlier. The same checks on the Rev B top of run h passed too, but
that layout was rebuilt for run i while the clocks check ran, so the run is
not counted.

Not run
-------

* Noise: no tool here judges coupling noise, and none was run on any run.
* Sign-off of run i's layouts; the release run decides.
