Top IR drop, branch 0's port stage and the flow's extraction
=============================================================

Release-1 left the top with three misses: a static drop of 3.35% on VSS and
2.86% on VDD against the top's 1.4%, a flat setup miss of -8.2 ps on
``br0_flit[555]``, and 16 to 20 ps between the flow's and sign-off's reading of
link 3's path to tile 3. The runs here rebuilt the top from its floorplan on the
release-1 partition views (commit 51bf837 layouts of the tile and the switch) and
read the drop with ``signoff run signoff/mrn_node.toml --only ir`` in folders of
their own (``so_ir1`` to ``so_ir3``), with the partitions' own release-1 sign-off
reports in place so that each copy draws its own power (0.394 W in all).

Where the drop came from
------------------------

Sign-off's drop analysis (``ir/VSS.tcl``) feeds each net over the top's M7 supply
pins, which cover every M7 strap, so M7 itself drops nothing. It draws a
partition's whole current from one node on each of the partition's M6 supply
pins, at the partition's centre x. The release-1 current file shows it:

.. code-block:: text

   M6,261.7400,28.1250,M6,264.7590,28.1250,4.477e-03     tile 2, centre at 264.759
   M6,77.5530,28.1250,M6,78.1400,28.1250,5.724e-03       tile 0, centre at 77.553

In tile 0 the nearest M7 strap crossed the pin 0.59 um from the centre; in tiles
2 and 3 it was 3.0 um away, and the 0.288 um M6 pin carried 4.5 mA over that
distance. The M6 to M7 crossings also had 6 cuts each (``-cut_pitch {0.34 0.08}``),
so every crossing added about 1.4 ohm. Tile 0 read 1.66% and tile 2 3.35%.

Fix
---

- The M7 pitch is now 10.4 um with the pair anchored on the tile columns'
  centre. The two tile columns lie 187.206 um apart and the switch halfway, so
  every partition has a VSS strap 0.32 um on one side of its centre and a VDD
  strap 0.32 um on the other, and a second pair per column, the other way round,
  1.04 um out. The grid builder drops a strap of the second pattern that comes
  within about 0.1 um of the first, so the second pair sits 0.176 um off.
- M6 to M7 crossings take 21 cuts (``-cut_pitch {0.078 0.08}``, 46 nm spacing).
- The top's own cells then set the drop: cells midway between 10.8 um M5 straps
  in the west strip, and cells beyond the last strap at the east edge. M5 is now
  at 5.4 um with its 63 pitches centred on the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
     - Tiles (VDD / VSS)
     - Worst spot
   * - release-1 (51bf837)
     - M7 10.8, 6 cuts, M5 10.8
     - 2.86%
     - 3.35%
     - 2.86% / 3.35% (tile 2)
     - tile 2 and 3 centres
   * - so_ir1 (1e5bdf7)
     - M7 10.4 with pairs at the centres, 21 cuts, M5 10.8
     - 1.37%
     - 1.58%
     - 0.29% / 0.53%
     - west strip (8.6, 75), east edge
   * - so_ir2 (uncommitted step)
     - as so_ir1, M5 5.4 from 2.54 um
     - 1.06%
     - 1.12%
     - 0.29% / 0.53%
     - east edge (341.7, 110 to 170)
   * - so_ir3 (5e638a9)
     - as so_ir2, M5 pitches centred
     - 1.20%
     - 1.36%
     - 0.29% / 0.53%
     - branch 1's repeater bank (16.6, 166.6)
   * - so_ir4 (a80f1cf)
     - as so_ir3, M6 5.4
     - 0.88%
     - 0.93%
     - 0.29% / 0.53%
     - 

so_ir3 also holds branch 0's new place (below), whose repeaters and hold buffers
moved, and its worst spot is branch 1's repeater bank beside tile 1's window in
the west strip, 1.1 um from an M7 pair and 2 um from an M6 strap. With M6 every
5.4 um as well (so_ir4, commit a80f1cf) the top reads 0.88% and 0.93%. The whole
sign-off of the release run gives the figure of record.

Branch 0's port stage
---------------------

The flat check counts a port budget from the node's clock as a neighbour sees
it, the mean arrival over every register (336 ps in release-1). Branch 0's
stage sat beside tile 0's branch window, was clocked at 416 ps, and drove its
pins 100 um down the west strip after the register. The stage now sits in the
south-west corner beside its pins, in the south clock group, and the long run
down the strip ends at its registers. Flat timing on the rebuilt top (commit
5e638a9 settings, release-1 partitions):

.. list-table::
   :header-rows: 1

   * - Run
     - func SS setup
     - func FF hold
     - shift SS
     - shift FF
   * - release-1
     - -8.2 ps (``br0_flit[555]``)
     - pass
     - pass
     - pass
   * - node-ir-1 (so_ir3 layout)
     - +3.7 ps, PASS
     - +26.6 ps, PASS
     - PASS
     - PASS

The clock check on the same layout reads core_clk at 351.6 to 425.8 ps, 74.2 ps
of skew, within 600 and 100 ps.

Extraction against sign-off
---------------------------

The flow's own extraction read link 3's worst path to tile 3 at +24.1 ps on the
release-1 database, and sign-off at +3.7 ps. Reading sign-off's SS parasitics
into the flow's session gave +3.7 ps, so the difference is extraction alone.
Sign-off sets each cut layer's resistance before it extracts, and the kit's
technology LEF gives none, so the flow counted every via as a short. With the
kit's own cut values (``setRC.tcl``) set first, the flow's extraction reads
+3.7 ps as well. Every extraction of the flow now sets them, and the routed
repair's setup margin went from 20 to 10 ps.

Not done here
-------------

The partitions were not rebuilt with the corrected extraction in these runs;
their layouts, and so the figures above, change once they are. The drop was read
with ``--only ir``, not in a whole sign-off run.

so_ir2 ran on a settings step that was never committed (M5 at 5.4 um from
2.54 um); so_ir3 replaced it. Release-1.0 (commit 34ef614) gives the drop of
record: 0.55% in Rev A and 0.54% in Rev B.

