switch-revb-3: the 55.188 um Rev B switch routes with narrow straps beside the band
===================================================================================

This is the fifth attempt at the Rev B switch outline of the requirements (8%
less area than Rev A, here 55.188 x 122.04 um, 8.1% less). The fourth
(switch-revb-2) gave the band's M1 to the crossing nets and ended at 23
violations, all in one corner just above the band at the east face. This record
starts from that trial's routed database and ends with the outline routed clean
and taken into the flow.

Repairs on the routed database
------------------------------

The 23 markers were shorts on M3 and M5 between port nets of the upper east
window and crossing nets. Three scripted repairs ran on the routed database at
four threads (scratch scripts, not kept):

==============================================  ==================
Repair                                          Markers after
==============================================  ==================
the 45 nets of the markers routed again         48
every net with wire within 1 um of a marker     4,110 (stopped)
(652), global routes redone
as above, after moving the 93 cells in those    4,703 (stopped)
windows out of them
==============================================  ==================

Routing more nets again only spread the knot, and the router stopped because
the count fell too slowly, naming more room as the cure. The corner does not
lack a better route. The rows beside the band lack tracks.

Crossing nets
-------------

The routed trial has 2,417 nets with pins on both sides of the midline, and
2,304 of them must cross (each input's 576 bits once). The placer leaves 979 of
the 2,328 branch registers in the other half from their branch's pins (the
released Rev A and Rev B switches alike), but it does so bit by bit for all
branches at once, so that costs only the other 113 crossings. Moving each such
register to its mirror image across the midline before the incremental
placement gave 2,383 crossings, with the mux outputs now crossing instead, and
26,465 tracks over at global route against 22,334. Holding the registers' whole
fan-in cones in their halves left 36% of the die over capacity at the west face.
Neither was carried further.

Tracks beside the band
----------------------

At 55.188 um the rows have 1,503 M3 and 1,127 M5 tracks. Each M5 strap pair of
the grid (0.12 um straps, 72 nm apart) takes about 7.5 M5 tracks, and the
three-cut via stacks from the rails under each strap take about 3.5 M3 tracks,
so the ten pairs take about 145 of the 2,630 tracks the crossings need. These
trials changed only the grid, on the inset trial's settings, each from the
floorplan at four threads. Their settings files in ``runs/switch-outline`` source
the level's settings as they stood at commit 0e6d7f7, before the outline moved
into them:

=========================  ===================================  ==========  ============  ============
Trial                      Grid                                 GR tracks   Markers       Flow IR %
                                                                over                      (VDD / VSS)
=========================  ===================================  ==========  ============  ============
revb_band_m1_inset         as released                          22,334      23            0.55 / 0.52
revb_thin_straps           0.024 um straps everywhere           19,605      0             not read
revb_thin_pairs            as above, 24 nm apart                17,707      0             1.18 / 1.19
revb_single_cuts           0.12 um straps, single-cut stacks    20,430      not routed    0.71 / 0.77
revb_single_cuts_ongrid    as above, stacks on the M3 tracks    19,756      127 (stopped) not read
revb_single_cuts_pairs     as revb_single_cuts, 24 nm apart     stopped: the grid generator
                                                                needs 72 nm beside 0.12 um
revb_necks, centred        0.024 um necks within 21 um of the   17,722      64 (stopped)  0.94 / 0.97
                           midline, at the strap's centre
revb_necks, inner edge     necks at the inner edges, grid       19,369      0 (930 on     not read
                           patches kept, 40 nm joints                       the grid)
revb_necks                 as released (below)                  18,942      0             0.79 / 0.81
=========================  ===================================  ==========  ============  ============

The three neck rows ran on working versions of ``flow/strap_necks.tcl`` ahead
of its commit (0e6d7f7): the first two kept the grid generator's patches and
40 nm joints, and the last is the committed step but for its comments. The IR
column is the flow's own drop analysis at the slow corner on the
global-route database, which read the release-1.1 Rev B switch at 0.53 / 0.49%
where sign-off read 0.30%. Narrow straps everywhere route, but the drop doubles,
and at that ratio sign-off would read about 0.65% against the 0.6% partition
limit. The drop was largest at the faces 30 to 45 um from the band and lowest
beside it, so the straps are narrowed only where the crossings need the tracks.

Straps with necks
-----------------

``flow/strap_necks.tcl`` runs after the grid is built (``level_steps(pdn_built)``)
and works on the grid's shapes. Between the M6 straps of each net nearest to
21 um from the midline, each M5 strap keeps only the 0.024 um track at the edge
that faces its partner, so a pair spans 0.12 um there as in the trial that
routed best. The rails' stacks there become single cuts with the patches that
the grid generator draws for its own single cuts (18 x 38 nm on M3, 46 x 46 nm
on M4), and each M6 crossing takes two cuts. M5 takes only rectangles, so the
full strap and its neck end 80 nm apart under the end M6 strap, each joined to
it by a cut, and the script places that gap clear of the rails' pads. Earlier
versions let the neck touch the full strap (40 rect-only markers on M5) and
drew the single cuts without patches (800 area markers on M4), and then kept
the generator's patches of the replaced stacks and 40 nm joints (930 markers on
the grid: rect-only on M3, spacing on M5).

