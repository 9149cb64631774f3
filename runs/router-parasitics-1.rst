router-parasitics-1: routed timing on sign-off's parasitics
============================================================

The tops are repaired after routing by the router's own step, which extracts
the layout itself. Sign-off extracts the same layout with the open extractor
(OpenROAD's ``extract_parasitics`` with the kit's ``rcx_patterns.rules`` and
the cut resistances of ``setRC.tcl``). In release-1.3 the two extractions read
the tops' worst paths far apart, and the Rev B top's last repair carried
margins for it that no path-by-path figure supported: 60 ps of extra setup
uncertainty at the tiles' clock pins, a 30 ps setup margin and a 21 ps link
offset. This record measures the difference endpoint by endpoint, finds its
cause, moves the tops' last repair and the routed figures onto the open
extractor's parasitics and takes the margins out.

How
---

``runs/router-parasitics-1/run.sh`` runs ``endpoints.tcl`` in the router's
shell, twice on one filled top: the flow's own session (``flow/common.tcl``,
both corners, the partitions' views and ``constraints/mrn_node.func.sdc``),
once on the router's extraction (with the rules and cut resistances that
the flow uses) and once on sign-off's
``parasitics/SS.spef``. Each session reads the constraints again after the
parasitics, as sign-off does, and lists the 3,000 worst endpoints of each path
group for setup at SS and hold at FF and at SS. ``compare.py`` sets the two
lists side by side. A third session (``RP_SDC_AGAIN=0``) keeps the constraints
as the detail route stage reads them, on placement estimates, which is what the
routed repair works with. On sign-off's parasitics the session reads the worst
slacks within 0.3 ps of sign-off's own (Rev A 16.3 and 7.7 ps against 16.5 and
7.6 ps, Rev B 24.7 and 8.6 ps against 24.6 and 8.4 ps).

``spef_nets.py`` reduces a SPEF file to one line a net (total, ground and
coupling capacitance, total resistance and the largest Elmore delay from the
driver to a load, with the couplings grounded as the timer grounds them), and
``net_compare.py`` compares two such files net by net. ``mean_arrival.tcl``
gives the mean core_clk arrival over the top's own registers or, flat, over
every register of the node.

All sessions ran on release-1.3's build (commit 8639c65) and on this branch's
rebuilt tops.

Before
------

The released tops, the router's extraction against sign-off's parasitics, in
slack (ps). These are excerpts; the 20 worst endpoints of either session, for
each check, are in ``runs/router-parasitics-1/before_mrn_node.txt`` and
``before_mrn_node_revb.txt``. Rev B, setup at SS::

  endpoint                                 router  sign-off   diff  startpoint
  u_br1.ack_valid[1]$_SDFF_PP0_/D             2.9      24.7  +21.8  br1_ack_port[0]
  u_br1.ack_valid[0]$_SDFF_PP0_/D            20.4      38.3  +17.9  br1_ack_port[1]
  u_br1.rst_q$_DFF_P_/D                      27.3      68.7  +41.3  u_reset.stage2_n$_DFF_P_/QN
  u_br2.ack_valid[2]$_DFF_P_/D               30.2      35.5   +5.3  br2_ack_port[0]
  u_br1.ack_valid[2]$_SDFF_PP0_/D            41.0      60.5  +19.5  br1_ack_port[0]
  u_up3.up_ack_tag[0]$_DFF_P_/D              46.2      78.0  +31.7  u_tile3/up_ack_tag[0]
  u_br1.ack_valid[3]$_SDFF_PP0_/D            50.2      69.4  +19.2  br1_ack_port[1]
  u_br2.ack_valid[1]$_DFF_P_/D               53.5      56.4   +2.9  br2_ack_port[1]
  u_br2.ack_valid[0]$_DFF_P_/D               56.1      59.2   +3.1  br2_ack_port[1]
  u_up3.tile_flit[544]$_DFF_P_/SI            57.1      67.3  +10.2  scan_in[22]
  u_tile3/up_flit[424]                       66.6      94.2  +27.6  u_up3.tile_flit[424]$_DFF_P_/QN
  u_tile3/up_flit[210]                       68.0      89.8  +21.8  u_up3.tile_flit[210]$_DFF_P_/QN
  u_tile3/up_flit[114]                       68.7      95.0  +26.3  u_up3.tile_flit[114]$_DFF_P_/QN
  u_up3.up_ack_tag[3]$_DFF_P_/D              72.9      99.0  +26.2  u_tile3/up_ack_tag[3]
  u_up3.up_ack_tag[5]$_DFF_P_/D              73.7     106.9  +33.2  u_tile3/up_ack_tag[5]
  u_tile3/up_flit[177]                       74.4     102.2  +27.9  u_up3.tile_flit[177]$_DFF_P_/QN
  u_tile3/up_flit[187]                       75.1      90.0  +14.8  u_up3.tile_flit[187]$_DFF_P_/QN
  u_tile3/up_flit[426]                       75.9      93.1  +17.2  u_up3.tile_flit[426]$_DFF_P_/QN
  u_tile2/grant                              76.5      79.7   +3.2  u_switch/grant[2]
  u_tile3/up_flit[346]                       76.6      93.3  +16.7  u_up3.tile_flit[346]$_DFF_P_/QN
  u_tile2/up_flit[37]                       115.3      88.5  -26.7  u_up2.tile_flit[37]$_DFF_P_/QN
  u_tile2/up_flit[220]                      104.6      89.6  -15.1  u_up2.tile_flit[220]$_DFF_P_/QN

