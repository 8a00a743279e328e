=======================================
Run part_1: first placement of acl_part
=======================================

The first pass of the partition flow ran synthesis, floorplan, scan swap,
power grid, timing-driven global placement, chain stitching and repair at
the SS corner with the two-mode SDC in func mode. The die came out at
127.44 x 127.44 um from the synthesized area (cells at scan size 2,666 um2,
memories 5,618 um2, taps about 67 um2, for 54% of the core).

The first attempt stopped after repair in the constraint check::

    _30703_/SI
    _30715_/SI
    [ERROR FLW-0003] check_setup found 2 problems, see build/part/reports/3_place_constraints.rpt

The timing-driven global placement had upsized two scan flops to SDFHx2.
The stitching step selected flops by the exact SDFHx1 master, so these two
were left off every chain with their SI pins open. The stitch now takes
every SDFH size, and the rerun put all 3,714 flops on four chains of 928
or 929. The check that failed is the one meant to catch this.

Repair started from 294 failing endpoints and closed them with 281 resized
cells (211 of them flavor swaps), 9 buffers and 10 clones::

       0* |  0 |   0 | 0 |  0 | 0 | +0.0% | -90.044 | -656.4 | -19947.2 | 294 | _32989_/D
    final |  1 | 281 | 9 | 10 | 0 | +0.1% |   1.999 |    0.0 |      0.0 |   0 | u_bank0_half0.u_macro/ce_in

The table below gives the figures at SS with ideal clocks and placement
parasitics.

=====================  ================  ================
Figure                 after placement   after repair
=====================  ================  ================
setup WNS (ps)         -90.0             +2.2
setup TNS (ps)         -19,947           0
hold WNS (ps)          not reported      +10.9
cells (no taps)        20,841            20,850
utilization            55%               55%
=====================  ================  ================

The worst path runs from ``in_valid`` (450 ps input delay) through the
memory enable logic to ``ce_in`` of the bank-0 half-0 memory, with 50 ps of
memory setup and 27 ps of uncertainty. Hold at FF, the clock tree and
routing were not run.
