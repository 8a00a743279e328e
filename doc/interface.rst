=====================================================
ACL Tree-Walk Engine: Ports, Registers and Behaviour
=====================================================

1. Overview
===========

The engine ``acl_top`` classifies one 320-bit key per ``clk`` cycle by
walking an eight-level decision tree held in node memories. Software
writes a shadow tree through the register port and commits it, and the
engine swaps to it at one clock edge. Everything that a user of the block
can observe is given here. The internal pipeline and floorplan are in the
specification.

2. Clocks and resets
====================

The block has two clock domains. They are asynchronous to each other.
Either clock may run slower than the period given.

.. table:: Clocks and resets

   ==============  =====  ===========================================================
   Port            Dir    Description
   ==============  =====  ===========================================================
   ``clk``         in     core clock, 909 ps (1.1 GHz)
   ``rst_n``       in     core reset, active low, sampled on ``clk``
   ``reg_clk``     in     register-port clock, 4.0 ns, asynchronous to ``clk``
   ``reg_rst_n``   in     register-port reset, active low, sampled on ``reg_clk``
   ==============  =====  ===========================================================

Each reset pin is sampled by a two-flop synchronizer in its own domain,
and the core reset passes one more register in each region of the top. All
flops use synchronous reset. The edges at which the ports show each reset
are listed below, counted as rising edges of the reset's own clock after
the pin changes. With ``scan_mode`` high both pins act at the next edge.

.. table:: Reset edges at the ports

   ==============  ========================================  ========================================
   Reset           Pin falls                                 Pin rises
   ==============  ========================================  ========================================
   ``reg_rst_n``   ``reg_ack`` and ``reg_rdata`` cleared at  first request taken at the third edge
                   the third edge
   ``rst_n``       ``key_ready`` low from the third edge,    ``key_ready`` high from the third edge,
                   ``res_valid`` cleared at the fourth       first key accepted at the fourth
   ==============  ========================================  ========================================

A result due in the cycle after the third ``clk`` edge therefore still
leaves. The minimum lengths below are binding on the user.

.. table:: Minimum reset lengths

   ==============  ===========================  =================================================
   Reset           Minimum length               Counted from
   ==============  ===========================  =================================================
   ``rst_n``       16 ``clk`` cycles            synchronizer (2), region stage (1), partition
                                                reset stage (1),
                                                root-gate enable register and gate (2), spine
                                                and pair stages (3), margin
   ``reg_rst_n``   32 ``reg_clk`` cycles and    synchronizers on both sides (2 + 2), and the
                   at least 140 ``clk`` cycles  longest core operation (about 100 ``clk``
                                                cycles, a commit behind a drain and fold) with
                                                the return of request and acknowledge
   ==============  ===========================  =================================================

The ``reg_rst_n`` minimum covers an abandoned register access. The core
finishes any operation that it had started, and its acknowledge falls
again, before the port leaves reset. An old acknowledge can therefore
never answer a new request.

2.1 Core reset alone
--------------------

``rst_n`` alone returns the core to its power-up state:

* ``key_ready`` is low from the cycle in which the synchronized reset is
  high, so no key is accepted while the core is in reset.
* Keys in flight are discarded without a result. ``res_valid`` is low
  during reset.
* A node operation waiting in a level is discarded and never executes.
* There is no live root, the live epoch is 0 and both in-flight counters
  are 0. Keys accepted after reset complete with ``res_error`` set until
  the first commit.
* Every level's free bitmap is set to all free and its retired bitmap is
  cleared. The node memories keep their contents.
* The register file returns to its reset values. The core acknowledges no
  request while it is in reset. A register access that meets the reset
  ends as the table below gives.
* The ``reg_clk`` side is not reset. ``reg_ack`` keeps its level and falls
  only after ``reg_req`` has fallen, as in any access.

An access meets the reset when its request is high at some edge of the
reset. The outcomes are listed below.

.. table:: Register access that meets a core reset

   ====================================  ==============================================
   Access                                Outcome
   ====================================  ==============================================
   acknowledged by the core before the   not executed again; ``reg_ack`` and
   reset takes effect                    ``reg_rdata`` keep the answer until
                                         ``reg_req`` falls
   read, not yet acknowledged            acknowledged after the reset with the value
                                         after the reset
   write to ECC_FLIP or WDATA0-7,        executed from the start after the reset, on
   COMMAND READ or ALLOC, not yet        the reset state
   acknowledged
   COMMIT, COMMAND WRITE or RETIRE,      acknowledged after the reset without effect
   not yet acknowledged
   ====================================  ==============================================