Rev A, setup at SS::

  u_tile3/up_flit[137]                       13.6      16.3   +2.7  u_up3.tile_flit[137]$_DFF_P_/QN
  u_tile3/up_flit[133]                       13.8      26.5  +12.7  u_up3.tile_flit[133]$_DFF_P_/QN
  u_tile3/up_flit[189]                       16.3      40.8  +24.5  u_up3.tile_flit[189]$_DFF_P_/QN
  u_tile3/up_flit[170]                       18.6      23.2   +4.6  u_up3.tile_flit[170]$_DFF_P_/QN
  u_tile3/up_flit[190]                       19.0      33.5  +14.5  u_up3.tile_flit[190]$_DFF_P_/QN
  u_up3.up_ack_tag[2]$_DFF_P_/D              19.0      42.2  +23.2  u_tile3/up_ack_tag[2]
  u_tile3/up_flit[297]                       19.2      27.9   +8.7  u_up3.tile_flit[297]$_DFF_P_/QN
  u_tile3/up_flit[321]                       19.4      19.4   -0.1  u_up3.tile_flit[321]$_DFF_P_/QN
  u_tile3/up_flit[302]                       19.5      39.2  +19.7  u_up3.tile_flit[302]$_DFF_P_/QN
  u_tile3/up_flit[39]                        20.0      34.0  +13.9  u_up3.tile_flit[39]$_DFF_P_/QN
  u_tile3/up_flit[127]                       35.3      25.7   -9.6  u_up3.tile_flit[127]$_DFF_P_/QN
  u_tile3/up_flit[450]                       46.8      36.3  -10.4  u_up3.tile_flit[450]$_DFF_P_/QN
  u_tile3/up_flit[38]                        57.8      40.0  -17.9  u_up3.tile_flit[38]$_DFF_P_/QN

