Rev B outline of the top
========================

Rev B gives the north neighbour a full-width strip of 6% of the block's height
and takes a switch 8% smaller. The settings derive both revisions from one set
of sizes (``FLOW_REVISION=B`` selects Rev B), so the tiles, the west, south and
east pins and every region below the north band stay where Rev A has them.

.. list-table::
   :header-rows: 1

   * - Item
     - Rev A
     - Rev B
   * - die (um)
     - 342.252 x 289.98
     - 342.252 x 272.16
   * - north band (um)
     - 42.12 (24.3 lane, 17.82 strip)
     - 24.3 (lane)
   * - switch outline (um)
     - 60.048 x 122.04
     - 60.048 x 112.32
   * - switch place (um)
     - 141.102, 76.41
     - 141.102, 81.27
   * - APB block and reset synchronizers
     - north band, above link 3's lane
     - centre column, above the switch
   * - highest west or east pin (um)
     - 222.42 (76.7% of Rev A)
     - 222.42 (81.7% of Rev B)

The strip is 17.82 um: 6% of the Rev A height is 17.40 um, rounded up to an even
number of rows so that both cores keep whole row pairs. The north pins keep their
x and follow the new edge. Both switches are centred on the mid channel, so
their faces stay opposite the tiles' windows.

The Rev B switch does not exist yet, so its view here is a throw-away abstract
made from the Rev A one: outline 112.32 um high, supply straps and top-face
pins kept at their distance from the edges, and the tile-facing pins pressed
from 10.5 to 60 um off the midline into 10.5 to 55.5 um. The tiles' windows reach
60 um off the midline, so in Rev B their last 4.5 um face the plain gap beside
the switch's corners, and about 90 wires of each window jog along that 6 um gap.
The switch's own Rev B layout has to place those pins within 56 um of its
midline.

Results
-------

``make floorplan-node-revb`` builds the floorplan, scan and grid: every partition
is placed by query at the plan's orientation and both supplies check connected.
The flow was also run through placement and global route on the same views:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Overflow markers
   * - detail place
     - +21.3
     - 
   * - global route
     - +55.0
     - 1

The one marker is a single track over at the east end of a link 3 bank in the
north band, which in Rev B has no strip above it. The floorplan check fails Rev B
on 107 pins above 217.7 um, because it holds Rev B to 80% of its own height. The
requirement is 85% of the Rev B height (231.3 um), which every pin meets, and
the plan's 80% of the Rev A height (232.0 um) as well. Timing rests on the Rev A
switch's Liberty and on ideal clocks.
