==========================================
ACL Tree-Walk Engine: Integration Notes
==========================================

1. Block
========

``acl_top`` is a hard block of 577.80 x 289.44 um on ASAP7, one for each of
the eight ingress pipes. It contains eight hardened ``acl_part`` partitions
and 32 ``fakeram_256x128`` macros. Its ports, registers and behaviour are
given in *ACL Tree-Walk Engine: Ports, Registers and Behaviour*, and its
structure, floorplan and clocking in *ACL Tree-Walk Engine: Specification*.
The block uses M1 to M9 inside its outline: signals on M1 to M7 and its
power grid on M8 and M9. Chip routing over the block is not offered.

The pins sit on two edges. The key input, the result output, ``clk`` and
``rst_n`` are on the west edge, and the register port, ``reg_clk``,
``reg_rst_n`` and the scan ports are on the south edge at the channel
between levels 5 and 6. The parser abuts the west edge.

2. Hand-off Views
=================

The views are built by ``make handoff`` from the routed databases of both
levels, after the make targets have brought each level to GDS, and are read
back before they pass (*Hand-off views of both routed levels*, in the run
records). The views are listed below for each level, because the partition
is delivered with the top for the chip's own hierarchical checks.

.. table:: Hand-off views

   ==========  ======================  =============================================
   View        Levels                  Content
   ==========  ======================  =============================================
   GDS         ``acl_top``,            merged layout with the partitions, the node
               ``acl_part``            memory left as an abstract because the kit
                                       has no layout of it
   LEF         ``acl_top``,            abstract with pins, obstructions and
               ``acl_part``            supply pins
   Liberty     ``acl_top``,            timing model of each mode (``func``,
               ``acl_part``            ``shift``) at the slow, typical and fast
                                       corners, without a port driver
   netlist     ``acl_top``,            Verilog gate netlist after the final stage,
               ``acl_part``            with scan chains stitched
   SPEF        ``acl_top``,            extracted parasitics, one file, since the
               ``acl_part``            kit's extraction rules have one corner
   SDC         ``acl_top``,            one file for each mode (``func``, ``shift``),
               ``acl_part``            written by the timer with the clock tree
                                       built, port budgets at the mean clock
                                       arrival
   ==========  ======================  =============================================

The node memory has a typical timing view only, so every timing view of the
block carries the memory derate and its figures are estimates. No view is
committed to the repository.

``make handoff`` writes the views twice. ``build/handoff`` holds those of
the frozen build, on the installed kit. ``build/handoff_eco`` holds those of
the kit-update ECO build (section 8), written from the ECO databases of
both levels with the updated Liberty and the raised-capacitance extraction,
and linked against the updated kit when read back. A chip built on the
updated kit takes the second set. ``make handoff-frozen`` and ``make
handoff-eco`` write one set each.

3. Clocks and Resets
====================

The clocks and resets at the boundary are listed below.

.. table:: Clocks and resets at the boundary

   ==============  ===========  ===========  =================================================
   Pin             Functional   Shift        Requirement
   ==============  ===========  ===========  =================================================
   ``clk``         909 ps       10 ns        free-running in every mode, also during
                                             ``reg_rst_n``
   ``reg_clk``     4.0 ns       10 ns        asynchronous to ``clk``
   ``rst_n``       async        3.0 ns       minimum length as the interface document
                                             gives, synchronized inside
   ``reg_rst_n``   async        3.0 ns       minimum length as the interface document
                                             gives, synchronized inside
   ==============  ===========  ===========  =================================================

The ``reg_*`` ports are timed against ``reg_clk`` at the block pin. Where the
chip divides ``reg_clk`` from another clock, it must bring that divided clock,
or its phase, to the ``reg_clk`` pin and time the register port against it.
The two clocks are asynchronous in the block's constraints, and the only
crossings are the synchronized request and acknowledge. Either clock may
run slower than the period given, and ``reg_clk`` may stop while
``reg_req`` and ``reg_ack`` are low. The chip may assert either reset
alone. ``scan_mode`` high makes both reset pins drive
the resets directly, and it must be low in functional operation.

4. Port Timing Budgets
======================

The budgets are external delays at the block pins, with zero minimum delay
for hold. Each counts from the mean clock arrival at the top's own
registers of its clock, not from the clock edge at the pin: the
constraints take the register nearest that mean as the reference of every
budget, and the hand-off SDC keeps it. The budgets are listed below.

.. table:: Port budgets

   ==========================================  =========  ============  ===================
   Ports                                       Mode       Budget        Clock
   ==========================================  =========  ============  ===================
   ``key_valid``, ``key_data``, ``key_tag``    func       360 ps in     ``clk``
   ``key_ready``, ``res_*``                    func       410 ps out    ``clk``
   ``reg_req``, ``reg_write``, ``reg_addr``,   func       2.0 ns in     ``reg_clk``
   ``reg_wdata``
   ``reg_ack``, ``reg_rdata``                  func       2.0 ns out    ``reg_clk``
   ``scan_*`` and every other port             shift      3.0 ns in     ``clk`` or
                                                          and out       ``reg_clk``
   ==========================================  =========  ============  ===================

The partition that is delivered with the top carries budgets of its own
in its hand-off constraints, with a hold side: its outputs change no
earlier than 63 ps after its clock reference, and its inputs may change
48 ps after it (section 12.4 of the specification). A chip that times
the partition alone uses those figures, and flat timing of the block
checks them on every boundary path.

