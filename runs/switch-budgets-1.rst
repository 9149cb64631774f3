switch-budgets-1: hold budgets for the Rev A switch's inputs and its port buffers at their pins
===============================================================================================

Cause
-----

The Rev A switch (``mrn_switch.ports.sdc``) gave every input a minimum delay of
0 ps at the switch's mean clock arrival, while its capture registers are
clocked up to 11 ps after that mean, so hold repair padded the inputs as if a
tile register could launch at the mean with no clock-to-output delay. In
release-1.3 the final layout held 1,652 hold and delay cells: 1,176 on
``u_crossbar.g_branch[*].flit_q`` D pins, 418 between the ``in*_flit`` ports
and their input buffers, 38 behind input buffers (3 of them into the reset
register), 17 on scan paths and 3 others. The Rev B switch already takes budgets
derived from the Rev B node (``mrn_switch_revb.budgets.sdc``) and places 250.

Separately, the timing-driven placement left 797 of the Rev A switch's 4,646
port buffers more than 10 um from their pins (the farthest 111.6 um, for
``out1_flit[499]``), measured as ``flow/port_buffer_pins.tcl`` measures them:
buffer centre to pin centre, Manhattan; from the cells' origins it is 817. The
Rev B switch moves such buffers
beside their pins in its electrical repair stage.

Measured arrivals
-----------------

We loaded release-1.3's routed Rev A node flat at FF, as the flat timing
check loads it (``scripts/flat_load.tcl``, ``constraints/mrn_node.func.sdc``
and ``.shift.sdc``), with sign-off's netlists and parasitics of all three
levels (``build/signoff/<level>/layout/final.v`` and
``parasitics/FF.spef`` of that run). The switch's mean clock arrival is the
mean over its 2,717 registers of the clock's arrival at each clock pin,
midway between early and late, as ``/opt/signoff/sdc.tcl`` takes it: 232.71 ps
(the registers span 226.07 to 244.10 ps). For each switch input we read the
earliest arrival, rise or fall, at the driver's output outside the switch and
at the first cell inside it; the pin lies between the two. Both modes gave the
same figures. The session was a scratch script, not kept in the repository.

.. list-table:: Earliest arrival after the switch's mean clock arrival, release-1.3 Rev A node, FF (ps)
   :header-rows: 1
   :widths: 26 30 14 14 16

   * - Switch inputs
     - Driver in the node (earliest pin)
     - at driver
     - at first cell
     - budget (kept)
   * - ``in0_flit`` to ``in3_flit`` (2,304)
     - tile input-link register and port buffer (``in2_flit[177]``, tile 2)
     - 33.8
     - 34.3
     - 17 (16.8)
   * - ``tq_valid``, ``tq_targets``, ``fifo_credit`` (24)
     - tile registers (``tq_valid[3]``, tile 3)
     - 67.8
     - 68.4
     - 28 (39.8)
   * - ``rst_n``
     - top reset stage and a repair buffer
     - 93.5
     - 99.8
     - 28 (65.5)
   * - ``scan_in`` (4)
     - top scan repeaters (``scan_in[2]``)
     - 10.3
     - 16.1
     - 0 (10.3)

383 of the 2,304 flit bits arrive within 40 ps of the mean. The earliest flit
bit is the same pin as in the Rev B node (30.4 ps there, 31.7 ps on sign-off's
parasitics). The budgets keep about half of the flits' margin, as the Rev B
switch's do, and 28 ps (the tile's value and 3% of the period) on the queues,
credits and reset. The scan inputs keep 0 ps, as in Rev B: four ports, and in
functional mode ``scan_en`` holds them off.

Fix
---

* ``constraints/mrn_switch.budgets.sdc`` sets ``flit_input_min 17`` and
  ``input_min 28``, with the arrivals above in its comment.
* ``constraints/mrn_switch.ports.sdc`` sources it when a revision's
  constraints have not set both variables before. The Rev B constraints set
  both first (``mrn_switch_revb.budgets.sdc``), so Rev B reads neither the new
  file nor new values. This replaces the default of 0.
* ``flow/settings/mrn_switch.tcl`` sets ``place(port_buffer_reach) 10.0`` and
  runs ``flow/port_buffer_pins.tcl`` at the end of the electrical repair, as
  the Rev B settings do; ``mk/flow.mk`` lists the step among the stage's
  inputs (``flow_steps_switch_repair_design``). The Rev B settings still set
  the same two values after sourcing these, so Rev B's settings are
  unchanged.

