Top sign-off: trunk parasitics, scan enable, port buffers and slack
===================================================================

The last whole sign-off of the routed top failed four checks that the layout
flow causes: electrical (slew and port buffers), parasitics and slack. Each was
fixed in the top's own scripts and settings, and judged again with sign-off's
electrical, parasitics, slack and routing checks alone.

Trunk nets without parasitics
-----------------------------

The 88 nets were the top's own clock trunk (clock_root, the lanes, hubs, taps,
feeds and padding). They were ordinary routed signal wires, not special wires
and not open, and extraction wrote a full network for each. Each net, however,
had the name of the buffer that drives it. The parasitics reader then took the
net's inner nodes (clock_link3_feed:44) for pins of that instance, found none,
and left the whole net unannotated:

.. code-block:: text

   [WARNING STA-1652] .../SS.spef line 2541470, pin clock_link3_feed:44 not found.

The same clash stopped every check that reads the netlist with synthesis
("Cannot add cell clock_apb_feed because a signal with the same name was
already created"). flow/node/clock_trunk.tcl now names each trunk net after its
buffer with ``_out`` appended. The unannotated trunk also clocked the port
stages differently in sign-off than in the flow, which accounts for most of the
slack misses listed below.

Scan enable slew
----------------

The constraints hold scan_en at 0 in the functional mode, so the timer sees no
slew on its net and repair left the port stages' scan enables on one long net
(0.449 ns at u_up1's flops against 0.32). The partitions already free the port
in the layout stages. The top now does the same (timing(case_free_ports) in its
settings), and repair builds the tree.

Port buffers
------------

A buffer on every port before placement, as the partitions have, added 4,200
cells to the west strip and stopped global route (9% of the die over capacity).
Hold repair already buffers most link inputs, and the port stages drive most
outputs through an inverter, so flow/node/port_buffers.tcl now runs after the
global-route repairs and puts a kept buffer beside each pin whose net still
meets logic, several cells, or a partition beside a cell. It buffered 34 ports:
the APB controls, unused read-data bits, both resets, the branch acks and
credits, and the upstream valids.

Slack
-----

Once the trunk was annotated, the first judging run left one miss, on link 3's
path to tile 3, which sign-off read about 16 ps slower than the flow's
extraction did. The routed repairs now keep 20 ps of setup margin and 2 ps of
hold margin (0 and 0 before).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Last whole sign-off
     - First judging run
     - Second judging run
   * - electrical
     - fail: 49 scan-enable pins over the slew limit, 15 ports unbuffered
     - pass (13 of 13)
     - pass (13 of 13)
   * - parasitics
     - fail: 88 nets unannotated at every corner
     - pass (3 of 3)
     - pass (3 of 3)
   * - slack
     - fail: setup -30.6 ps, output setup -7.4 ps, hold -0.9 ps
     - fail: setup -8.2 ps (3 ends, link 3 into tile 3), hold +4.5 ps
     - pass (36 of 36): setup +3.8 ps, hold +3.8 ps
   * - routing
     - pass
     - 4 of 5 passed, the fifth stopped when the run's output folder was moved during it
     - pass (5 of 5)

The flow's own reading of the second run, on its extracted wires at both
corners, is +11.7 ps of setup and +4.1 ps of hold, with no router marker, 6
global-route overflow markers and 4,064 um2 of cells.

The gap between the flow and sign-off sits mostly in the last wire into a
partition pin (16 ps in the flow, 29 ps in sign-off on link 3's path), where
sign-off prices vias by the kit's resistances and the flow's extraction does
not. Its setup and hold slack at sign-off are under 4 ps, so a small change
near link 3 or the scan hops can open them again. Giving the flow's extraction
the same via resistances would let the margins come down.

Not run: the other sign-off checks (bench, equivalence, gate simulation, power,
clocks, drc and the rest). The netlist name clash that stopped equivalence,
gate simulation and power is gone with the trunk's new names, but those checks
were not run again.