The 360 ps input budget assumes that the parser's output registers abut the
west edge, and leaves 522 ps from the pin to a key input register clocked
at the mean arrival (909 ps less 360 ps and the 27 ps setup uncertainty).
The 410 ps output budget leaves the block 472 ps from the mean arrival to
the pin. ``key_ready`` leaves a register and is gated only by the
synchronized core reset.

The mean arrival after the clock pin is a figure of each layout. For the
signed-off layouts of run clean_8 it is:

.. table:: Mean clock arrival at the top's registers, after the pin

   ===========  ======  ============  ============
   Clock        Corner  Frozen build  ECO build
   ===========  ======  ============  ============
   ``clk``      SS      682.3 ps      695.6 ps
   ``clk``      FF      416.9 ps      425.2 ps
   ``reg_clk``  SS      85.8 ps       86.3 ps
   ``reg_clk``  FF      51.0 ps       51.2 ps
   ===========  ======  ============  ============

Counted from the clock edge at the pin, a key input must therefore arrive
no later than the mean arrival plus 360 ps (1,042.3 ps after the ``clk``
pin at SS on the frozen build) and stay until the mean arrival (416.9 ps
at FF), and a result output changes no earlier than the mean arrival. The
register port is read in the same way against ``reg_clk``. ``make
port-budgets`` reports the arrival for the frozen build and ``make
eco-checks`` for the ECO build, at SS and FF.

5. Drivers and Loads
====================

Every input is characterized with a ``BUFx4_ASAP7_75t_L`` driving the pin,
and every output drives 10 fF. The chip must not drive an input more weakly
or load an output more heavily than that, or it must time the port with its
own driver and load.

6. Power
========

The block has one supply pair. Its grid runs on M8 and M9 over the whole
outline and connects to each partition's M7 straps. The static IR-drop
limit of 2.5% per rail within the block is shared as 1.0% inside a
partition and 1.5% at the top, with 3 mW per node macro, and counts from the
block's supply pins. The chip's drop up to those pins is outside this
budget. The IR-drop check feeds the grid from bump positions that the project
assumed, since the chip's bump plan is not stated (section 9).

With no keys and no updates and the clocks running, the standard-cell power
is at most 15% of its value at full load, because each partition and the
spine are gated at their clock roots.

7. Scan
=======

The block has 20 chains. Chains 0 to 18 shift on ``clk`` and chain 19 on
``reg_clk``. Chains 0 to 15 pass through two partitions each, as section 7
of the interface document gives. The chip connects ``scan_in[19:0]`` and
``scan_out[19:0]`` to its test controller, drives ``scan_en`` (shift enable
and test enable of every clock gate) and ``scan_mode``, and shifts at
10 ns on both clocks. No chain is longer than about 2,000 flops. The
synchronizer first stages are not on any chain.

8. Kit Update
=============

After the first sign-off the kit withdraws the xp33 drive of every cell,
every SLVT flop (scan flops included) and the three-high AOI and OAI
family, and raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7.
M8, M9, the vias and every resistance are unchanged. The ECO build assumes
exactly this update, as section 16 of the specification derives it from
the installed kit, and its views hold no withdrawn cell. Outlines, pins,
pin order and the placement of the partitions and memories are those of
the frozen build, so the LEF abstracts of both builds are equal.

The ECO changed the instances below against the frozen database of each
level. A change is an added, removed or resized instance or a swap to
another flavor, and the limit is under 6% of the level's logic instances.
The figures are those of run clean_8; the partition's equal release
1.1's.

.. table:: Instances changed by the kit-update ECO

   ==========  ===============  =========================  ==================  =============
   Level       Logic instances  Changed                    Share               Run
   ==========  ===============  =========================  ==================  =============
   acl_part    22,468           195 flavor swaps, 7 drive  0.899%              clean_8
                                buffers for slew
   acl_top     22,155           238 flavor swaps, 1 hold   1.083%              clean_8
                                buffer, 1 clock buffer
   ==========  ===============  =========================  ==================  =============

On the updated kit the partition's setup slack at SS is +6.49 ps and the
top's +10.78 ps, and hold at FF is +0.98 ps and +15.02 ps (sign-off).
Flat timing across both levels gives +0.98 ps of hold at FF at worst,
inside a partition, and +8.56 ps across a boundary. The added clock
buffer delays the key input registers; the port skew at FF is 22.7 ps
against 45.45 ps. ``make eco-checks`` measures the port budgets on the
updated kit as ``make port-budgets`` does on the frozen build: the key
inputs keep +20.5 ps of setup at SS and +20.4 ps of hold at FF, and every
other group more.

9. Open Items
=============

Release 1.1 is commit 2721043; release 1.0 (commit 5def612) is the
previous release. The hub's RTL changed after release 1.1, for a core
reset that meets a register access (interface document, section 2.1).
Run clean_8 (``make signoff`` from a clean checkout of commit f35a51e)
signed off both levels of both builds on that RTL, passed every own check
and wrote and read back the hand-off views of both builds; no release run
has been made on it. The block of run clean_8 holds 14,893 hold delay
cells and 201,899 standard cells (release 1.0: 42,925 and 230,600),
and the views of both levels change with them; the pins, outlines,
clocks and the block's port budgets are unchanged. The items below are
open.

* The IR-drop check feeds the M9 grid from bump positions that the project
  assumed (``scripts/bumps.py``, one bump per rail on a 43.2 um grid);
  the chip's real bump plan is not stated.
* The memory has a typical timing view only (section 2).
* The spine's hold-side clock term between the top and the partitions is
  the closest to its limit on the ECO build: 40.8 ps at FF against 42 ps
  (run clean_8, ``make eco-checks``; 37.8 ps on the frozen build).
