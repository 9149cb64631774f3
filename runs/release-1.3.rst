release-1.3: the hand-off's parasitics from the open extractor
==============================================================

``make signoff SIGNOFF_FLAGS=--record -j3`` ran on a clean checkout of commit
8639c65, with the locked limits beside it, and then ``make handoff`` on the
same checkout. Against release-1.2 (commit 54f363f) this commit changes the
hand-off's parasitics, which ``flow/views.tcl`` now writes with the open
extractor, and comments in the Rev B top's last repair and in the top's
settings (record node-views-1). From the clean checkout every level was
built again from synthesis.

Every level gave SIGNOFF PASS and every project check passed. The verdict
lines are in ``release-1.3/<level>.txt``, the project's checks in
``release-1.3/checks.txt`` and the hand-off file list in
``release-1.3/handoff.txt``.

Same as release-1.2
-------------------

* Layouts: the final DEF, the netlist and the flow's own parasitics of all
  five levels, and every level's abstract, netlist view and Liberty views,
  have the same SHA-256 as release-1.2's. The hand-off GDS of each level
  holds the same layout as release-1.2's (klayout's layout compare; the files
  differ only in their time stamps).
* Sign-off: the five figures read from each level's ``report.json`` (setup,
  hold, drop, placed cells, utilization) are the same on all five levels; its
  other entries were not compared. The tables of
  release-1.2 stand: tile +65.0 / +14.3 ps / 0.39%, switch +25.0 / +11.1 /
  0.27%, top +16.5 / +7.6 / 0.55%, Rev B switch +45.2 / +11.7 / 0.44%, Rev B
  top +24.6 / +8.4 / 0.61%. The verdict of each group is the same; only the
  order in which the groups ended and their times differ.
* Project checks: the same lines as release-1.2's, in another order (the
  checks run side by side). Flat timing reads +15.9 ps setup at SS and +1.6 ps
  hold at FF on Rev A, +38.5 and +6.2 ps on Rev B.
* After this run's ``--record``, ``runs/signoff.csv`` holds the same rows
  as after release-1.2's.

Changed
-------

The hand-off's ``M.spef`` of every level now equals sign-off's
``parasitics/SS.spef`` of that level line for line but the ``*DATE`` line,
where release-1.2 handed off the router's own extraction. The hand-off file
list is the same.

The pictures in ``doc/images`` were not drawn again, since the layouts are the
same as release-1.2's.

After this run
--------------

Commit 8a5ebc9 changed a figure in a comment of ``flow/node/hold_eco.tcl``,
an input of the Rev B top's detail route stage. On a copy of this run's build,
``make gds-node_revb`` at that commit ran the Rev B top again from detail
route and wrote the same final DEF, netlist and flow parasitics (SHA-256) as
this run, with the same ``hold eco`` lines in its log.
