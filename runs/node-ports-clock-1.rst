node-ports-clock-1: the link port stages clocked against their hold budget
==========================================================================

The four upstream links enter the top with a locked minimum input budget of
0 ps at the top's mean clock arrival, and in release-1.3 their port stages were
clocked near that mean. With 5% derates on about 250 ps of clock latency at FF
and 8 ps of hold uncertainty, every link bit then missed hold by 26 to 59 ps at
FF before repair (placement wires), and the clock-tree stage padded each bit
with two or three hold cells, 4,602 of the Rev A top's 6,065 and 6,328 of Rev
B's 7,558. This record clocks the link stages of links 2 and 3 early, up to
sign-off's window of 47.15 ps around the mean, and leaves links 0 and 1 where
they were. It was run on commit 999b382, on release-1.3's synthesized netlists
and placed tops (rebuilt from a copy of the release build, with the same
reports) and the partitions' views of release-1.3.

What limits the offsets
-----------------------

Four things bound how early a link stage may be clocked.

* Sign-off holds every register on a port path within 47.15 ps of the top's
  mean at SS, TT and FF. A padding buffer is 25 ps at SS and 14.5 ps at FF, so
  an offset built from buffers reaches the window at SS first.
* The mean is over the top's own registers, and the link stages are 2,352 of
  its 4,888, so moving them moves the mean by about half as much.
* The links of tiles 0 and 1 leave their stages in the west strip and reach the
  tiles' pins a few um away. In the flat check at FF their earliest bits arrive
  32.0 ps (tile 1) and 47.0 ps (tile 0) after the tile's mean in release-1.3,
  against the tiles' minimum input budget of 28 ps. The tile's comment on that
  budget counts on 51 ps, but link 1 no longer has that room, so links 0 and 1
  keep their clock.
* The flat check counts the port budgets from the node's mean, 11.3 ps before
  the top's at FF in release-1.3 (Rev B 17.1 ps), so a link input reads that
  much worse there than in the flow's repairs.

The clock-tree stage's hold repair, which places most of the cells, left the
link bits 19 to 27 ps clear at FF on placement wires (its margin is 10 ps), and
an HB4 cell gives 34 to 41 ps at FF. A link bit that misses by more than about
10 ps at FF before repair therefore gets two cells, and no bit within the window
gets none.

Clock changes
-------------

The trunk script now spreads a group's padding along a path of points from its
feed, and lets a group share an earlier group's feed (commit cd58ce9, which
builds the release trunk unchanged). In the settings:

=====================  ================================  ==========================
Group                  Release-1.3                       This record
=====================  ================================  ==========================
``u_up0``, ``u_up1``   west lane, 2 + 6 padding          unchanged
``u_up2``              with branches 0 and 1, 1 + 5      own hubs on the south feed,
                                                         0 + 5
``u_up3``              root, 2 + 8 beside the hubs       root, 2 + 8 spread along the
                                                         north band and west strip
``u_br0``, ``u_br1``   west lane, 1 + 5                  1 + 4
``u_br2``, ``u_br3``   east lane, 3 + 8                  Rev B 4 + 8
=====================  ================================  ==========================

The counts are gate padding plus register padding. Link 3's spread padding cuts
its 250 um feed into short wires, which makes it as early at FF as at SS (41 ps
before the mean at both on extracted wires, against 35 and 25 ps in
release-1.3). Link 2 loses its
padding buffer. Its feed drops over tile 0 on M7, and on extracted wires it
stays 26 ps early at SS but only 7 ps at FF. The ack and credit registers of
branches 0 and 1 take one padding buffer fewer, since in Rev B they ended 52.7 ps
after the mean at SS (``port_skew``, 28 registers over). In Rev B the clock-tree
repair padded 1,030 outputs of branches 2 and 3, which read 14.6 ps of hold at
FF before repair where Rev A's read 39.2 ps. One more padding buffer ahead of
their clock gates trades those cells for about 700 on the tiles' paths into the
same registers.