Rev B unchanged
~~~~~~~~~~~~~~~

``make synth-switch flow-switch_revb-fill`` in a scratch build folder at four
threads, with these changes, gave a final DEF and fill SPEF byte-identical to
release-1.3's Rev B switch and the same stage reports from the clock tree on.
Its stages rerun once, since their stamps read ``constraints/mrn_switch.*.sdc``
and ``flow/settings/mrn_switch.tcl``.

Results at the switch
---------------------

Built in the worktree's build folder with ``make synth-switch``, then
``make flow-switch-cts`` and ``flow-switch-global_route`` (eight threads),
then ``make flow-switch-fill views-switch gds-switch`` (twelve threads). The
synthesized netlist is identical to release-1.3's. Before is release-1.3's
build of the same sources and settings (commit 8639c65, whose constraints and
flow equal this branch's base 6b68f5a for the switch).

.. list-table:: Stage reports, Rev A switch
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - clock tree
     - +31.8
     - +54.3
     - +10.0
     - +14.1
   * - global route
     - -35.9
     - -26.9
     - +6.7
     - +14.7
   * - detail route, fill
     - +18.6
     - +17.9
     - +9.9
     - +16.0

The clock tree stage's hold repair inserted 21 hold buffers (113 and 1,292 in
two passes before), for five scan-in endpoints. The global route stage found
no hold violation and padded 256 narrow endpoints with 204 buffers (247 in two
passes before). Global route left 15,950 gcell edges over the adjusted
capacity by 24,082 tracks (15,404 by 23,287 before), 8,455 markers (8,177),
and the detailed route ended with 0 violations, as before. The port-buffer step
moved 863 of 4,646 buffers and its second electrical repair inserted 44
buffers.

