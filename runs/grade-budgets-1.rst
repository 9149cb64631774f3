grade-budgets-1: the 1.15 GHz grade's prototype and budgets
=============================================================

The grade's partitions were budgeted from a flat prototype before they were
closed (plan, Speed grade). Every run below built the grade's three levels with the flow (``make views-
tile_1150 views-switch_1150 flow-node_1150-fill``, four threads) and ran the
flat timing check on them (``make flat-timing-node_1150``, the flow's netlists
and parasitics, SS and FF, both modes). Runs a to m were made in the working
tree before commit e6b9684, which landed run m's budgets, and runs n to r on
the commits after it and their working trees, with the clock groups of the port
stages set for sign-off's window for port registers. Run p holds the grade's
settings as committed in 7b65569 (the comments aside), and the release run
builds the same layouts. A full run of the three levels took 10 to 13 minutes,
a run of the top alone about 8.

Why this differs from the attempts at 1.06 GHz
----------------------------------------------

The four attempts of partition-budgets-1 started from partitions signed off
against Rev A's shares, and tried to make the top meet those shares, or to
move a budget into a layout that could no longer change without breaking the
placed-cell or hold-cell goals. Here the partitions' first layouts were only
a means to measure: the budgets were taken from the top's measured figures,
each partition was closed against them afterwards, and the top was changed
where a figure showed a cause that it could remove.

The prototype
-------------

Run a built both partitions at 869 ps with Rev A's shares (the tile closed
with 37.6 ps of setup slack, the switch with 31.2 ps) and the top around
their views. Its flat paths closed (setup 20.6 ps at SS, hold 5.9 ps at FF),
while the budgets broke at 2,207 pins at SS. The causes, by group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pin group
     - Worst figure (ps after the mean)
     - Rev A budget
   * - Link 3 into tile 3, link 2 into tile 2 (SS)
     - 697.4, 700.3
     - 521.4 (60%)
   * - Crossbar into the tiles, earliest (FF)
     - 8.4
     - 28
   * - Links 0 and 1 into tiles 0 and 1, earliest (FF)
     - 12.3
     - 28
   * - Tiles 2 and 3's branch outputs, hold need (SS)
     - 14.5
     - 0
   * - Scan inputs of the tiles (SS)
     - 551.5
     - 434.5 (50%)
   * - Switch grants, time the tiles take (SS)
     - 473.7
     - 434.5 (50%)

The switch's registers were clocked 23.2 ps (SS) and 28.6 ps (FF) ahead of
the tiles' mean.

