release-1.5: flat skew and the tops' hold cells
================================================

Run release-1.5 is ``make signoff SIGNOFF_FLAGS=--record -j3`` on a clean
checkout of commit afcb1cc, with an empty build folder, followed by
``make handoff``. It built all five levels to GDS, ran the sign-off command
on each, one whole run at a time, and then the project's own checks. A first
run at commit 294188b stopped being useful at the tile, whose written netlist
held a net and an instance of the same name (``sram_clock_padding_0_0``), so
that the netlist checks could not read it; it was stopped, the net was
renamed (commit 6422c37) and the run started again.

The release evens out the tile's SRAM clock runs and hangs the top's south
group without gate padding (record clock-skew-1), and the tops' hold repair
pads with HB3xp67 and HB4xp67 only (record top-buffers-1). The RTL and the
testbench are those of release-1.4.

Verdicts
--------

::

  SIGNOFF OPEN mrn_tile (not signed off): 26 passed; open: mutants
  SIGNOFF PASS mrn_switch: 26 passed
  SIGNOFF OPEN mrn_node (not signed off): 28 passed; open: levels
  SIGNOFF PASS mrn_switch_revb: 26 passed
  SIGNOFF OPEN mrn_node_revb (not signed off): 28 passed; open: levels

The tile's mutant run catches 25 of its 30 drawn mutants against a bar of 26,
as in release-1.4, since neither the RTL nor the testbench changed. Four
survivors are gaps of the locked testbench. The fifth holds slice 2's
``wen_in`` at 1, which shows only when the clock gates' test pin rises; the
command's set-aside for such mutants did not take it, and the project's own
proof (``make slice-write-proof``) stands in, which passed in this run. The
tops' ``levels`` item is open because the tile's run is. Every other check of
every level passed. The verdict lines of each level are in ``release-1.5/``.

The project's own checks (``release-1.5/checks.txt``) all passed: flat timing
and the flat clock tree of both tops at SS and FF in both modes, the SLVT
share, scan shift through every chain, the four-state reset check, the
floorplan check, the revision tie and the proof of the tile's write-enable
mutant. The flat clock check reads::

  core_clk   42453     338.0     427.6    89.6  u_tile1/u_output_link.br_flit[403]$_DFF_P_/CLK   (mrn_node, func SS)
  core_clk   42453     330.8     422.5    91.7  u_tile1/u_output_link.br_flit[403]$_DFF_P_/CLK   (mrn_node_revb, func SS)

The earliest sinks are still SRAM clock pins and the latest a tile's output
register. The block's skew meets the requirements' 100 ps again, with about 8
to 10 ps to spare.

Before and after
----------------

