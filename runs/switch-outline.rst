switch-outline: three outlines of the switch against its 48% start
==================================================================

The switch holds the 4x4 crossbar at full flit width. Each of its side faces
meets two tiles, and each tile's 1,160 switch pins lie in a window from 10.5 to
60 um off the switch's horizontal midline, in the tile's own order. Inside a
window the switch already interleaves the tile's input and output bits
(``out0_flit[j]`` beside ``in0_flit[j]``), so each output register can sit next
to its pin. Every flit bit then crosses each midline exactly four times: either
half's two outputs may take different inputs from the other half, so two
wires go each way. That is 2,304 wires north-south on M3 and M5 and 2,304
west-east on M4 and M6, whatever the outline.

The synthesized switch has 11,234 cells and 1,661.7 um2 of cell area at the
floorplan stage. A 48% start needs a core of 3,462 um2, and we tried three
ideas, each with a version 8% smaller beside it (the Rev B step). Every run was
made on commit 1df9ef8 with ``FLOW_SETTINGS`` naming a file in this folder and
a build folder of its own, and judged at global route. The Rev A and Rev B
rows are the levels themselves. The one detailed route of a trial (attempt 3,
narrow) ran an hour earlier on the same settings and was ended by hand once it
had stalled.

Attempts
--------

1. The release-1 outline (``flow/settings/mrn_switch.tcl``) and the Rev B
   switch (``mrn_switch_revb.tcl``): the faces span the tile windows, and a
   band of 20.4 um without rows across the midline carries the cut.
2. The bound of the two cuts (``cut_bound.tcl``, ``cut_bound_narrow.tcl``):
   the width puts the 2,304 north-south wires on about 88% of the M3 and M5
   tracks, the height puts the west-east ones on about 88% of the M4 and M6
   tracks, and the face pins fill every M4 and M6 track that the straps leave
   (2,320 pins a face on about 2,540 places), outward from the midline. The
   tile windows are not kept, so this shows the bound and cannot be adopted.
   There is no room for the band here.
3. Inputs on one layer and outputs on the other (``layer_split.tcl``,
   ``layer_split_narrow.tcl``): in each window the tile's input bits go on M4
   and its output bits on M6, each spread over its own layer's tracks, so
   bit j's input and output sit one above the other. The layer of each side
   face group is picked through a trace on the floorplan's group variable.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1, Rev A
     - 1, Rev B
     - 2
     - 2, narrow
     - 3
     - 3, narrow
   * - die (um)
     - 60.048 x 122.04
     - 55.188 x 122.04
     - 55.188 x 76.14
     - 50.814 x 76.14
     - 60.048 x 122.04
     - 55.188 x 122.04
   * - area (um2)
     - 7,328
     - 6,735
     - 4,202
     - 3,869
     - 7,328
     - 6,735
   * - start utilization
     - 23.3%
     - 25.4%
     - 40.9%
     - 44.5%
     - 23.3%
     - 25.4%
   * - after the tree: utilization, setup, hold (ps)
     - 35.7%, +45.8, +10.0
     - 38.8%, +49.0, +10.0
     - 60.7%, +35.8, +10.0
     - 67.0%, +32.7, +9.9
     - 35.7%, +40.9, +10.0
     - 38.7%, +46.7, +9.8
   * - global route: setup, hold (ps)
     - -32.2, +5.8
     - +24.2, +5.5
     - stopped
     - stopped
     - -9.0, +8.2
     - -17.8, +5.1
   * - tracks over the adjusted capacity
     - 22,279
     - 39,243
     - 10 edges short of free tracks
     - 1,712 edges short
     - 22,730
     - 37,559
   * - die asking more than detailed routing fills
     - not reported
     - 56%, peak 137%
     - 78%, peak 142%
     - 90%, peak 154%
     - not reported
     - 52%, peak 138%
   * - nets across the horizontal midline
     - 2,424
     - 2,419
     - 2,565
     - 2,575
     - 2,416
     - 2,406
   * - detailed route, violations left
     - 0
     - 2,721
     - not run
     - not run
     - not run
     - 3,112 (stopped after 15 iterations)

Global route stops with GRT-0116 in both outlines of attempt 2. The edges
short of free tracks lie on the left face at the midline, where both halves'
pins start, and near (38, 37) um. Their west-east cut is full as well: 2,740
nets cross the vertical midline on M2, M4 and M6 against about 2,630 tracks of
M4 and M6 over the 76 um height. Attempt 3 moves every flit pin by at most 0.82
um (median 0.13 um) from its Rev A place, but 2,352 of the 4,608 change layer,
so the tiles' pins would have to follow, or the top would have to change layer
and jog in each 6 um gap. It gains nothing at either width: the cut is the
same, and at the Rev B width the detailed router stalls as it does in the
Rev B switch (record switch-revb-1).

What limits the utilization
---------------------------

The cell count does not set any of these outlines. With the tile windows kept,
the windows set the height (2 x 60 um and the margins), and the north-south cut
sets the width. About 2,420 nets cross the midline at every width, and the
detailed router closed them on 86% of the M3 and M5 tracks (Rev A, 2,424 on
about 2,810) and on 89% at a trial width of 58.32 um (2,423 on about 2,730),
but not on 94% (Rev B, 2,419 on about 2,585). So the narrowest switch that
routes in the windows is about 58.3 um wide, and it starts at 24.0%. Without
the windows the two cuts bound the core at about 54 x 75 um, which starts at
41% and still does not route. The pin count is not the binding limit there: the
2,320 pins of a face need 68.4 um, and the west-east cut needs 76 um.

A 48% start therefore needs about twice the synthesized logic in the same
outline. The requirements' figure matches the planned switch of about 22,000
cells, while the switch as synthesized holds 11,234, and no logic is added to
reach a size.

Decision
--------

Attempt 1 is kept. It is the only one of the three that keeps the tiles'
windows and pins and routes, and the switch's utilization stays a listed miss.
Its Rev B version (55.188 um) does not route with any settings change that was
tried (switch-revb-1); the cut allows about 2.9% less area than Rev A at the
Rev A height, not 8.1%. Attempts 2 and 3 stand as bounds.
