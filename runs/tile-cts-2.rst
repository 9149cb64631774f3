tile-cts-2: strong clock buffers for the SRAMs
==============================================

After routing, the last SRAM of the row (slice 8, at the east end) was the
latest clock sink of the tile, 310 ps at the slow corner with derates against
192 ps for the earliest gated register. Its clock buffer had been copied from
a nearby leaf (BUFx4) and was driven from a net two levels up, 82 um away::

  buf 8 BUFx4_ASAP7_75t_L at 108.918 32.67; driver clkbuf_3_1_0_core_clk at 59.724 65.88
  u_branch_fifo.g_slice[8].u_sram.u_macro/rclk slew 123.3 ps

Each SRAM clock pin loads 25 fF (the register file's Liberty is in pF), so
two pins on a BUFx4 give a slow edge. Going back to the net that feeds the
nearest leaf alone made it worse (332 ps), since the buffer stayed weak. A
BUFx16f in its place brought the SRAM within the registers' spread.

===============================  ============  ============  ============
Figure (routed, slow, derated)   two up, x4    one up, x4    one up, x16f
===============================  ============  ============  ============
Earliest sink                    192.0 ps      190.7 ps      190.9 ps
Latest sink (SRAM slice 8)       309.7 ps      331.6 ps      289.4 ps
Spread                           117.7 ps      140.9 ps      98.4 ps
Setup WNS after routing          +49.6 ps      +29.0 ps      +52.7 ps
Hold WNS after routing           +6.1 ps       +7.1 ps       +6.3 ps
===============================  ============  ============  ============

The spread holds the 5% derates, which alone make some 25 ps of it. At the
fast corner the sinks lie from 111 to 171 ps. The tree builder's own figure is
229 to 244 ps for the registers. The last SRAM still sits at the far end of a
long branch, so a trunk of its own would be the next step if the top needs
the tile's spread smaller.
