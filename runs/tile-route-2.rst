tile-route-2: scan flops of every size, and the SRAM rails
==========================================================

Letting the repairs size the scan flops (SDFHx1 to SDFHx4) left 546 flops off
the chains at first, because timing-driven global placement had already sized
them before the stitch, which took only SDFHx1. The floorplan check caught
it::

  FAIL scan: 546 scan flops are on no chain
  check_floorplan mrn_tile: FAIL

The stitch now takes scan flops of any size. With the fix the four chains
hold all flops, and about 280 scan flops are sized up. Their QN pins drive the
branch outputs and the next chain's scan input, which had been the slowest
placed paths.

The estimated static drop of the tile was 0.96% on VDD (slow corner, 20%
activity on every net, 2 mW on each SRAM, fed over the M6 straps). The worst
10 um tiles lay at the top of the SRAM channels, where flops and hold buffers
crowd short rows that a 5.4 um M5 pitch crosses only once::

  drop mV by 10 um tile, row y = 30 um:  1.0  4.4  1.4  6.0  1.6  1.7  4.9  1.9  4.5

Halving the M5 pitch to 2.7 um, and giving each SRAM M5 straps of its own at
1.35 um, brought it to 0.33%.

=======================  ====================  =====================
Figure                   before (535b623)      after (70880ba)
=======================  ====================  =====================
Die                      117.8 x 102.6 um      115.1 x 100.4 um
Cells after routing      31,502                30,244
Utilization              66.2%                 67.2%
Setup WNS after routing  +26.0 ps              +49.6 ps
Hold WNS after routing   +7.2 ps               +6.1 ps
DRC markers              0                     0
Static drop (VDD)        not read              0.33%
=======================  ====================  =====================

The die shrank because the tile's netlist shrank between the runs (5,984 um2
with the SRAMs against 6,279), so the two columns differ in more than the
fix. The drop rests on an assumed activity, not on the workload, and is an
estimate until sign-off reads it.
