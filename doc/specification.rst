==========================================
ACL Tree-Walk Engine: Specification
==========================================

1. Design
=========

The engine ``acl_top`` is the versioned tree-walk stage of the ingress ACL
classifier. It takes one 320-bit key per ``clk`` cycle from the parser,
walks an eight-level decision tree and returns a 16-bit rule index with the
key's tag. At 1.1 GHz this is 1.1 billion lookups per second, less one key
slot for each node write or node read. Each tree level is one instance of
the hardened partition ``acl_part`` (``u_level0`` to ``u_level7``), which
holds 512 nodes in four ``fakeram_256x128`` macros, a node datapath and a
free-node allocator. Software builds a shadow tree in free nodes beside the
live tree and commits it, and the top swaps to it at one clock edge. Keys in
flight finish on the tree of the epoch that stamped them.

The ports, the register map, the node format and every ordering rule seen
at the ports are given in *ACL Tree-Walk Engine: Ports, Registers and
Behaviour*, called the interface document below. This specification gives
the internal structure, timing, floorplan and test plan, and does not
repeat those tables.

The block contains the units listed below.

.. table:: Units

   =====================  ==============  ====================================================
   Unit                   Placed in       Function
   =====================  ==============  ====================================================
   key input register     west column     captures an accepted key, drives ``key_ready``
   stamp register         west column     adds the live epoch and root, drives level 0
   epoch unit             west column     in-flight counts, swap, drained test
   result register        west column     result ports, retire strobe to the epoch unit
   ``u_level0`` to 3      north row       tree levels 0 to 3
   turn register          east column     key bundle from level 3 to level 4
   ``u_level4`` to 7      south row       tree levels 4 to 7
   hub                    spine, middle   register file, command sequencer, SEC-DED
                                          encoder, register-port crossing
   pair stages            spine           one register stage per partition pair
   =====================  ==============  ====================================================

2. Node Format and Child Blocks
===============================

The node fields, the child-address rule and the SEC-DED code are given in
sections 5 to 5.3 of the interface document. A node is stored as two
128-bit words at the same word address of one bank. Node address bit 8
selects the bank and bits 7:0 the word, and half 0 and half 1 sit in two
macros of that bank. A key read enables the two macros of one bank, and a
node write enables both halves of its bank.

The child block of a node holds 2^(wa+wb) nodes, with *wa* = clog2(split+1)
and *wb* = clog2(``NUM_BOUNDS``-split+1). The block sizes for every accepted
``NUM_BOUNDS`` are listed below. A dash marks a split above ``NUM_BOUNDS``,
which is a node error.

.. table:: Child block size in nodes by ``NUM_BOUNDS`` and split

   ==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  =======
   NUM_BOUNDS   0    1    2    3    4    5    6    7    8    9    10   11   12   largest
   ==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  =======
   8           16   16   32   32   64   32   32   16   16   \-   \-   \-   \-   64
   9           16   32   32   32   64   64   32   32   32   16   \-   \-   \-   64
   10          16   32   64   32   64   64   64   32   64   32   16   \-   \-   64
   11          16   32   64   64   64   64   64   64   64   64   32   16   \-   64
   12          16   32   64   64   128  64   64   64   128  64   64   32   16   128
   ==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  =======

The allocator therefore serves blocks of 2^s nodes for s = 0 to 7, and the
block of 128 nodes is needed only at ``NUM_BOUNDS`` = 12. The value of the
build is given in section 5 of the interface document and in the ID
register. ``NUM_BOUNDS`` changes only the comparators and the child-address
multiplexer, never the pipeline or the throughput.

3. Partition
============

3.1 Pipeline
------------

A partition has four pipeline stages, and a key spends exactly four cycles
in each level. The stages are listed below, for a key whose bundle is at the
west pins (``in_valid`` high) in cycle *t*.

.. table:: Partition stages

   ======  ===================  ==============================================================
   Stage   Register at edge     Work
   ======  ===================  ==============================================================
   A       *t* + 1              ``in_node`` drives the macro address and enables, which the
                                macros register, and the key bundle is captured
   RD      *t* + 2              macro read, bank multiplexer, read register
   EC      *t* + 3              SEC-DED correction of both halves, free-bit check of the
                                address, ``split`` and field-index checks, node register
   CN      *t* + 4              field select, ``NUM_BOUNDS`` compares, child address, leaf
                                and error merge, ``out_*`` register at the east edge
   ======  ===================  ==============================================================

A key that has finished (leaf or error, ``in_done`` high) passes with the
macro enables low and keeps its rule and error, with ``out_node`` zero. The
east bundle is registered at the east edge, and ``out_wake`` is high exactly
one cycle before ``out_valid``.

3.2 Node operations
-------------------

A spine command for the level is captured into a one-entry holding
register at the edge after its ``sp_cmd_valid`` cycle. WRITE and READ wait
there for the first cycle with no valid key at stage A and then use that
memory slot. ALLOC and RETIRE need no memory slot and execute in the cycle
after capture. FOLD is captured into a one-bit register of its own at the
same edge, never into the holding register, and is applied in the next
cycle. Each WRITE, READ, ALLOC and RETIRE gives a one-cycle ``sp_rsp_valid``
(section 5.3), and FOLD gives none.

3.3 Allocator
-------------

Each level keeps a free bitmap (512 flops, reset to all ones) and a retired
bitmap (512 flops, reset to zero). ALLOC *s* finds the lowest aligned block
of 2^s nodes whose free bits are all set, clears them and answers the base,
or answers the fail bit and changes nothing. The search may take several
cycles, because the hub waits for every answer. RETIRE *a*, *s* sets the
retired bits of the aligned block that contains *a*. FOLD sets every free
bit whose retired bit is set and clears the retired bitmap.

The free bitmap has one next-state expression on its current value::

   free_next = (free | (fold ? retired : 0)) & ~(alloc_clear ? block : 0)

so an ALLOC clear and a FOLD at one edge both take effect, and an ALLOC
whose search started before the FOLD still clears exactly its block.

4. Epoch Protocol
=================

4.1 Stamp and count
-------------------

The key input register captures an accepted key together with the live
epoch and the live root as they are before any swap at that edge. A key
accepted in the cycle of a swap therefore belongs to the old epoch. Without
a live root the key leaves the stamp register with ``done`` and ``error``
set. The epoch unit keeps two 7-bit counters, ``live_count`` for the live
epoch and ``drain_count`` for the draining one. In one registered cycle it
adds the accept to ``live_count``, subtracts a retiring result from the
counter whose epoch equals the result's epoch, tests the drain and decides
the swap.

4.2 Commit and swap
-------------------

A COMMIT write reaches the epoch unit as a commit request. It is executed
in the first cycle in which ``commit_busy`` is low and then swaps at that
edge:

* ``drain_count`` takes ``live_count`` + accept - (retiring live result).
* ``live_count`` is cleared, ``live_epoch`` increments modulo 16,
  ``live_root`` takes the new root and ``root_valid`` is set.
* ``commit_busy`` is set.
* ``draining`` is set, unless the new ``drain_count`` is zero, in which case
  FOLD is requested at once and ``draining`` stays low.

The COMMIT access is acknowledged after the swap.

4.3 Drain and fold
------------------

The old epoch has drained at the edge at which its last result retires
(``drain_count`` goes from 1 to 0). At that edge ``draining`` falls and the
FOLD request rises. The hub sends FOLD to all levels ahead of any waiting
node operation. With no command on the spine, FOLD is in the hub command
register three or four cycles after the drain edge. ``commit_busy`` falls a
fixed number of cycles after FOLD leaves the hub, never before the edge at
which the farthest level applies it (section 5.2). Two epochs at most are in flight, because a COMMIT is
executed only with ``commit_busy`` low.

4.4 Withheld requests
---------------------

