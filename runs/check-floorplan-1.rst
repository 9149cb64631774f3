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

The Rev B switch's outline (at most 92% of the Rev A switch's area, read from
Rev A's final DEF with ``--reference-def``) was added when the 55.188 um switch
routed. On release-1.1's 58.32 um Rev B switch it failed::

  FAIL outline: 7117.4 um2 is 97.12% of the Rev A outline, at most 92%
  check_floorplan mrn_switch_revb: FAIL

Without the Rev A layout it fails too (``FAIL outline: mrn_switch_revb needs
the Rev A layout (--reference-def)``). On the 55.188 um switch it reads 8.09%
less area and passes.