Results
-------

Hold cells (instances named ``hold`` and a number) by the endpoint at the end
of their chain through buffers and inverters, on the filled layouts
(``stage_clocks.tcl`` with the flow's parasitics):

===============================  ===========  ===========  ===========  ===========
Endpoint                         A rel-1.3    A now        B rel-1.3    B now
===============================  ===========  ===========  ===========  ===========
``u_up0.tile_flit`` D            1,189        1,158        1,561        1,482
``u_up1.tile_flit`` D            1,208        1,154        1,617        1,577
``u_up2.tile_flit`` D            1,205        1,161        1,685        1,028
``u_up3.tile_flit`` D            1,000        611          1,465        964
branch outputs ``br2/3_flit``    922          0            666          0
``u_br2/3.br_flit`` D            171          146          188          712
other                            370          362          376          420
all                              6,065        4,592        7,558        6,183
===============================  ===========  ===========  ===========  ===========

Rev B's count includes its last repair on the open extractor's parasitics,
which times the links from 21 ps before the top's mean (``route(eco_input_offset)``)
and added 1,163 cells. The node's mean now lies 14.2 ps before the top's at FF
in Rev B. A trial of that repair with 11 ps (settings copy, not committed)
ended at 5,022 cells and was not checked further.

Sign-off (``signoff run ... --only timing`` into own folders) and the flat
check on sign-off's parasitics, with the partitions of release-1.3:

=======================================  ===========  ===========  ===========  ===========
Figure (ps)                              A rel-1.3    A now        B rel-1.3    B now
=======================================  ===========  ===========  ===========  ===========
sign-off setup, SS                       +16.5        +22.3        +24.6        +46.0
sign-off hold, SS                        +33.4        +34.2        +26.9        +27.4
sign-off hold, FF                        +7.6         +5.7         +8.4         +6.8
``port_skew`` core_clk, SS / TT / FF     40.7 / 33.8  45.4 / 46.3  38.0 / 37.2  40.8 / 41.7
                                         / 30.3       / 46.3       / 36.0       / 41.5
flat hold, FF                            +1.6         +5.7         +6.2         +6.8
flat setup, SS                           +15.9        +13.1        +38.5        +1.3
top's mean less node's mean, FF / SS     11.3 / 16.5  8.4 / 12.3   17.1 / 23.2  14.2 / 20.7
tile 1 earliest ``up_flit``, FF          32.0         32.1         29.6         30.0
=======================================  ===========  ===========  ===========  ===========

The worst ``port_skew`` register in both revisions is link 3's, for example::

  port_skew/func/FF/core_clk: 0.046272 ns (at most 0.04715), u_up3.tile_flit[276]$_DFF_P_/CLK at 0.1995, mean 0.2458; 0 of 4710 port registers over

The flat link inputs at FF read, worst bit per stage, 10.8, 10.2, 7.8 and
17.5 ps in Rev A (release-1.3: 1.6, 5.8, 9.9, 12.0) and 9.7, 9.7, 9.9 and
10.2 ps in Rev B. Rev A's worst flat hold at FF is now a scan hop from link 2's
stage into branch 0's (``u_up2.tile_flit[397]`` to ``u_br0.br_flit[533]`` SI,
5.7 ps), which the offsets of the two stages made short.

Runs that decided
-----------------

Trials ran the clock-tree and global-route stages in scratch folders from the
release's placed tops, and were judged on global-route wires (latencies and
hold cells, ``stage_clocks.tcl``). The table gives the hold cells at global
route, and offsets at SS on global routes. The link 2 paths down the west strip
also overflowed (891 markers for the first), and the trial that put link 2 on a
feed of its own found no room for hold cells in the regions. The trial settings
and logs stayed in scratch and are not kept.

