tile-cts-1: SRAM clocks on the register tree
==========================  ==============  ==============
Figure (slow corner)        first try       leaf buffers
==========================  ==============  ==============
SRAM clock latency (max)    490.8 ps        294.6 ps
Setup WNS                   +0.2 ps         +3.8 ps
Hold WNS                    -253.1 ps       +5.0 ps
Hold buffers                822             5,378
Tree insertion (builder)    234 to 253 ps   233 to 251 ps
==========================  ==============  ==============

Hold repair adds about 5,300 buffers. Traced to their ends, 2,065 pad data
inputs, most of them the tile's input ports, whose minimum delay of 0 counts
from the mean clock arrival while their registers sit up to 40 ps later; 1,563
pad scan inputs between registers of different gated branches; 821 pad the
SRAM inputs, which need 50 ps of hold. Taking the SRAM buffer one level higher
changed the count by 9, so the SRAMs are not the main cost.

Not checked here: the skew figure that the requirement sets for the whole
block, which only flat timing at the top can give. Inside the tile the
registers and SRAMs spread from 205 to 300 ps at the slow corner, derates
included.
