clock-skew-1: the node's flat clock skew
=========================================

Cause
-----

Release-1.4 failed the project's flat clock-tree check at SS on both tops:
core_clk reached its sinks between 326.8 and 432.2 ps on Rev A (105.4 ps of
skew) and between 319.3 and 420.9 ps on Rev B (101.6 ps), against the
requirements' 100 ps. Every sink's arrival was dumped from the release's
filled layouts, on the open extractor's parasitics and without derates, as
the check reads them, and grouped by unit.

* The earliest sinks are the clock pins of the 36 register files (``wclk``
  and ``rclk`` of each slice arrive together). The tile hangs its 18 SRAM gates on
  the first net of its tree through three BUFx12f runs, one for slices 0 to 2,
  3 to 5 and 6 to 8 (record tile-clock-1). In the flat node the runs arrived at
  327.0, 333.5 and 337.5 ps in tiles 2 and 3 (6.5 ps later in tiles 0 and 1),
  that is the run of slices 0 to 2 came 10.6 ps and the next 4.5 ps ahead of
  the last.
* The latest sinks are the top's south group: the flit registers of branch 1's
  port stage (418 to 432 ps on Rev A), branch 0's and link 2's, all behind
  clock gates on one hub that the trunk feeds through a padding buffer. The
  tiles' own output registers come next (up to 429 ps on Rev A).

The register files' write data set how early the SRAMs must be: at FF on the
release's tile alone their write-data hold slack was 29.1 to 36.4 ps for
slices 0 to 2, 19.5 to 24.1 ps for slices 3 to 5 and 14.6 to 17.6 ps for
slices 6 to 8. Read data and addresses had 46 ps of hold and over 300 ps of
setup to spare.

Fix
---

* Tile: the runs of slices 0 to 2 and 3 to 5 each take one BUFx12f ahead of
  their own buffer (``cts(buffered_gate_padding)`` in ``flow/cts.tcl`` and the
  tile settings), so that no run reaches its SRAMs ahead of the last one.
* Top: the south group's gates hang on its feed without the padding buffer,
  and its other registers take four padding buffers instead of five, so that
  the registers behind the gates keep their place relative to the others
  (``cts(group_feeds)``, ``south {west 0 4}``).

Runs
----

All runs are in this record's working tree, after commit 1e6f561, on the
release-1.4 partitions except where the tile is rebuilt. The tile's figures
are its own timing on its filled layout; the node's are the project's flat
checks (``make clock-tree-node``, ``flat-timing-node`` and their Rev B twins)
on the filled layouts. Record top-buffers-1 continues from run b.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Run
     - Change
     - Result
   * - t1
     - tile: one BUFx12f ahead of the first two SRAM runs
     - SRAM clock pins 174.0 to 185.2 ps at SS become 184.4 to 196.2 ps (the
       two runs +15.5 ps, the last +0.2 ps); write-data hold at FF 18.3 to
       25.7, 11.7 to 13.9 and 13.9 to 17.7 ps by run; hold and delay cells
       150 to 171, placed cells 24,495 to 24,517; setup +65.2 ps, hold
       +11.0 ps in the tile's flow report. Built with 4 and with 8 threads:
       the same DEF
   * - a
     - both tops on tile t1, release-1.4 settings
     - Rev A 337.9 to 437.8 ps (99.9 ps); Rev B 329.8 to 438.9 ps (109.1 ps,
       fails). The earliest sinks moved as planned, but the Rev B top's south
       group came 18 to 26 ps later than in release-1.4 (branch 0 404 to
       430 ps, branch 1 421 to 439 ps), with the same settings: branch 1's
       gated tree took one level more, and the padding buffer drives the long
       wire from the feed to the south hub (87.5 ps on that stage)
   * - b
     - a, and the south group without its gate padding (``south {west 0 4}``)
     - Rev A 338.8 to 428.8 ps (90.0 ps); the latest sink is now a tile's
       output register