A WRITE that meets the reset may have written its node before the reset
took effect. The node then holds either its old content or the data given,
encoded with the epoch live at that time, and a READ tells which. A request
that rises less than one ``reg_clk`` period and three ``clk`` periods
before ``rst_n`` rises can reach the core after the reset has ended, and is
then an access of its own.

2.2 Register-port reset alone
-----------------------------

``reg_rst_n`` alone returns the register port to idle (``reg_ack`` low,
``reg_rdata`` zero) and disturbs no lookup. An access in progress is
abandoned from the port's view. The core completes it if it had already
started it. The held address, data and direction flops are not reset.
``reg_req`` must be low while ``reg_rst_n`` is low.

3. Key input
============

.. table:: Key input ports (``clk`` domain)

   ==============  =====  =====  ================================================
   Port            Dir    Width  Description
   ==============  =====  =====  ================================================
   ``key_valid``   in     1      key offered
   ``key_data``    in     320    search key, 20 fields of 16 bits
   ``key_tag``     in     16     returned with the result
   ``key_ready``   out    1      registered; a key is accepted when
                                 ``key_valid`` and ``key_ready`` are both high
   ==============  =====  =====  ================================================

Field *f* (0 to 19) of a key is ``key_data[16f+15:16f]``. ``key_ready`` is
high in every cycle except during core reset and for exactly one cycle for
each node read or node write. No other operation takes a key slot.

4. Result output
================

.. table:: Result ports (``clk`` domain)

   ==============  =====  =====  ================================================
   Port            Dir    Width  Description
   ==============  =====  =====  ================================================
   ``res_valid``   out    1      result valid for one cycle, no back-pressure
   ``res_rule``    out    16     rule index of the leaf; 0 when ``res_error``
   ``res_tag``     out    16     tag of the key
   ``res_error``   out    1      the walk failed
   ==============  =====  =====  ================================================

Results leave in the order in which keys were accepted, exactly 36 cycles
after acceptance: a key presented with ``key_valid`` and ``key_ready`` high
in cycle *c* (captured at the rising edge that ends cycle *c*) gives
``res_valid`` high in cycle *c* + 36, which follows 36 register stages. ``res_error`` is set for these
cases:

* no live root (before the first commit, and after a core reset);
* an uncorrectable ECC error in either half of a node that the key read;
* the key read a node whose free bit is set in that level;
* a node that is not a leaf, whose ``split`` is greater than
  ``NUM_BOUNDS``, or whose ``field_a`` or ``field_b`` is greater than 19;
* level 7 was passed without reaching a leaf.

After the first error the remaining levels pass the key on without a
memory read.

While ``res_valid`` is low, ``res_rule``, ``res_tag`` and ``res_error``
hold the values of the last result, across a core reset too. Before the
first result after power-up their values are undefined.

5. Node format and lookup
=========================

A node is 256 bits, stored as two 128-bit words (half 0 and half 1). Each
word holds 120 data bits and 8 check bits, so a node has 240 data bits
(``d[239:0]``). Half 0 holds ``d[119:0]`` and half 1 holds ``d[239:120]``.

.. table:: Node data fields

   ================  =================  ==================================================
   Field             Bits of ``d``      Meaning
   ================  =================  ==================================================
   ``leaf``          0                  node holds a rule and ends the walk
   ``epoch``         4:1                live epoch when the node was written (stamped)
   ``field_a``       9:5                key field index of dimension A, 0 to 19
   ``field_b``       14:10              key field index of dimension B, 0 to 19
   ``split``         18:15              boundaries 0 to split-1 belong to dimension A
   ``child_base``    27:19              base of the child block in the next level
   ``rule``          43:28              rule index of a leaf
   (reserved)        47:44              written as given, not used
   ``bound[i]``      63+16i:48+16i      boundary *i*, *i* = 0 to 11
   ================  =================  ==================================================

A build compares ``bound[0]`` to ``bound[NUM_BOUNDS-1]``. The other slots
are stored and ignored. This build has ``NUM_BOUNDS`` = 12.

5.1 Child address
-----------------

For a node that is not a leaf, with A = key field ``field_a`` and B = key
field ``field_b``:

* *a* is the number of indices *i* < ``split`` with ``bound[i]`` <= A;
* *b* is the number of indices ``split`` <= *i* < ``NUM_BOUNDS`` with
  ``bound[i]`` <= B;
