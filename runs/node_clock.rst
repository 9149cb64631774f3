Top clock trunk
===============

The flow's own tree builder gave the top 545 to 1,000 ps of latency and put the
partitions' clock pins 266 ps apart (:doc:`node_cts`). The top now builds its
core clock structure by script (flow/node/clock_trunk.tcl) and hands the tree
builder only the nets below its hubs.

Structure
---------

The root buffer stands under the clock pin at the north centre. Two lane buffers
carry the clock along link 3's lane to above the tiles' clock pins, and a hub on
each side drops over the upper tiles on M7 into the mid channel, where a tap
stands beside each tile's pin. The switch gets as many stages, spread straight
down the centre column to its pin on the north face. All trunk buffers are
BUFx12f, kept from later repairs, with a rule of double width and spacing on M4
to M7.

Each group of port stages (west, link 3, south, east, the register block, and
the APB clock's registers) has a feed buffer at a point of the trunk, padding
buffers, and two hubs at the centroids of its sinks: one for its clock gates and
one for its other registers. The tree builder builds below the hubs and behind
the gates. The padding has the registers wait for the 576-flop gated trees
(about 145 ps at the slow corner) and has every group wait for the partitions'
own trees, which their views give as 180 to 310 ps.

Link 3's stage is fed from the root, a stage ahead of the other west stages,
because its path to tile 3 was the one that failed at global route (-33 ps).

Findings on the way
-------------------

* Port hold. The port budgets refer to one register near the mean arrival, with
  no common-path credit, so every port input needs 60 to 90 ps of hold delay
  against about 400 ps of derated latency. That is over 2,400 inputs. Plain
  buffers ran out at the default count (4,732 buffers, hold -76 ps). The HB
  delay cells are now free for repair (the other xp cells stay out), and the
  clock-tree and global-route stages take a higher buffer count from the
  settings. The tree stage then met hold with 5,628 delay cells.
* Reference register. Each later stage read the constraints before any wire
  values existed, so a register behind a long trunk wire looked average and
  became the port reference. It was 100 ps early at global route, which failed
  every scan output by up to 38 ps and asked for 1,500 more hold cells. The
  constraints are now read again after a placement estimate (flow/common.tcl).
* Global-route hold repair at a margin of 5 ps padded thousands of inputs that
  already met. It now runs at 0 with only the missed ends.
* The placement estimate prices the long trunk wires slower than global route
  does. The padding counts were therefore set on global-route wires.

Figures
-------

Arrivals of the rising edge at the slow corner (late, ps) on global-route wires,
from the flow run of the top with the partitions' current views. A partition's
registers follow its pin by the insertion its view states (tile 190 to 300,
switch 181 to 246).

.. list-table::
   :header-rows: 1

   * - Point
     - Slow
     - Fast
   * - tile 0 and 1 clock pins
     - 189
     - 124
   * - tile 2 and 3 clock pins
     - 180
     - 121
   * - switch clock pin
     - 208
     - 122
   * - top's own core-clock registers
     - 391 to 434
     - 217 to 264
   * - tile registers (pin plus view)
     - 370 to 489
     - 232 to 293
   * - switch registers (pin plus view)
     - 389 to 454
     - 233 to 261
   * - APB clock registers
     - 189 to 206
     - 101 to 116

Insertion is at most 489 ps against the 600 ps limit. The top's own registers
lie within 43 ps, from 21 ps before to 22 ps after their mean. Over the
whole block the spread is 119 ps against the 100 ps limit: the tile's own tree
now spans 110 ps (190 to 300 ps in its latest view, 185 to 250 in the one
before), so the top cannot close it alone. With the earlier tile view the same
structure gave 71 ps over the whole block on extracted wires (the scratch run
in :doc:`node_detail_route`: pins 166 to 191 ps, top registers 359 to 402 ps).

These are the flow's own readings on estimated and global-route wires, with
the partitions by their views. The flat check of the routed levels was not run,
since the top has no clean route with the current tile view.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold
     - Cell area
   * - placed (ideal clock)
     - 29.9
     - 0.0
     - -6.5
     - 3130
   * - clock tree, repaired
     - -76.6
     - -840.3
     - 11.0
     - 3659
   * - global route, repaired
     - -15.5
     - -58.1
     - 8.9
     - 3805

The setup misses left at global route are the partitions' scan outputs to the
north scan pins in the functional mode (-15.5 ps), whose arcs in the views are
450 to 520 ps of the 943 ps period, and two bits of link 3 (u_up3 to tile 3).
Global route left 18 overflow markers (all with free tracks).
