grade-port-skew-1: link 3's flit registers and sign-off's port window on the grade's top
========================================================================================

In release-1.9 (commit ce67ddc) the 1.15 GHz grade's top was laid out again
around the tile with the 6-bit count of credits owed, with no grade setting
changed, and gave SIGNOFF FAIL on one item of the clocks check::

  fail port_skew/func/SS/core_clk: 0.044066 ns (at most 0.04345),
    u_up3.tile_flit[302]$_DFF_P_/CLK at 0.3427, mean 0.3868; 65 of 4709 port registers over

Release-1.8's grade top had read 30.1 ps. At 869 ps sign-off holds every port
register of the top within 43.45 ps of the mean clock arrival over the top's
registers.

Reading
-------

The clock arrivals below are sign-off's own, read from the timing facts of
release-1.9's run at SS (``timing/func/SS/sta.tsv`` of ``build/signoff/mrn_node_1150``),
for some groups of the top's registers (the others lie between):

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Registers
     - Count
     - Clock arrival at SS (ps)
   * - ``u_up3.tile_flit``, link 3's flit registers
     - 576
     - 342.7 to 345.0
   * - the rest of link 3's stage (valid, acks, credit, reset)
     - 12
     - 368.3 to 369.9
   * - links 0 to 2's flit registers
     - 1,728
     - 384.7 to 403.2
   * - branches 0 to 3's flit registers
     - 2,304
     - 386.1 to 405.6
   * - branches 2 and 3's acks, tags and credits (the latest)
     - 30
     - 406.6 to 408.0
   * - every register of the top (the mean)
     - 4,888
     - 386.8

Every register outside the window is one of link 3's flit registers, and the
latest register of the top lies 21.2 ps after the mean, so the window has room
to move that group alone. The group hangs on a clock path of its own: the
link 3 feed beside the root, two padding buffers (``clock_link3_gates_pad_1``,
``clock_link3_gates_pad``, BUFx4 LVT), the hub of the group's gates
(``clock_link3_gates``, BUFx12f LVT), one buffer that the tree builder put
ahead of the gate, the stage's flit clock gate and its tree. From the first
padding buffer on, each of these cells drives that group and nothing else.
The stage is fed from the root, a stage ahead of the other west stages,
because its path to tile 3 is the longest on the die
(``flow/settings/mrn_node.tcl``, Clock tree).

What a later clock costs: the group launches link 3 to tile 3, whose setup
slack was 28.9 ps at SS (``u_up3.tile_flit[342]`` to ``u_tile3/up_flit[342]``),
and through tile 3's inputs the flat check read +28.5 ps; the group's scan
input from ``u_up3.up_ack_tag[0]`` had 15.7 ps of hold at FF. Moving the group
by d moves the mean by 576/4,888 of d, so the group needs d of at least 0.7 ps
(0.62 / (1 - 576/4,888)).

Candidates
----------