.. list-table:: Placed cells by kind, final DEF (``scripts/cell_kinds.py``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - release-1.3
     - After
     - Change
   * - logic
     - 8,586
     - 8,578
     - -8
   * - flops
     - 2,717
     - 2,717
     - 0
   * - clock tree
     - 151
     - 145
     - -6
   * - hold and delay
     - 1,652
     - 225
     - -1,427
   * - repair buffers
     - 1,926
     - 2,078
     - +152
   * - port buffers
     - 4,650
     - 4,650
     - 0
   * - placed cells
     - 19,682
     - 18,393
     - -1,289
   * - cell area (um2)
     - 2,577.7
     - 2,485.4
     - -92.3

.. list-table:: Hold and delay cells by the path they pad, final layout
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - release-1.3
     - After
   * - into ``u_crossbar.g_branch[*].flit_q`` D
     - 1,176
     - 184
   * - between an input port and its input buffer
     - 418 (flits)
     - 19 (18 flits, ``rst_n``)
   * - behind an input buffer
     - 38
     - 1
   * - scan-in port to the first scan flop, and scan hops
     - 17
     - 21
   * - other
     - 3
     - 0

The 184 on ``flit_q`` D pins are the global route stage's padding. The repair
buffers grow by 152 on the nets behind the moved port buffers.

.. list-table:: Port buffers farther than 10 um from their pin, final layout
   :header-rows: 1
   :widths: 50 25 25

   * - Measure
     - release-1.3
     - After
   * - buffer centre to pin centre (the step's own)
     - 797 (farthest 111.6 um)
     - 11 (farthest 10.1 um)
   * - buffer origin to pin centre
     - 817
     - 26

The eleven lie 10.0 to 10.1 um out after legalization (Rev B's final layout
has 8 by the same measure).

Sign-off of the switch, ``signoff run signoff/mrn_switch.toml --only
slack,electrical`` on the final layout::

  PASS  electrical   13 of 13 items passed, 59 s
  PASS  slack        30 of 30 items passed, 60 s
  figures: period_ns=0.943 setup_slack_ns=0.025832 hold_slack_ns=0.01591
  SIGNOFF PARTIAL mrn_switch (not signed off): 2 passed; ...

Setup at SS is +25.8 ps (``fifo_credit[0]`` to ``u_allocator.credit_ge[0]``,
+25.0 in release-1.3) and hold at FF +15.9 ps (``in3_flit[194]`` to
``g_branch[0].flit_q[194]``, +11.1). A second partial run (``--only
sdc,routing,drc,lvs``) passed routing, DRC and LVS and failed ``sdc``: the
configuration's port entries still allow a minimum input delay of 0% only
(``input_pct = [0, 40]`` and ``[0, 60]``), and ``make early-switch``, which CI
runs as ``ci-early-switch``, fails the same way. The configuration needs the
Rev B switch's port entries (``[3, 40]`` on queues and credits, ``[2, 40]`` on
the flits, ``[3, 60]`` on the reset); this change does not make it. A copy of
the configuration with those entries, outside the repository, passed ``sdc``
(20 of 20 items) on the same layout.

Proof at the node
-----------------

The Rev A top was built in the worktree's build folder through fill and its
views (``make synth-node flow-node-fill views-node`` at ten threads) with
``NODE_VIEWS`` naming a folder of links to release-1.3's ``flow/mrn_tile`` and
to this build's ``flow/mrn_switch``. The flat check then ran with
``make flat-timing-node`` and ``CHECK_NETLIST_*``/``CHECK_SPEF_*`` naming the
top's view netlist and SPEF (from the open extractor, equal to sign-off's
parasitics but for the date line, as release-1.3's are), release-1.3's
sign-off netlist and parasitics of the tile, and the switch's from the
sign-off run above. As a control the same top flow with release-1.3's switch
views gave stage reports equal to release-1.3's and the same flat figures
(+15.9 ps setup at SS, +1.6 ps hold at FF).

.. list-table:: Flat timing of the Rev A node (ps)
   :header-rows: 1
   :widths: 44 18 18

   * - Figure
     - release-1.3
     - After
   * - setup, func SS (whole node)
     - +15.9
     - +2.0
   * - hold, func and shift FF (whole node)
     - +1.6
     - -4.2 (TNS -392.2)
   * - hold, FF, paths through the switch's inputs
     - +40.3
     - +42.6
   * - of them flits / queues and credits
     - +52.8 / +102.5
     - +42.6 / +98.8
   * - of them reset / scan-in
     - +123.5 / +40.3
     - +110.4 / +51.7
   * - setup, SS, through the switch's inputs
     - +157.5
     - +117.4 (scan-in)
   * - hold, SS, through the switch's inputs
     - +92.3
     - +92.2

The worst hold endpoints through the switch's inputs at FF are
``u_switch/u_crossbar.g_branch[3].flit_q[13]`` (+42.6 ps, from tile 3's
``sw_flit[13]``), ``g_branch[0].flit_q[44]`` (+43.3) and
``g_branch[0].flit_q[194]`` (+44.3). No path through them has less than
5 ps. In the rebuilt node the earliest arrivals after the switch's mean
(233.03 ps) are 34.1 ps on the flits, 67.7 ps on the queues and credits,
86.1 ps on the reset and 15.0 ps on scan-in, so the budgets keep 17.1, 39.7
and 58.1 ps.

The whole node fails the flat check at FF: 241 endpoints, all link stage
registers of the top fed from its own ports (222 ``u_up0.tile_flit``, 19
``u_up1.tile_flit``), worst ``up0_flit[264]`` at -4.2 ps, where release-1.3
read +1.6 ps on ``up0_flit[198]``. The top's flow read hold +9.2 ps on its
own parasitics. The worst setup at SS is +2.0 ps from ``u_up3.tile_flit[70]``
across the die to tile 3 (+15.9 ps on the same kind of path before), whose
stage register is clocked 18.5 ps later than that of the worst path before. Both are the top's own
paths. The top placed and clocked itself again around the new switch views (its
register means moved: the top's own 245.8 to 250.4 ps, the tiles' by 0.7 to
2.3 ps, the switch's 232.7 to 233.0 ps). The goal of +5 ps flat hold at FF
is met at the switch's inputs and not by the node.

Row for the table of runs
-------------------------

switch-budgets-1, ``mrn_switch``, sign-off slack and electrical (PASS),
setup +25.8, TNS 0.0, hold +15.9, global route 24,082 tracks over, 0 DRC,
18,393 cells (35.3%; cell area 2,485.4 um2, sign-off's placement check).

Not done
--------

* ``signoff/mrn_switch.toml`` was not changed (see above), so the branch fails
  sign-off's ``sdc`` check and CI's early constraint run of the switch until it
  takes the port entries.
* No whole sign-off of the switch or the node; the node's own
  sign-off was not run, and its flat check read the top's view SPEF.
* The top's own input hold and link setup in the rebuilt node belong to the
  top's repair (records node-eco-a-1, node-revb-hold).
* The arrival measurement and the counts of hold cells and far port buffers
  were scratch scripts.
