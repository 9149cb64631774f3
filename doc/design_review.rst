Kaolin-MRN design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding below came with a failing case.
A second review worked the reset and protocol cases again after the first
fixes, and the change of the allocator to an age-ranked rule was reviewed in
turn by working the starvation cases through it. Each row gives the case, its
severity, the fix or the reason for none, and the testbench run, model check,
project check or layout run that covers it. The change of the Rev B switch
outline was reviewed in the same way, and the layouts added findings of their
own.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1.1
     - FIFOs 0 and 1 full, input 0's head to branches 0 and 1 at the
       pointer, branch 0 frees on even cycles and branch 1 on odd ones.
       Inputs 1 and 2 take each credit as it comes, and input 0 never moves.
     - serious
     - The plan's fix (a later input takes a parked input's branch only with
       two credits) is now part of the age-ranked allocator. The oldest
       waiting input keeps one credit of each of its branches and moves in
       the cycle after the last of them regains one.
     - ``+test=starve``, bounded wait in the Murphi allocator model
   * - 1.2
     - Branch 3 stalls with input 0 parked on branches 0 and 3. Inputs 1
       and 2 stream to branch 1, the walk is always 0, 1, 2, 3, and input 2
       gets nothing on a free branch.
     - serious
     - The plan's second pointer is replaced by the age ranks. A granted
       input drops below every waiting one, so inputs 1 and 2 alternate.
     - ``+test=starve`` (stopped branch part)
   * - 1.3
     - F1 is stored, its read is issued and the FIFO counts as empty. F2
       arrives with a credit and bypasses on the same edge as F1's read data.
       One flit is lost or the order breaks.
     - serious
     - Bypass only when no entry is stored and no read is in flight.
     - ``+test=drain``
   * - 1.4
     - A core reset alone leaves the core on default ranges while APB reads
       back programmed ones. A write during core reset is acknowledged but
       never applied. An APB reset alone can start a spurious transfer.
     - serious
     - Configuration registers live in the core domain and are reset by
       ``core_rst_n`` only. Every APB access crosses as a request and an
       acknowledgement, and an access while the core is not ready ends with
       ``apb_pslverr``. The toggle crossing of this fix was later replaced
       (2.2).
     - ``+test=reset_traffic``, ``+test=reset_apb``
   * - 1.5
     - A core reset drops credits held inside the node, a branch counter
       reloads 8 while the downstream still holds 8 flits, and the switch
       leaving reset one cycle after a tile misses a target vector.
     - serious
     - Senders start at 0 credits and receivers return their depth after
       reset. Every partition gets its reset through the same number of
       stages. Both ends of a link are reset together (integration rule), and
       a count above the maximum is an error.
     - ``+test=reset_traffic``, ``+test=latency`` (a flit sampled at
       the sixth edge after the release is taken and one at the fifth is
       lost, and all four links return their first credit in one cycle),
       ``+test=link_rules`` (the node reset alone, a downstream that
       returns its depth twice). The partitions' ``rst_q`` flops cannot
       be seen from the ports, so their common release is checked only
       through those effects.
   * - 1.6
     - Rev B's edge is 0.94 x 260 = 244 um, so pins must stay below 208 um,
       but link 3's west pins and branch 3's east pins lay up to 221 and
       224 um.
     - serious
     - Every west and east pin stays below 80% of the Rev A height, and the
       outer link windows lie within 50 um of the tile's inner corner. The
       highest west pin is now 7 um below that line.
     - floorplan check of the placed and the final layout of both tops
       (Rev A below 80% of its height, Rev B within its southern 85%)
   * - 1.7
     - A 12 um channel gives 437 tracks on M4 and M6 for 587 wires, so Rev
       B's north band cannot carry link 3 and a plain mid channel cannot
       carry branch 1.
     - serious
     - Every channel that carries a link is a top region. Deriving it again
       at 75% use gives 21.5 um for 589 wires, not the plan's 20 um, so link
       channels are 22 um and vertical link strips 17 um. The north band
       keeps 22 um for link 3 in Rev B.
     - global route of both tops (node-ir-1, release-1.0), channel widths
       between every pair of facing partitions in the floorplan check
   * - 1.8
     - Each switch face needs two tile windows across the mid channel and
       2,304 crossbar wires cross its midline. At 13,000 cells and 48% the
       outline is far too small, and an 8% cut leaves less than the face
       span.
     - serious
     - The switch outline comes from its faces and crossbar cut, 64 x 122 um
       in Rev A and 64 x 112 um in Rev B. The utilization at the synthesized
       cell count is recorded in the plan.
     - global route and pin access of the switch with no overflow,
       utilization figure (set after the first synthesis)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 2.1
     - A sender leaves reset after its receiver has already returned its
       initial credits, which are lost, so the link runs short or stops.
     - serious
     - A receiver waits 32 cycles after its own release before the first
       credit. The integration rule requires both ends to be released within
       32 cycles of each other.
     - ``+test=reset_traffic`` with the neighbours released up to 31
       cycles late, ``+test=link_rules`` with a sender released 40 cycles
       late and flits sent in the holdoff. The Murphi link protocol model
       holds the reset and holdoff but has not closed yet.
   * - 2.2
     - Both resets together. Each side of the toggle crossing takes the
       other's synchronized toggle as its own, the two swap values, and a
       transfer starts that nobody asked for.
     - serious
     - A four-phase level handshake. Either reset clears its own side, the
       core is not armed until it has seen the request low, and
       ``core_ready`` also waits for the 32-cycle holdoff.
     - ``+test=reset_apb`` (each reset in each cycle of an access),
       ``+test=reset_traffic``, clock-domain crossing check at sign-off
   * - 2.3
     - Input 0 is parked on a stopped branch 3 and on branch 0. Input 1's
       multicast to branches 0 and 1 needs two credits of branch 0 in the
       cycle branch 1 has one, while the rotating pointer hands branch 0's
       spare credits to inputs 2 and 3. Input 1 starves.
     - serious
     - The age-ranked allocator replaces parking and the second pointer.
     - ``+test=starve`` (multicast part), bounded wait in the Murphi
       allocator model
   * - 2.4
     - A transfer whose flits carry different masks. The count follows the
       last flit only, so a branch that saw only the last flit acks and the
       merged ack leaves before the other branches have the transfer.
     - moderate
     - A transfer keeps the mask and tag of its first flit. A flit that
       differs raises ``transfer_mismatch`` and is routed by its own mask,
       and the merged ack counts the branches of the last flit.
     - ``+test=errors``