From the prototype to the settings
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 46 48

   * - Run
     - Change
     - Result
   * - b
     - switch column 10 stages; west registers +3 padding buffers; east
       group 2 and 5
     - switch 19 ps after the tiles at SS and 4 ps ahead at FF; tile 0's
       acks to link 0's stage need hold 28.1 ps past its mean
   * - c
     - west gates 5, registers 5
     - link inputs 197 ps short of hold at the stage, placement 623 sites
       short (DPL-0036); stopped
   * - d
     - switch 9 stages, west group as Rev A
     - switch 3 ps after the tiles at SS, 14 ps ahead at FF; the prototype
       that ``scripts/grade_budgets.py`` first read
   * - e
     - budgets as proposed (links 4 ps and 83%)
     - tile 164.9 ps short: ``up_valid`` into the input gate, and hold
       buffers on every link bit at 4 ps
   * - f
     - ``up_valid`` a group of its own, links 10 ps and 60%; west gates +1
     - tile closed (18.8 ps); its sign-off failed only on port skew
       (``in_flit`` 44.4 ps ahead of the mean against 43.45), mended by an
       RVT padding buffer; link 2 at 621.7 and link 3 at 693.9 ps
   * - g
     - link 2's and 3's stages along their runs
     - link 3 at 553.8 ps, link 2 at 610.5 ps; link 3's pins to its stage
       13.7 ps short
   * - h
     - stages 40 um further, banks from the pins
     - link 3 at 502.3 ps; ``up3_valid`` into the stage's gate 53.3 ps short
   * - i
     - link 3's stage back to the lane's first third; tile links 70%;
       north group 4 buffers earlier
     - top 40,796 cells (hold repair), scan and error outputs needed 617 to
       655 ps; north group set back to one buffer earlier
   * - j
     - tile budgets from the tile's own slack by group; node scan share 25%
     - flat setup and hold met; 271 budget pins broken at SS
   * - k to l
     - crossbar, grant, acks and hold budgets moved to their figures
     - tile hold short at the ack inputs (acks 8 ps) and at negative output
       budgets of 21 and 23 ps (1,000 more cells); link 3's pins 23.5 ps short
   * - m
     - acks 20 ps, branch outputs -31 ps, east gates one buffer back, link
       3's stage 30 um west
     - flat setup 8.3 ps at SS, hold 9.5 ps at FF; 22 budget pins broken in
       five groups; sign-off's port-register window (43.45 ps) broken by
       1,394 of the top's 4,708 port registers: link 3's flit registers
       87.5 ps ahead of the mean, link 2's late
   * - n
     - the same budgets and files (tile unchanged, bit for bit); link 2's
       stage a clock group of its own, west gates back to Rev A's two
     - flit registers of links 1, 2 and 3 3 to 17 ps past the window at SS
   * - o
     - west groups split, link 3's gates two buffers earlier, link 2 fed from
       the east side
     - every group within the window at SS by the flow's own timing, but the
       flat paths from link 3's pins 33.2 ps short and 2,432 route markers in
       the top's first hold round
   * - p
     - tile input gate behind a BUFx5 (sign-off had put the input register
       47.7 ps ahead of the mean); the top back to Rev A's stages and
       groups, switch column 9 stages, hold margin 15
     - sign-off's slack and clocks checks pass on the top and its clocks
       check on the tile; flat setup 6.0 ps at SS, flat hold 1.9 ps short at
       ``br0_flit[398]`` at FF; 30 budget pins broken at SS and 627 at FF
   * - q
     - hold margin 20
     - link 3's flit registers 51 ps ahead of the mean at SS by the window
       measure below
   * - r
     - hold margin 20, link 3's gates one more padding buffer
     - every group within the window; flat setup 16.3 ps short at
       ``br3_ack_port[1]`` and hold 0.5 ps short at ``br0_flit[427]``; not
       kept
   * - s
     - after the release run had started, in a worktree of 0e0aa59 with
       the settings uncommitted: the tile's third run of SRAM clock gates
       behind a BUFx12f as the other two; top as in q (hold margin 20,
       Rev A's groups)
     - flat clock skew 87.4 ps at SS (run p: 100.7 ps, over the 100 ps
       limit); flat setup 7.4 ps short at ``br3_ack_port[1]``; not released
   * - t
     - as s, hold margin 15
     - flat clock skew 87.3 ps; flat setup 9.3 ps short and hold 11.9 ps
       short at ``scan_in[23]`` into the APB side; not released

The budgets as set
------------------

The budgets files were set from runs d to m and hold run m's state. On run
p's reports ``scripts/grade_budgets.py`` proposes the budgets in
``grade-budgets-1/proposal.txt`` (written by that script). Where the file's
budget differs from that proposal, the partition's own paths bounded it, the
figure followed the budget, or the top changes that would have met it were
given back (runs n to r):

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Group
     - Proposed
     - Set
     - Why
   * - tile links and ``up_valid``, earliest
     - -8 and -5 ps
     - 14 and 8 ps
     - under 14 ps the tile pads every link bit for hold (run e); links 0
       and 1 arrive early because their stages' flit registers are clocked
       ahead of the tiles, and moving them later broke sign-off's window
   * - tile links, latest
     - 80%
     - 75%
     - the tile reaches 75% with 12 ps of its own slack (run j); link 3 at
       tile 3 needs 681.3 ps with its stage beside the pins
   * - tile acks to the stages, latest
     - 79%
     - 74%
     - the tile's own paths left 69 ps at 68% (run j)
   * - tile branch outputs, latest
     - 75%
     - 66%
     - tile 0's outputs need 636.5 ps to branch 0's stage in run p, 431.2
       in run m; the tile's own paths left 42.8 ps at 66%
   * - tile branch outputs, hold
     - -12 ps
     - -31 ps
     - set from run m (34.3 ps), where each lower budget had moved the
       figure with it, since the top then pads less hold before its first
       cell
   * - tile acks in, latest
     - 66%
     - 78%
     - set from run k's figure (663 ps with the east group re-padded)
   * - tile ranges and reset, latest
     - 68%
     - 75%
     - the tile's own slack allowed it
   * - tile scan outputs, latest
     - 69%
     - 76%
     - room for the top's repeaters to the north pins
   * - switch crossbar outputs, hold
     - -22 ps
     - -23 ps
     - set from run j's figure

Link 3
------

With its stage beside the pins (run p), link 3's flat path to tile 3 closes
with 21.3 ps at SS (``u_tile3/u_input_link.in_flit[225]``) and reaches the tile
681.3 ps after its mean, 29.5 ps past the tile's budget of 75%. The node's
worst flat setup path, 12.8 ps, is tile 3's ack back to link 3's stage
(``u_up3.up_ack_tag[4]``). With the stage in its lane (runs g to o) the link
reached the tile at 502 to 564 ps, but 40 um along the lane the enable of the
stage's early clock gate from ``up3_valid`` missed by 53.3 ps (run h), the
stage's flit registers left sign-off's window (87.5 ps ahead of the mean, run
m), and clocked back into it (run o) the top's hold repair crowded the lane
(2,432 route markers in its first round) and the flat paths from the pins
missed by 33.2 ps.

What remains
------------

Run p's flat check fails on 30 budget pins at SS (tile 0's branch outputs,
links 2 and 3 into tiles 2 and 3, tile 3's acks to link 3's stage) and 627 at
FF (the earliest arrival of links 0 and 1), and on one node port: the hold of
``br0_flit[398]`` at FF, 1.9 ps short, counted from the mean over every
register of the node, which lies later than the top's own (with a margin of 20
instead of 15 the top missed elsewhere, run r). Its flat clock tree check reads
100.7 ps of skew at SS (limit 100 ps), from tile 0's input link registers
(445.9 ps) to an SRAM of tile 3's third slice run (345.2 ps), the one run of
the tile's SRAM clock gates without a padding buffer. Runs s and t padded that
run and read 87.4 and 87.3 ps, but each top around that tile missed the flat
check at its ports elsewhere, since every layout of the top places its port
repairs differently. These stand in ``signoff/pending``. The top's flow does
not see the partitions' budgets, only their timing views, so a budget is met
where the top's own timing happens to meet it; a flow that times the partition
pins against their budgets was not built. No pair check was added to
``grade_budgets.py`` (design review 9.6). The runs were judged at the flow's
own extraction, and sign-off ran only its slack and clocks checks on run p's
top and its clocks check on the tile before the release.

