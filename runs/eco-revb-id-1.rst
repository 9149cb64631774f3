eco-revb-id-1: Rev B's ID by a functional ECO
=============================================

Rev B's ID register must read 0x4D52_4E42 ("MRNB") while Rev A's keeps
0x4D52_4E41 ("MRNA"), and Rev B's layouts of release-1.6 are frozen. The
change is therefore an ECO on the frozen Rev B top (``doc/plan.rst``, Rev B's
ID). The RTL and testbench changes stand as patches in ``eco/revb_id/``, which
``make eco-copy`` applies to a copy in ``build/eco/revb_id/``. The edit is
``flow/eco/revb_id.tcl`` (``make eco-layout``), and the result is signed off
under ``signoff/mrn_node_revb_id.toml``.

The ECO was developed on release-1.6's layouts (commits bb4ec5d to 8bd9069).
The figures below are those of run release-1.7 (commit 3276131), which built
the frozen layouts again with release-1.6's SHA-256 and made the same edit,
with the same final DEF as the last development run, from which the picture
was drawn.

The cone
--------

The copy's RTL was synthesized as the top is (``make eco-synth``), and the
equivalence tool compared the frozen top's routed netlist with that synthesis,
register by register with ``scan_en`` at 0 (``make eco-cone``; the tool's own
lines are in ``tools/logs/eco_revb_id_cone.txt``). It found exactly two points
that differ, and named the cells that it suspected:

.. list-table::
   :header-rows: 1

   * - Point that differs
     - Cells named
   * - next state of ``u_regs.resp_q[0]``
     - ``_19868_`` (AO21x1, net ``_14596_``), ``_19871_`` (AO222x2, net
       ``_14599_``, the register's D)
   * - next state of ``u_regs.resp_q[1]``
     - ``_19881_`` (OA332x1, net ``_14609_``)

These are the held read data's bits 0 and 1, the only bits in which 0x41 and
0x42 differ. The flip-flops have only QN outputs, so the nets below are named
by what they carry: ``_14457_`` is the decode of address 0 (``hit_id``),
``net2510`` is not-write and ``_14420_`` is ``write_c``.

The edit
--------

Bit 0 reads ``!write & (status[0] & hit_status | hit_id)`` through the AO21
``_19868_`` into the AO222. Its B input was moved from ``_14457_`` to
``_14420_``, so the AO21 gives ``status[0] & hit_status | write``, which the
AND with not-write turns into ``!write & status[0] & hit_status``. That part
changes metal only.

Bit 1 ends in a NAND2 (``_19882_``) of an OA222 and the OA332. On an ID read
every OR group of both OA gates is already 1, so no input of a placed cell can
take the ID term in (an extra input of an OR group can only raise it), and the
design holds no spare cells. One AO21x1 (``eco_id_resp_bit1``) was added:
``hit_id & !write``, or the old data, into ``resp_q[1]``'s D. A change in
metal alone was therefore not possible, and the configuration keeps placement
rather than base layers.

The script finds every object from the registers' RTL names: the register's D
driver, the AO21 among its inputs, the ID decode at that AO21's B input (which
must be a tree of AND gates and buffers over the QN of all ten ``addr_c``
registers, so address 0), not-write as the AND partner in the mux, and
``write_c`` in its own polarity behind ``u_regs.write_c``'s QN. Fillers within
8 um of ``resp_q[1]`` were taken out, every other cell was locked, and
detailed placement put the new gate in the nearest free sites, 4.27 um from
the register. The fillers that the gate does not cover went back with their
names, and two FILLERxp5 fill what it left. Only the five nets whose pins
changed lost their wires before the incremental global route and the detailed
route, which left no marker.

The frozen check and the goals
------------------------------

