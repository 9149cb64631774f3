Top global route: channels against the plan's floorplan
=======================================================

The placed top was routed globally on M2 to M7 with the flow's 25% layer
adjustment and ideal clocks, to judge its channels before the clock tree. Two
floorplans were compared with the same partition views (tile 115.07 x 100.44 um,
routed; switch 60.05 x 122.04 um, placed) and the same netlist.

Plan as drawn
-------------

The plan's floorplan has a 20 um south strip that carries link 2 and holds the
port stages of branches 0 and 1, with link 2's stage in the west strip above
the south-west corner. Global route left 9,299 overflow markers::

   GRT-9012  5% of the die asks for more than detailed routing can fill, up to
             490% near (20.5, 26.2) um

The congestion map shows the south-west corner full in both directions and the
south strip full horizontally as far as branch 1's stage. Three things meet
there: link 2 runs east along the strip, branch 0 runs down the west strip into
its stage, and the flops of each stage put vias on the tracks that the passing
link needs. A 20 um channel gives a 577-bit link about 530 tracks on M4 and M6
at 75% use, so the link alone nearly fills it.

Revised floorplan
-----------------

* The south strip is 27 um. The die grows from 278.1 to 285.7 um in height
  (ratio 1.20).
* No port stage lies in a lane that a link runs along. Branch 0's stage moved
  beside tile 0's branch window, where the link crosses the west strip, and
  drives its pins down the strip. Branch 1's stage sits in the bottom 36 rows of
  the south strip, under link 2's lane, with its pins below it. Link 2's stage
  sits in the south strip beside the corner, on its own lane.
* Banks of BUFx6f along link 2 (south centre, south-east corner) and link 3
  (both ends and two points in the north band lane) keep each stretch near
  110 um. Slew repair alone had left link 3 at -65 ps after global route.
* After repair, every cell joins the region in which it stands. Repair had
  given new repeaters the region of their driver, and the legalizer then moved
  some of them 200 um.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die (um)
     - Overflow markers
     - WNS placed (ps)
     - WNS global route (ps)
   * - plan as drawn
     - 342.25 x 278.10
     - 9,299
     - +42.4
     - +16.6
   * - revised (kept)
     - 342.25 x 285.66
     - 4
     - +16.6
     - +51.3

The plan's timing after global route looks better only because the router's
estimate does not charge the detours that an overflowed route would take. The
revised floorplan is kept. Its four markers overflow one track each: two at the
corner where branch 1 leaves tile 1 and turns into the mid channel, one at link
0's pins and one at a link 3 bank. A third trial put the APB block in the centre
column above the switch; overflow (9 markers) and timing stayed within run-to-run
scatter, so Rev A keeps the APB block in the north band as the plan has it.

Notes
-----

The worst setup paths left are a tile's scan input (+16.6 ps after placement)
and link 2 into tile 2 (+51.3 ps after global route). Hold is not repaired
before the clock tree. The tile's view is written from its routed database with
its own clock tree, so paths into a tile carry the tile's insertion delay
(196 ps) against the top's ideal clock until the top's tree is built. The top's
clock tree is not built yet: a first try with the flow's settings gave 662 to
780 ps of insertion and 1.36 ns of slew, so these figures are estimates.