* *wa* = clog2(``split`` + 1) and *wb* = clog2(``NUM_BOUNDS`` - ``split`` + 1);
* the child address is ``child_base | (a << wb) | b``, 9 bits.

Comparisons are unsigned. The child block holds 2^(wa+wb) nodes and
``child_base`` must be aligned to that size. The engine ORs and never
adds, so an unaligned base gives the OR. Boundaries are meant to ascend
within each dimension, but *a* and *b* are counts in every case.

5.2 Leaf and pass-through
-------------------------

A leaf ends the walk with its ``rule``. A level that receives a key whose
walk has ended (leaf or error) passes it on unchanged and does not read
its memory. Level 7's node must be a leaf, or the result has
``res_error`` set.

5.3 SEC-DED code
----------------

Each 128-bit word ``w`` is an extended Hamming code. Code positions 1 to
127 hold the Hamming word. Check bit *j* (*j* = 0 to 6) sits at position
2^j and the 120 data bits fill the other positions in increasing order
(data bit 0 at position 3, data bit 1 at 5, data bit 2 at 6, data bit 3 at
7, data bit 4 at 9, and so on). The stored word is:

* ``w[119:0]``: the 120 data bits of the half;
* ``w[126:120]``: check bits 0 to 6;
* ``w[127]``: overall parity, the XOR of ``w[126:0]``.

Check bit *j* is the XOR of the data bits whose position has bit *j* set.
On a read the syndrome *s* is the XOR of the positions of all set bits of
the Hamming word, and *p* is the XOR of all 128 bits. *s* = 0 and *p* = 0
is clean. *p* = 1 is a single error at position *s* (the parity bit when
*s* = 0), which is corrected and counted. *s* /= 0 with *p* = 0 is an
uncorrectable error. A key lookup adds one to CORRECTED for each level in
which its node needed a correction, whether in one half or in both, unless
that read ended in an error (an uncorrectable half or a free node). A
node READ returns the raw words and counts nothing.

6. Register port
================

.. table:: Register-port signals (``reg_clk`` domain)

   ==============  =====  =====  ================================================
   Port            Dir    Width  Description
   ==============  =====  =====  ================================================
   ``reg_req``     in     1      request level
   ``reg_write``   in     1      1 for a write, 0 for a read
   ``reg_addr``    in     16     register address (one address per 32-bit word)
   ``reg_wdata``   in     32     write data
   ``reg_ack``     out    1      registered acknowledge level
   ``reg_rdata``   out    32     registered read data, valid while ``reg_ack``
   ==============  =====  =====  ================================================

The handshake has four phases. The user raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all four until
``reg_ack`` is high. It then lowers ``reg_req``, and the block lowers
``reg_ack`` after it. The user raises the next request only after it has
seen ``reg_ack`` low. ``reg_rdata`` is zero except while ``reg_ack`` is
high after a read. Writes to unmapped or read-only addresses are
acknowledged and ignored. Reads of write-only registers, of unmapped
addresses and of bits outside the listed fields return zero, and writes to
those bits are ignored.

6.1 Register map
----------------

The registers are listed below. Reset values are those after ``rst_n``.

.. table:: Registers

   =============  ==========  =======  ==========  =========================================
   Address        Name        Access   Reset       Content
   =============  ==========  =======  ==========  =========================================
   0x0000         ID          RO       see text    0x0AC1 in [31:16], ``NUM_BOUNDS`` in
                                                   [15:8], 0x01 in [7:0]
   0x0001         STATUS      RO       0           [0] root valid, [1] draining,
                                                   [2] commit busy, [7:4] live epoch,
                                                   [16:8] live root
   0x0002         COMMIT      WO       -           [8:0] new root node in level 0
   0x0003         COMMAND     WO       -           [2:0] operation, [5:3] level,
                                                   [14:6] node address, [17:15] size
   0x0004         ALLOC       RO       0           [8:0] block base of the last ALLOC,
                                                   [31] last ALLOC failed; [8:0] is 0
                                                   when [31] is set
   0x0005         CORRECTED   RO       0           corrected single-bit errors, all levels,
                                                   saturating at 0xFFFFFFFF
   0x0006         ECC_FLIP    RW       0           [7:0] XOR into half 0 check bits
                                                   ``w[127:120]``, [15:8] into half 1
   0x0010-0x0017  WDATA0-7    RW       0           node data ``d[32n+31:32n]`` for a node
                                                   write (WDATA7 holds ``d[239:224]`` in
                                                   [15:0]; [31:16] ignored)
   0x0018-0x001F  RDATA0-7    RO       0           raw node word of the last node read:
                                                   half 0 ``w`` in RDATA0 to RDATA3,
                                                   half 1 in RDATA4 to RDATA7; RDATA\ *n*
                                                   holds ``w[32k+31:32k]`` of its half,
                                                   *k* = *n* mod 4
   =============  ==========  =======  ==========  =========================================

