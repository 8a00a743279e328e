==========================================================
Run top_slew_2: spine command drivers sized before repair
==========================================================

The top's slew and repair buffers (``make sizes``) were 3,487 on run
top_24, against a goal of 2,650. Most of them come from two stages: the
repair after placement (``flow/top/repair.tcl``) and the repair before the
detailed route (``flow/top/pre_route.tcl``), which aims at 192 ps. Run
top_slew_2 traced every buffer of those two stages to the net that it
extends, sized the drivers of the nets that took most of them, and ran the
pre-route stage, the detailed route and the extraction again. Every session
ran at four threads in a private build folder, from copies of run top_24's
databases up to ``5_1_pre.odb`` and its partition views.

1. Buffered nets by driver
==========================

``scripts/slew_buffer_nets.tcl`` reads a stage's input and output
databases. Each repair buffer that the output holds and the input does not
is followed upstream, through the stage's own new cells, to the first
driver that the input held. That driver's net in the input is the net that
the stage buffered, and its line gives the driver's kind, cell and size,
the half perimeter, the loads (partition pins ``sp_*``, ``in_*``, other
partition pins, cell pins, ports), the worst input slew at SS before the
stage and the guide length per layer of the stage's own global route.
``scripts/slew_buffer_nets.py`` sums the buffers by each of these.

The buffers of the pre-route stage on run top_24 are listed below by their
driver (2,062 in all, the 1,998 of the first round and 64 of the two
later ones).

.. table:: Pre-route repair buffers of run top_24 by driver

   ====================================  ======  =======  ===========
   Driver                                Nets    Buffers  Share
   ====================================  ======  =======  ===========
   inverter after a pair register        985     1,628    79.0%
   pair register (QN)                    301     350      17.0%
   port buffer                           18      49       2.4%
   earlier repair buffer                 16      20       1.0%
   other top register                    8       13       0.6%
   partition output                      2       2        0.1%
   ====================================  ======  =======  ===========