Sign-off's window for port registers
-------------------------------------

At 869 ps sign-off holds every port register's clock arrival within 5% of
the period (43.45 ps) of the mean over the top's registers, each taken midway
between its early and late arrival. Rev A met 47.15 ps with 32.5 ps. Each of
the clock-group changes that the budgets asked for broke it, since the groups
already spread over most of the window. The runs from p on were judged by the
same measure in the flow's own session before sign-off was run
(``runs/grade-budgets-1/port_window.tcl``), group by group:

Run p, in ps at SS, where the mean was 385.3 ps (FF 242.2 ps):

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Stage
     - Flit registers
     - Other registers
     - Farthest from the mean
   * - ``u_up0``
     - 397.8 to 401.5
     - 395.5 to 395.7
     - +16.2
   * - ``u_up1``
     - 383.6 to 386.0
     - 382.4 to 383.5
     - -2.9
   * - ``u_up2``
     - 373.3 to 375.7
     - 386.0 to 392.0
     - -12.0
   * - ``u_up3``
     - 355.2 to 357.5
     - 377.2 to 377.6
     - -30.1
   * - ``u_br0``, ``u_br1``
     - 382.0 to 395.1
     - 389.0 to 393.0
     - +9.8
   * - ``u_br2``, ``u_br3``
     - 389.9 to 394.0
     - 405.2 to 406.5
     - +21.2

Sign-off's clocks check then passed on run p's top. Its measure differs from
this one in the registers it counts as port registers, so it was run as
well before the release.
