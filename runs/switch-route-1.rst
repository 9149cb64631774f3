switch-route-1: the crossbar's band between the tile windows
============================================================

Every input flit of the switch reaches all four outputs, so each of its 2,304
input bits crosses both the vertical and the horizontal midline once. The
vertical crossings all pass the 20 um band between the upper and lower tile
windows, where the first placement had put cells as well.

The first route (settings of a51f512) overflowed its adjusted capacity
widely, and detailed routing stopped at 42 markers, all at the inner ends of
the tile windows beside the side faces, on M3 and M5 (23 shorts, 10 end-of-
line keep-out, 5 end-of-line spacing). A second call on the same wires got to
39, and extraction refused the shorts::

  [WARNING GRT-9012] 40% of the die asks for more than detailed routing can fill, up to 132% near (1.1, 66.1) um.
  [WARNING DRT-9910] 42 violations are left after 16 rounds; this call does not close the route.
  [ERROR RCX-0577] 45 faults of the layout; no parasitics are kept.

The fix removes the rows of that band (y from 52.0 to 70.0 um), so that no
cell and no tap lands there and its M3 and M5 carry only the crossing wires.
The cells at 23% utilization fit easily outside it. The global route's excess
fell and the detailed route closed, and the timing repair on extracted wires
kept it clean.

==============================  ==============  ==============
Figure                          first route     band kept out
==============================  ==============  ==============
Global route excess (tracks)    25,220          20,716
Global route markers            7,291           7,546
Detailed route markers          42              0
Setup WNS after routing         not read        +30.2 ps
Hold WNS after routing          not read        +7.8 ps
Cells                           16,280          15,742
==============================  ==============  ==============

The global route reads -31.5 ps of setup because its estimate takes the
detours of the crowded edges; the routed and extracted design meets with
30 ps. The marker count at global route is not a fair measure here, since it
counts every crowded gcell edge and all of them kept free tracks. The
estimated static drop is 0.40% on VDD and 0.27% on VSS (20% activity, slow
corner). Not run yet: the sign-off checks of routing, antennas, DRC and LVS.