Review of the allocator change
------------------------------

The age-ranked rule grants input i when, for each branch b that it targets,
no higher-ranked input took b in this cycle and b holds more credits than the
higher-ranked inputs that wait for it. Granted inputs drop to the lowest
ranks. The starvation cases were worked through it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 3.1
     - Case 1.1 under the new rule. Input 0 ranks highest. When branch 0
       regains a credit, input 1 would need two, so it stays. One cycle
       later branch 1 regains one and input 0 is granted.
     - none
     - No fault. Input 0 waits at most 3 cycles here (N + 1 with N = 2).
     - ``+test=starve``
   * - 3.2
     - Case 1.2 under the new rule. Input 0 holds one credit of branch 0
       and none of branch 1. Inputs 1 and 2 compete only for branch 1 and
       each grant drops the granted one below the other.
     - none
     - No fault. Their grant counts differ by at most one over any window.
     - ``+test=starve``
   * - 3.3
     - Case 2.3 under the new rule. Inputs 2 and 3 drop below input 1 at
       their first grants. A lower input then needs three credits of branch
       0, so branch 0 fills to two while branch 1 drains, and input 1 moves.
     - none
     - No fault.
     - ``+test=starve``
   * - 3.4
     - A branch that stops for good keeps one credit of each other branch
       that the oldest waiting input targets.
     - none
     - Accepted. It holds one of 128 FIFO entries per branch, and every
       other input keeps using the rest.
     - ``+test=starve`` (stopped branch part, and a lower input streaming
       behind one, two and three blocked inputs, which must take every
       credit but one per blocked input, once a cycle)
   * - 3.5
     - The rule in one cycle at 943 ps could form a combinational loop or
       put an 8-bit compare in the loop.
     - moderate
     - Queue heads are muxed into rank slots held in registers, evaluated in
       fixed order, with registered "credits >= 1" to "credits >= 4" flags
       updated from the next-state.
     - switch timing after synthesis and placement (set after the first
       synthesis)

