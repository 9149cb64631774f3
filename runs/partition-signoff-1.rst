partition-signoff-1: sign-off's layout and timing checks on both partitions
===========================================================================

Sign-off was run on each partition's final DEF with the placement, macros,
grid, routing, antenna, slack and electrical checks (``--only``). Placement,
macros, grid, routing and slack passed from the first run; antennas do not
apply to the kit. The electrical check failed, and took three fixes.

The flow had put no buffer on the ports, and its repairs left the scan-enable
net alone, because the functional constraints hold it at 0 and the timer then
sees no slew on it::

  fail slew/func/SS: 38 pins over; worst u_input_link.g_entry[8].flit[556]$_DFF_P_/SE 0.3411 ns (at most 0.32)
  fail port_buffers: 105 ports meet logic with no buffer or pad between: ack_tag[0], ...

Buffering the ports after placement and lifting the case while the tree was
built cleared the tile's first run, but then left nine pins of that tree over
the limit on both partitions (later repairs could not see them either), and
two switch ports bare, where placement had already buffered the net::

  fail slew/func/SS: 9 pins over; worst rebuffer90/A 0.3484 ns (at most 0.32)
  fail port_buffers: 2 ports meet logic with no buffer or pad between: in3_flit[274], tq_valid[3]

The ports are now buffered before global placement and the buffers kept from
later repairs, and every layout stage times ``scan_en`` as a free input (the
check of the constraints and the views still read them as written).

=====================  ============  ============  ============  ============
Check                  tile, first   tile, final   switch, mid   switch, final
=====================  ============  ============  ============  ============
placement              PASS          PASS          PASS          PASS
macros                 PASS          PASS          N/A           N/A
grid                   PASS          PASS          PASS          PASS
routing                PASS          PASS          PASS          PASS
slack (all modes)      PASS          PASS          PASS          PASS
electrical             FAIL (2)      PASS          FAIL (2)      PASS
Setup slack            not kept      +41.6 ps      +42.4 ps      +43.2 ps
Hold slack             not kept      +5.6 ps       +6.8 ps       +7.7 ps
=====================  ============  ============  ============  ============

A second call with the clocks, constrained, parasitics and corners checks
passed on both partitions as well (clock-pin slew, a built tree, registers on
port paths near the mean arrival, nothing unconstrained).

The kit's DRC deck passed on both GDS files, on 36 sampled windows of each
(of 132 for the tile and 91 for the switch), with the markers of the rules
that stock blocks also break left unjudged by sign-off. The register file
stays a black box taken as its LEF pins.

Not run here: the function, logic, power, IR and LVS checks, and DRC over
every window; they belong to the whole sign-off run. The flow's own
estimate of the static drop (slow corner, 20% activity, 2 mW an SRAM) is
0.39% for the tile and 0.38% for the switch.