Hold at FF, Rev A (Rev B's worst are APB inputs that both read alike)::

  u_br1.br_flit[418]$_DFF_P_/SI               9.3       7.7   -1.7  u_br1.ack_tag[3]$_DFF_P_/QN
  u_br1.br_flit[420]$_DFF_P_/SI              10.1       8.4   -1.7  u_br1.ack_tag[0]$_DFF_P_/QN
  u_up0.tile_flit[198]$_DFF_P_/D             13.7       8.6   -5.2  up0_flit[198]
  u_up0.tile_flit[55]$_DFF_P_/D              14.2       9.6   -4.6  up0_flit[55]
  u_up0.tile_flit[69]$_DFF_P_/D              14.3       9.7   -4.6  up0_flit[69]
  u_reset.stage1_n$_DFF_P_/SI                10.0      14.6   +4.6  scan_in[21]

Over all the endpoints in both lists, sign-off's parasitics minus the
router's:

=============  ==========================  ==========================
Check          Rev A                       Rev B
=============  ==========================  ==========================
setup SS       +2.8 (-19.8 to +47.5)       +5.6 (-31.0 to +41.3)
hold FF        -0.8 (-5.9 to +4.6)         -0.5 (-9.1 to +3.0)
hold SS        -1.3 (-8.2 to +4.6)         -0.9 (-17.2 to +4.4)
setup SS, as   +0.8 (-36.9 to +57.2)       +5.4 (-31.0 to +41.3)
the stage
reads it
=============  ==========================  ==========================

(median, then range, in ps). The last row keeps the port budgets that the
detail route stage chose on placement estimates: on Rev A that alone widens
the range by 27 ps, on the paths from and to the ports.

Cause
-----

Net by net the two extractions agree on resistance and capacitance
(``nets_reva.txt``, ``nets_revb.txt``). For the 6,963 nets of Rev B with 10 fF
or more, sign-off's resistance is 1.006 times the router's (1.002 to 1.012 for
nine nets in ten) and its capacitance 0.978 times (0.840 to 1.068). The router
grounds more of it and couples less, which the timer does not tell apart. What
differs is where the capacitance sits along the resistance. The router splits
each run into pieces and spreads the run's capacitance along them; the open
extractor makes one resistor of each straight run and puts its capacitance at
the far end. Its Elmore delays are 1.15 times the router's on the same nets
(0.96 to 1.60), up to 27 ps more on the repeater bank nets of link 3::

  bank_6_274_net: C 37.1 / 38.2 fF, R 3098 / 3113 ohm, Elmore 69.4 / 96.3 ps, 72 / 24 resistors
  clock_south_feed_out: C 28.8 / 29.6 fF, R 2245 / 2257 ohm, Elmore 31.2 / 44.7 ps, 50 / 18 resistors

The south port stages' clock feed is the second net. Its later clock on
sign-off's parasitics is why Rev B's ``u_br1`` ends read up to 41 ps better
for setup there and the hold of the ports into them worse.

A factor on a layer's resistance or capacitance cannot close this, since it
moves every net on the layer alike and the totals already agree. The router's
extraction was also written with ``-max_res 100000`` (3 resistors for the clock
feed), with the reduced pricing that the routed repair asks for, and with the three
older engines of its version switch: the Elmore ratios stayed within 0.03 of
the above. The fix is therefore to time on the open extractor's parasitics.

Fix
---

* ``flow/common.tcl`` gains ``open_extract``, which writes the SPEF of a DEF
  in an OpenROAD session of ``flow/open_extract.tcl``, and
  ``read_routed_parasitics``, which reads a SPEF, then the constraints, then
  the SPEF again, so that the port budgets count from the register nearest
  the mean clock arrival on these wires, as in sign-off.
* ``flow/node/hold_eco.tcl``, the last repair of the routed top, now runs on
  both revisions in rounds (``route(eco_rounds)``, 3): extract with the open
  extractor, read, and if setup or hold misses its margin (10 and 6 ps),
  repair both, place, route the changed nets and extract again. The tile-pin
  uncertainty (``route(eco_tile_setup_uncertainty)``) and the setup margin of
  30 ps (``route(eco_setup_margin)``) are gone.
* The detail route stage reports its figures on the open extractor's
  parasitics of the saved layout, so the flow's routed WNS and hold are
  sign-off's.
* The router's own repair keeps its extraction, since it extracts within one
  command; the last repair corrects what that leaves.

The link offset (``route(eco_input_offset)``) stays, since it is not a matter
of extraction. The flat check counts the link budgets from the register
nearest the mean clock arrival over every register of the node, which is
earlier than the top's own, so every link input reads the same amount worse
for hold flat. On sign-off's parasitics the top's own mean lies 11.2 ps (Rev
A) and 17.1 ps (Rev B) after the node's at FF, and 16.6 and 23.1 ps at SS.
The means are not the offsets, since each budget counts from one register near
the mean, chosen over both corners in the flow's session and over one in the
flat check. Measured on the link inputs themselves, top against flat:

====================  ===========================  ========  =========  ========
Link input (FF)       Layout                       Top (ps)  Flat (ps)  Offset
====================  ===========================  ========  =========  ========
Rev A up0_flit[198]   release-1.3                  8.56      1.64       6.9
Rev A up0_flit[55]    release-1.3                  9.64      2.71       6.9
Rev B up2_flit[66]    first rebuild, offset 20 ps  26.01     5.4        20.6
Rev B up3_flit[134]   first rebuild, offset 20 ps  26.04     5.5        20.5
====================  ===========================  ========  =========  ========

So the offset is 21 ps on Rev B and 7 ps on Rev A. A first rebuild of Rev B
with 20 ps, otherwise as below, read +5.4 ps of flat hold at FF, +10.9 ps of
flat setup and +11.8 and +8.7 ps in sign-off.
The setup side needs none: the flat check's earlier reference makes only the
outputs read worse at SS, by up to 23.1 ps, and the tops' outputs have at
least 50 ps (Rev A) and 88 ps (Rev B) of setup on sign-off's parasitics.

After
-----

Both tops were laid out again from their floorplans on this branch
(``make flow-node-fill``, ``make flow-node_revb-fill`` with ``NODE_VIEWS``
naming release-1.3's partition folders), first on the working tree of commit
95e0547 before its comment edits and again at commit d90d1aa, which gave the
same ``final.def`` and stage reports. The last repair read and did:

===========================  ==================  ==================
                             Rev A               Rev B
===========================  ==================  ==================
before it, setup / hold      +16.3 / +1.6 ps     +7.4 / -11.7 ps
stacked buffers taken out    (not set)           330 in 130 runs
hold buffers, rounds 1 to 3  120, 5, 0           867, 7, 1
after it, setup / hold       +16.3 / +6.0 ps     +11.5 / +6.0 ps
route markers                0                   0
===========================  ==================  ==================

The hold figures there count the links from the offset. The stage's figures,
sign-off's own (``signoff run --only slack,electrical,parasitics`` into a
folder of this build) and the flat check (``make flat-timing-node`` and
``-node_revb`` with the partitions' sign-off netlists and parasitics of
release-1.3 and the tops' open-extractor SPEF of ``final.def``):

===========================  ===========  ===========  ===========  ===========
Figure (ps)                  Rev A        Rev A        Rev B        Rev B
                             release-1.3  rebuilt      release-1.3  rebuilt
===========================  ===========  ===========  ===========  ===========
detail route stage, setup    13.6         16.3         3.1          11.5
detail route stage, hold     9.3          7.6          0.9          8.8
sign-off setup at SS         16.5         16.5         24.6         11.8
sign-off hold                7.6          7.6          8.4          8.7
flat setup at SS             15.9         15.9         38.5         10.9
flat hold at FF              1.6          5.9          6.2          6.6
cells                        30,688       30,813       31,652       31,660
===========================  ===========  ===========  ===========  ===========

The release's stage figures are the router's extraction on the stage's
session; the rebuilt ones are the open extractor's, and sign-off reads them
within 0.3 ps. In the flow's session every one of the 3,256 setup and 3,177
hold endpoints of both rebuilt tops, and every one of their 7,273 partition
input pins, reads the same slack on the stage's SPEF as on the SPEF of
``final.def`` (``after_flow_*.txt``). The router's own extraction still reads the rebuilt
tops as before (``after_router_*.txt``), and only the router's repair now sees
it.

Rev B's flat setup is now +10.9 ps on link 3 into tile 3
(``u_tile3/u_input_link.in_flit[227]``), which the top's own timing reads at
+11.5 ps at the tile's pin: the views and the extraction agree to 0.6 ps
there, where switch-revb-3 saw 63 ps. The flat figure falls from +38.5 ps
because the 60 ps at the tiles' pins no longer sizes those paths up.

A first Rev A trial with a 15 ps offset (the largest port difference in
node-views-1)
inserted 975 hold buffers at the west edge, x = 10 to 16 um and y = 97 to
102 um, and its route left 1,397 and then 2,168 markers there ("more nets than
tracks"), as node-eco-a-1 saw. It was stopped. With the measured 7 ps the step
needs 125 buffers and routes clean, so Rev A now runs the same last repair as
Rev B, less the stack removal (below).

Partitions' views
-----------------

``flow/views.tcl`` now times a routed partition's Liberty views on the open
extractor's parasitics that the abstract session writes (the hand-off SPEF),
and reads the constraints after them. The three partitions' views were
written again from release-1.3's filled layouts with this script (scratch
folders, not the tops' inputs above) and compared in the flow's session on
each released top with sign-off's parasitics (``views_mrn_node.txt``,
``views_mrn_node_revb.txt``):

================================  ==========================  ==========================
New views minus released (ps)     Rev A                       Rev B
================================  ==========================  ==========================
worst setup / hold of the top     -0.3 / 0.0                  0.0 / 0.0
setup at the partitions' input    +3.0 (-4.3 to +17.1)        +3.7 (-3.2 to +18.1)
pins, 7,273 pins
hold at the partitions' input     -0.4 (-8.4 to +6.7)         -0.9 (-7.7 to +5.4)
pins
hold at FF of the worst 3,000     0.0 (-1.1 to +0.3)          0.0 (-1.6 to +0.8)
ends
================================  ==========================  ==========================

The pin figures are the worst over both corners of the flow's session (median,
then range). The largest moves are on pins with room (``u_tile2/grant`` on Rev B from
79.7 to 90.8 ps of setup). The worst hold at a partition pin moves from 34.2
to 35.6 ps on Rev A and stays at 33.8 ps on Rev B (``u_tile1/up_flit[381]``).
The tops were not laid out again on the new views.

Stacked buffers
---------------

The Rev B last repair takes out runs of three or more electrical-repair
buffers within 6 um (``route(eco_stack_box)``). On release-1.3's Rev A top,
which has no such step, there are 131 of them, and 89 start at a tile's output
pin. The routed repair's electrical rounds there (25 in that run; after the
first two, 10 to 185 nets a round "into or over blocks that need sharper
edges") put a new buffer at such a pin every round, in front of the last one,
since the slew at the pin never improves: it comes from the pin's own
capacitance in the tile's view. On ``u_tile3/br_flit[79]`` the net carries 23.3
fF of pin capacitance against 0.8 fF of wire, the pin's slew stays at 159.7
ps, and four BUFx6f stand in a row before ``u_br3.br_flit[79]``, the newest
(``wire28429``) nearest the pin. Another 26 runs are hold cells (HB1xp67) in
front of ``u_br0`` registers, which the removal would take out with the rest.
This was not changed: a cure belongs in the router's step, which should leave
alone a partition pin whose slew its load cannot change, and the removal stays
on Rev B only.

Not run
-------

* The whole sign-off of the rebuilt tops; only the slack, electrical and
  parasitics checks ran. The GDS was not written again.
* The tops on the new partition views, and the partitions' own flows, whose
  routed repair still times on the router's extraction.
* The shift mode in the endpoint tables (the flat check covers it and
  passed) and the typical corner.
* The fill stage still writes ``10_fill.spef`` with the router's extraction
  and reports on it (Rev B rebuilt: +3.0 ps setup there against +11.5 ps), and
  ``make flat-timing-*`` with ``CHECK_FROM=flow`` reads that file.