Figures are sign-off's unless marked; hold and delay cells and placed cells by
kind come from ``scripts/cell_kinds.py`` on the final DEF (sign-off's
``placed_cells`` leaves out the tile's nine macros). Release-1.2's layouts,
figures and checks are release-1.3's.

.. list-table:: Tile
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release-1.2
     - release-1.4
     - release-1.5
   * - Placed cells (hold and delay)
     - 27,335 (3,387)
     - 24,495 (150)
     - 24,517 (171)
   * - Setup at SS, hold (ps)
     - +65.0, +14.3
     - +65.8, +11.5
     - +65.3, +11.0
   * - Power at the workload (mW): total, clock, sequential, combinational, macros
     - 86.48, 2.32, 6.17, 7.53, 70.45
     - 33.58, 1.89, 6.20, 6.33, 19.16
     - 33.58, 1.90, 6.18, 6.34, 19.16
   * - IR drop
     - 0.39%
     - 0.19%
     - 0.22%

The switches are release-1.4's layouts, rebuilt the same: Rev A 18,393 cells
(225 hold and delay), +25.8 / +15.9 ps, 17.63 mW, 0.30%; Rev B 18,270 cells
(250), +45.2 / +11.7 ps, 17.35 mW, 0.44%.

.. list-table:: Top, Rev A and Rev B
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release-1.2
     - release-1.4
     - release-1.5
   * - Top's own placed cells (hold and delay), Rev A
     - 30,683 (6,065)
     - 28,599 (4,855)
     - 27,790 (4,500)
   * - Top's own placed cells (hold and delay), Rev B
     - 31,647 (7,558)
     - 30,173 (5,777)
     - 27,927 (4,740)
   * - Setup at SS, hold (ps), Rev A / Rev B
     - +16.5, +7.6 / +24.6, +8.4
     - +25.5, +6.0 / +17.9, +6.6
     - +38.2, +6.2 / +28.4, +6.0
   * - Node power (mW), Rev A / Rev B: total, combinational, macros
     - 393.29, 19.37, 363.67 / 392.87, 19.31, 363.25
     - 180.46, 18.17, 151.93 / 180.66, 18.65, 151.65
     - 180.44, 18.26, 151.96 / 180.32, 18.28, 151.69
   * - IR drop, Rev A / Rev B
     - 0.55% / 0.61%
     - 0.53% / 0.53%
     - 0.50% / 0.56%
   * - Flat setup at SS, hold at FF (ps, own check), Rev A / Rev B
     - +15.9, +1.6 / +38.5, +6.2
     - +25.3, +6.2 / +10.8, +6.6
     - +32.5, +6.2 / +18.7, +6.5
   * - Flat clock insertion and skew at SS (own check), Rev A
     - 361.9 to 431.9 ps, 70.0 ps
     - 326.8 to 432.2 ps, 105.4 ps (fail)
     - 338.0 to 427.6 ps, 89.6 ps
   * - Flat clock insertion and skew at SS (own check), Rev B
     - 367.7 to 439.0 ps, 71.3 ps
     - 319.3 to 420.9 ps, 101.6 ps (fail)
     - 330.8 to 422.5 ps, 91.7 ps
   * - SLVT share over the node (own check), Rev A / Rev B
     - 10.48% / 10.53%
     - 10.94% / 10.68%
     - 10.65% / 10.55%

Goals against release-1.2
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Rev A
     - Rev B
   * - Hold and delay cells over the node, at most 6,000
     - 5,409 (met; 4 x 171 + 225 + 4,500)
     - 5,674 (met; 4 x 171 + 250 + 4,740)
   * - Placed cells over the node, at most 145,000
     - 144,251 (met; 4 x 24,517 + 18,393 + 27,790)
     - 144,265 (met; 4 x 24,517 + 18,270 + 27,927)
   * - Node power at least 5% below release-1.2
     - 180.44 mW, 54.1% below 393.29 mW (met)
     - 180.32 mW, 54.1% below 392.87 mW (met)
   * - Flat hold at FF at least +5 ps
     - +6.2 ps (met)
     - +6.5 ps (met)
   * - SIGNOFF PASS on every level
     - tile and top open
     - tile and top open

Margins that changed: the tile's first two SRAM runs take one BUFx12f more
(15.5 ps at SS on the tile alone), which lowers the write-data hold of slices
0 to 5 at FF by 6 to 11 ps (estimates on the register file's typical-only
model); the top's south group lost one padding buffer ahead of its gates and
one ahead of its other registers; the tops' hold repair may no longer use
HB1xp67 or HB2xp67. The top's worst port register now sits 32.5 ps from its
mean at SS on Rev A (45.5 ps in release-1.4, window 47.15 ps).

The hand-off (``make handoff``) wrote the views of all five levels; its file
list is ``release-1.5/handoff.txt``. The layout pictures in ``doc/images``
come from this run (``make picture-<level> PICTURE_FROM=10_fill``).

Not run or not compared: the hand-off SPEF against sign-off's parasitics
(run release-1.3 compared them), a noise or crosstalk analysis (no tool on
the machine), and the whole sign-off of the first run at commit 294188b
beyond the tile.