6.2 Commands
------------

A write to COMMAND starts one operation on one level. The access is
acknowledged when the operation has completed in that level, so a later
access always sees its effect, unless a core reset met the access
(section 2.1). Only one operation is outstanding.

.. table:: Command operations

   ====  =========  ==================================================================
   Code  Operation  Effect
   ====  =========  ==================================================================
   1     WRITE      encodes WDATA0-7 with the live epoch in ``d[4:1]``, XORs ECC_FLIP
                    into the check bits and writes the node at the address; takes one
                    key slot
   2     READ       reads the node at the address into RDATA0-7 without correction;
                    takes one key slot
   3     ALLOC      finds the lowest aligned block of 2^size nodes that are all free,
                    clears their free bits and returns its base in ALLOC; with none,
                    sets ALLOC[31] and changes nothing
   4     RETIRE     sets the retired bits of the aligned block of 2^size nodes that
                    contains the address; names allocated nodes only; withheld while a
                    commit is busy
   0, 5  (none)     no operation
   6, 7
   ====  =========  ==================================================================

6.3 Commit, drain and fold
--------------------------

A write to COMMIT swaps the live root to the given level-0 node and the
live epoch to the next value (modulo 16) at one clock edge. A key
accepted in the cycle of the swap belongs to the old epoch. The access is
acknowledged after the swap.

The keys of the old epoch then drain. When the old epoch's in-flight
count reaches zero, the top sends FOLD to all levels. FOLD sets every free
bit whose retired bit is set and clears the retired bitmap, in one cycle.
STATUS[1] (draining) is high after the swap while keys of the old epoch
are in flight, so it stays low for a swap with none in flight. STATUS[2]
(commit busy) is high from the swap until FOLD has been applied in every
level.

6.4 Requests that meet
----------------------

The outcomes where requests meet on one resource are listed below.

.. table:: Ordering rules

   ===================================  ==================================================
   Case                                 Outcome
   ===================================  ==================================================
   node operation and key stream at     the operation waits in its level's holding
   one level's memory                   register and uses the first cycle in which no
                                        valid key is at that level's memory input; the
                                        one-cycle drop of ``key_ready`` guarantees one
   ALLOC and FOLD at one level in one   both take effect: the block is cleared and the
   cycle                                retired nodes are freed
   a second COMMIT while commit busy    withheld (not acknowledged) until FOLD has been
                                        applied, then executed; dropped without effect
                                        if the request falls first (a port reset)
   RETIRE while commit busy             withheld until FOLD has been applied, so that it
                                        is freed by the next commit and not this one;
                                        dropped if the request falls first
   WRITE, READ, ALLOC while commit      executed at once
   busy
   register access during a core        not acknowledged during the reset; COMMIT,
   reset                                WRITE and RETIRE without effect after it,
                                        other accesses executed after it on the reset
                                        state; an access acknowledged before the reset
                                        is not executed again (section 2.1)
   ``reg_rst_n`` during a handshake     the port returns to idle; the core finishes an
                                        operation already started; see section 2
   READ of a node being written         cannot meet, since one operation is outstanding
   ALLOC or FOLD and a key read of one  order free
   node
   key read and node write of one node  ordered by the memory slot: a key that reads
                                        before the write slot sees the old node
   ===================================  ==================================================

7. Scan
=======

.. table:: Scan ports

   ================  =====  =====  ================================================
   Port              Dir    Width  Description
   ================  =====  =====  ================================================
   ``scan_en``       in     1      shift enable; also the test enable of every
                                   clock gate
   ``scan_mode``     in     1      test mode; reset pins drive the resets directly
   ``scan_in``       in     20     chain inputs
   ``scan_out``      out    20     chain outputs
   ================  =====  =====  ================================================

Chains 0 to 15 pass through two partitions each: chain 4j+k enters chain
*k* of level *j* and then chain *k* of level 7-*j*. Chains 16 to 18 hold
the top's ``clk`` flops and chain 19 its ``reg_clk`` flops. Both modes
hold ``scan_mode`` low in functional operation.
