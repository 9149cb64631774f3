check-floorplan-1: the floorplan check on a bad input
=====================================================

The check was run once on a placed tile DEF that had been spoiled on purpose
(the first SRAM turned to R90, one branch pin moved to 4 um from the bottom of
the left edge) and with settings that route to M7 and ask for three chains.
It failed, with exit code 1::

  FAIL macros: u_branch_fifo.g_slice[0].u_sram.u_macro is R90, allowed R0 MY MX R180
  FAIL macros: u_branch_fifo.g_slice[0].u_sram.u_macro overlaps u_branch_fifo.g_slice[1].u_sram.u_macro
  FAIL keep-outs: 9 cells inside the 2.0 um macro halo
  FAIL pins: 1 of 578 pins off the left edge from 102.10 to 77.60 um
  FAIL layers: the flow routes to M7, the plan to M6
  FAIL scan: the settings ask for 3 chains
  check_floorplan mrn_tile: FAIL

A missing DEF also fails (``FAIL missing file ...``). On the real layouts it
passes for the tile and the switch, the switch with its utilization listed as
a known miss. It also caught a real fault: flops left off the chains
(see tile-route-2).
