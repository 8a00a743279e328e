===================================
Run top_5 and top_6: the reset tree
===================================

Run top_5 was run top_4's flow on a newer RTL and on views of a newer
placement of the partition. It placed at -89.8 ps, with 1,378 ps of TNS.
The worst paths start at the core reset synchronizer in the west column
and end at the synchronous resets of the top's flops and at the
partitions' ``rst_n`` pins. The net has about 4,300 flop loads and eight
partition pins across the whole die, and ``repair_design`` drove it as
chains of long-wire buffers rather than as a tree. The chain to level 0
left the west column, ran east along the spine and came back::

    u_core_reset.rst_n_sync$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)   56.6
    _11644_/Y (AOI21x1_ASAP7_75t_SL)                            102.6
    _11647_/A (BUFx16f_ASAP7_75t_SL)        288.5 slew   95.5   416.9
    wire501/Y (BUFx16f_ASAP7_75t_SL)                            774.7
    u_level0/rst_n (acl_part)               387.9 slew  129.1   903.9
    library setup time                                   -67.9   814.1   slack -89.8

Run top_6 moved the synchronizer and its scan bypass into the hub region,
in the middle of the die, since the pin path is bounded as asynchronous.
That made it worse: the epoch unit's flops in the west column then missed
by 270.8 ps, and repair removed 932 and added 962 buffers on the same
net without a tree emerging. The flow was set back to run top_5.

The table below compares the runs at SS, with ideal clocks and placement
parasitics.

==========================  ==============  ==============
Figure                      top_5           top_6
==========================  ==============  ==============
setup WNS placed            -89.8 ps        -270.8 ps
setup TNS placed            -1,378.4 ps     -13,011.7 ps
worst endpoint              u_level0/rst_n  live_root[6]
LVT / RVT / SLVT share      95.2/4.5/0.3%   94.6/4.5/0.9%
==========================  ==============  ==============

The reset net needs a planned tree: one driver for each region, placed in
it, ahead of ``repair_design``, or a registered copy of the core reset in
each unit. The second changes the RTL, and the contract's reset length of
16 cycles has room for one more stage. Neither was tried. Hold, the fast
corner and global routing were not run.
