switch-revb-2: the 55.188 um Rev B switch with M1 in the band
==============================================================

This is the fourth attempt at the Rev B switch outline that the requirements
ask for (8% less area than Rev A, here 55.188 x 122.04 um, 8.1% less). The
first three and the earlier M1 trial are in switch-revb-1. In that record the
band's M1 was run on patched copies of the route scripts and stopped at 25
minutes. Since commit 3e3b33e the lowest signal layer is a routing setting
(``route(signal_min_layer)``): a level that sets M1 gets it inside its
keep-outs only, and the global router finds that layer closed everywhere else.
The trial's settings are ``runs/switch-outline/revb_band_m1.tcl`` (the Rev B
settings, the 54.108 um core and M1 in the band). The run was made with
``make flow-switch_revb-detail_route`` at four threads on the working tree that
became commit 3e3b33e, whose level settings then held the same values.

==================  ==========  ==========  ==========  ========================
Stage               Setup ps    Hold ps     Util. %     Overflow / DRC
==================  ==========  ==========  ==========  ========================
global route        +10.4       +8.6        39.4        6,162 markers
detail route, 1st   (stopped)                           111 after 11 rounds
routed repair                                           47 to 74
==================  ==========  ==========  ==========  ========================

Global route
------------

With M1 open in the band, 982 nets took M1 guides across it, and the global
router left 11,330 gcell edges over the adjusted capacity by 21,538 tracks, all
within the physical capacity (Rev A's switch reads 22,279 tracks and routes
clean). Without M1 the same outline read 39,243. None of the congested edges lie
inside the band now. The vertical congestion peaks in the gcell rows that touch
the band's edges on both sides, with the middle columns worst (994 tracks over
in the row over the north edge), and it falls off within about 8 um of the band.

Detailed route
--------------

The first call began at 50,753 violations and fell to 978 after six
rounds and to 111 after eleven (14 minutes), where it stopped converging. The
routed repair and the extra calls then held it between 47 and 74; the run was
stopped by hand 35 minutes in, at 74. The check after the repair listed 49
markers::

  Short          M5  20      Short          M3  18
  Metal spacing  M5   5      Metal spacing  M3   5
  Metal spacing  M2   1

All but two lie between y = 71.8 and 74.0 um, in the first rows above the band
(whose top edge is at 71.22 um): 41 between x = 41 and 55 um, next to the east
face, and five at the west face. Half of them touch the nets of the first pins
of the upper east window (``in3_flit[0]`` to ``[19]``, ``out3_flit[1]`` to
``[11]``, ``grant[3]``), which begin 0.3 um above the band, and the rest are
crossing nets and the repair buffers that sit at the band's edge. The cells in
those rows are not dense (27 to 34% of the row area in every 1.1 um strip on
both sides of the band), so the rows hold too many wires, not too many cells.

Cause
-----

M1 relieves only the band, which has no rows. Every crossing net must also
pass the rows beside the band, and there M1 carries the rails and the cells'
pins, so the crossings still have only M3 and M5, at about 94% of their tracks
before any pin access. At the north edge the upper windows' first pins and
their port buffers add their own M3 and M5 wires in the same rows, which is
where the router stops. A wider band would move the same count of crossings
into rows farther out, where they still cross (92% of them 4 um out, record
switch-revb-1), and it would leave the first pins of each window beside no row.

Classes and trials
------------------

Each trial ran from the floorplan in a build folder of its own, at four
threads, with its settings file in ``runs/switch-outline`` (commits 270231e and
after). The global route figures are the gcell edges over the adjusted
capacity; the last column is the count after the routed repair and the extra
calls, or where the run was stopped.

==========================  ==================================  ==============  ============================
Trial                       Change                              Global route    Detailed route
==========================  ==================================  ==============  ============================
revb_band_m1                M1 in the band                      21,538 tracks   111, then 47 to 74 (stopped)
revb_band_m1_inset          M1 kept 1.08 um inside the band     22,334 tracks   84, then 23 at the end
revb_band_m1_corners        as inset, rows near the faces at    6,089 markers   1,185 (the router gave up)
                            10% density for 2.7 um
revb_band_m1_pins           as inset, upper windows' pins       21,062 tracks   97 after the first call,
                            1.0 um farther from the band                        89 after the repair (stopped)
revb_band_m1_reach          as inset, port buffers moved to     22,224 tracks   27 at the end
                            their pins beyond 20 um, not 10
==========================  ==================================  ==============  ============================

The layer changes from M1 to M3 and M5 first sat in the gcells over the first
rows, where the via stacks add M3 end-of-line keep-outs. With the M1 region
kept 1.08 um inside the band (``route(signal_min_layer_inset)``) the end-of-line
class went away and the count fell to 23: 14 shorts on M5 and 9 on M3, every one
between x = 45.3 and 54.8 um and y = 71.9 and 74.2 um, just above the band and
within 10 um of the east face. They touch the first pins of the upper east
window (``in3_flit[0]``, ``[1]``, ``[5]``, ``[8]``, ``[11]``, ``[13]``,
``out3_flit[2]``, ``[3]``, ``[8]``, ``[10]``, ``out3_valid``), their port
buffers and crossing nets. The global route shows nothing special there: the
vertical congestion is the same on both sides of the band.

Two causes were tried for that corner. Fewer cells in the rows near the faces
beside the band pushed the port buffers and repair buffers into the rows above,
and the route broke down there (1,185). The lower windows' first flit pins sit
on M4 alone for 0.7 um, under a pair of M6 straps, and reach full density 11.5
um from the midline; above the midline the M6 pair lies in the first 0.3 um
and full density began 10.9 um out. Starting the upper groups 11.5 um out
moved the pins but not the violations, which stayed just above the band, now at
both faces. A rerun to completion (commit b03c16c) ended at 89 after the routed repair, worse than
the inset trial. Routing the corner again on the inset trial's result with the
pin nets first (``detailed_route -first_nets``) rose from 37 to 49 to 69 and
was stopped. The north corners also held more port buffers in the 3.3 um beside
the band (79 and 82) than the south ones (66 and 62). Moving only the buffers
that placement left more than 20 um from their pins, instead of 10 um, left 27
violations at the end, in the same place.

Outcome
-------

The fourth attempt does not route, and its best figure is 23 violations, all in
one corner of 10 x 2.3 um beside the band at the east face. The Rev B switch
keeps the 58.32 um outline, and ``signoff/pending`` lists the outline with this
figure. The switch's own flow keeps M2 as the lowest layer. Not run for the
55.188 um outline: fill, views, GDS and any sign-off check.