=================================================  ======  ======  ==============================
Trial                                              A       B       Note
=================================================  ======  ======  ==============================
release-1.3 settings                               5,980   6,622
link 0 a pad less, link 2 alone, east +1           5,296   5,217   600 cells on ``br2/3`` D
release settings, link 3 spread                    4,617
link 2 spread from the root down the west strip    5,448   6,510   +105 ps at SS, setup -17 ps
link 2 spread from the mid channel                 5,797   5,368   +91 ps at SS
links 0, 2 and 3 early, east +1                    4,984           setup -13.7 ps
links 0, 2 and 3 early                             4,569   5,693
link 2 on its own feed, south on link 1's          failed  failed  regions full
as above, links 0 and 1 on one hub (routed)        4,557   5,379   Rev B branch 0 at +52.7 ps
branches 0 and 1 a pad earlier, Rev B east +1      5,050   5,140   branch outputs padded again
Rev B east +1 alone                                        4,825   link 2 at -49.5 ps
link 3 with three gate pads (routed, at fill)      6,095           1,200 output cells
south registers a pad fewer                        4,524   5,366
and Rev B east gates +1 (this record)                      4,895
hold repair at global route only                   4,007           310 overflow
clock-tree hold margin 0                           6,179
clock-tree hold margin -10                         5,849           second repair adds cells
=================================================  ======  ======  ==============================

The placement estimate and the global routes disagree on the long trunk wires
by up to 20 ps in either direction. Link 3's unbuffered feed read 19 ps later at
SS on placement wires than on global routes, and its spread padding 13 ps
earlier. Sign-off read link 3 about 3 ps earlier than the flow's own
extraction, and the flow's extraction read the feed over tile 0 to link 2 about
10 ps later at SS and FF than global route.

What is still open
------------------

* The top's own hold cells are 4,592 (Rev A) and 6,183 (Rev B), not 2,500.
  Links 0, 1 and 2 keep two cells a bit. Links 0 and 1 cannot move earlier
  without undercutting the tiles' budget, and link 2's over-tile feed leaves it
  only 7 ps early at FF when it is 26 ps early at SS.
* Link 3 in Rev A sits 0.9 ps inside the window at TT and FF and 1.7 ps at SS.
* Rev B's flat setup at SS is +1.3 ps, on ``up2_ack_tag[0]`` through a stack of
  22 slew-repair buffers from the routed repair (release-1.3: +38.5 ps), and
  ``route(eco_input_offset)`` should follow the top's mean less the node's
  (14.2 ps at FF now).
* The tiles' clock pins come 2.6 to 4.0 ps later at FF than in release-1.3 in
  Rev A, from routing, and the switch's 0.8 ps later.
* Only the timing checks of sign-off ran, and the partitions are release-1.3's.

Scripts
-------

``node-ports-clock-1/stage_clocks.tcl`` reports, in the router with the flow's
environment of a top, the clock arrival of each port stage against the top's
mean at SS and FF, the partitions' pins and an estimate of the node's mean, the
earliest link data at each tile, the hold cells by endpoint and the hold slack
by endpoint class. ``node-ports-clock-1/flat_means.tcl`` reports, with the flat
check's environment, the node's, the top's and each partition's mean clock
arrival, the earliest link data against each tile's mean and the hold slack of
the port stages.

Not adopted
-----------

These settings were merged and then taken back (commit 0696153) once the
tiles' new clocking (record tile-clock-1) put the tiles' registers about 24 ps
later behind their clock pin at FF. Built with the new tile and the Rev A
switch of switch-budgets-1, the Rev A top with these settings took 6,456 hold
cells against 6,264 with release-1.3's feeds, link 3's stage sat 59.5 ps before
the top's mean at SS, outside the 47.15 ps window, and the shared feed put the
tiles' clock pins 15 to 17 ps after the switch's at FF, which left the
switch-to-tile flits 0.3 ps of hold across gaps that hold no cells. The top
hold work that followed is in record node-hold-1.