Findings of the layouts
-----------------------

The layouts of the top showed three faults of the plan's floorplan. Each row
names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 4.1
     - The south strip is sized for link 2 alone but also holds the port
       stages of branches 0 and 1. Drawn at 20 um, the global route of the top
       left 9,299 overflow markers, full in both directions at the
       south-west corner, because the stages' flops take M2 and put vias on
       the link's tracks.
     - serious
     - The south strip is 27 um (100 rows) and holds branch 1's stage under
       link 2's lane. Branch 0's stage first moved beside tile 0's branch
       window, and then, so that its outputs leave from beside their pins,
       into the south-west corner with 13 um of the west strip above it,
       where link 2's wires pass over it.
     - node-route-plan (9,299 markers), node-route-1 (0 markers), node-ir-1
       (corner stage, 3 to 9 markers at global route, 0 after detailed
       route)
   * - 4.2
     - Links 2 and 3 need repeaters, as the plan says, but link 3's lane was
       given room for its wires only. With repeater banks in a 20 um lane
       the global route left 2 markers and placement missed by 56.2 ps.
     - moderate
     - Link 3's lane is 24.3 um (90 rows) and holds its repeater banks. The
       plan's own 22 um lane was not tried.
     - node-route-1 (0 markers, +36.3 ps at global route)
   * - 4.3
     - The Rev B switch (8% shorter, 112.32 um) must span two tile windows
       on each face across the mid channel. The plan's span of 112 um had no
       margin, and the tiles' windows as built are 50 um, so a face needs
       120 um. The last 4.5 um of each window would face the plain gap.
     - serious
     - The Rev B switch keeps the Rev A height and pin heights and gives up
       width instead (review of the Rev B switch outline, below).
     - switch-revb-1, release-1.0

Review of the Rev B switch outline
----------------------------------

The decision to keep the tiles' windows and take the Rev B switch's 8% from its
width (55.188 x 122.04 um) was reviewed against the requirements and the plan
before the switch was laid out again. The reviewer worked the face pins (1,160
a window), the crossbar cut, the gaps, the grid, the clock and the pin lines
through it, and found two serious and three minor faults.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 5.1
     - The requirements set 48% for Rev A and 52% for Rev B as targets. The
       synthesized switch area (1,660.6 um2) gives 25.4% in the 55.188 um
       core; 52% would need a 26.4 um wide core, 1,283 tracks for 2,304
       crossing wires.
     - serious
     - None possible with these faces and this crossbar, and no logic is added
       to reach a size. The miss stands in signoff/pending and in the
       floorplan check's known misses, with the figure of the outline taken.
     - floorplan check of mrn_switch_revb (known miss), release-1.0
   * - 5.2
     - At 55.188 um the cut needs 2,304 / (0.75 x 48.61) = 63.2 um by the
       plan's own sizing, and takes 88% to 90% of the M3 and M5 tracks, with
       no routed evidence beside Rev A's 80%.
     - serious
     - Shown: the 55.188 um switch stopped at 2,721 violations in the rows
       beside the band, and six settings changes did not close it. With M1 for
       the crossing nets inside the band and the M5 straps narrowed to one
       track beside it, the 55.188 um switch (8.1% smaller) routes clean and
       is the Rev B switch.
     - switch-revb-1, switch-revb-3, switch-outline
   * - 5.3
     - With 8.478 um gaps and the halo at half a gap, either rows remain in
       the gaps or the halo shrinks the mid channel and strips by 17%.
     - minor
     - The halo stays half the Rev A gap, and a step after the taps takes
       the rows left in the gaps beside the switch out (752 rows in the
       first Rev B build). With the 55.188 um switch an M5 strap pair of the
       top also fell in a gap, 0.15 um from the switch's west face, and
       stopped the top's detailed route there, so the grid step takes the M5
       straps within the halo out and ends the M6 straps at the halo.
     - floorplan log of mrn_node_revb (``gaps:`` line), pdn log
       (``gap straps:`` line), switch-revb-3
   * - 5.4
     - Starting utilization is over the core, which shrinks 8.25% where the
       die shrinks 8.09%.
     - minor
     - Accepted. The figures are over the core.
     - floorplan check
   * - 5.5
     - The plan's Rev B section, sizes and margins, regions and clock
       padding still describe the 112.32 um switch.
     - minor
     - Rewritten for the outline taken. The trunk's switch leg is built by
       the same script against the Rev B switch's own tree, and the flat
       clock check runs on the Rev B top.
     - clock tree check of mrn_node_revb, release-1.0


