============================================
Run part_3: the scan enable net left unbuilt
============================================

Run part_3 was the first full pass of ``make ci-part`` from synthesis, and
took 4 minutes on 8 threads. Setup closed at +3.8 ps, but the electrical
report of the placed partition held 3,575 maximum-slew violations::

    Pin                                    Limit    Slew   Slack
    u_alloc.free[128]_reg/SE              320.00 15682.50 -15362.50 (VIOLATED)
    scan_en                               320.00 14242.87 -13922.87 (VIOLATED)

Every violation sat on the ``scan_en`` net, which drives the SE pin of all
3,518 scan flops and the test enable of every clock gate. The SDC holds
``scan_en`` at 0 by case analysis in func mode, so ``buffer_ports`` gave it
no buffer and ``repair_design`` left the constant net alone. The same
constant would also have kept shift paths out of hold repair after the
clock tree.

The flow now frees ``scan_en`` after reading the SDC and times it as a
signal with the whole cycle (input delay 0 from the mean clock arrival).
Sign-off still reads the SDC as written, with case analysis in each mode.
Run part_4 showed that sizing for setup left 41 slews on the rebuilt tree up
to 75 ps over the 320 ps limit, so a second ``repair_design`` with a 10%
margin now follows ``repair_timing``, ahead of detailed placement (run
part_5).

The table below compares the three runs at SS with ideal clocks.

=======================  ==========  ==========  ==========
Figure                   part_3      part_4      part_5
=======================  ==========  ==========  ==========
setup WNS (ps)           +3.8        +0.6        +0.6
setup TNS (ps)           0           0           0
hold WNS (ps)            +10.5       +10.0       +10.0
maximum-slew violations  3,575       41          0
cells (no taps)          20,808      21,046      21,050
utilization              54%         55%         55%
=======================  ==========  ==========  ==========

Runs part_4 and part_5 read a newer RTL with 3,566 flops, against 3,518 in
part_3. The report that showed the fault was written by runs part_1 and
part_2 as well, but it was not read until part_3. The summary of every run now
prints the slew and capacitance violation counts.
