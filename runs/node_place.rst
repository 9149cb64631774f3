Top placement with the partitions as macros
===========================================

The top was placed with its five partitions read as macros from their own
views: the tiles at the corners of the 2x2 grid (R0, MX, MY, R180) and the switch
centred on the mid channel. The die is 347.76 x 282.42 um. The first runs read
throw-away views written from the partitions' placed databases. The last one
reads the views that the partitions' flow wrote at detailed placement.

First run
---------

Setup missed by 179 ps after detailed placement. The worst paths were all on
scan wiring that the placement had made long::

   u_up2.tile_flit[436] -> scan_out[20]            -179.4  chain end 280 um from its port
   u_up1.tile_flit[6]   -> u_br3.br_flit[459]/SI    -51.0  hop from the west to the east strip
   scan_in[5]           -> u_tile1/scan_in[1]      -109.3  repeaters 100 ps apart

The stitch orders flops in bands of rows across the whole die, so a chain of the
top jumps between the west and east strips and ends wherever its share of bands
ends. The functional links met with room (link 3 +116 ps, branch 1 +237 ps).

What followed
-------------

The top now orders its scan flops by lanes along the die edges: each chain runs
out along one lane from the north centre and back along another, so both ends
lie by the scan ports. Setup repair with new buffers then made things worse
(-986 ps): repair puts a repeater on the straight line between two pins, which
for link 3 lies over tile 1, the switch and tile 3, and the legalizer carried
those repeaters up to 320 um off. Three changes cured this:

* Repeater banks at the corners of the link channels (link 2 at both south
  corners, link 3 at both ends of its lane in the north band, branch 1 in the mid
  channel). Each bit of the link passes one buffer in each bank, so the repeaters
  that repair adds between two banks fall inside the channel that joins them.
  Branch 1's nets run over tile 0 on M7 and take no repeaters.
* Nets that join two partitions across a 6 um gap take no buffer. One that did
  was legalized outside the gap and cost the switch-to-tile path 120 ps.
* Placement and slew repair give a new repeater the region of the cell that
  drives it, so the legalizer dragged repeaters back into the port-stage regions
  (one moved 241 um). The top frees them before legalization, and its setup
  repair only sizes cells.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - node-place-1
     - throw-away
     - -179.4
     - -1151.6
     - top scan chain end to scan_out[20]
   * - node-place-2
     - partitions' own
     - 2.3
     - 0.0
     - u_tile2 to scan_out[8]

The top's own functional paths keep at least 52 ps (branch 0's ack into tile 1).
Link 3 keeps 150 ps, link 2 161 ps, branch 1 304 ps. The ten worst paths left
are the partitions' scan ports, which carry half the period as port delay in the
functional mode. Hold is not repaired before the clock tree (-10.3 ps, inputs
into the port stages at the fast corner).

Every partition reaches the grid: 209 M6-M7 vias a supply over each tile and 115
over the switch, and check_power_grid finds every shape of VDD and VSS connected.
Placement is legal. The floorplan check passes pins, keep-outs and channels, and
fails on the chain count (4 own chains at the top against 24 in the plan), since
it does not follow chains into the partitions. Timing rests on the partitions'
placed views with ideal clocks, so these figures are estimates.