Review of the clocking and budget changes
-----------------------------------------

The SRAM clock gates, the tile's early gates and the Rev A switch's input
budgets were reviewed against the requirements and the changed plan before
the release's layouts were built. The reviewer worked hold and setup at both
corners on every path whose launch or capture moves, the port-register
window, scan shift, resets, FIFO ordering and the revision tie through them,
and found three serious and four minor faults; the layouts later showed one
of the minor ones (6.4) to be serious. The cases that worked out
include the SRAM write pins (a 55.8 ps path needed at FF against the stated
9.0 ps of slack), the early SRAM read, the gates under reset and in scan
shift, and every FIFO ordering case, since ``out_q`` samples the SRAM output
only in the cycle after a read is issued.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 6.1
     - ``fin_q`` sat 43.4 ps before the tile's mean at SS against the
       47.15 ps window for port registers, 3.75 ps inside, with its gate
       straight on the first net as ``in_q``'s had been when it failed at
       47.4 ps.
     - serious
     - ``fin_q``'s gate also sits behind one BUFx12f, which moves ``fin_q``
       later and widens the SRAM write pins' hold margin. The window is read
       at every corner by sign-off, not scaled from one corner.
     - sign-off clocks of ``mrn_tile`` (tile-clock-1 j, release-1.4)
   * - 6.2
     - The Rev A switch's flit budget of 17 ps keeps 16.8 ps over the
       earliest arrival at FF, less than the 21 ps by which other link
       timing moved between releases, and it was derived at FF alone. No
       output budget on the tile backs it.
     - serious
     - The budgets stay. The flat timing check times every tile-to-switch
       path at SS and at FF on the final layouts of both nodes, on sign-off's
       parasitics, so a move of the tile-to-switch offset shows there as a
       failure, not as a wrong budget. Half the margin is kept as for Rev B.
     - flat timing check of ``mrn_node`` (release-1.4), switch-budgets-1
   * - 6.3
     - Rev B's budgets were derived on release-1.0, before the changed tile
       and the 55.188 um switch, and a later ``set_input_delay -min`` from
       Rev A's budget file would replace Rev B's values.
     - serious
     - Rev B's values are variables set before ``mrn_switch.ports.sdc``,
       which reads the Rev A budget file only when they are unset, so Rev B
       keeps 15 and 28 ps (the Rev B switch rebuilt byte for byte the same
       in switch-budgets-1). The flat hold check of the Rev B node with the
       changed tile proves them.
     - flat timing check of ``mrn_node_revb`` (release-1.4)
   * - 6.4
     - The tile's mean at SS (250.1 ps) exceeds the plan's 250 ps share for a
       partition, and the quoted release-1 figures (352 to 412 ps, 60 ps of
       skew) no longer describe the node.
     - serious
     - Not fixed. The flat clock check of release-1.4 reads 105.4 ps of skew
       in Rev A and 101.6 ps in Rev B at SS, over the 100 ps, with the early
       SRAM clock pins first and branch 1's port stage last, and the miss
       stands in ``signoff/pending``. Insertion stays under 600 ps (at most
       432.2 ps).
     - clock tree check of both nodes (release-1.4, failing)
   * - 6.5
     - The enables of the moved gates (``up_valid`` into ``in_q``'s gate,
       ``xb_valid`` into ``fin_q``'s) are captured earlier and carry no
       budget of their own.
     - minor
     - Sign-off times the gates' enables as gating checks against the tile's
       input budgets (60% of the period for ``up_valid``, 50% for
       ``xb_valid``), and the tile's setup at SS passes.
     - sign-off slack of ``mrn_tile``
   * - 6.6
     - The placed-cells table and its notes still give 3,387 hold cells a
       tile and the Rev A switch's 0 ps budget.
     - minor
     - Rewritten from release-1.4.
     - ``doc/plan.rst`` (Placed cells)
   * - 6.7
     - The new paragraph quotes 393 mW and 210 mW while the Power section
       says that cell power has not been read, and 5.83 mW a macro is 2.9
       times the specification's 2.0 mW.
     - minor
     - The Power section gives the measured power by kind at the workload
       for release-1.2 and release-1.4. The register file's model charges
       its clock pins 5.83 mW a macro when clocked every cycle, on top of the
       2.0 mW that sign-off counts for each macro. The IR-drop check keeps
       the 2.0 mW.
     - ``doc/plan.rst`` (Power)

Review of the skew and buffer changes
-------------------------------------

The second SRAM-run buffer in the tile, the south group's clock without its
gate padding, and trial tops without the router's noise buffering and
without the small delay cells were reviewed against the requirements and the
changed plan before the release's layouts were built. The reviewer worked
hold and setup at both corners on every moved path on the trial layouts of
records clock-skew-1 and top-buffers-1 (run h), the port-register window, the
scan hops between clock groups, the skew and insertion limits and the
revision tie, and found two serious and four minor faults. The cases that
worked out include the SRAM write data (11.7 ps of hold at FF at the worst
slice), read address and read data, link 2 into and out of ``u_up2``, the
tiles into the branch stages, the switch and the tiles both ways, and the
revision tie.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 7.1
     - With the noise buffering off, the tops' thinnest hold margins (+6.3 ps
       at FF) and the crossbar nets between switch and tiles (19.1 and
       21.8 ps, -0.3 ps before the switch's tap took an eighth stage) leave
       crosstalk out, and 5,502 of the Rev A top's nets over 10 fF had more
       than half their capacitance coupled. The gain was cells against a size
       that the requirements call an estimate.
     - serious
     - The noise buffering stays on, and with it the switch's seven stages and
       link 3's eight padding buffers of release-1.4 (top-buffers-1, run i).
       The integration notes say that no slack includes crosstalk and that
       the hand-off SPEF carries the coupling.
     - flat timing and clock tree checks of both nodes (release-1.5)
   * - 7.2
     - The shared tile and the Rev B top had no sign-off since the change,
       the SRAM pin slacks rest on a register-file model with typical timing
       only, and the Rev A top's worst port register sat 41.5 ps before the
       mean at SS, 5.7 ps inside the 47.15 ps window.
     - serious
     - The release signs off every level of both revisions. The plan marks
       the SRAM pin slacks as estimates.
     - sign-off slack and clocks of ``mrn_tile`` and both tops (release-1.5)
   * - 7.3
     - The flat check counts the node's pin budgets from a tile register
       (233.1 ps at FF), sign-off from the top's own mean (243.0 ps), so an
       output read +6.0 ps in the top and -2.0 ps flat in run g.
     - minor
     - The integration notes say which mean the budgets count from. The top
       keeps a 6 ps hold margin, and the flat check is part of every release.
     - flat timing check of both nodes
   * - 7.4
     - Barring the small delay cells puts an HB3xp67 where a small hold need
       stood: the Rev B top's worst flat setup at SS fell from +64.3 to
       +33.2 ps through two of them.
     - minor
     - Recorded in top-buffers-1. Setup at SS keeps +18.7 ps flat on Rev B
       in run i.
     - flat timing check at SS
   * - 7.5
     - Link 3's register padding chain drives its hub with 135.7 to 168.3 ps
       of clock slew at SS, which nothing judges, since the constraints set
       no clock-path transition.
     - minor
     - Not changed. The slew at the registers' clock pins is judged by
       sign-off's clocks check at typical, and the chain is the one release
       1.4 built.
     - clock tree check (prints the worst slew), sign-off clocks
   * - 7.6
     - Sizes and margins, the placed-cells figures and the pending skew row
       still gave release-1.4's numbers, and a settings comment cited
       figures that its record did not hold.
     - minor
     - Rewritten from the release; the comment went with the trial
       settings.
     - ``doc/plan.rst``, ``signoff/pending``

Review of Rev B's ID ECO
------------------------

Before the release, the ECO's patches, its script and its sign-off
configuration were reviewed by a reviewer who had no part in the ECO, against
the requirements' section on ECOs and the plan (Rev B's ID). The reviewer
compared the frozen and the edited Rev B tops' DEFs and netlists, worked the
read data of bits 0 and 1 through every register address and through writes,
and built the patched testbench on the frozen and on the patched RTL. The
edit was found no wider than the differing cone: three connections and one
cell change, the fillers under the new cell excepted, and no start cell moves.
Both bits read right for every address, and the patched bench reads ID at the
APB pins at byte addresses 0x000 and 0x003 and fails on the frozen RTL. No
serious fault was found and four minor ones were.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 8.1
     - The cone comparison accepted any difference, so an ID typed wrong in
       the patch, or a patch wider than ID, would still have passed
       ``make eco-cone``. Only the equivalence of the edited layout would
       have caught it.
     - minor
     - ``make eco-cone`` now passes only when the points that differ are
       exactly ``u_regs.resp_q[0]`` and ``resp_q[1]``. Seen to fail with an
       expected cone of ``resp_q[0]`` alone.
     - ``make eco-cone`` in ``make signoff``
   * - 8.2
     - The script's test of the ID decode asked only that the net's fan-in
       be the ten address registers. The STATUS decode (``_14461_``) and the
       ERR decode (``_14459_``) pass that test too.
     - minor
     - The decode must now be a tree of AND gates and buffers over every
       address register's QN, with no inverter, which only address 0 is.
       Seen to fail with either decode put in its place.
     - ``flow/eco/revb_id.tcl``, record eco-revb-id-1
   * - 8.3
     - The script wrote the edited database whatever the route markers and
       the timing, so a database with a wrong edit would have stood until the
       equivalence or sign-off runs.
     - minor
     - Route markers now stop the script, and the edited database is
       deleted unless its netlist is proved equal to the patched RTL's
       synthesis in the same make step.
     - ``make eco-layout`` (``eco-equiv-layout``)
   * - 8.4
     - The first evidence of the configuration was a run of the frozen and
       equivalence checks alone, which leaves out goals, timing, DRC, LVS and
       the bench.
     - minor
     - The whole configuration is run in every release; a whole run on the
       development layouts passed every check but the record, which needs a
       recorded run.
     - sign-off of ``mrn_node_revb_id`` (release-1.7)