From the swap until ``commit_busy`` falls, a RETIRE and a second COMMIT are
withheld: the hub neither executes nor acknowledges them. A RETIRE names
nodes of the live tree that the next shadow replaces, so it must be freed by
the next commit's FOLD and not by the current one, which would free a node
that the live tree still uses. ALLOC, WRITE and READ are executed at once
while a commit is busy. A withheld request whose request level falls before
it is released, which only a register-port reset can cause, is dropped
without effect.

4.5 Node reuse
--------------

A node becomes free again only through FOLD. Software retires the nodes of
the live tree that a shadow tree does not use, commits the shadow, and the
retired nodes are free once the old epoch has drained and FOLD has been
applied. An ALLOC made after that can return them, and a WRITE rewrites
them for the next shadow. A node of the live tree or of the draining tree is
never free, so a key never reads a node that has been reallocated.

5. Spine and Hub
================

5.1 Register port crossing
--------------------------

The ``reg_clk`` side takes a request only when ``reg_req`` is high, its own
request level is low, ``reg_ack`` is low and the synchronized acknowledge is
low. It captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` into held
flops, which are not reset, and raises its request level. The level crosses
to ``clk`` through an ``acl_sync``. The hub copies the held flops while it
sees the synchronized request high, executes the access, and raises its
acknowledge level with the read data held in ``clk`` flops. The
acknowledge crosses back through an ``acl_sync``, and the ``reg_clk`` side
registers ``reg_rdata`` and raises ``reg_ack``. When the user drops
``reg_req``, the request level falls, the hub lowers the acknowledge, and
``reg_ack`` falls once the synchronized acknowledge is low.

5.2 Spine commands
------------------

The hub issues one spine command at a time and waits for its answer, or for
the FOLD count, before the next. Every command is preceded by ``sp_wake`` on
the same path one cycle earlier, so that a level whose root gate is closed
has its gate open at the capturing edge. Spine stage valids are cleared at
every edge after use, and the hub's gate stays open while any spine stage
holds a command, so a closed gate never replays one. The timing of a
command that is in the hub command register in cycle *t* is given below.

.. table:: Spine command timing

   ======================================  ==========  ==============
   Event                                   Near pair   Far pair
   ======================================  ==========  ==============
   ``sp_wake`` at the hub register          *t* - 1     *t* - 1
   ``sp_wake`` at the level                 *t*         *t* + 1
   ``sp_cmd_valid`` at the level            *t* + 1     *t* + 2
   holding or FOLD register valid           *t* + 2     *t* + 3
   FOLD applied to the bitmaps (edge end)   *t* + 2     *t* + 3
   ``commit_busy`` falls (edge end)         *t* + 6     *t* + 6
   ======================================  ==========  ==============

The near pairs are levels (1, 6) and (2, 5), and the far pairs are levels
(0, 7) and (3, 4). ``commit_busy`` is held three cycles beyond the latest
FOLD application. Any edge from the end of cycle *t* + 3 on is correct
(section 13).

5.3 Answers and read-back
-------------------------

A level drives ``sp_rsp_valid`` and ``sp_rsp_data`` from registers, with the
data zero unless valid. Each pair stage ORs the answers of its pair and of
the outer stage and registers them towards the hub, so an answer reaches the
hub one cycle after a near level's ``sp_rsp_valid`` and two cycles after a
far level's. The ``sp_corrected`` pulses travel the same way and are added
into CORRECTED on the ungated clock.

5.4 Key slot for WRITE and READ
-------------------------------

When a WRITE or READ is in the hub command register in cycle *t*,
``key_ready`` is low in cycle *t* + 1 for exactly one cycle. No key enters
in that cycle, so the key stream carries a bubble that reaches stage A of
level 0 in cycle *t* + 3, the first cycle in which level 0 holds the
command. Every later level holds the command earlier than the bubble
arrives. The operation uses the first cycle without a valid key at stage A,
which is the bubble or an earlier gap in the key stream.

6. Errors
=========

The error cases are listed in section 4 of the interface document. The EC
stage flags an uncorrectable error in either half, a set free bit at the
node address, and in a node that is not a leaf a ``split`` above
``NUM_BOUNDS`` and a field index above 19.
The CN stage sets ``out_error`` and ``out_done`` with ``out_rule`` zero, and
the later levels pass the key without a memory read. The result register
sets ``res_error`` when ``error`` is set or ``done`` is still low after
level 7, and forces ``res_rule`` to zero with an error. A corrected
single-bit error sets ``sp_corrected`` for one cycle, once per key and
level whichever half was corrected.

7. Clock Gating and Wake
========================

Every partition has one ``acl_clock_gate`` at its clock pin. Its enable
register is clocked by the ungated clock, resets to 1, and its next value is
the OR of the partition reset, ``in_wake``, ``in_valid``, every internal
stage valid, ``sp_wake``, ``sp_cmd_valid``, a busy holding or FOLD
register, a pending answer and a busy allocator. A stage that holds a valid
in cycle *c* needs the edge at the end of *c*, also to clear it, so the
enable is the registered OR of the signals that load the stages. The key
input register's valid is level 0's ``in_wake``, and each level's
``out_wake`` leads its ``out_valid`` by one cycle, so every level is woken
one cycle before its first key. The turn register passes the wake on with
the same lead.

The hub has its own root gate for the hub and spine registers, woken by the
synchronized register request and the FOLD request. The register-port
synchronizers and the CORRECTED counter are on the ungated clock. Data
registers below the root gates load on their stage valids, and synthesis
turns these load enables into clock gates. Every clock gate has its test
enable tied to ``scan_en``. With no key and no update, only the enable
registers, the synchronizers, the CORRECTED counter and the clock tree up
to the root gates are clocked, which keeps idle standard-cell power within 15% of full load.

8. Resets
=========

Each clock domain has its own reset pin, synchronized by an ``acl_sync`` in
that domain. All flops use synchronous reset, because the kit's scan flops
have no reset pin. The synchronized core reset is registered once more in
each of seven regions of the top (west column, east column, hub and the four
pair stages, each pair stage also feeding its two partitions), so that no
reset net has to cross the die within one cycle. In ``scan_mode`` each pin
drives its reset directly, and the region and partition reset stages are
bypassed. The binding minimum lengths are given
in section 2 of the interface document. Their derivation is listed below.

.. table:: Reset lengths

   ==============  =================================================  ===========================
   Reset           Counted in cycles of the clock it clears           Clock it need not clear
   ==============  =================================================  ===========================
   ``rst_n``       ``clk``: synchronizer 2, region stage 1,           ``reg_clk`` (not reset)
                   partition reset stage 1,
                   root-gate enable register and gate 2, hub and
                   pair stages 3, and margin
   ``reg_rst_n``   ``reg_clk``: synchronizers 2 + 2, and the          none (``clk`` must run)
                   longest core operation of about 100 ``clk``
                   cycles with the return of request and
                   acknowledge
   ==============  =================================================  ===========================

8.1 Core reset alone
--------------------

The synchronized core reset forces ``key_ready`` low after its register, so
no key is accepted while the core is in reset. It reaches every partition
through its region stage and the partition reset stage, and every
root-gate enable register
resets to 1, so gated flops see edges for the whole reset. Keys in flight
are discarded without a result. The epoch unit returns to no live root,
epoch 0 and zero counts, the bitmaps to all free and nothing retired, and
the register file to its reset values. The node memories keep their
contents. The ``reg_clk`` side is not reset and keeps ``reg_ack`` at its
level.

The hub takes and acknowledges no request while it is in reset. Its
acknowledge level and read data are cleared only while the synchronized
request is low, so an access that it answered before the reset keeps its
answer, and the hub leaves reset waiting for the request to fall. A request
that is high and unanswered at the last edge of the reset is marked, and
the hub executes it afterwards from the start. A marked COMMIT, WRITE or
RETIRE is acknowledged without effect instead. On the reset state a commit
would make live a tree whose nodes are all free, a RETIRE would set retired
bits on free nodes that the next FOLD would free under the next tree, and a
WRITE would encode the cleared WDATA registers.

8.2 Register-port reset alone
-----------------------------

The synchronized port reset clears the request level, ``reg_ack`` and
``reg_rdata``, and leaves the held address, data and direction flops as they
are. It does not touch the core, so lookups continue. An access that the hub
has started is completed, and its acknowledge falls once the request level
has crossed low. The minimum length, at least 140 ``clk`` cycles at the
nominal periods, makes sure that this has happened and that the
synchronized acknowledge is low before the port leaves reset. The
port then takes no new request until the synchronized acknowledge is low,
so an old acknowledge can never answer a new request.

9. Latency
==========

A key accepted in cycle *c* gives ``res_valid`` in cycle *c* + 36. The
register stages are counted below.

.. table:: Latency count

   ====================  ======
   Stage                 Cycles
   ====================  ======
   key input register    1
   stamp register        1
   levels 0 to 3         16
   turn register         1
   levels 4 to 7         16
   result register       1
   total                 36
   ====================  ======

The budget is 40 cycles. No lookup ever waits, so the latency is fixed.

10. Scan
========

Full scan uses the kit's scan flops, except the first stage of every
synchronizer, which is a plain flop and stays off the chains. Each partition
stitches 4 chains by location after placement. At the top, chain 4*j*+*k*
runs through chain *k* of level *j* and then chain *k* of level 7-*j*, as
section 7 of the interface document gives. The top's ``clk`` flops form
chains 16 to 18, and its ``reg_clk`` flops form chain 19 of their own.
With about 3,200 flops per partition a level chain holds about 800 flops and
a top chain through two levels about 1,600. The top ``clk`` chains hold
about 1,100 flops each. No chain may exceed about 2,000 flops, which is 20
us per load at the 10 ns shift clock.

A path from Q to SI has no logic, so its hold rests on the clock alone.
After the clock tree is built, each chain is therefore ordered again by
clock leaf, the net that clocks a flop, and the top orders chains 16 to 19
in the same way. A chain keeps its flops, its ports, its scan-out buffer
and its last flop, which drives that buffer, and only SI pins are
reconnected. The chain takes its flops leaf by leaf, nearest first within a
leaf. The next leaf is one that no remaining leaf is later than and that is
clocked no later than the present leaf, where such a leaf remains, and the
last flop's leaf closes the chain. A leaf's arrival is the mean over its
flops at SS and at FF, with the built tree and placement parasitics. Leaves
within 0.5% of a corner's mean arrival count as equally clocked at that
corner, and where the two corners disagree neither leaf counts as the
later. Among the leaves that qualify, a leaf under the same clock gate is
taken first, because the two share most of their clock path, and then the
nearest.

11. Clocking
============

The clocks and the analysis settings are listed below. Both clocks are at
10 ns in the shift mode, and ``clk`` and ``reg_clk`` are asynchronous to
each other in the functional mode.

.. table:: Clocks

   ============  ================  ==========  ============================================
   Clock         Functional mode   Shift mode  Notes
   ============  ================  ==========  ============================================
   ``clk``       909 ps            10 ns       core
   ``reg_clk``   4.0 ns            10 ns       register port, asynchronous to ``clk``
   ============  ================  ==========  ============================================

Setup is analysed at SS, 0.63 V, 100 C, and hold at SS and FF, with 27 ps of
setup and 8 ps of hold uncertainty and 5% on-chip variation. The node
memory has a typical view only and carries a further 10% derate, so figures
that rest on it are estimates. The crossings between the clocks are the
request and acknowledge levels through ``acl_sync`` and the held buses as
qualified data. They are declared asynchronous, and no other path crosses.

The main paths are estimated at SS as listed below.

.. table:: Path estimates at SS

   ============================================  ====================================
   Path                                          Estimate
   ============================================  ====================================
   macro clock to read register, bank mux        240 ps macro (derated) + 80 ps
   previous level's east register to macro       250 ps wire and buffers + 55 ps
   address across the channel                    setup
   SEC-DED correction of 128 bits                about 9 gate levels, 300 ps
   field select, compares, child address         about 20 gate levels, 550 ps
   epoch loop                                    about 200 ps
   ============================================  ====================================

On the signed-off top of run top_16 the epoch loop's register paths keep
at least 300.0 ps of setup slack at SS (the retire path into the
counters), and ``key_valid`` reaches the epoch counters with 59.4 ps to
spare within its 360 ps budget.

SLVT cells may make up at most 25% of instances, and LVT is unrestricted.
Flops and latches are LVT, and the ECO may turn one to RVT to slow a hold
path. None may become SLVT, because the kit update of section 16 withdraws
the SLVT flops. Clock gates stay LVT, and the kit's stock ban on ``*xp*``
cells stays in place.

11.1 Clock distribution
-----------------------

The ``clk`` port sits at the west end of the spine. A trunk of BUFx12
repeaters at most 100 um apart runs along the spine to the middle of the
die and on towards the east column, and repeaters past the last load are
removed. At the middle a small H-tree feeds the eight partition clock pins,
which face the spine in four columns. A BUFx8 leaf buffer sits midway
between the north and south pin of each column, a BUFx12 branch buffer
midway between the inputs of two leaves and the BUFx12 root midway between
the branches. Each buffer has its output pin at that point, on the nearest
row where it and two sites either side are free, and it is locked while the
other clock cells are legalized. The branch buffers stand in the channels
between the spine's regions and join no region. The feed's nets keep a free
track either side on the clock layers, which keeps other clock nets from
running beside one leg alone. The legs below every buffer are therefore
equal. In run clock_feed_1 the eight pins arrive within 0.3 ps of each
other at SS and FF at the clock tree stage, and within 4.2 ps at FF on the
routed top.

The top's own registers are clocked by trees built from the floorplan.
Each clock net (the ungated net and the output of each clock gate) is cut
across the longer side of its sinks' bounding box until every leaf holds at
most 16 sinks within a half-perimeter of 30 um, and a BUFx8 drives each
leaf. BUFx12 branch points of fan-out four join the leaves. They are cut by
count, so that every leaf lies the same number of buffers below its root,
and each sits at the centre of what it drives. From the lowest branch
points up, a subtree that arrives early against its siblings gets BUFx4
delay buffers at its input. A clock gate drives one buffer beside it, which
feeds the gate's tree and any gate behind it. The ungated tree and the
top-level gates hang on the nearest trunk repeater.

A partition clocks its registers its own insertion delay after its pin
(299 ps at SS in the views), and the top's registers are set to that
arrival. The hub gate's group, the largest, sets the target for the other
groups, which get delay chains ahead of their gates. The key input
registers' group is aimed one stage ahead of the target (23 ps at SS,
14 ps at FF), because the hold side of their inputs counts from the mean
arrival and the global route's parasitics move the group later. A chain
ahead of the top's trees or ahead of the partition feed then brings the
top's mean arrival within half a stage (13 ps at SS) of the partitions'.

Each level is timed alone from its own reference register, so the hold side
of a boundary sees a clock term *T*. It is the late arrival at the
receiver's reference less the early arrival at the sender's, less the
common-path pessimism at the last pin that both clock paths share. Between
two levels the partitions' internal latencies cancel, and *T* is the top's
own term at the two ``clk`` pins. *T* between levels must not exceed 15 ps
at FF. The partition constraints assume that figure and give an input from
another level a minimum input delay of 48 ps (63 ps earliest output change
less 15 ps). Two levels that part at the root of the feed carry the 5%
derates of every stage below it, 11.3 ps at FF at the clock tree stage of
run clock_feed_1 and 12 ps at FF on its routed top. The pins of the two
middle columns may therefore arrive only a few ps apart. The clock tree
check across the hierarchy judges the worst *T* of each boundary type at
FF and SS against the limits below. It also holds every boundary path to
the 158 ps of section 12.4, late launch against early capture with the 5%
derates on the whole clock path.

The limits of the clock term are listed below. Those between levels are
set by this section. The others are the worse of release 1.0's two builds,
rounded up to a whole ps, plus 5 ps.

.. table:: Limits of the hold-side clock term (ps)

   ===========  ========================================  =====  =====
   Type         Pairs                                     FF     SS
   ===========  ========================================  =====  =====
   east_west    ``out_*`` of a level to ``in_*`` of the   15     30
                next
   scan         ``scan_out`` to ``scan_in`` of the        6      7
                mirror level
   key_input    key input registers to level 0            80     77
   turn         turn register to level 4                  34     57
   spine        pair registers to ``sp_*``                42     67
   to_top       partition outputs to top registers        89     114
   reset        reset stages to ``rst_n``                 39     63
   ===========  ========================================  =====  =====

11.2 Hold repair
----------------

Hold is repaired without margin on the placement estimate after the tree,
and with a margin of 8 ps on the global route's parasitics. From those
parasitics to extraction, release 1.0's partition moved hold at FF by a
median of -0.3 ps endpoint by endpoint, and by -7.1 ps or more at one
endpoint in a hundred. A few endpoints moved further (up to -25.2 ps at a
memory input), and the routed partition's ECO turns LVT cells on the paths
that are still short of 2 ps into RVT cells, guarded by setup. The top
repairs with 10 ps: from the pre-route stage's global route to extraction,
release 1.0's top moved hold at FF by a median of +0.9 ps and by -10.1 ps
or more at one endpoint in a hundred.

Every stage that repairs or reports after the tree loads its wire
parasitics before it reads the constraints, because the constraints choose
the reference register of the port budgets when they are read. Read before
any wire was loaded, release 1.0's partition after the tree chose a
register that was 9 ps earlier at FF than the one chosen with the wires
estimated, and every input's hold was repaired against that earlier
register.

12. Floorplan
=============

12.1 Block
----------

The block is about 585 x 295 um. The partitions sit in two rows of four
around a horizontal spine about 32 um high. The north row holds levels 0 to
3 from west to east in orientation R0. The south row holds levels 4 to 7 from
east to west in orientation R180, so the key chain is a U along the spine
that turns in the east column and ends beside the epoch unit. The plain
channels between partitions are at most 12 um wide. The west column, about
20 um wide, holds the key input and stamp registers, the epoch unit and the
result register. The east column, about 20 um wide, holds the turn
register. The hub sits in the spine at the middle of the block, with a pair
stage beside each partition pair.

The key input and result ports are on the west edge, and ``clk`` enters on
the west edge at the spine, with ``rst_n`` beside it. The register port,
``reg_clk``, ``reg_rst_n`` and the scan ports are on the south edge at the
channel between levels 5 and 6, which is the wider middle channel.

12.2 Partition
--------------

A partition is about 130 x 130 um. In its own frame the key enters on the
west edge and leaves on the east edge in a band along the south edge, and
the spine pins and the clock pin are on the south edge, which faces the
spine in both orientations. The four macros stand upright along the north
edge in the order B0H0, channel, B1H0, B0H1, channel, B1H1, so that each
bank-0 macro faces its bank-1 partner across the channel that holds that
half's bank multiplexer and read register.

The outline is sized from the synthesized netlist for 54% utilization
including macros and taps. Flops are counted at their scan-flop size. The
side is sqrt((cells + macros + taps) / 0.54), and the die adds the core
margin and is rounded up to 2.16 um (row, site and M4 track). With the
estimated content (macros 5,618 um², taps about 120 um², 3,200 scan flops
1,166 um², 18,800 other cells at about 0.106 um², 1,993 um²) the content is
8,897 um², and the side is about 128 um, so the outline is about 130 x
130 um. The floorplan of the first synthesis at ``NUM_BOUNDS`` = 12
(18,984 cells, 7,928 um² with the macros) gives a core side of 124.69 um
and a die of 127.44 x 127.44 um, which is locked as the partition's
die-area goal of 16,242 um².

Because the die is rounded up by less than one grid step, the content that
gives an outline of core side *c* lies above 54% x ((*c* - 2.16) / *c*)²
and at most at 54% of its core area. For the locked outline (core
125.28 um) this band is 52.15% to 54.00%. The floorplan check holds the cells that synthesis made,
the taps and the macros of the placed partition to that band and the die
to the locked area, so an outline one grid step larger or smaller fails
it. The cells that placement, the clock tree and repair insert are
reported beside it as a figure and are not judged. Placement replaces the
1,394 buffers of synthesis with its own, so the content of run top_15 is
53.68% at the floorplan and 53.04% placed. With every inserted cell the
partition reaches 54.84% placed and 57.49% routed.

12.3 Layers and power
---------------------

Partitions route signals on M1 to M6 and bring their supplies out on M7
straps. The top routes on M1 to M7, and its power grid uses M8 and M9 over
the whole block, fed from bump positions that the top floorplan states. The
static IR-drop limit of 2.5% per rail is shared as 1.0% inside a partition
and 1.5% at the top, with 3 mW per node macro.

12.4 Partition port budgets
---------------------------

The partition is timed alone with budgets on its ports, counted from its
reference register, the register whose clock arrival lies nearest the mean
of its registers at every corner. An east output leaves a register at the
east edge, so its budget keeps clock to output and the port buffer inside
the partition. A west input comes from the previous level's east register
through a channel of at most 12 um. Its external delay is the previous
level's own output share, the channel wire and an allowance for the
difference in clock arrival between levels. The spine pins face the pair
stage registers with the same split. The budgets that the flow uses are
listed below, in ps. The maximum figures are those of the functional mode,
and the minimum figures hold in both modes. This table is kept by the flow
and holds the values of the partition constraints, and a change is made in
both together.

.. table:: Partition port budgets (kept by the flow's partition constraints)

   ========================================  ==========  =======  ======================================
   Ports                                     Maximum     Minimum  Derivation
   ========================================  ==========  =======  ======================================
   ``out_*`` (east bundle)                   600 out     -55 out  909 - 27 - 600 = 282 ps inside for
                                                                  clock to output and port buffer
   ``in_*`` (west bundle)                    450 in      48 in    282 ps of the previous level, 10 ps
                                                                  of channel, 158 ps clock allowance,
                                                                  432 ps left for stage A
   ``sp_wake``, ``sp_cmd_*``                 450 in      48 in    as the west bundle, from a pair stage
   ``sp_rsp_*``, ``sp_corrected``            600 out     -55 out  as the east bundle, to a pair stage
   ``rst_n``                                 600 in      48 in    reaches only the partition reset stage
   ``level_id``                              450 in      0 in     tied at the top, timed as the spine
   ``scan_in``, ``scan_out``                 450, 600    48, -55  chains run between mirror levels
   ========================================  ==========  =======  ======================================

In the shift mode every input has a maximum of 5,050 ps and every output
5,100 ps. They split the 10 ns period in the same way as the functional
figures, so that an output and the input that it feeds add up to the
period less the setup uncertainty plus the channel and the clock allowance
(10,000 - 27 + 10 + 158 = 10,141 ps).

The minimum figures are the hold side of each boundary. The output minimum
of -55 ps with the 8 ps hold uncertainty makes every partition output
change no earlier than 63 ps after the reference. The receiving level's
reference can be later than the sending level's by the clock term between
levels, at most 15 ps (section 11.1), so an input from another level
changes no earlier than 63 - 15 = 48 ps after its own reference. The
receiving partition counts the hold uncertainty again, so the boundary
keeps 8 ps that flat timing counts once. One set of constraints serves all
eight levels, so the figure for each input group is the least over every
sender of that port. The senders are listed below.

.. table:: Senders of the partition inputs on the hold side

   ==============================  ===============================  =============================================
   Boundary                        Sender                           Earliest change at the input
   ==============================  ===============================  =============================================
   level *j* to level *j* + 1      east register of level *j*       63 ps less the clock term, at least 48 ps
   level *j* to level 7 - *j*      last scan flop of each chain     as between levels
   (``scan_out`` to ``scan_in``)
   top to levels 0 to 3            ``scan_in`` pins of the top      the tester's pins, timed in the shift mode
   (``scan_in``)                                                    only
   key input to level 0            key input register (top)         held by the top to 48 ps
   turn to level 4                 turn register (top)              held by the top to 48 ps
   pair stage to the spine inputs  pair stage registers (top)       held by the top to 48 ps
   reset to ``rst_n``              reset synchronizer (top)         held by the top to 48 ps
   ==============================  ===============================  =============================================

A top register is timed at the top against the partition's timing views,
which carry the partition's own hold requirement at each input pin. The
delay that such a path still needs is therefore built once, at the top,
rather than inside all eight levels. The outputs of a partition into the
top (the spine read-back into the pair stages, level 3's bundle into the
turn register, level 7's result bundle into the result register, and the
``scan_out`` pins of levels 4 to 7 to the top's ``scan_out`` pins) change
no earlier than 63 ps after the reference, and the top times them in the
same way. ``level_id`` is tied at the top and keeps a minimum of 0, on which
it has more than 20 ps of hold slack.

On release 1.0's partition after the tree, before any hold repair, every
output already changed at least 66.2 ps after the reference at FF, and the
inputs needed at most 46.8 ps (``in_key``) to meet hold without delay
cells, against a reference chosen before the wires were loaded (section
11.2). The top checks the budgets against the routed channels and the clock
arrival of each partition, and flat timing across the hierarchy checks
every boundary path in both builds.

13. Protocol Checks
===================

The epoch protocol and the epoch unit's pipeline were model-checked with
Rumur before the RTL, at the smallest sizes at which requests collide.
``make model`` builds and runs both models with 2 threads and a limit of
five minutes each, and fails on any error, unreached cover, unproven
liveness property or time-out. Both models pass. The last run is
summarized below.

.. table:: Model runs

   ===================  ===================================  =========  ============
   Model                Size                                 States     Time
   ===================  ===================================  =========  ============
   ``epoch_messages``   2 levels of 4 nodes, 2 keys in       2,589,900  about 110 s
                        flight, epochs modulo 4, spine
                        queue of 2
   ``epoch_pipeline``   one far level of 3 nodes, 3 key      15,632     about 1 s
                        stages, epochs modulo 4
   ===================  ===================================  =========  ============

13.1 Models
-----------

``epoch_messages`` holds software, the register-port handshake with both
synchronizers and a port reset, the hub, the epoch unit and two levels, all
exchanging messages. Software builds a shadow tree (ALLOC of a child block
and of a root, WRITE of each node), may share the live child block, retires
the replaced nodes, commits, and repeats. Keys are stamped, read level 0 and
level 1, and retire. A message that a state does not expect is an error.
``epoch_pipeline`` advances one clock edge per step, with the epoch unit's
counters, swap and drained test, the key input and result registers, the
hub's wake and command registers, both pair stages, the far level's root
gate, holding and FOLD registers, a two-cycle ALLOC search, the bitmaps and
the answer path. The hubs of both models send FOLD while a node operation
is outstanding, and the pipeline model's hub issues a command every cycle,
FOLD first. This is more than the hub of section 5.2 does, so that FOLD can
meet a held node operation and an ALLOC at the allocator.

Both models check the properties below.

* Ownership. A node of the live tree, of the draining tree while a key of
  its epoch is in flight, or of the shadow is never free and never handed
  out by ALLOC.
* Data. Every node that a key reads is on the path of its epoch's tree as
  committed, and no WRITE reaches a node of the live or draining tree.
* Order. Every result's epoch is live or draining, the in-flight counts
  match the keys in flight, and every acknowledge answers the request
  outstanding.
* No leak. Between operations every node is free, live or in the shadow.
* Deadlock. From every state software can reach an idle port with no
  commit busy.

13.2 Findings and decisions
---------------------------

The models found the cases below, each as a counterexample of a variant
that lacked the rule, and the rule is part of this specification.

* A FOLD that reaches a level whose holding register holds an ALLOC or a
  WRITE waiting for its slot would overwrite it. FOLD therefore has its own
  register (section 3.2).
* A RETIRE executed during a drain is freed by that drain's FOLD while the
  live tree still uses the node. RETIRE is withheld until FOLD has been
  applied (section 4.4).
* If the port leaves reset while the hub still executes an abandoned write,
  the old acknowledge answers the next request. The reset length and the
  acknowledge-low condition prevent this (section 8.2).
* A key accepted in the swap cycle that is stamped with the new epoch but
  counted into the drain breaks the counts. The stamp uses the values
  before the swap (section 4.1).
* Without ``sp_wake`` a command reaches a level whose gate is closed and is
  lost (section 5.2).
* An ALLOC clear that ignores a FOLD at the same edge loses the freed nodes.
  The free bitmap has one next-state expression (section 3.3).
* A drained test that fires one result early lets FOLD run while a key of
  the old epoch is still in flight.

The following were decided while writing the models.

* If ``commit_busy`` falls before the farthest level has applied FOLD, a
  released RETIRE can be applied first when messages may be reordered. The
  spine is in order and of fixed latency, so ownership would hold even if
  ``commit_busy`` fell when FOLD leaves the hub, but STATUS[2] would then
  be low before FOLD has been applied. ``commit_busy`` is therefore held at
  least to the edge of the farthest FOLD application. The pipeline model
  uses that earliest edge, and the hub's later edge is safe by the same
  argument.
* With software that retires the replaced root before every commit, a
  COMMIT is never withheld, because the RETIRE ahead of it already waited.
  The hub still withholds a COMMIT for software that commits without
  retiring.
* A port reset is tried in the message model only during a node write,
  which software can repeat without harm. Software recovers the other
  operations by reading STATUS and ALLOC. An abandoned ALLOC whose base
  equals the earlier value of ALLOC cannot be told from one that did not
  run.
* A swap with no key of the old epoch in flight requests FOLD at once, and
  ``draining`` does not rise.

13.3 What the models leave out
------------------------------

The models leave out READ, the key slot of a WRITE or READ against the key
stream, the core reset, ECC and node errors, levels beyond two (messages)
and one (pipeline), block sizes other than 1 and 2 nodes (messages) and 1
node (pipeline), node contents other than the child pointer, the hub's and
the key stages' root gates, and epochs modulo 16. The key pipeline is cut
from 36 stages to 2 positions (messages) and 3 stages (pipeline), which the
loop does not depend on. These are covered by the testbench (section 14).

14. Test Plan
=============

The self-checking testbench compares the engine against the reference model
over the runs ``workload``, ``idle``, ``update``, ``errors``, ``core_reset``,
``reg_reset``, ``min_reset``, ``review``, ``splits``, ``fold_alloc``,
``fields`` and ``result_hold``. The ``workload`` run measures the throughput
and latency and gives the activity for power. Beside the bench, the
four-state Icarus run checks that no control output is unknown after reset,
and ``make model`` runs the protocol models. A scan shift simulation through
every chain follows once the chains of both levels are stitched in the
routed netlists.

A withheld request that a register-port reset abandons is tested by a bench
of its own (``make port-reset``), because the testbench above abandons no
withheld request. Under full key traffic it commits, then writes a RETIRE or
a second COMMIT, and drops the request with ``reg_rst_n`` one to eight
``reg_clk`` cycles after raising it, over 16 trials. The first access after
the reset, an ID read, must be answered as itself. The request must have run
in full or not at all, as STATUS shows after the fold for the COMMIT and the
next ALLOC shows for the RETIRE, and every accepted key must give one
result. Each run must see both outcomes. ``clk`` runs at 1.2 and 1.5 ns,
because at 909 ps no trial of either test dropped its request. The hub
released it before a reset that follows the request reached the core. ``make
port-reset-fault`` runs the bench on three hubs that each lose one step of
the drop, the return to idle from the RETIRE's or the COMMIT's wait, or the
withdrawal of the commit request, and each must fail its test.

The testbench sees only the ports. Internal invariants are bound into all
twelve runs beside it by a probe (``make gate-probe``), which also checks
the epoch loop of section 4. It keeps its own count of keys in flight per
epoch from the key and result registers. At the edge at which the last
result of the draining epoch retires, ``drain_count`` must be zero,
``draining`` low and the FOLD request high, and ``live_count`` must hold the
key accepted in the same cycle. On the frozen RTL this edge occurs 53
times over the twelve runs, 31 of them with a key accepted in that cycle.

14.1 Test cases from the protocol models
----------------------------------------

Each counterexample of section 13.2 is a test case, described below.

.. table:: Test cases from counterexamples

   ====  ===============================================  ========================================  ============
   No.   Stimulus                                         Pass condition                            Run
   ====  ===============================================  ========================================  ============
   M1    Commit tree B while keys of tree A are in        The RETIRE is acknowledged only after     update
         flight, then write a RETIRE of B's root at       STATUS[2] falls. Keys on B classify
         once.                                            correctly until the next commit, and an
                                                          ALLOC does not return B's root before
                                                          the next commit's FOLD.
   M2    Start a WRITE to level 7 under key traffic,      The acknowledge answers the new request,  reg_reset
         assert ``reg_rst_n`` for its minimum length      whose effect is visible, and no access
         after the request has crossed, then make a       is acknowledged twice or lost.
         new access in the first cycle after the reset.
   M3    Write a node of level 7 under full key           The node holds the written data and the   update
         traffic while the old epoch drains, so that      retired nodes are free after STATUS[2]
         FOLD arrives while the WRITE waits for its       falls.
         slot.
   M4    After a commit, poll STATUS until STATUS[2]      The freed nodes are allocatable at once,  fold_alloc
         falls, then ALLOC and RETIRE in the farthest     and the new RETIRE is not freed until
         level at once.                                   the next commit.
   M5    Commit while ``key_valid`` is high, moving the   Every key accepted up to and including    update
         COMMIT over the key stream cycle by cycle.       the swap cycle walks the old tree, every
                                                          later key the new tree.
   M6    Issue every command (ALLOC, WRITE, RETIRE,       Each command takes effect exactly once,   review
         COMMIT, FOLD through a drain) from a fully       and no key reaches a level whose gate is
         idle engine with all gates closed.               closed.
   M7    Move an ALLOC in one level over the cycles       The free-node count after the FOLD        fold_alloc
         around a FOLD that frees nodes there.            equals the count from the model.
   M8    Commit with exactly one key of the old epoch     FOLD follows the last old result and      update
         in flight, and with none.                        that key's result is correct.
   ====  ===============================================  ========================================  ============

14.2 Other test cases
---------------------

The remaining cases follow the interface document and the design review.
Every split at the built ``NUM_BOUNDS`` is reached with keys at the largest
*a* and *b* (``splits``). The first key after a long idle period is
classified correctly, and the outputs stay quiet while idle (``idle``).
Every error case of section 4 of the interface document, a corrected error
in either half, and the register map corners are checked (``errors``). Each
reset is applied alone in mid-traffic, with an access and a key in the
first cycle after it (``core_reset``, ``reg_reset``), at its minimum length
alone and together from a random start and in each cycle of a transfer
between the clocks (``min_reset``). A node is written, retired, folded,
rewritten with other data and read back, and a reset of an idle engine with
allocated nodes is followed by a free-node count (``review``). Every key field is
selected on both sides, every data bit is corrected, and keys fall at and
just below each boundary (``fields``). The result fields hold their values
between results and across a core reset, and ALLOC is swept over whole and
half-used levels (``result_hold``, ``fold_alloc``). The throughput is at
least 99.9% of key slots over the sustained run, less one slot per node
operation, and the latency is 36 cycles (``workload``).

15. Sizes
=========

``NUM_BOUNDS`` was set to 12, the accepted value that comes nearest the
planned partition size, because the partition synthesized to 17,730 cells
at 10. No logic was added or removed to reach a planned size.

15.1 Instance classes
---------------------

Instances are counted by class on the placed and the signed-off database
of each level (``make sizes``, which reads ``3_place.odb`` and
``6_final.odb`` from the build folders given to it). Each instance falls
into the first class whose rule holds, in the order of the table below,
and an instance that no rule takes stops the count.

.. table:: Instance classes

   ============================  =================================================================
   Class                         Recognized by
   ============================  =================================================================
   macros                        master is a block (``fakeram_256x128``, and ``acl_part`` at the
                                 top)
   taps, fill, other physical    master type other than core and tie (well taps, fill, decap)
   ties                          master type tie-high or tie-low
   clock gates                   ``ICG`` master
   flops                         sequential master
   clock buffers and inverters   output on a net of clock type, or named ``clkload<n>`` (the
                                 tree builder's dummy loads, which have no output net)
   hold delay cells              named ``hold<n>`` (hold repair), ``eco_shift_hold<n>`` (the
                                 top's shift-mode hold step) or ``eco_moved_hold<n>`` (the top's
                                 hold step after its port registers' clocks moved)
   port buffers                  named ``input<n>``, ``output<n>`` (``buffer_ports``),
                                 ``scan_out_buffer_<n>`` or ``scan_en_port_buffer``,
                                 ``scan_mode_port_buffer``
   slew and repair buffers       named ``place<n>`` (repair inside timing-driven global
                                 placement), ``wire<n>``, ``load_slew<n>``, ``max_length<n>``,
                                 ``fanout<n>`` (``repair_design``), ``rebuffer<n>``,
                                 ``split<n>``, ``clone<n>`` (``repair_timing``)
   logic                         a name from synthesis (``_<n>_`` or the flattened RTL name),
                                 the buffers and inverters of synthesis included
   ============================  =================================================================

15.2 Signed-off sizes
---------------------

The counts of release 1.1 (run clean_7) are listed below, for the
partition and the top placed and signed off, and for the block of eight
partitions and the top. Synthesis gave 19,090 partition cells and 12,064
top cells. Release 1.0 (run clean_6) is given beside them for the
standard cells and the two classes that changed most.

.. table:: Instances by class (run clean_7)

   ============================  =========  ==========  =========  ==========  ==========
   Class                         Partition  Partition   Top        Top         Block
                                 placed     signed off  placed     signed off  signed off
   ============================  =========  ==========  =========  ==========  ==========
   logic                         14,121     14,121      7,710      7,709       120,677
   flops                         3,566      3,566       4,338      4,338       32,866
   clock gates                   8          8           10         10          74
   clock buffers and inverters   0          302         0          862         3,278
   hold delay cells              0          1,186       0          5,086       14,574
   port buffers                  1,289      1,289       503        503         10,815
   slew and repair buffers       1,982      1,996       1,313      3,487       19,455
   ties                          0          0           2          2           2
   standard cells                20,966     22,468      13,876     21,997      201,741
   memory macros                 4          4           \-         \-          32
   taps                          3,227      3,227       11,051     11,051      36,867
   ============================  =========  ==========  =========  ==========  ==========

.. table:: Release 1.0 and release 1.1, signed off

   ============================  ===============  ===============  ===============
   Figure                        Partition        Top              Block
   ============================  ===============  ===============  ===============
   standard cells, release 1.0   26,158           21,336           230,600
   standard cells, release 1.1   22,468           21,997           201,741
   hold delay cells, 1.0         4,872            3,949            42,925
   hold delay cells, 1.1         1,186            5,086            14,574
   slew and repair buffers, 1.0  2,000            3,998            19,998
   slew and repair buffers, 1.1  1,996            3,487            19,455
   ============================  ===============  ===============  ===============

Standard cells are all classes but the macros, taps and fill. The hold
cells fell by 28,351 in the block: the partition's port budgets gained a
hold side taken over every sender (section 12.4), the repair stages read
their constraints after the wires, the margins follow the measured
correlation (section 11.2), and the scan chains are ordered by clock leaf.
The top gained 1,137 hold cells, because boundary delay that a top
sender still needs is built once at the top rather than in each of the
eight partitions. The partition grows by 1,502 cells from placement to
sign-off: 1,186 hold cells, 302 clock-tree cells and 14 repair buffers.
The top grows by 8,121 cells. Its stages, counted on the intermediate
databases of the same build, added the cells listed below.

.. table:: Growth of the top after placement (run clean_7)

   ==============================  ======  =================================================
   Stage                           Cells   Content
   ==============================  ======  =================================================
   clock tree and its repair       4,891   838 clock cells, 4,023 hold cells, 30 buffers
   repair at global route          568     487 hold cells, 82 buffers, one logic cell fewer
   shift-mode hold                 65      hold cells
   repair before detailed route    2,572   2,062 slew and setup buffers, 510 hold cells
   flavor swaps on the route       0       other masters only
   clock trims on the extraction   25      24 clock buffers (port and chain registers), one
                                           hold cell
   ==============================  ======  =================================================

The repair before the detailed route aims at 60% of the 320 ps slew limit,
and its buffers are the largest part of the top's growth after the hold
cells. Of its 2,062 buffers, 1,628 sit on the spine's command nets: each
bit leaves its pair register (``SDFHx1``) by ``QN`` through an ``INVx1`` or
``INVx2`` that drives the spine pins of two partitions 68 to 158 um apart.
The project's goal of at most 2,650 slew and repair buffers at the top is
missed (3,487). Three attempts are recorded in the run table: a slew
target by net length added buffers; sizing the command drivers before the
pre-route repair, or at placement, cut the buffers to 1,708 and 1,166, but
left a pin of the clock trunk over the slew limit after the route (the
trunk net of 416 um has one ``BUFx12``) and moved the partition feed off
balance, so neither is in the flow.

15.3 Planned sizes
------------------

The first plan (22,000 partition instances, 12,000 at the top, 188,000
for the block) was estimated from the flop counts before the clock tree
and the hold repair, and release 1.0 corrected it to its signed-off
figures (26,200, 21,500 and 231,000). The plan is corrected again to the
figures of release 1.1, as listed below.

.. table:: Planned sizes

   ====================  ==================  ===================================
   Item                  Plan                Measured (run clean_7)
   ====================  ==================  ===================================
   partition instances   22,500              22,468 standard cells, 4 macros
   top instances         22,000              21,997 standard cells, 8 partitions
   block instances       202,000             201,741 standard cells, 32 macros
   SRAM macros           32                  32
   partition outline     127.44 x 127.44 um  127.44 x 127.44 um
   block outline         577.80 x 289.44 um  577.80 x 289.44 um
   channels              at most 12 um       7.56 and 10.80 um (run top_7)
   ====================  ==================  ===================================

Taps and fill are not counted in the plan. Both outlines are locked as
die-area goals, and the partition outline still holds 53.04% of its core
with the cells that synthesis made, taps and macros, as before.

16. Kit Update
==============

After the first sign-off the kit withdraws the xp33 drive of every cell,
every SLVT flop (scan flops included) and the three-high AOI and OAI
family, and raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7.
A build step derives the updated Liberty and technology files from the
installed kit into the build folder, and none of them is committed. The
update is closed by an ECO script on the signed-off partition and top
databases. It keeps the outlines, the macro placement and the partition
pins, replaces every withdrawn cell, repairs timing with the raised
capacitance, and changes fewer than 6% of the instances at each level. The
frozen RTL and scripts stay as they are, and any RTL or test change is a
patch that the build applies to a copy. The ECO has its own sign-off
configuration with the same limits, and the spare placement and routing
room of the floorplan is kept for it.

16.1 Withdrawn cells
--------------------

A cell of the kit is withdrawn when any of three rules holds for it. Its
drive is xp33 (``NAND2xp33``). It is an AOI or OAI cell whose first input
group has three inputs (``AOI3*``, ``OAI3*``), which is the three-high
family. It is an SLVT cell whose Liberty holds an ``ff`` group, which takes
in the plain flops, the scan flops and the flop with asynchronous set and
reset. The rules apply to every corner (SS, TT, FF), every flavor (LVT,
RVT, SLVT) and every Liberty family that the flow reads, and each corner
withdraws the same cells.

Latches (``DHL``, ``DLL``) and clock gates (``ICG``) do not count as flops
and stay in the kit. Their Liberty holds a latch or a clock-gating latch and
no ``ff`` group, so they are level-sensitive cells, and the update names
flops only. The flow keeps both in LVT, so neither level holds an SLVT
latch or clock gate either way.

The withdrawn cells of each Liberty family are listed below, for one
flavor and for all three. A cell that meets two rules is counted under each
rule but withdrawn once.

.. table:: Withdrawn cells per family

   ==========  =========  ====  ==========  =========  ==========  ===========
   Family      Cells per  xp33  Three-high  SLVT flop  Withdrawn   Withdrawn,
               flavor                                  per flavor  3 flavors
   ==========  =========  ====  ==========  =========  ==========  ===========
   AO          42         12    10          0          14          42
   OA          34         13    10          0          14          42
   INVBUF      37         1     0           0          1           3
   SIMPLE      56         4     0           0          4           12
   SEQ         33         0     0           17 (SLVT)  17 (SLVT)   17
   total       202                                                 116
   ==========  =========  ====  ==========  =========  ==========  ===========

Of the 20 three-high cells per flavor, 17 are also xp33. The other three
are ``AOI31xp67``, ``AOI322xp5`` and ``OAI31xp67``. Every xp33 and every
three-high cell has ``xp`` in its name, so the flow's stock ban on ``*xp*``
cells already keeps them out of both levels. The stock dont-use list bans
SLVT flops as well, but the top's flavor swaps after routing change masters
directly and took five scan flops to SLVT on setup paths. The ECO must keep
every flop in LVT.

The withdrawn instances of the signed-off databases are given below, from
the kit update estimate for run top_15 and from the ECO's withdrawn-cell
stage for runs top_16 and part_eco_1. The top's flavor swaps have kept
flops out of SLVT since run top_16, so neither signed-off level holds a
withdrawn instance.

.. table:: Withdrawn instances in the signed-off levels

   ==========  ==============  ====  ==========  ==================================
   Level       Run             xp33  Three-high  SLVT flop
   ==========  ==============  ====  ==========  ==================================
   acl_part    top_15, 16      0     0           0
   acl_top     top_15          0     0           5 (4 ``SDFHx1``, 1 ``SDFHx4``)
   acl_top     top_16          0     0           0
   ==========  ==============  ====  ==========  ==================================

16.2 Wire capacitance
---------------------

The capacitance factors apply wherever the flow or sign-off takes a wire
capacitance from, as listed below. M8, M9, the vias and every resistance
keep their values.

.. table:: Capacitance factors

   ==========================  ======  ===============================================
   Layers                      Factor  Applied to
   ==========================  ======  ===============================================
   M1 to M3                    1.10    coupling and fringe of every extraction table
                                       of the layer, ``set_layer_rc``
   M4 to M7                    1.06    as M1 to M3
   ``set_wire_rc``, signal     1.10    one figure for every layer, so the larger
   and clock                           factor
   M8, M9, vias, resistance    1.00    unchanged
   ==========================  ======  ===============================================

Each table is scaled by the layer of its wire, so a coupling between an M3
and an M4 wire takes 1.10 in the M3 table and 1.06 in the M4 table. The
ECO's extraction and its sign-off read the derived rules in place of the
kit's, at every corner.

16.3 Changed instances
----------------------

An instance counts as changed when the ECO adds it, removes it, or gives
it another master (a resize or a swap to another flavor), against the
frozen database of its level. Each instance counts once. An instance that
only moves is reported but not counted, and nor are fill, decap and tap
cells taken out and placed again. The count is taken of the logic
instances of the frozen database, which are all instances except fill,
decap, taps, memories and partitions, and which equal sign-off's count of
placed cells.

The ECO's limits at each level are given below for the signed-off
databases of release 1.1 (run clean_7).

.. table:: Instance-change limits

   ==========  ==================  ==================================
   Level       Logic instances     Changed instances, under 6%
   ==========  ==================  ==================================
   acl_part    22,468              at most 1,348
   acl_top     21,997              at most 1,319
   ==========  ==================  ==================================

16.4 Partition ECO
------------------

The partition's ECO starts from its signed-off database and writes its own
in a build folder of its own, so the frozen flow and its database stay as
they are. It runs in the four OpenROAD stages listed below, on the updated
Liberty of the three corners, the ECO's dont-use list and the parasitics of
the raised extraction rules.

.. table:: Partition ECO stages

   ===============  ==============================================================
   Stage            Work
   ===============  ==============================================================
   withdrawn cells  Each withdrawn instance becomes the nearest allowed cell of
                    the same function: the same function name, drive variant
                    and signal pins, the nearest drive at or above its own, then
                    its own flavor before LVT, RVT and SLVT. An instance without
                    such a cell stops the stage.
   repair           Setup at SS by flavor swaps to a margin of 5 ps, each swap
                    undone where hold at FF falls below both its value before
                    and 2 ps. Sizing, and then buffering, only while setup
                    still misses. Hold by slower flavors and then delay cells,
                    slew and capacitance by ``repair_design``, each only where a
                    limit is broken.
   route            New cells take the nearest free place in a row, and cells
                    of another footprint stay where they stand when they fit
                    there (section 16.5); every other cell holds its place.
                    Fill and decap give way around them. Only the nets whose
                    pins changed or whose cells moved are unrouted and routed
                    again (incremental global route, then detailed route). A
                    pin that the router finds without access adds its net to
                    the next of at most three attempts. With no such cell or
                    net the signed-off routing stands.
   final            Fill in the opened gaps, supplies, placement check, database,
                    DEF, netlist, raised extraction and GDS.
   ===============  ==============================================================

Flavor swaps never take a flop or latch into SLVT, and scan flops, clock
gates and clock-tree cells keep their flavor, as in the partition flow's
own ECO. A swap changes neither footprint nor pins, so a swapped cell stays
in place with its wires. The repair session reads the parasitics before
and after the SDC, as sign-off does, because the mean clock arrival that the
port budgets count from then includes the wires. Read after the SDC only,
input paths that sign-off fails were seen to pass.

The ECO's targets and the checks that judge them are listed below. Sign-off
gives no figure for withdrawn cells, so that target has no goal of its own.
Its structure check stops on any cell that the updated Liberty lacks.

.. table:: Partition ECO targets

   ====================  ========================  =================================================
   Target                Limit                     Judged by
   ====================  ========================  =================================================
   changed instances     under 6% of the start's   ``make part-eco-check`` against the start, and
                         logic instances           sign-off's goal ``changed_instances_pct``: added,
                                                   removed and resized cells of its frozen check over
                                                   the placed cells less added plus removed
   withdrawn cells       none                      ``make part-eco-check``, and sign-off's structure
                                                   check through the updated Liberty
   timing, electrical    sign-off's limits         ``make part-eco`` (every corner and mode) and
                                                   sign-off with the updated corners
   layout                unchanged outline, pins,  sign-off's frozen check against the start
                         pin order, placement,
                         ports, clock tree, logic
   ====================  ========================  =================================================

``make part-eco-fault`` plants a withdrawn cell, 1,600 extra flavor swaps
and a moved memory in copies of the ECO database, and times the frozen
database on the updated kit, to show each check failing.

The top reads the ECO partition through views written from the partition's
ECO database by ``make part-eco-views``: its abstract, and a timing model at
each corner on the updated Liberty and the raised extraction, one corner a
session and without the port driver, as the partition flow writes its own.

16.5 Top ECO
------------

The top's ECO starts from the signed-off top and the ECO partition's views,
and runs the partition's withdrawn-cell, route and final stages with the
top's layers and routing adjustments. Its repair stage differs from the
partition's in five ways.

* Setup swaps keep the top flow's margins, 5 ps on every path and 35 ps on
  paths into a partition, because the views' setup arcs were about 27 ps
  kinder than flat timing across both levels.
* Slew is repaired ahead of hold. For each pin over the limit, the driver
  of its net is tried, on the extracted wires, at each larger drive of the
  same function and flavor, and the smallest that brings every load of the
  net 20 ps under the limit is chosen. Where the larger cell fits where the
  signed-off cell stands (its row has room to the right once fill and
  decap give way), the driver is resized in place. Where it does not, the
  driver keeps its master and a new buffer of the chosen drive, placed
  beside it, takes over the net's loads, so that the long wire sees the
  drive that was judged. ``repair_design`` sees only estimated wires in
  this session, so it buffers on a wire-load model and finds nothing over
  the limit once placement estimates are made. It is kept as a fallback
  only.
* The key input registers sit on the shortest branch of the clock tree,
  and sign-off holds every port register within 45.45 ps (5% of the
  period) of the clock's mean arrival. The raised capacitance slows the
  long branches more than theirs, so one ``BUFx2`` is placed ahead of the
  root of their clock gate's tree, which delays the whole group.
* Hold is repaired to 15 ps at every corner, by slower flavors first and
  delay cells only where those fall short. The partition views' hold arcs
  are kinder than flat timing across both levels: in run top_eco_2,
  repaired to 3 ps, a key input block output into level 0 had 12.95 ps of
  hold slack with the views at FF and 0.55 ps flat. A path repaired to
  15 ps on the views therefore keeps about 2.6 ps flat. The frozen top
  flow's own margin, 10 ps (section 11.2), serves its global-route
  correlation and is not used here.
* A pin still over the slew or capacitance limit after repair stops the
  stage.

The top's targets are those of the partition ECO, judged by ``make
top-eco-check``, ``make top-eco`` and sign-off's ``acl_top_eco``
configuration. The route stage places only new cells, and places them
itself: each takes the nearest free stretch of row, aligned to the sites,
inside its group's region (outside every region when it has no group),
within 50 um and 37 rows of where the repair put it, and fill and decap
there give way. A resized cell that fits where it stands stays there like
every other signed-off cell, and the stage stops if a signed-off cell
would move (FLW-214) or a new cell finds no place (FLW-215). A touched net
that the incremental global route leaves without guides gets one box over
its pins on the lowest three routing layers, and the stage stops on a
touched net left without a wire (FLW-217). The [frozen] table therefore excepts only the added clock buffer
and the root of the key input registers' clock subtree, whose driver it
changes; clock tree synthesis names that root, and the stages up to it
repeat exactly on a rebuild of the frozen top. The ECO check also fails
when a partition or memory is moved, swapped, added or removed, and ``make
top-eco-fault`` plants the same faults as at the partition, a signed-off
buffer made too wide for its row and a new buffer buried in a partition,
each of which stops the route. The frozen top fails the timing judge on
the updated kit by its slew misses.
