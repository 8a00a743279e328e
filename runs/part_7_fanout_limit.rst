==================================================
Run part_7: a fanout limit on the scan enable tree
==================================================

After run part_6 the worst setup paths all started at ``scan_en``. Slew
repair had strung the enable's 3,566 SE loads on a chain of 16 buffers,
which took 826 ps of the 882 ps that the flow gives the port::

    1.31  v scan_en (in)
   40.17  v input3623/Y (BUFx2_ASAP7_75t_SL)
   80.22  v load_slew173/Y (BUFx16f_ASAP7_75t_SL)
   ...
  822.95  v rebuffer4543/Y (BUFx6f_ASAP7_75t_L)
  826.49  v hold_data[52]_reg/SE (SDFHx1_ASAP7_75t_L)     slack +1.37

Run part_7 set a flow-only fanout limit of 24 ahead of ``repair_design``,
to have the enable, the reset and the wide stage enables buffered as trees.
It bought nothing: the enable path still held 19 buffers, 463 cells were
added and the worst slack fell to 0.0 ps, so the limit was taken out again.
Run part_8 repeated part_6 on the same commit and gave the same figures,
which shows the flow to be repeatable.

The table below compares the runs at SS with ideal clocks.

=================  ===========  ===========  ===========
Figure             part_6       part_7       part_8
=================  ===========  ===========  ===========
setup WNS (ps)     +1.4         0.0          +1.4
setup TNS (ps)     0            0            0
hold WNS (ps)      +10.0        +10.0        +10.0
cells (no taps)    21,051       21,514       21,051
SLVT share         3.4%         4.0%         3.4%
utilization        55%          55%          55%
=================  ===========  ===========  ===========

The enable carries no data in func mode and is held at 1 through a whole
pattern in shift, so the chain harms neither mode at sign-off. It remains
open for the clock tree stage, where the enable tree should be rebuilt as a
balanced tree, because its length also sets how fast a tester can switch
from shift to capture.
