credit-owed-1: credits owed after no-target flits in the holdoff
=================================================================

The interface specification (Credit start after reset) requires every link to
return ``IN_CREDITS`` plus the flits that have left its input buffer, and the
integration notes (Link integration rules) let a sender that was not reset
with the node send in the holdoff. A flit with no target is granted at once,
even in the holdoff, and the tile counts one more credit owed for each such
grant. The count was 4 bits wide and reset to ``IN_CREDITS`` (10), so six
such flits took it to 16, which wrapped to 0. With n flits a link returned
(10 + n) mod 16 credits, and with n = 6 none at all, which left the link dead
until the next core reset.

Fix
---

The count of credits owed (``owed`` in the input link) is now
``$clog2(IN_CREDITS + CREDIT_HOLDOFF + 1)`` = 6 bits wide (commit c52e2c8),
since ``credits_on`` is low for fewer than ``CREDIT_HOLDOFF`` cycles after the
release and at most one grant comes a cycle. The plan (Upstream buffer) derives
the width. The branch FIFO's count of credits owed to the switch has the same
form but starts at 128 and cannot rise in the holdoff, since the switch's
counter starts at 0 and learns its first credit from the FIFO after the
holdoff, so no flit reaches a FIFO before then. It is unchanged.

Testbench
---------

``link_rules`` now ends with a core reset of the node alone, after which input
0 sends 6 and input 2 sends 31 single-flit transfers with mask 0 in the
holdoff (the last 36 cycles after the release), and inputs 1 and 3 stay idle.
Each link must return ``IN_CREDITS`` plus its flits, and random traffic then
runs on every link (commit 0b21a7e). The run was built on both versions of the
input link with everything else of commit 0b21a7e:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``+test=link_rules +seed=11``
     - 4-bit count (923c463)
     - 6-bit count (c52e2c8)
   * - Credits after the holdoff, inputs 0 to 3
     - 0, 10, 9, 10
     - 16, 10, 41, 10
   * - Result
     - BENCH FAIL, 8 errors
     - BENCH PASS, 3,942 cycles

On the 4-bit count the check named only inputs 0 and 2, so inputs 1 and 3
returned their 10. The failing run's lines of the new check::

  ERROR cycle 3228: input 0: 0 credits after a reset of the node alone with 6 no-target flits in the holdoff, expected 16
  ERROR cycle 3228: input 2: 9 credits after a reset of the node alone with 31 no-target flits in the holdoff, expected 41

The existing credit start watch also fails on it (``input 0: 0 initial credits
in a row``), and the traffic that follows never drains on input 0. Every other
run of ``make bench`` passes on both versions.

Tile
----

The tile was laid out again from the mended RTL, and with it every level that
holds it: Rev A's top, the frozen Rev B top and the ECO's top on it, and the
grade's tile and top. The switches' layouts do not change. A sign-off run of
the new tile before the release (``signoff run signoff/mrn_tile.toml``, layout
of commit fb39483) passed every check but ``record``, which held the figures
to release-1.8's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tile figure
     - release-1.8
     - commit fb39483
   * - Synthesized cells
     - 18,014
     - 18,032
   * - Cell area
     - 4,644.7 um2
     - 4,669.3 um2
   * - Setup at SS (est.)
     - +65.3 ps
     - +46.4 ps
   * - Hold (est.)
     - +11.0 ps
     - +8.5 ps
   * - Wire length
     - 335,598 um
     - 348,210 um
   * - Power at the workload
     - 33.58 mW
     - 33.98 mW

The setup slack moved by more than the two added flops account for, since the
whole tile was placed and routed again. The sign-off figures of record are
release-1.9's (``runs/release-1.9.rst``).

Not checked
-----------

- The case sends flits with mask 0 only. A mask that selects no branch cannot
  be sent in the holdoff, since the core reset restores the reset ranges,
  which cover every mask bit, and the registers cannot be written before the
  core is ready.
- The flood reaches about 35 credits owed, a figure reasoned from the
  documented grant latency and not probed inside the design, not the bound of
  42, which cannot be reached from the pins. It is still above
  31, so a 5-bit count would fail the run as well.
- A late synchronizer (first credit at edge 39) is not exercised. The flits
  are sampled from edge 7 on, so the case would still hold.
- On the old count the traffic part fails partly through the testbench's own
  credit accounting, since the sender still held 4 credits. The credit check
  itself does not depend on it.
