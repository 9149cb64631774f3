tile-clock-1: SRAM clock gates and the tile's early gates
=========================================================

Cause
-----

Release-1.2's tile placed 3,387 hold and delay cells. Traced chain by chain on
its final layout, about 2,300 padded ``fin_q`` into the SRAMs' write data, 950
padded the link and crossbar inputs into ``in_q`` and ``fin_q``, and the rest
sat on single paths. The SRAMs were clocked as late as ``fin_q`` and their
write pins need 50 ps of hold. ``in_q`` and ``fin_q`` sit behind gates that
the tree builder hung at the end of long wires, so they were clocked about
28 ps after the tile's mean at FF, while their inputs arrive only the 28 ps
minimum budget after that mean.

The same layout drew 86.5 mW at the workload in sign-off, 52.4 mW of it in the
nine register files' clock pins. The model charges every edge of ``wclk`` and
``rclk`` whatever the enables say, and in the workload run every flit
bypasses the FIFO, so the SRAMs were idle throughout.

Fix
---

The RTL gives each SRAM slice a write gate and a read gate (commit 25b5b37).
The clock tree step (``flow/cts.tcl``, tile settings) takes the 18 SRAM gates
out of the tree build and hangs them, sized up to ICGx4, on the tree's first
net through three BUFx12f buffers, one for three slices. The gates of ``in_q``
and ``fin_q`` keep the trees built below them and move up to the first net,
``in_q``'s behind one BUFx12f. Ends that already meet the margin after the
clock tree get no more padding at global route. The outline, which the flow
used to size from the synthesized area, is now held at its frozen 115.074 x
100.44 um, because the gates' area widened it by one site and the top is
built around it.

Runs
----

Each trial ran from the placed tile through the clock tree, in the working
tree between commits 25b5b37 and 854c143. Hold cells are those that the clock
tree step's repairs inserted (a, c to f) or the final layout holds (e to i).

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Run
     - Clocking of the SRAMs and of ``in_q`` and ``fin_q``
     - Hold cells
     - Result
   * - a
     - SRAM gates (ICGx1) behind a BUFx4 from one level above the nearest
       register leaf
     - 3,921 (CTS)
     - the ICGx1 drove 25 fF at 386 ps of slew, SRAM ``rclk`` at 463 ps
       (SS), setup -13.7 ps; rejected
   * - b
     - SRAM gates (ICGx4) straight on the net of ``fin_q``'s gate
     - 
     - 33 loads on that net, 48 ps of wire to the far gate at FF, SRAM at
       146.7 ps against ``fin_q`` at 144.6 ps; rejected
   * - c
     - as b, through three BUFx12f
     - 1,336 (CTS)
     - SRAM write data down from about 2,300 cells to 193; the inputs still
       padded (1,067)
   * - d
     - as c from the first net, and the gates of ``in_q`` and ``fin_q``
       taken out of the tree build
     - 
     - no tree below those gates, ``fin_q`` clocked at 2.8 ns; rejected
   * - e
     - as c from the first net, the gates of ``in_q`` and ``fin_q`` moved
       up after the tree build
     - 782 (CTS), 1,237 (final)
     - inputs need no padding; ``in_q`` into the buffer entries needed about
       500 cells, and global route padded 1,108 ends that met hold narrowly
       (455 cells)
   * - f
     - e, with a BUFx4 before ``in_q``'s gate
     - 900 (CTS)
     - ``in_q`` now too late for its inputs (541 cells); rejected
   * - g
     - e, with ends that meet the margin left alone at global route
     - 789 (final)
     - sign-off clocks failed: ``in_q[377]`` 47.4 ps before the mean at SS,
       window 47.15 ps
   * - h
     - g, with a BUFx12f before ``in_q``'s gate
     - 351 (final)
     - setup +65.6 ps, hold +7.9 ps at the stage
   * - i
     - h, outline held at 115.074 x 100.44 um (commit 854c143)
     - 231 (final)
     - sign-off slack and clocks pass, placed cells 24,572
   * - j
     - i, with ``fin_q``'s gate also behind a BUFx12f (commit 4c1affc)
     - 150 (final)
     - sign-off slack, clocks and power pass, placed cells 24,495

Two more trials moved the tile's port buffers beside their pins after the
electrical repair, as the switch does, because 482 ``br_flit`` and 356
``sw_flit`` buffers sat more than 10 um inside (release-1.3) and the wire to
each is its output pin's capacitance in the tile's view, where the top's
electrical repair stacks buffers (record router-parasitics-1). Moved alone
(k), 400 ``br_flit`` buffers drifted back inside in later stages and the hold
cells rose to 528. Legalized beside the pins and held there (l), 4 stayed far,
but the hold cells rose to 722 (340 of them from ``in_q`` into the buffer
entries, whose tree moved with the placement) and the placed cells to 25,162.
Neither was kept, and the tile's port buffers stay where placement puts them.

Sign-off figures
----------------

``signoff run signoff/mrn_tile.toml --only slack,clocks`` on layout i and
``--only slack,clocks,power`` on layout j:

::

  layout i
  PASS  slack        36 of 36 items passed, 94 s
  PASS  clocks       10 of 10 items passed, 496 s
  port_skew/func/SS/core_clk pass 0.043356 ns (at most 0.04715),
    u_branch_fifo.fin_flit[288]$_DFF_P_/CLK at 0.2067, mean 0.2501
  layout j
  PASS  slack        36 of 36 items passed, 83 s
  PASS  power        3 of 3 items passed, 232 s
  PASS  clocks       10 of 10 items passed, 453 s
  port_skew/func/SS/core_clk pass 0.028228 ns (at most 0.04715),
    u_input_link.in_flit[360]$_DFF_P_/CLK at 0.2169, mean 0.2451
  figures: power_mw=33.576 period_ns=0.943 setup_slack_ns=0.065753 hold_slack_ns=0.011523

The macros' 19.2 mW in layout j are the 18 mW that sign-off counts for the
nine SRAMs (the specification's 2.0 mW each) and their leakage. On layout g
(``in_q`` straight on the first net) the clocks check failed on the window,
as listed above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release-1.2
     - layout i
     - layout j
   * - Hold and delay cells
     - 3,387
     - 231
     - 150
   * - Placed cells
     - 27,335
     - 24,572
     - 24,495
   * - Sign-off setup at SS (ps)
     - +65.0
     - +54.6
     - +65.8
   * - Sign-off hold (ps)
     - +14.3
     - +8.0
     - +11.5
   * - Power at the workload (mW)
     - 86.5
     - not run
     - 33.6
   * - Port register farthest from the mean, SS (ps)
     - 24.5 after
     - 43.4 before
     - 28.2 before

The earliest port register is 18.9 ps inside the window at SS in layout j. The tile's
view for the top changes with it: ``in_q`` and ``fin_q`` are clocked earlier
against the tile's clock pin, and the top was rebuilt around the new views.
Not run on these layouts: the whole sign-off (it runs in the release), and
the mutant run saw a write gate's enable stuck at 1 survive, since it changes
only power.