Each candidate is the cell's regular-threshold variant, which has the same
footprint and pins, so that neither placement nor routing changes. The timer
was run on release-1.9's sign-off database and SS parasitics with the
constraints that sign-off wrote (``effective.sdc``), derates off, once per
candidate, from a scratch script that is not kept in the repository; its absolute arrivals lie about 10 ps above sign-off's (mean 397.7
against 386.8 ps, since it treats the clock source otherwise), so only the
differences below were used.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell taken to RVT
     - Earliest register (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clock_link3_gates_pad_1``
     - +20.2
     - +2.4
     - -17.8
   * - ``clock_link3_gates_pad``
     - +8.7
     - +1.0
     - -7.7
   * - ``clock_link3_gates`` (hub)
     - +5.0
     - +0.6
     - -4.4
   * - ``clkbuf_0_clock_link3_gates_out``
     - +4.6
     - +0.5
     - -4.0

The hub was chosen: it leaves the group about 3.7 ps inside the window and
takes about 5 ps of link 3's 28.9 ps of setup to tile 3, where a padding
buffer would take 9 to 20 ps of it. The buffer after the hub gives nearly the
same, but it is named by the tree builder and may be named otherwise in
another build, while the hub is named by the project's clock trunk step.

The ECO stage
-------------

``flow/eco/node_1150_clock.tcl`` (commit 9e5ecca) is a stage of the grade's
top between detailed routing and fill (``make flow-node_1150-clock_eco``); the
fill stage starts from its database (``FLOW_START``, set in ``mk/flow.mk`` for
this level alone). It changes ``clock_link3_gates`` from
``BUFx12f_ASAP7_75t_L`` to ``BUFx12f_ASAP7_75t_R`` and keeps its don't-touch
mark. The filled DEF differs from release-1.9's in that component and in the
filler beside it, which the filler step draws in its neighbour's threshold
flavour; the extracted parasitics differ in the cell's name alone.

The stage stops with an error on each of these change lists
(``FLOW_CLOCK_ECO_CHANGES``), run in a folder of their own on the same routed
database:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change list
     - Stop
   * - ``clock_link3_gates BUFx12f_ASAP7_75t_L`` (two words)
     - not instance, master, new master triples
   * - ``clock_link3_gatez ...``
     - no instance clock_link3_gatez
   * - ``clock_link3_gates BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL``
     - clock_link3_gates is BUFx12f_ASAP7_75t_L, not BUFx12f_ASAP7_75t_R
   * - ``clock_link3_gates BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L``
     - BUFx8_ASAP7_75t_L is not the size of BUFx12f_ASAP7_75t_L
   * - ``clock_link3_gates BUFx12f_ASAP7_75t_L ICGx1_ASAP7_75t_L`` (same size)
     - the pins of ICGx1_ASAP7_75t_L are not those of BUFx12f_ASAP7_75t_L
   * - ``bank_2_235 BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L``
     - bank_2_235 drives no clock net

The stage's report (``reports/9_clock_eco.rpt``) gives the hub's 576 sinks at
369.7 to 372.3 ps before and 375.0 to 377.6 ps after (the latest arrival over
the corners, with the layout's derates), and the layout's own timing at
+23.3 ps setup and +14.0 ps hold.

Result
------

A run of sign-off's timing and clocks groups on the new layout
(``signoff run signoff/mrn_node_1150.toml --only clocks,timing``, at commit
9e5ecca, with the layout that release-1.10 rebuilds) passed all eight groups:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.9
     - after the ECO
   * - Port register skew, SS / TT / FF (window 43.45 ps)
     - 44.07 ps, 65 over / passed / passed
     - 39.79 / 36.83 / 35.79 ps, none over
   * - Earliest port register at SS, and the mean
     - 342.7 ps, 386.8 ps
     - 347.6 ps, 387.4 ps
   * - Setup of ``u_up3.tile_flit[342]`` to tile 3 at SS
     - +28.9 ps
     - +23.6 ps
   * - Worst setup at SS (``br2_ack_port[1]`` to ``u_br2.ack_valid[0]``)
     - +23.8 ps
     - +23.2 ps
   * - Worst hold at FF
     - +15.3 ps (``u_br0.ack_tag[2]``)
     - +13.9 ps (``u_up3.tile_flit[4]`` scan input)
   * - Hold of link 3's inputs at SS (``up3_flit[391]``)
     - +42.3 ps
     - +37.6 ps

The whole sign-off of the grade's top, and every other configuration, is in
``runs/release-1.10.rst``.

Not done: the padding of the group in the clock trunk's settings was left as
it is, since a new layout of the top from its clock tree would move the other
groups as well (record grade-budgets-1). The stage runs on every new layout of
the grade's top and stops only if the hub is missing or is not the BUFx12f
LVT that it names; whether the change still suits a new layout has to be read
from that layout's sign-off.
