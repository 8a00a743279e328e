===============================================
Run part_9: scan enable setup out of the repair
===============================================

Run part_9 was ``make ci-part`` in a fresh clone with an empty build
folder, on the newer RTL that loads the write data register on any WRITE.
It finished in 5.5 minutes and missed setup by 2.0 ps, on the scan enable
alone::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_alloc.retired[266]_reg
       -2.00   slack (VIOLATED)

The second ``repair_design`` had lengthened the enable's buffer chain (run
part_7) past the whole cycle that the flow gives it. The enable switches only
in test, against the 10 ns shift clock, and sign-off holds it by case
analysis in both modes. The flow now leaves its setup out with
``set_false_path -setup -from scan_en`` next to the step that frees it, so
that its slews and, after the clock tree, its hold are still repaired.

Rerun from the same placement, the worst path became a functional one again
(``in_valid`` to the enable of the bank-0 half-0 memory, +1.0 ps). Run
part_10 was the full flow at the new commit.

The table below compares the two full runs at SS with ideal clocks.

=================  ===========  ===========
Figure             part_9       part_10
=================  ===========  ===========
setup WNS (ps)     -2.0         +0.9
setup TNS (ps)     -20.4        0
hold WNS (ps)      +10.6        +9.3
cells (no taps)    21,063       21,030
SLVT share         3.4%         3.4%
utilization        55%          55%
run time           5.5 min      4.6 min
=================  ===========  ===========

The worst path of part_10 runs from ``sp_cmd_op[2]`` (450 ps input delay)
into the holding register's data (+0.9 ps), and the memory enable path
follows at +1.8 ps.
