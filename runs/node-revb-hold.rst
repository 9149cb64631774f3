node-revb-hold: the Rev B top's hold margin
===========================================

In release-1.0 (commit 34ef614) the Rev B top passed hold by 0.6 ps in
sign-off and by 2.0 ps in the flat check at FF, where Rev A kept +7.6 ps. The
routed repair of the top aims at 6 ps of hold, so something between the flow
and sign-off took about 5 ps away.

The worst paths
---------------

Sign-off's five worst hold paths at FF all end in the south port stages
(``u_br0``, ``u_up2``), from link and branch inputs whose minimum budget is the
locked 0 ps::

  br0_ack_tag[2]   -> u_br0.ack_tag[2]        0.6 ps
  up2_flit[271]    -> u_up2.tile_flit[271]    1.9 ps
  br0_ack_port[0]  -> u_br0.ack_valid[3]      2.4 ps

We timed ``br0_ack_tag[2]`` in one session at FF on the release-1.0 database,
once with the flow's parasitics and once with sign-off's (its
``parasitics/FF.spef``):

===============================  ===============  ===============
Item (ps)                        Flow's SPEF      Sign-off's SPEF
===============================  ===============  ===============
reference clock arrival          216.2            224.9
``clock_west_lane`` stage        37.7             44.9
``clock_south_feed`` to pads     56.0             69.9
capture clock arrival            269.0            289.3
hold slack                       +12.9            +0.5
===============================  ===============  ===============

The flow's repair saw 12.9 ps and left the path alone. The difference lies in
two long clock wires of the trunk. The feed to the south port stages
(``clock_south_feed_out``) runs from the mid channel down over tile 0 on M7.
Both extractions give it about 2.25 kohm and 31 fF, but the flow's extraction
spreads it over 50 resistors with the capacitance along them, while sign-off's
extraction makes one straight run of 1,521.6 ohm and puts 17.8 fF of coupling to
branch 1's wires (``bank_6_180_net``, ``bank_6_181_net``, which drop over tile 0
on M7 beside it) at the run's far end. The south stages' clock therefore comes
about 20 ps later in sign-off, which eats the hold margin of every input that
they capture.

The flat check counts the link budgets from the mean clock arrival over every
register of the node, 209.7 ps at FF on sign-off's parasitics, 15.2 ps before
the top's own mean. On sign-off's parasitics the release-1.0 Rev B node read
-14.7 ps of hold there (TNS -2,145 ps), while the flat check of record, which
read the flow's parasitics, passed at +2.0 ps. Rev A read +1.6 ps on sign-off's
parasitics, so only Rev B hid a miss.

Fix
---

The last timing repair of the Rev B top now runs on the open extractor's
parasitics, the extraction that sign-off runs (``flow/node/hold_eco.tcl``, a
step at the end of the detail route stage, set by the Rev B settings). It writes
the routed DEF, has OpenROAD extract it (``flow/open_extract.tcl``), reads that
SPEF, repairs setup to 10 ps and hold to 6 ps, and routes the changed nets
again. For the hold repair the links are timed from 15 ps before the top's mean
clock arrival, where the flat check counts them from. The project's flat timing
and clock checks in ``make signoff`` now read sign-off's netlists and parasitics
(``CHECK_FROM=signoff``).

On the release-1.0 database the step, with hold alone, added 587 hold buffers,
routed clean, and the flat check on its parasitics read +5.4 ps at FF. The
rebuilt Rev B top (with the Rev B switch's new input budgets, commit 52728a0 and
the setup repair added after it) read -0.8 ps of setup before the step, on link
3's path into tile 3, whose clock feed is alike, against the flow's +14 ps:

=====================================  ============  ============
Rev B top                              release-1.0   rebuilt
=====================================  ============  ============
repair step, hold before / after (ps)  (none)        -8.7 / +6.0
repair step, setup before / after      (none)        -0.8 / +9.7
hold buffers added by the step         (none)        482
sign-off setup at SS (ps)              +15.1         +10.6
sign-off hold (ps)                     +0.6          +6.3
flat check, sign-off's SPEF, hold FF   -14.7         +3.2
flat check, sign-off's SPEF, setup SS  +14.5         +4.2
=====================================  ============  ============

The sign-off figures of the rebuilt top are from ``signoff run --only
slack,electrical``, and the flat figures from ``make flat-timing-node_revb`` on
those runs' parasitics with the release-1.0 tile's; the whole sign-off is
release-1.1. The flat setup margin at SS is now thin (4.2 ps, on
``br0_flit[525]``, launched by the same late south clock), since the step's
setup repair counts output budgets from the top's own mean. The Rev A top is
left as released and keeps its own flat hold margin of +1.6 ps on sign-off's
parasitics.
