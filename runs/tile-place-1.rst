tile-place-1: first placement of the port tile
==============================================

The tile's synthesized netlist (20,505 cells, 8,950 registers, 6,279 um2 with the
nine SRAMs) was taken through floorplan, scan swap, power grid, timing-driven
global placement with the chains stitched, electrical repair and detailed
placement.

The core is sized from the synthesized area at the 53% starting utilization,
with the 2x2 grid's width over height of 1.15. That gives a die of
117.8 x 102.6 um (core 116.7 x 101.5 um), near the plan's first estimate of
115 x 100 um. The SRAMs sit in one row along the bottom edge, backs together in
pairs, which leaves five channels of 8.3 um for their pins. The upper 50 um of
the left face carries the branch link and the upstream link, and the upper
50 um of the right face the switch interface.

The scan swap turned every register into SDFHx1 (58.5% after the swap), and
global placement and repair added 4,100 cells. The four chains hold 2,238,
2,238, 2,238 and 2,236 flops.

========================  ===============  ================
Figure                    after the swap   placed
========================  ===============  ================
Cells                     20,505           24,582
Utilization               58.5%            60.6%
Setup WNS (slow)          -383.7 ps        +47.7 ps
Setup TNS                 -2,603 ps        0
========================  ===============  ================

The worst placed path is a branch output, whose register drives a wire to the
left face and the port with 566 ps of output budget::

  u_output_link.br_flit[380]$_DFF_P_/QN (SDFHx1)   171.1  171.1
  _20404_/Y (INVx1)                                131.7  302.8
  output external delay                                  -565.8
  slack (MET)                                              43.8

The target at placement (no worse than -47 ps) is met with 44 ps to spare.
Hold is read on ideal clocks here and is left to the clock-tree stage. The
early sign-off run on this DEF passed lock, placement (taps), exceptions,
constrained and sdc.
