release-1: every level to GDS and through the whole sign-off
=============================================================

Each level was built from a clean checkout and run through the whole sign-off
command with ``--record``, one run at a time, and then through the project's
own checks (``make -k checks``). The partitions and the top were built in three
checkouts as fixes landed during the run:

==========  =========  ==========================================================
Level       Commit     What was built
==========  =========  ==========================================================
mrn_tile    37d6819    synthesis to GDS and views; its inputs are unchanged at
                       3fb5efe, where the switch was rebuilt
mrn_switch  3fb5efe    M5 straps centred on the core (see below)
mrn_node    51bf837    the top's trunk nets renamed, scan-enable tree, port
                       buffers and routed-repair margins (node-signoff-fix);
                       the partitions' layouts of the rows above were reused,
                       since the only later change to a shared stage script
                       is a hook point that the partitions do not use
==========  =========  ==========================================================

The verdict lines of each run are in ``release-1/mrn_tile.txt``,
``release-1/mrn_switch.txt`` and ``release-1/mrn_node.txt``, and the summary of
the project's checks in ``release-1/checks.txt``. The figures were written to
``signoff.csv``.

Results
-------

==========  ========  =========  ========  =======  ======  ========  =========
Level       Verdict   Setup ps   Hold ps   IR %     DRC     Placed    Util. %
==========  ========  =========  ========  =======  ======  ========  =========
mrn_tile    PASS      +44.6      +4.5      0.29     0       30,351    68.2
mrn_switch  PASS      +57.0      +6.4      0.28     0       19,779    36.5
mrn_node    FAIL      +3.8       +3.8      3.35     0       28,548    58.7
==========  ========  =========  ========  =======  ======  ========  =========

Setup is the worst over both modes at SS and hold the worst at every corner,
as sign-off reads them with its own extraction. The node failed two checks::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.862 % (at most 1.4), 20 mV at u_tile2 (264.759, 77.109)
        fail drop/VSS: 3.3519 % (at most 1.4), 23.5 mV at u_tile2 (264.759, 76.725)

The two low APB address bits are ignored by design, so they were listed under
``[[allow]]`` at d707369, and ``--only structure`` on the same layout then
passed (7 of 7 items). The drop is open: the top feeds the partitions' M6 pins
from its M7 straps alone, and tile 2's current runs farthest. It is listed in
``signoff/pending``.

The project's checks passed the clock tree (core_clk insertion 352 to 412 ps
and skew 60 ps at SS, apb_clk skew 9 ps), the SLVT share (10.1% over the
node), and the scan shift through all 24 chains (42,468 flops). Flat timing
passed in the shift mode and at FF, and read -8.2 ps of setup at SS in the
functional mode on ``br0_flit[555]``. Flat, the output budget counts from the
mean clock arrival over every register of the node, which is a tile register
at 336 ps, while the branch port stage is clocked at 416 ps. This is listed in
``signoff/pending``.

Earlier attempts in this run
----------------------------

The first whole run of the switch (commit 37d6819) failed ``ir`` on VSS with
0.62% against 0.6%, at the port buffers of the east face, which lay 5.2 um of
M1 rail from the last M5 strap. Centring the straps (3fb5efe) brought every
face within 2.5 um of one, and the drop fell to 0.28% with no loss of routing.

The first whole run of the top (commit 3fb5efe) failed eleven checks. Seven of
them (rtl, structure, crossings, equiv, gatesim, power, ir) stopped because the
netlist reader could not take a trunk buffer with the same name as its net,
and the same clash left 87 trunk nets without parasitics. The others were
scan-enable slew, 13 unbuffered ports, -14.8 ps of setup and -57.5 ps of hold.
Record node-signoff-fix gives the fixes.

Not run: Rev B, the hand-off target on these layouts, and the top's own LEF
and Liberty views.

The pictures in ``doc/images`` were drawn from these layouts with
``make picture-<level> PICTURE_FROM=10_fill``.
