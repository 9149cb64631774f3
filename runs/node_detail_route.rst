Top detailed route: the mirrored tiles' pins and the top's tracks
=================================================================

The first detailed route of the top stopped before routing (DRT-0073): 12,535
partition pins had no access point. The router reaches a block pin only on a
track of the pin's layer, and the partitions had been placed on plain 1 nm
positions, off the top's track grid.

Partitions onto the tracks
--------------------------

flow/node/partitions.tcl now moves each partition by less than a track period
(192 nm covers M4, M5, M6 and M7) to the shift that puts most of its pins on
tracks, and among equal shifts takes the one that centres most pins under a
track of the layer above. The second rule matters: tile 1 at -12 nm in x had
448 pins whose only M7 track passed 20 nm from the end of the 70 nm pin, where
the via does not fit, and at +36 nm every pin had access. The moves are 6 to
72 nm.

That aligns tiles 0 and 2 and the switch in full. Tiles 1 and 3 are mirrored top
to bottom (MX and R180), and for them M4 and M6 cannot both line up. The tile
starts its M4 tracks at 12 nm (48 nm pitch) and its M6 tracks at 16 nm (64 nm
pitch), as the top does. Mirroring turns the 4 nm difference between the two
layers' offsets (modulo 16 nm) into its negative, so no shift of a mirrored
copy suits both layers. Its 908 M6 pins stay 8 nm off the top's M6 tracks,
whatever the tile's height.

Routes
------

.. list-table::
   :header-rows: 1

   * - Run
     - Mirrored tiles' M6 pins
     - Router markers
     - Setup WNS
     - Hold
   * - aligned, second M6 track pattern 8 nm off the first
     - on the extra tracks
     - 21,092
     - 25.1
     - 5.4
   * - M4 pins left off instead, second M4 pattern
     - on the grid
     - no route (5,702 pins without access)
     -
     -
   * - abstracts with the partitions' M6 tracks starting at 12 nm (scratch)
     - on the grid
     - 0
     - 11.7
     - 5.5

With the second M6 pattern, 99% of the markers (end-of-line keep-out, shorts
and V6 spacing on M6 and M7) lie in the mirrored tiles' pin windows, where
every net must jog between the two patterns across the 6 um gap to the switch.
The router rested after two starts, and the fill stage then stops, since
extraction keeps no parasitics on 1,616 shorts. That is the state of
build/flow/mrn_node with the current views.

For the last row the partitions' abstracts were copied with every M6 signal pin
moved down 4 nm, which is where the pins land when a partition starts its M6
tracks at 12 nm like its M4 tracks. The top then starts its own M6 tracks there
too (partitions.tcl reads the offset from the partitions' pins), every pin of
all five partitions is on a track, and the top routed and filled without a
marker in about three minutes, with the partitions' current timing views. Its
timing above is the flow's reading on extracted wires at both corners, with no
slew or capacitance miss left; its clock is in :doc:`node_clock`. A GDS of an
earlier such run, merged with the partitions' present layouts, served only as a
check of the merge (105 cell types, the register files left empty): those
layouts still have their pins 4 nm higher.

Read again in one session with both corners on its extracted wires, that run
gives +21.2 ps of setup and +5.5 ps of hold in the functional mode, +735 ps and
+5.5 ps in the shift mode, and at most 35 ps of slew at a register or gate clock
pin (slow corner).

Fix
---

The partitions' floorplans should start M6 tracks at 0.012 um (set
floorplan(track_offsets) {M6 0.012} in the tile's and the switch's settings;
flow/floorplan.tcl takes it). The top follows from the new views without a
change of its settings. Until then the top has no clean route.

Not run: antenna repair and its check (ASAP7 has no antenna rules, and the
router found none), fill and the GDS of the flow's own top, and the sign-off
checks.
