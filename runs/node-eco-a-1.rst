node-eco-a-1: the Rev B top's last repair on the Rev A top
==========================================================

Question
--------

The last repair of the routed top (``flow/node/hold_eco.tcl``) runs on Rev B
only, so that the signed-off Rev A top stayed as it was. Rev A's thinnest
margin is the flat check's hold at FF, +1.6 ps on ``up0_flit[198]`` (release
1.3), a link input whose budget counts from the node's mean clock arrival,
the offset that the repair's ``route(eco_input_offset)`` allows for on Rev B.
Would the same repair, with the same settings, serve Rev A too?

How
---

A scratch checkout of commit db3d718 with one change in
``flow/settings/mrn_node.tcl``: the block that sets ``level_steps(routed)``
and the ``eco_*`` settings under ``if {$revision eq "B"}`` was made to apply to
both revisions. On a copy of release-1.3's build (partitions and synthesis as
released), ``make gds-node`` with four threads laid out the Rev A top again
from its floorplan.

Result
------

The repair read hold -12.4 ps and setup -43.7 ps before it (with the 88 ps at
the tiles' clock pins), took out 322 stacked buffers in 131 runs, inserted
1,652 hold buffers and ended at hold +6.0 ps and setup +27.5 ps, but its
detailed route left 520 violations (end-of-line keep-outs on M2 to M6, end-of-
line spacing on M4, cut spacing on V3, 27 shorts on M6), all within 50 um of
the west edge between y = 50 and 150 um, where the link inputs and their new
hold buffers are. The fill stage's extraction then stopped on 171 faults
(``RCX-0577``). The run was stopped there; sign-off was not run.

A second run on the same copy set Rev A's link offset to 12 ps (Rev B kept
21). The repair then read hold -3.4 ps before it and inserted 616 hold buffers,
but the route left 1,985 violations, again all within 50 um of the west edge
between y = 50 and 150 um (end-of-line keep-outs on M2 to M5, shorts on M2 to
M5), and the fill stage stopped as before. The number of hold buffers is
therefore not what crowds that region; the cause was not found.

Outcome
-------

Not adopted: the Rev A top keeps its released layout and its own last repair
on the flow's parasitics. Rev A's paths from the top's ports read 11.3 to
15.2 ps worse for hold flat than through the views, against 19.5 to 19.9 ps on
Rev B (record node-views-1). Moving Rev A onto this repair first needs the
cause of the west-edge violations, which neither run found.
