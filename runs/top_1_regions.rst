==========================================
Run top_1 to top_3: regions for the units
==========================================

The top's units are kept in place by inclusive regions: the west column
(key input, stamp, epoch unit, result), the east column (turn register),
the four pair stages of the spine, the hub in the middle of the spine and
the register port under the channel between levels 5 and 6. Flops are
found by their register names. These three runs decided which other cells
join a region.

In run top_1 only the flops joined their regions. The global placer keeps
every other cell out of a region, and the regions cover the whole spine
and both columns, so 1,064 um2 of logic had only the channels left. The
overflow of the free cells stalled and the density penalty diverged, and
the run was stopped::

     1410 |   0.4344 |  4.254600e+06 |   +0.14% |  6.54e+16 |

Run top_2 gave each gate the unit of the majority of its neighbours. It
placed, but repair stopped at -173.7 ps on the encoder of the node word in
the hub. The gates next to ``live_epoch`` had voted for the west column,
where the epoch unit sits, so the XOR trees of the encoder were split
between the west column and the hub, with three crossings of 100 to 165 ps
each::

    wire2016/Y (BUFx16f_ASAP7_75t_SL)      28.2  109.3 v
    _16582_/B (XNOR2x2_ASAP7_75t_SL)      165.3  274.6 v
    wire581/Y (BUFx12f_ASAP7_75t_SL)       28.8  515.1 v
    _16586_/A (XNOR2x2_ASAP7_75t_SL)      102.3  617.4 v
    sp_cmd_data[127]$_DFFE_PP_/D                1039.0   slack -173.7

Detailed placement then failed on 379 port and long-wire buffers, which
repair had left outside every group and inside a region or over a
partition (DPL-0036).

Run top_3 votes by the loads first: a gate joins the unit that most of its
loads belong to, in rounds back from the flops, so that a cone sits beside
the register that it feeds. Gates that drive only partitions or ports then
follow their drivers. Before legalization each repair buffer joins the
nearest region within 20 um, and the legalizer may move a buffer from over
a partition to the nearest channel. The encoder now sits whole in the hub.
The path above still starts in the west column, and it has 80 ps to spare
in run top_4.

The table below compares the runs at SS, with ideal clocks and placement
parasitics.

========================  =========  ==========  ==========
Figure                    top_1      top_2       top_3
========================  =========  ==========  ==========
cells in regions          4,307      12,050      12,047
cells left free           7,934      4           7
global overflow           0.43 (1)   not kept    0.099
setup WNS after repair    -          -173.7 ps   -52.1 ps
legal placement           -          no (379)    yes
setup WNS placed          -          -           -50.3 ps
========================  =========  ==========  ==========

(1) Stopped at iteration 1,410.

Run top_1 read provisional partition views (outline, pins and the port
budgets of the partition's SDC). Run top_2 read views of the partition's
floorplan and then of its placement, and run top_3 those of its placement.
The worst path of run top_3 is the subject of run top_4. Hold was not
checked, since the clocks are still ideal.
