=========================================
Run top_7: a registered reset per region
=========================================

Runs top_5 and top_6 showed that the core reset cannot reach about 4,300
flops and eight partition pins across a 578 um die in one cycle, wherever
its synchronizer stands. The fix was made in the RTL, not by a buffer tree:
the synchronized reset is now registered once more in each of seven regions
(west column, east column, hub and the four pair stages), and each pair
stage's copy also drives its two partitions' ``rst_n`` pins. Every unit sees
the reset one cycle later than before, all by the same amount, so the order
in which units leave reset is unchanged. The core reset now acts at the
third ``clk`` edge after the pin, and the interface document, the
specification and the bench were changed together (commit 4a73226).

Two flow changes followed. Yosys merges equal registers, and the seven
copies have the same input, so synthesis at first kept one of them. The
top's synthesis now sets ``keep`` on them, as it already did for the pair
stages. The unit rules of the floorplan place each copy in its region.

The table below compares the runs at SS, with ideal clocks and placement
parasitics, both on the partition views of the same placed partition.

==============================  ===============  ==================
Figure                          top_5            top_7
==============================  ===============  ==================
setup WNS placed                -89.8 ps         +14.1 ps
setup TNS placed                -1,378.4 ps      0
hold WNS, ideal clocks          -                +9.8 ps
slew, capacitance, fanout       not kept         0 violators
worst endpoint                  u_level0/rst_n   corrected_count[20]
cells without taps              -                13,904
cell area without taps          -                2,137 um2
LVT / RVT / SLVT                95.2/4.5/0.3%    95.5/4.5/0.0%
==============================  ===============  ==================

The worst path is now the hub's saturating CORRECTED counter, with 14.1 ps
to spare. Hold at FF, the clock tree and global routing were not run. The
picture top_place.png shows this run.
