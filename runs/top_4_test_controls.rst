==============================================
Run top_4: the test control nets left unbuilt
==============================================

Run top_3 placed at -50.3 ps. Its worst path ran from the core reset
synchronizer in the west column to the pair stage of levels 3 and 4 at the
east end of the spine, and its first two gates, the scan bypass of the
reset, switched with slews near 600 ps::

    u_core_reset.rst_n_sync$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)     54.5
    _11630_/Y (NOR2x1_ASAP7_75t_SL)        582.6 slew   15.0     69.5
    _11631_/Y (AOI21x1_ASAP7_75t_SL)       707.8 slew   34.8    104.4
    wire1010/Y (BUFx6f_ASAP7_75t_SL)                     95.2    200.0
    pair_3_4_corrected[0]$_SDFF_PN0_/D                          914.8

The report of the same run listed slews of 2.1 to 2.8 ns on the test
enable pins of the top's clock gates and on the bypass gates. The SDC holds
``scan_en`` and ``scan_mode`` by case analysis in both modes, so
``buffer_ports`` gave them no buffer and ``repair_design`` left both nets
alone. Each net reaches all eight partitions and gates at both ends of the
die. Repair now lifts their case analysis while ``repair_design`` runs and
sets it again after.

The table below compares the two runs at SS, with ideal clocks and
placement parasitics.

==========================  ================  =================
Figure                      top_3             top_4
==========================  ================  =================
setup WNS placed            -50.3 ps          +17.1 ps
setup TNS placed            -50.3 ps          0
hold WNS, ideal clocks      -                 +9.8 ps
maximum-slew violations     up to 2.8 ns (1)  0
buffers from repair_design  not kept          1,339
cells, taps left out        -                 13,889
cell area, taps left out    -                 2,137 um2
LVT / RVT / SLVT share      -                 95.4 / 4.5 / 0.1%
==========================  ================  =================

(1) The report lists the violators without a total.

The worst path is now inside the hub, from the pair stage's corrected bits
to the saturating CORRECTED counter (15 gates, a chain of eight OR5 gates
among them). It meets with 17.1 ps to spare before the clock tree. Both
runs read views of the partition's placed database (``3_place.odb``) from
``make part-views``. Hold, the fast corner and global routing were not run.
Early sign-off of the placed database passes its lock, placement (taps),
sdc, constrained and exceptions checks. The picture top_place.png shows
this run and is written by ``make top-picture`` (flow/top/picture.tcl and
picture.py): partitions grey, the west column red, the east column blue,
the hub orange, the pair stages green, purple, brown and pink, and the
register port cyan.
