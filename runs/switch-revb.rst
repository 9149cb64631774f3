switch-revb-1: the Rev B switch in its 55.188 um outline
========================================================

The Rev B switch (``mrn_switch_revb``) is the Rev A netlist in a die of
55.188 x 122.04 um: the Rev A height, the same face pins in the same tile
windows, the same 20.4 um band without rows across the midline, and 4.86 um
less width. The level was built with ``make flow-switch_revb-detail_route``
(``BUILD=/var/cache/kaolin-h1``, three threads) on commit 1df9ef8, and again
on cb2ec81, whose settings differ only in a comment, with the same figures. It
does not route, so no GDS, views or sign-off run exist for it, and the rows below are
the stage reports.

==================  ==========  ==========  ==========  ==================
Stage               Setup ps    Hold ps     Util. %     Overflow / DRC
==================  ==========  ==========  ==========  ==================
floorplan           -54.8       -20.6       25.4
clock tree          +49.0       +10.0       38.8
global route        +24.2       +5.5        39.3        9,476 markers
detail route        +36.2       +3.1        39.3        2,721 markers
==================  ==========  ==========  ==========  ==================

Global route
------------

The global router left 17,852 gcell edges over the adjusted capacity, by
39,243 tracks, and counted more than half of the die as asking for more than
detailed routing can fill, most at (46.7, 70.7) um, the upper edge of the band
near the east face. The stage report and the worst edge there read::

  stage 8_global_route
  utilization_pct 39.3
  setup_wns_ps 24.2
  hold_wns_ps 5.5
  overflow_markers 9476

  violation type: Vertical congestion
  	comment: capacity:20 usage:26 congestion:6
  	bbox = (46.7400, 70.6800) - (47.3100, 71.2500) on Layer -

Rev A's build, whose inputs are the same at that commit, reads 14,800 edges
and 22,279 tracks, and no share of the die beyond what detailed routing fills. The congestion report is almost all vertical: every one of the 96
gcell columns across the band carries about 25 wires on average against an
adjusted capacity of 20 (26.7 tracks of M3 and M5 before the 25% reserve).

