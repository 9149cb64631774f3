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

* The south strip is 27 um (100 rows), since it holds branch 1's stage under
  link 2. Link 3's lane in the north band is 24.3 um (90 rows), since it holds
  link 3's repeater banks. The die grows from 342.25 x 278.10 to
  342.25 x 289.98 um (ratio 1.18).
* No port stage lies in a lane that a link runs along. Branch 0's stage moved
  beside tile 0's branch window, where the link crosses the west strip, and
  drives its pins down the strip. Branch 1's stage sits in the bottom 36 rows of
  the south strip, under link 2's lane, with its pins below it. Link 2's stage
  sits in the south strip beside the corner, on its own lane.
* Banks of BUFx6f along link 2 (south centre, south-east corner) and link 3
  (both ends and two points of its lane) keep each stretch near 110 um. Slew
  repair alone had left link 3 at -65 ps after global route. Banks of 20 um
  overflowed at their exits; 60 um long ones do not.
* Branch 1 leaves tile 1 through a bank beside its window and turns into the mid
  channel at a second bank. With one bank in the mid channel, the turn at tile
  1's corner stayed one track over in every run.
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
   * - revised, 20 um lane
     - 342.25 x 285.66
     - 2
     - -56.2
     - +16.4
   * - revised, 24.3 um lane (kept)
     - 342.25 x 289.98
     - 0
     - -14.0
     - +36.3

The plan's timing after global route looks better only because the router's
estimate does not charge the detours that an overflowed route would take. The
revised floorplan with the wider lane is kept. A further trial put the APB block
in the centre column above the switch; overflow and timing stayed within
run-to-run scatter, so Rev A keeps the APB block in the north band as the plan
has it.

Paths
-----

The worst setup paths of the kept floorplan are the tiles' scan ports, which the
functional constraints time at half the period::

   u_tile1 -> scan_out[6]          -14.0  placed
   u_tile1 -> scan_out[4]          +36.3  global route

The top's own paths after placement, worst of each kind:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - port stage to tile (link 3)
     - +126.4
   * - tile to branch stage
     - +432.3
   * - upstream pin to port stage
     - +392.6
   * - branch stage to pin (branch 0)
     - +70.7
   * - branch ack to tile (branch 0 to tile 3)
     - +158.4
   * - configuration to tile
     - +92.4
   * - top scan chain end to scan_out[20]
     - +80.6
   * - tile to switch, switch to tile
     - +199.7, +218.6

Notes
-----

Hold is not repaired before the clock tree. The tile's view is written from its
routed database with its own clock tree, so paths into a tile carry the tile's
insertion delay (196 ps) against the top's ideal clock until the top's tree is
built. The top's clock tree is not built yet: a first try with the flow's
settings gave 662 to 780 ps of insertion and 1.36 ns of slew. These runs used
the shared flow as committed, with its new stop on constraint gaps turned into a
warning: the top's constraints leave the first flop of each reset synchronizer
unconstrained, so the flow stops after global placement until they are mended.
Timing figures are estimates on placed or globally routed wires.
