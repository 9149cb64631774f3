node-views-1: the partitions' timing views against flat timing
==============================================================

Question
--------

Does the top's timing through the partitions' timing views, which is how
sign-off times ``mrn_node`` and ``mrn_node_revb``, read the paths into the
partitions as flat timing reads them? switch-revb-3 found link 3's paths into
tile 3 at +17.7 ps in the Rev B top's last repair and at -45.1 ps in the flat
check of the routed result, and put the difference down to the views; the last
repair of the Rev B top has since timed the paths into the tiles with 60 ps
more setup uncertainty at the tiles' clock pins. The sign-off command's notes
also warn that a view written with several corners loaded takes the slow
clock-to-output and hides hold misses at the top.

How
---

On the build of run release-1.2 (commit 54f363f, whose layouts and views are
those of this commit), ``runs/node-views/run.sh`` runs
``runs/node-views/pin_slacks.tcl`` in the router's shell, three sessions at a
time with four threads each, for each top:

* views: the top's final netlist with the tile's and switch's Liberty of the
  corner, one corner loaded, sign-off's parasitics of the top, propagated
  clocks and ``constraints/mrn_node.func.sdc``, as sign-off times the top;
* flat: the same through ``scripts/flat_load.tcl``, with every partition's
  netlist and sign-off's parasitics of every level, as the flat check reads it;
* flow: the flow's own session (``flow/common.tcl``, both corners loaded) on
  the filled layout, once with the flow's own parasitics (``10_fill.spef``,
  the router's extraction) and once with sign-off's.

Each session writes the worst slack through every input pin of a partition
(but its clock) with a slack under 250 ps, setup at SS and hold at FF: in the
views the slack at the macro's pin, flat the worst at the leaf pins inside the
partition on that pin's net, with the startpoint of that worst path. Then
``compare.py`` takes the difference pin by pin (second minus first, so a
negative figure means the second reads worse), split by where the second
file's path starts. A first version that found the pin by walking each path's
points lost paths to a quirk of the router's shell (some points answered that
they had no pin) and was replaced; its figures are not used. The full output is in
``runs/node-views/mrn_node.txt`` and ``mrn_node_revb.txt``.

Results
-------

Differences in ps, flat minus views (median, then range):

.. list-table::
   :header-rows: 1

   * - Paths into the partitions
     - Rev A setup SS
     - Rev A hold FF
     - Rev B setup SS
     - Rev B hold FF
   * - from a top register
     - -0.6 (-2.3 to +7.4), 1,000 pins
     - -0.1 (-4.0 to +1.2), 1,798
     - -0.6 (-2.5 to +7.9), 1,058
     - -0.1 (-3.7 to +1.2), 1,608
   * - from a port (the scan inputs)
     - +9.6 (+9.3 to +13.0), 20
     - -11.5 (-15.2 to -11.3), 20
     - +13.9 (+13.0 to +14.2), 20
     - -19.8 (-19.9 to -19.5), 20
   * - from the other partition
     - +9.6 (+4.4 to +12.4), 27
     - -2.3 (-8.2 to +4.6), 4,640
     - +6.5 (+3.1 to +11.1), 12
     - -1.9 (-8.4 to +4.2), 4,640

* The views time the paths from the top's registers within 7.9 ps of flat
  timing, either way, at both corners and on both tops, and no more than
  4.0 ps optimistic. They are not the cause of switch-revb-3's 63 ps. The
  fast views carry the fast corner's
  clock-to-output, since each corner is written in a session of its own: over
  the first 2,000 clock-to-output tables of the tile's views, 171 to 240 ps
  at FF against 311 to 438 ps at SS.
* Paths from the top's ports read 10 to 14 ps better for setup and 11 to 20
  ps worse for hold flat: the port budgets count from the mean clock arrival,
  which flat timing takes over every register of the node and the views over
  the top's own registers. This is the offset that the Rev B top's last
  repair already allows for (``route(eco_input_offset)``).
* Between two partitions the views read hold up to 8.4 ps better than flat
  timing (switch to tile, ``xb_flit``), where flat timing reads at least
  +31.2 ps (Rev A) and +33.5 ps (Rev B) on every pin into a partition.
* The flow's own session on sign-off's parasitics gives the views' slacks on
  every path from a register or partition (0.0 ps difference). On its own
  parasitics it reads the paths from the top's registers up to 47 ps apart
  from flat timing and up to 40 ps optimistic (Rev A: -25.4 to +47.0 ps,
  Rev B: -40.4 to +31.4 ps, setup at SS), so the difference lies in the
  router's extraction of the top's long nets, not in the views or the
  session. With both corners loaded, the flow's session reads the paths from
  the ports 14.5 ps worse (Rev A) and 4.5 ps better (Rev B) than the views
  session on the same parasitics; the mean clock arrival that the port
  budgets count from differs with both corners loaded, which was not traced
  further.

The last repair of the Rev B top times its starting layout on the open
extractor's parasitics, but what it changes after its setup repair (hold cells
and new wires) it times on the router's own. That is the likely place of
switch-revb-3's difference; it was not measured path by path, and the 60 ps
margin stays as it is.

Changes
-------

* ``flow/views.tcl`` now writes a routed level's hand-off parasitics
  (``M.spef``) with the open extractor, the one that sign-off runs, in place
  of a copy of the router's extraction. On release-1.2's filled layouts of
  the tile and the Rev B top it wrote files equal to sign-off's
  ``parasitics/SS.spef`` line for line but the ``*DATE`` line. The Liberty
  views are still timed on the router's extraction: a tile fast view written
  on sign-off's parasitics moved the Rev B top's hold slacks at the tiles'
  pins by -4.3 to +5.7 ps (median -0.3 ps), and sign-off and the flat check
  both pass on the views as they are. That reading came from a scratch copy
  of the first script's views session (which reads each macro pin as the end
  of its paths and walks no points) with that view in place of the tile's.
* The comments on ``route(eco_tile_setup_uncertainty)`` in
  ``flow/node/hold_eco.tcl`` and ``flow/settings/mrn_node.tcl`` now say what
  is measured here instead of naming the views as the cause.

Not run: the shift mode, the typical corner, setup at FF and hold at SS, and
paths out of the partitions into the top's registers.