We counted the nets whose guides cross the midline on M3 or M5. Rev B has 2,419
of them on about 2,585 tracks (94%), and Rev A 2,424 on about 2,810 (86%).
Traced back through buffers to their sources, Rev B's crossing nets are 1,228
input nets (257 from each lower tile, 357 from each upper one), 741 nets driven
by output registers (to their pins' buffers or the next scan flop), 231 output
nets and 111 partial multiplexer outputs, which make 2,311, and 108 others: the
scan-enable tree (44), the crossbar's route registers (28), the clock tree (13)
and the allocator's ports. A flit bit needs exactly four crossings, because
either half's two outputs can take different inputs from the other half, so
2,304 of them cannot go.

Detailed route
--------------

The router began at 63,387 violations (Rev A: 8,118) and stopped improving
after 36 iterations at 2,721, nearly all end-of-line keep-outs, shorts and
spacing on M3 and M5 (462 and 445 end-of-line keep-outs, 362 and 357 shorts on
M5 and M3). The stage report reads::

  stage 9_detail_route
  utilization_pct 39.3
  setup_wns_ps 36.2
  hold_wns_ps 3.1
  drc_markers 2721

The markers lie in the rows just outside the band (44 to 52 um and 68 to 76
um, the band being 50.8 to 71.2 um) and most of them near the two faces. The
band itself, with no cells, routes at 94%. The rows beside it cannot, because
every bit whose pins lie farther out still crosses them (the pins fill 10.5
to 60 um off the midline evenly, so 4 um out 92% of the crossings remain),
and there the cells' pin access takes M3 as well. An earlier build of the
same settings (commit c760097) ended at 3,837, and its fill stage stopped
when extraction refused 1,406 shorts.

The worst path at global route, in the first build, ran from
``in0_flit[521]`` through its port buffer (30.5 fF of wire) across the band
to ``u_crossbar.g_branch[0].flit_q[521]`` (-20.9 ps). Timing met after the
tree and after routing in every build, so the wires, not the paths, limit
this outline.

Trials
------

Each trial is a small settings file in ``runs/switch-outline``, run with
``FLOW_SETTINGS`` and a build folder of its own. The global-route figures are
from reruns on commit 1df9ef8. The detailed routes ran an hour earlier on the
same settings, whose global routes gave the same figures, and the runs marked
stopped were ended by hand once they had stalled. None closes the route.

=====================  ========================================  ================================  ===========================
Trial                  Change                                    Global route                      Detailed route
=====================  ========================================  ================================  ===========================
revb_route_adjust      no reserve on M3 and M5                   23 edges over; 55%, peak 138%     62,686 to 2,686 (38 it.)
revb_wide_band         band 28.4 um instead of 20.4              stopped, 291 edges short          not run
revb_sparse_edges      5.4 um beside the band at 15% density     47,239 tracks over; peak at 76.4  77,357 to 8,360 (stopped)
revb_dense             placement density 0.70                    38,203 tracks over                69,139 to 7,246 (stopped)
revb_band_straps       8 of 10 M5 strap pairs out of the band    33,681 tracks over; 50%           62,488 to 4,999 (stopped)
M1 in the band         M1 for signals inside the band only       468 tracks over; 924 nets on M1   49,764 to 82 (25 min limit)
revb_width_58          die 58.32 um wide                         28,481 tracks over; 47%           41,056 to 0 (14 it.)
=====================  ========================================  ================================  ===========================

Taking the reserve off M3 and M5 lets the global router fit the band, but the
detailed router still fails beside it (a reserve of 10% gave 2,821). A wider
band puts the first pins of each window beside rows that no longer exist, and
the global route stops at the faces. Thinner placement beside the band only
moves the crowded rows out with it. Cutting the M5 straps out of the band
gains about 60 tracks where they were not short. ``revb_route_adjust`` and
``revb_band_straps`` together gave 4,654 after 15 iterations.

M1 in the band is the only change with a large effect. It needs the global
and detailed route stages to take a bottom layer from the settings, which the
shared scripts fix at M2, so it was run on copies of them
(``runs/switch-outline/band_m1.patch``) and is not in the flow. The rows
beside the band still held 82 violations after 25 minutes.

At 58.32 um the switch routes clean. On a copy of the configuration with that
build's paths, sign-off's timing and layout groups passed all 13 checks that
ran, and its logic and deck groups all 7 (size, structure, equivalence,
crossings, RTL, LVS, and DRC on 36 of 78 windows):

=====================  ====================
Figure                 58.32 um trial
=====================  ====================
Setup at SS            +32.7 ps
Hold                   +4.8 ps
Static drop            0.31% VDD, 0.25% VSS
Cell area              2,593.6 um2
Core utilization       37.5% (24.0% start)
=====================  ====================

Outcome
-------

No settings change closes the route in 55.188 um, and the level stays where
its own settings put it. The crossbar's cut beside the band needs about the
share of tracks that Rev A gives it, which at the Rev A height is a die of
about 58.3 um, 2.9% less area than Rev A, against the 8.1% asked for. The
Rev B outline stays open: it needs either the wider switch (and the Rev B
top's switch size with it), another vertical layer in the band, or other
windows. The 58.32 um trial also passed the function group (design, bench,
coverage, mutants, gate simulation) and the lock check. Its record check,
run alone, had no figure to compare and failed, and no whole sign-off of the
trial was run, so the trial is not signed off. Not run
for the 55.188 um switch: views, GDS and any sign-off group, since it has no
routed layout.

Decision
--------

The Rev B switch takes the 58.32 um outline (commit a80f1cf), and the Rev B
top's settings take its size. The Rev B top then routed globally with 9
overflow markers and +52.6 ps of setup, and detailed routing left none (the
first Rev B top build on that commit). The 8% target stands open in
``signoff/pending``. Release-1.0 later moved the switch's far port buffers
beside their pins (commit 34ef614, record release-1.0), and the whole sign-off
of both Rev B levels is recorded there.