Review of the speed grade plan
------------------------------

The plan for the 1.15 GHz grade (plan, Speed grade) was reviewed against
the requirements' targets before the partitions were closed, first for the
five faults below (9.1 to 9.5) and then by a reviewer who had no part in the
grade's plan, who read the plan, the grade's constraints, budgets, sign-off
configurations and settings, the derivation script and the flat reports of
the prototype, and looked above all for budgets that cannot close across
boundaries and corners (9.6 to 9.14). The reviewer ran the derivation script
on a copy of the reports and no flow, sign-off or flat check.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 9.1
     - Link 3 has no planned way to close at 869 ps. Its port stage drove
       about 640 ps of repeated wire to tile 3, which it reached 768 ps after
       the tile's mean at SS in Rev A, and the node's worst flat path had
       32.5 ps at 943 ps.
     - serious
     - Link 3's and link 2's port stages were placed along their runs with
       banks from the pins (runs g to o of grade-budgets-1), which brought
       link 3 to tile 3 within the tile's budget, but broke sign-off's window
       for port registers or the flat paths from the pins, and were not kept.
       With the stages beside the pins link 3's flat path closes at 869 ps,
       and it misses the tile's budget (``signoff/pending``).
     - flat timing of the prototype and of the release run, with link 3's
       worst path named (record grade-budgets-1)
   * - 9.2
     - Aligning the switch's clock alone does not pass the budget check:
       links 0 and 1 came early into tiles 0 and 1, tiles 2 and 3 broke on
       link 3, acks, ranges and the east branch outputs, and one tile layout
       must meet the worst of its four places.
     - serious
     - Each tile budget is the worst of its four places at both corners in
       the prototype. The switch's column takes nine trunk stages. One more
       padding buffer on the west group's gates (links 0 and 1) and fewer on
       the east group's met those budgets but put port registers outside
       sign-off's 43.45 ps window, so both groups keep Rev A's padding and
       the misses stand in ``signoff/pending``.
     - the flat check with partition budgets on the grade, at SS and FF in
       both modes, in the release run
   * - 9.3
     - In the functional mode the node's scan ports took 50% of the cycle,
       each partition's scan pins 50%, and the top's repeaters about 110 ps
       between: 979 ps in an 869 ps cycle.
     - serious
     - The node's scan ports take 25% (217 ps), the tile's scan inputs 75%
       and outputs 76%, the switch's 60%, so the three add up to less than
       the cycle wherever the partitions meet their own budgets.
     - the same flat check, scan pins included
   * - 9.4
     - The node's constraints bound every APB-to-core path by the number 943.
     - medium
     - The grade's bound is its functional period (``crossing_bound`` set
       from ``grade_period`` in ``mrn_node_1150.ports.sdc``, 869 ps in both
       modes).
     - the grade's constraints, read in release-1.8; sign-off's crossings
       and exceptions checks on ``mrn_node_1150``
   * - 9.5
     - Level names ending in ``_fast`` would collide with the FF views, and
       editing the shared constraints would rebuild the frozen levels.
     - medium
     - The levels are ``mrn_tile_1150``, ``mrn_switch_1150`` and
       ``mrn_node_1150``, with constraints, budgets, settings, designs and
       sign-off configurations of their own, and the top's configuration
       names each view by its level's folder.
     - the release run's released layouts hash-identical to release-1.7's
   * - 9.6
     - The budgets of one abutted connection can leave no room at some
       clock offsets: tile outputs to the switch (54%) and switch inputs
       (40%) add up to 817 ps against 841 ps, and the grant pair (59% and
       40%) to 860 ps, so partitions that used their whole budgets could
       not both close at any one offset between their means.
     - serious
     - The pairs overlap as in Rev A (Partition port budgets). Each budget
       is judged against the figure that the flat top measures for each
       pin, and the flat paths themselves are timed in the same check, so a
       pair that cannot close shows as a flat path. No pair check was added
       to the derivation script.
     - the flat check on the grade (setup and hold of the flat paths)
   * - 9.7
     - The plan's figures for the switch's alignment did not match the
       prototype's reports, in which the switch was clocked later than the
       tiles at both corners.
     - serious
     - The plan and the record give the means per corner of the run that
       the grade's settings hold.
     - grade-budgets-1 (means per corner of run m)
   * - 9.8
     - The budgets files did not follow from one named run: they had been
       rewritten after the last flat run, and the derivation script on the
       newer reports proposed other values.
     - serious
     - The budgets file names the run that it was set from and, for each
       group whose budget differs from the script's proposal, the partition's
       own slack that bounded it. The release run's flat check judges every
       budget.
     - grade-budgets-1 (proposal, budget and bound per group); the flat check
       in the release run
   * - 9.9
     - The sign-off port entries were stale: the node's scan entry asked for
       30% where the constraints set 25%, and twelve tile and two switch
       entries were looser than the constraints.
     - serious
     - The partitions' entries are written from their constraints by
       ``scripts/grade_ports.py``, and ``make grade-ports`` fails when a
       configuration differs (seen to fail with one budget changed); the
       node's scan entry is 24.99%.
     - ``make grade-ports`` in CI and in ``make signoff``
   * - 9.10
     - Earliest-arrival entries written as a share loosen in the shift mode
       (3% of 10 ns is 300 ps against 28 ps), and rounding to whole percent
       loosened them by up to 7.4 ps in the functional mode.
     - medium
     - The grade's entries are per mode, in ns, with the constraints' own
       earliest arrival. Rev A's entries are left as signed off.
     - ``make grade-ports``
   * - 9.11
     - The threshold plan rested on synthesis figures, while Rev A's
       switch rose from 0.3% SLVT in synthesis to 26.9% after layout.
     - medium
     - The SLVT share is measured on the routed levels and over the node.
     - ``make slvt-share`` in the release run
   * - 9.12
     - The insertion, skew and placed-cell figures of the plan had nothing
       behind them.
     - medium
     - The flat clock tree check runs on the grade's top, and its placed
       and hold cells are reported beside Rev A's.
     - ``make clock-tree``, the release record
   * - 9.13
     - The bench ran the grade's reset check at Rev A's period.
     - minor
     - The grade's top runs it at 0.869 ns.
     - ``make reset-xcheck-node_1150``
   * - 9.14
     - A comment in the top's settings contradicted the stage regions.
     - minor
     - The stage regions were given back to Rev A's, and the settings'
       comments give the clock tree and routing as set.
     - ``flow/settings/mrn_node_1150.tcl``