Each command bit of the spine leaves its pair register (``pair_*`` and
the spine's own ``sp_*`` stage, SDFHx1) by QN, and an inverter after it
drives the ``sp_*`` pins of two partitions. The ``pair_*_cmd_data`` nets
alone took 1,525 buffers in 922 nets. The 967 buffered nets with ``sp_*``
loads had a half perimeter of 68 to 158 um (median 122 um) and a worst
slew before the repair of 242 ps at the median and up to 366 ps. The
inverters were INVx2 (646 nets, 1,103 buffers) and INVx1 (338 nets, 523
buffers). The 301 register nets run from QN to that inverter and one
more cell pin, such as the next register's scan input (median 88 um). The
repair had sized these drivers by one step at most (INVx2 to INVx3 on 441
nets, INVx1 to INVx2 on 250, SDFHx1 to SDFHx2 on 261) and buffered every
one of them as well.

The layer is not the cause. By the layer group that holds most of a
buffered net's guides, the buffers were 35.8% on M1 to M3, 38.7% on M4
and M5 and 25.5% on M6 and M7.

The repair after placement had the same cause. Of its 1,313 buffers in
821 nets, 945 were on the spine command nets (``sp_cmd_data`` 504 in 252
nets, ``pair_*_cmd_data`` 441 in 438), all driven by INVx1, which it sized
to INVx2 on 693 of them. The rest were 115 on other top registers, 91 on ``scan_en`` and
162 on other nets.

2. Change
=========

The stage now sizes the spine command drivers before its repair: every
inverter whose net reaches an ``sp_*`` partition pin to INVx6, and the
SDFH register that drives its input to SDFHx3, both in the primary flavor.
A cell that is already as large keeps its size. The sizes come from a
trial on run top_24's ``5_1_shift.odb``, routed globally with the stage's
settings, in which the cells were swapped and the nets counted against the
stage's 192 ps. The register nets are the nets into the 1,088 inverters.

.. table:: Spine driver sizes on the stage's own route, run top_24's input

   =========================  ==============  ==============  ===========  ===========
   Cells                      Inverter nets   Register nets   Pins over    Hold WNS
                              over 192 ps     over 192 ps     192 ps       at FF
   =========================  ==============  ==============  ===========  ===========
   as placed                  954             253             4,388        +6.9 ps
   INVx4 only                 200             354             1,538        +6.9 ps
   INVx6 only                 107             513             1,867        +6.7 ps
   SDFHx2, INVx4              113             9               478          +1.5 ps
   SDFHx3, INVx4              109             2               463          +3.3 ps
   SDFHx3, INVx6              84              3               439          +2.1 ps
   SDFHx3, INVx8              76              7               436          +2.3 ps
   =========================  ==============  ==============  ===========  ===========

A larger inverter alone loads the register's QN net further, so both
cells are sized. Beyond SDFHx3 and INVx6 the gain is small.

The cells are swapped with ``replace_cell``, outside the resizer. That
leaves the global route's parasitics marked stale, and ``repair_design``
then stopped on ``EST-0104 inconsistent parasitics state`` in the first
try. The stage therefore estimates placement parasitics after the sizing
and routes the design globally once more before the repair. That route
printed ``EST-0026`` (missing route to a pin) until the tool's limit of
1,000 messages while it ran. Their cause was not looked into.

3. Results at the stage
=======================

The stage ran on run top_24's ``5_1_shift.odb``. The counts of cells in
``5_1_pre.odb`` are those of ``scripts/size_classes.tcl``, and the timing
is the stage's own at the end, on global-route parasitics.

.. table:: Repair before the detailed route, run top_24's input

   ==========================================  ==============  ==============
   Figure                                      Run top_24      Run top_slew_2
   ==========================================  ==============  ==============
   slew buffers (RSZ-0038), rounds 1, 2, 3     1,998, 46, 18   201, 43, 30
   setup buffers (RSZ-0040)                    0               9
   hold buffers (RSZ-0032)                     510             94
   new repair buffers in the stage             2,062           283
   slew and repair buffers in ``5_1_pre``      3,487           1,708
   hold cells in ``5_1_pre``                   5,085           4,669
   pins over 192 ps                            65              55
   setup WNS at SS                             +11.7 ps        -6.8 ps
   hold WNS at FF                              +9.6 ps         +5.8 ps
   stage time (threads)                        17 min (8)      5 min (4)
   ==========================================  ==============  ==============

Cell area changed as follows: logic 656.0 to 715.8 um2, flops 1,587.7 to
1,615.1 um2, slew and repair buffers 561.0 to 291.2 um2 and hold cells
372.6 to 342.3 um2. Of the 283 buffers left, 129 are on the spine
command nets behind an INVx6, one each, and 48 behind port buffers. Lines
of the log::

   Spine drivers sized: 1088 inverters, 1068 registers
   [INFO RSZ-0038] Inserted 201 buffers in 146 nets.
   Pre-route round 3 on the new routes: setup WNS at SS -6.8 ps, hold WNS at FF 5.8 ps, 55 pins over 192 ps

The setup miss is one input path, ``key_valid`` to
``u_epoch.drain_count[6]`` (-6.8 ps, and -4.8 ps at ``drain_count[5]``).
The port's budget counts from the clock pin of ``pair_2_5_corrected[1]``,
whose arrival rose from 723.9 to 752.0 ps during the stage, because the
wire from ``clock_tree_37`` to ``clock_skew_17_0`` on the clock trunk
went from 33.2 to 61.4 ps on the later global routes. The pins of that
net did not change.

4. Detailed route and extraction
================================

The new ``5_1_pre.odb`` was routed with ``detail_route.tcl`` and extracted
with ``extract.tcl`` (``EXTRACT_STAGE=5_route``). Both routes were then
timed on their extraction at SS and FF by one script, with the stage's
constraints (functional mode, ``scan_en`` free, propagated clocks). Run
top_24's route ran at eight threads. The data pins leave out the tie nets
and the clock nets, as in run top_slew_1.

.. table:: After the detailed route, with extraction

   ==========================  ============  ==============
   Figure                      Run top_24    Run top_slew_2
   ==========================  ============  ==============
   passes to no marker         33            10
   route time (threads)        46 min (8)    40 min (4)
   wire length                 623,784 um    613,378 um
   vias                        318,262       300,046
   data pins over 320 ps       0             0
   data pins over 272 ps       4             0
   data pins over 250 ps       19            4
   worst data pin              293.8 ps      269.1 ps
   clock pins over 320 ps      0             1
   setup WNS at SS             +18.7 ps      +30.2 ps
   hold WNS at FF              +6.6 ps       +6.1 ps
   ==========================  ============  ==============

The worst data pins of both routes are on the QN nets of the register
port's registers (``held_wdata``, ``held_addr``, ``ack_rdata``, SDFHx2),
about 112 um long, which the change does not touch. ``_16880_/A`` read
293.8 ps in run top_24 and 246.4 ps here, and ``_14445_/A1`` 267.3 ps and
269.1 ps.

The clock pin is ``clock_tree_36/A`` on the clock trunk
``clock_tree_37_net`` (416 um), at 333.3 ps against 216.9 ps in run
top_24. The stage's last global route laid 59 um of the trunk's guides on
M2 and kept 194 um on M6, against 3 um and 326 um in run top_24, although
the clock nets' layer range starts at M4, and the detailed router followed
those guides. ``repair_design`` leaves clock nets alone, and the stage's
clock split judges register clock pins only, so no stage before the route
checks this pin.

5. Not run or not checked
=========================

- The routed ECO stages (``eco_shift.tcl``, ``eco_route.tcl``,
  ``eco.tcl``, ``eco_slew.tcl``), ``final.tcl``, the GDS and sign-off did
  not run on the new build, so ``make sizes`` at ``6_final`` was not
  taken. The class counts above are those of ``5_1_pre.odb``. On run
  top_24 it held 3,487 slew and repair buffers, as many as
  ``6_final.odb``.
- The clock pin over 320 ps was not repaired. ``eco_route.tcl`` would run
  ``repair_design`` on it, which does not buffer clock nets, so the change
  is not ready to be kept until the trunk has a repair or a route that
  holds it on the upper layers. Why the last global route put the trunk
  on M2 was not looked into.
- The stage ends with setup at -6.8 ps on its own estimate, from the
  trunk's wire, while the extracted route passes at +30.2 ps.
- Each build was routed once. The route's variation between runs of the
  same database was not measured, and the trunk's slew in run top_slew_1
  (253 to 280 ps over three routes) shows that it varies.
- The sizes were not applied in the repair after placement, where the same
  drivers took 945 of its 1,313 buffers.
- The diagnosis script was seen to stop on a truncated input database
  (FLW-0902) and output database (FLW-0903), a missing one (FLW-0901), a
  renamed driver in both databases (FLW-0906) and a renamed driver in the
  output only (FLW-0905). Read into the session, the truncated input had
  first left the tool hanging after its error, so the script now reads it
  once apart before loading it.
  Its summary was seen to stop on a short line, an unknown driver kind and
  a table without nets.
