tile-route-1: detailed route at the SRAM pins
=============================================

The first detailed route of the tile stopped after six rounds with 1,115
markers, and the router judged that the layout would not close::

  [WARNING DRT-9910] 1115 violations are left after 6 rounds; this layout does not close.

All but a few lay on M4 at the SRAM pin edges, between the access of a signal
pin and the macro's own supply rails (468 metal spacing, 163 shorts, 210 end-of-
line keep-out, 158 end-of-line spacing, 84 corner spacing). In the register
file's abstract each signal pin is a 24 nm square at the macro's edge, and the
M4 supply rails start 24 nm further in, on the same tracks. A via on the pin
reaches past the pin into that gap.

The fix is a V4 routing blockage, 0.2 um wide, along each SRAM's pin edge,
laid in the floorplan. The router then leaves every pin on M4 into the channel
and goes up there. The rerun closed with no markers, and the timing repair on
extracted wires that follows the route kept it clean.

The first run also read its final timing without wires, because the
extraction was not brought into the timer (the figures +77.6 ps setup and
-51.8 ps hold of that run are void). The stage now extracts for timing.

===================  ==============  ===================
Figure               first route     with the blockage
===================  ==============  ===================
DRC markers          1,115           0
Setup WNS            not read        +26.0 ps
Hold WNS             not read        +7.2 ps
Global route         77 markers      77 markers
Cells                30,844          31,502
===================  ==============  ===================

The global route's markers all lie on gcell edges that keep free tracks. The GDS was merged with the register file left as an empty cell, as its kit
ships no layout. Not run yet: the sign-off checks of routing, antennas, grid,
IR drop, DRC and LVS.
