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

Arrivals of the rising edge (late, ps) on extracted wires, from the routed
scratch run of :doc:`node_detail_route` (the partitions' current timing views,
their abstracts with the M6 pins where mirror-safe tracks put them). A
partition's registers follow its pin by the insertion its view states (tile 190
to 300 ps at the slow corner, switch 181 to 246).

.. list-table::
   :header-rows: 1

   * - Point
     - Slow
     - Fast
   * - tile 0 and 1 clock pins
     - 175
     - 117
   * - tile 2 and 3 clock pins
     - 167
     - 111
   * - switch clock pin
     - 192
     - 115
   * - top's own core-clock registers
     - 367 to 432 (mean 409)
     - 219 to 264 (mean 251)
   * - tile registers (pin plus view)
     - 357 to 475
     - 221 to 286
   * - switch registers (pin plus view)
     - 373 to 438
     - 226 to 254
   * - APB clock registers
     - 168 to 182
     - 91 to 105

Insertion is at most 475 ps against the 600 ps limit. The top's own registers
lie from 42 ps before to 23 ps after their mean; the earliest are link 3's flit
stage, kept early on purpose. Over the whole block the spread is 118 ps at the
slow corner against the 100 ps limit, and 67 ps at the fast one. The tile's own
tree now spans 110 ps (190 to 300 ps in its latest view, 185 to 250 in the one
before), so the top cannot close this alone: with the earlier tile view the
same structure gave 71 ps over the whole block. The figures rest on the
partitions' views; the flat check of routed levels was not run.

The padding was tuned in four rounds, first on global-route wires and then on
extracted ones, which clock the top about 25 ps earlier than global route
because the long trunk wires end on M6 and M7. Between placements the register
block's hub moved by up to 40 ps with the same padding, so each new placement
should be measured again.

Stages of the flow's own top (current views, build/flow/mrn_node):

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
     - 16.6
     - 0.0
     - 10.8
     - 3694
   * - global route, repaired
     - 23.4
     - 0.0
     - 9.2
     - 3694

The tree stage met hold with about 5,600 delay cells on the port inputs. Global
route left 18 overflow markers, all with free tracks. An earlier padding had
left the partitions' scan outputs to the north pins 15 ps short in the
functional mode: their arcs in the views are 450 to 520 ps of the 943 ps
period, so they are met only while the top's registers, which set the port
reference, stay near the partitions' mean.