With the necks the first detailed route fell from 40,968 to 0 in six
iterations, and the routed repair left 0 markers at +7.3 ps setup and +12.0 ps
hold (flow extraction).

Drop at the faces
-----------------

Sign-off on that switch (working tree after commit 0e6d7f7) passed every group
but the static drop::

  FAIL  ir           1 of 2 items passed, 226 s
          fail drop/VSS: 0.60829 % (at most 0.6), 4.26 mV at input2295 (54.162, 78.84)

Its setup and hold slacks were +31.5 ps and +10.6 ps. The worst cells are the
port buffers at the faces beside the necks, 2.7 um of rail from the outer
straps. The flow's analysis read them at 0.81% on VSS, against 0.71% elsewhere
in the necks and 0.56% outside them. A pair of straps of the least width 0.9 um
inside each face (``pdn(straps)``), left whole by the neck step, brought the
flow's figure to 0.55% on VSS and 0.57% on VDD. The detailed route then took 38
iterations to reach 0 and closed at 0 markers, +1.0 ps setup and +10.2 ps hold
(flow extraction).

Rev B top
---------

The Rev B top took the 55.188 um switch centred as before, with 8.478 um gaps
beside it. Its first detailed route stopped at 307 violations after five
rounds, and after the hold repair and the extra calls 502 were left, all along
the switch's west face (x = 143.3 to 143.6 um): shorts and spacing on M4 to M6
and cut spacing between the vias of neighbouring pin nets. The extraction at
fill then stopped on 131 layout faults. The top's M5 strap pairs on their 5.36
um pitch had fallen inside the narrower switch before, and one now stood 0.15
um from its west face, with the M6 straps running on to it. The gaps hold no
rows, so those straps fed nothing. ``flow/node/gap_straps.tcl`` (Rev B only, so
that the signed-off Rev A grid stays) takes the M5 pieces within the switch's
halo out and ends the M6 straps at the halo. The first detailed route then fell
from 5,440 to 0 in six iterations, and the routed repair and the hold repair on
the open extractor's parasitics ended at 0 markers, +15.4 ps setup and +6.3 ps
hold (flow extraction, with the switch before the face straps).

Flat timing of the Rev B top
----------------------------

Sign-off on that top passed every technical group, at +12.0 ps setup and
+8.7 ps hold, but the flat check at SS (sign-off's parasitics) failed on link 3
into tile 3::

  flat timing func SS: FAIL, setup WNS -45.1 ps
  u_tile3/u_input_link.in_flit[322]$_DFF_P_/D  1225.1  1270.1  -45.1 (VIOLATED)

The same path read +17.7 ps in the top's own timing on the open extractor's
parasitics, through the tile's timing view, and bit 227 read +12.0 ps there
against -39.8 ps flat. Between banks 4 and 5 the link now runs 138 um with
three small repeaters (BUFx2, HB1xp67, BUFx2, 221 ps), where release-1.1 had
125 um and one BUFx2 (151 ps), and the top's repair saw no need to do better.
The last repair of the Rev B top (``flow/node/hold_eco.tcl``) now times the
paths into the tiles with 88 ps of setup uncertainty at the tiles' clock pins
(the clock's 28 ps and 60 ps for that difference,
``route(eco_tile_setup_uncertainty)``). It found 71 such endpoints short, at
-52.6 ps worst, and cleared them by resizing 121 cells (92 of them to a faster
threshold), before the hold repair. The flat check then met every path into
the tiles (+6.2 ps worst) but failed at -15.0 ps on an output of the top,
``up2_ack_tag[4]``: the routed repair had stacked 16 buffers within 5 um at
the driver's end of its 62 um wire to the west pin (320 ps), and the top's own
timing read +11.3 ps there, since the flat check counts output budgets from the
node's mean clock arrival, 19 ps earlier at SS. A setup margin of 30 ps in the
last repair (``route(eco_setup_margin)``) did not take the stack apart (-11.5
ps flat). The last repair now first takes out every run of three or more
electrical-repair buffers that drive only the next within 6 um
(``route(eco_stack_box)``), keeping the last of each, which drives the long
wire: 330 buffers in 130 runs. Flat setup then read +16.8 ps at SS, and flat
hold +0.4 ps at FF on link 2's inputs (``up2_flit[137]``), after a repair to a
6 ps margin with the links timed 15 ps early. The node's mean lies about 20.6
ps before the top's own at FF in this layout, so the links are now timed 21 ps
early (``route(eco_input_offset)``).

Outcome
-------

The Rev B switch is now 55.188 x 122.04 um, 8.1% smaller in area than Rev A,
with M1 in the band (``route(signal_min_layer)``, kept 1.08 um inside its
edges), the necked straps and the face straps. The sign-off of both Rev B
levels is in release-1.2 (commit 54f363f): SIGNOFF PASS on all five levels,
the Rev B switch at +45.2 ps setup, +11.7 ps hold and 0.44% drop, the Rev B
top at +24.6 ps, +8.4 ps and 0.61%, and the flat Rev B node at +38.5 ps setup
(SS) and +6.2 ps hold (FF). Not tried: necks over a shorter reach.