The goals were written into the configuration before its first sign-off run,
from the cone: one added cell, no removed or resized cell, no moved cell, and
five rerouted nets (the ID decode, ``write_c``, not-write, bit 1's old data net
and the new one). Sign-off's frozen check starts from the frozen top's DEF and
keeps ports, pins, pin order, outline, clock tree and placement, with no except
entry.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added
     - at most 1
     - 1 (``eco_id_resp_bit1``)
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 5
     - 5 (``_14457_``, ``_14420_``, ``net2510``, ``_14610_``, ``eco_id_resp_d1``)

The review's comparison of the two DEFs found the same: pins, special nets,
vias, rows, tracks, regions and groups equal, and in NETS only those five
changed. Fillers are not
counted by the check. ``FILLER_796_3671`` to ``_3675`` lie under the new gate
and ``FILLER_796_3669`` became a FILLERxp5 beside it.

Timing before and after
-----------------------

Sign-off's worst slacks of the Rev B top did not move, since neither edited
path is near them. The edited registers' own slacks come from the script, on
the open extractor's parasitics with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Frozen (release-1.6)
     - After the ECO
   * - sign-off setup at SS (``br1_ack_port[0]``)
     - +28.4
     - +28.4
   * - sign-off hold at FF (``up2_flit[302]``)
     - +6.0
     - +6.0
   * - ``resp_q[0]`` D, setup / hold
     - +393.9 / +46.5
     - +394.5 / +46.8
   * - ``resp_q[1]`` D, setup / hold
     - +306.1 / +34.8
     - +271.1 / +49.2

Sign-off power of the top at the workload stayed 180.32 mW, and at the
back-pressure run 225.57 mW, with an IR drop of 0.56% and 0.60%.

.. image:: eco-revb-id-1/eco_cells.png
   :width: 520
   :alt: The new AO21 and the rewired AO21 beside the register block, with the rerouted nets

The picture (``make picture-eco``) is cropped by query to the added gate
(upper, green) and the rewired AO21 (lower, green), with the five rerouted
nets in yellow.

Checks
------

* The patched bench on the patched copy passed all 13 runs
  (``make eco-bench``), and on the frozen RTL it failed at the first ID read,
  ``ID reads 4d524e41``, with BENCH FAIL (``make eco-bench-frozen``). It reads
  ID at the APB pins at byte addresses 0x000 and 0x003.
* The edited layout's netlist is equal to the patched RTL's synthesis
  (``make eco-equiv``), and sign-off's equiv, rtl and frozen checks pass.
* The project's checks on the ECO's database gave what they give on the frozen
  Rev B top: clock tree, SLVT share, scan shift, the four-state reset check,
  the floorplan check and the revision tie pass, and flat timing fails only on
  the partition budgets, with the same 3,192 pins at FF and 2,064 at SS.

What failed on the way
----------------------

* The first run found no register: the layout's names escape the brackets
  (``u_regs.resp_q\[0\]$_DFF_P_``). Registers are now matched by RTL name.
* A Tcl variable of the script clashed with a settings array of the same name.
* Taking out every filler and placing fillers again moved the names of a
  whole run of them (41 removed, 39 added near the new gate). The script now
  takes out fillers only near the register and restores those not covered.
* With fillers taken out within 3 um of the register, detailed placement found
  no site (DPL-0036): the nearest free sites lay 4.27 um away. The reach is
  8 um (``eco(filler_reach)``).
* The restored fillers lost their source attribute, so 7,378 components read
  differently in the DEF. The attribute is restored too.
* The scan-port removal for the comparison did not handle a port list with
  several names to a line, and the equivalence tool refused the netlists until
  the partitions were given as black boxes from the synthesis reference.
* The review (``doc/design_review.rst``, Review of Rev B's ID ECO) found that
  the first check on the ID decode (fan-in of the ten address registers) also
  let the STATUS and ERR decodes through. With the AND-tree test, each decode
  put in the ID decode's place stopped the script
  (``eco: _14461_ is not the decode of address 0``, and the same for
  ``_14459_``). It also found that the cone comparison passed on any
  difference; with an expected cone of ``resp_q[0]`` alone it now fails.

Not checked: the edit was made and signed off on one database only, the
frozen top as release-1.6 built it; no coupling noise analysis was run.
