Top clock tree with the flow's own step
=======================================

The kept Rev A placement was taken through the flow's clock-tree stage with the
tile's settings (M5 wires, BUFx12f root, 40 ps skew aim), to see what the top's
clock needs. The partitions' clock pins stayed on the tree as sinks, with the
insertion delay their views state (196 to 270 ps for a tile).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk latency at the top's flops
     - 545 to 1,000 ps (16 levels, 308 buffers, 7.4 mm of wire)
   * - arrival at the partitions' clock pins
     - tiles 0 and 1: 572 ps, tiles 2 and 3: 814 ps, switch: 838 ps
   * - setup after repair
     - -218.6 ps (u_tile2 to scan_out[9])
   * - hold after repair
     - -162.5 ps (u_tile0 to u_switch), TNS -184.9 ns

The tree does not balance the five partitions against each other: the switch's
pin is clocked 266 ps after tile 0's, which breaks hold from tile 0 into the
switch and setup from the switch into tile 0 across a 6 um gap. Its latency is
also far above what the 600 ps limit leaves for the top once a partition's own
tree (up to 270 ps) is added.

The top needs a clock structure of its own before the flow's tree builder runs:
a trunk from the clock pin at the north centre down the centre column, with
taps of equal delay at the five partition clock pins (the tiles' on their faces
in the mid channel, the switch's on its north face) and branches along the
strips to the port stages, which the builder then finishes below the taps.
This was not done here, and the global-route figures of the top are with ideal
clocks.

The structure that followed is recorded in :doc:`node_clock`.
