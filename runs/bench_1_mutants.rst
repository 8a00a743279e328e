==========================================
Bench runs: mutants of both configurations
==========================================

The first sign-off mutant draw on the top (bench of commit 97c4de4 and the
RTL of that time, ``NUM_BOUNDS`` = 10) caught 17 of 30 mutants over all
modules, against a bar of 26. Coverage passed at the same time. The tool's
own lines were::

    FAIL  mutants      1 of 2 items passed, 748 s
            fail all: 56.667 % (at least 85), 17 of 30 caught (2 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 64 s

Three groups of survivors stood out. Several sat in boundary slots 10 and
11, which a build of ``NUM_BOUNDS`` = 10 stores but never compares. The
result fields changed while ``res_valid`` was low and no check read them.
The allocator, the root register of the commit and the scan-mode reset
bypass were exercised only at small addresses or not at all.

The fixes were these. ``NUM_BOUNDS`` went to 12 for the size target, which
also puts every boundary slot to use. The interface document now states
that the result fields hold between results, and the bench checks them in
every cycle. New cases allocate whole levels at mixed sizes, commit roots
with every address bit set, reset the engine with a command held in a
level, and apply both resets with ``scan_mode`` high. The new hold check
found a fault in the RTL: level 7 leaves reset one cycle after the result
register, so a key arriving then overwrote the held fields. The result
register now loads only out of reset (commit 3a366cc onwards).

The draws after the fixes are listed below.

=============  ===========================  ==============  ==============
Configuration  Bench and RTL                All (bar 26)    Control (bar 14)
=============  ===========================  ==============  ==============
acl_top        97c4de4, NUM_BOUNDS 10       17 of 30        passed
acl_top        working tree of 20:35        18 of 30        passed
acl_part       working tree of 20:35        20 of 30        passed
acl_part       clean clone of 3a366cc       passed          passed
acl_top        clean clone of 3a366cc       passed          passed
=============  ===========================  ==============  ==============

The survivors left on the top are a root-gate enable register stuck at its
own reset value, a clock-gate test pin inverted, the spine-busy term of the
hub gate, a high bit of the saturating CORRECTED counter, and two terms of
the allocator's free check that the hub never exercises because only one
node operation is outstanding. The first four change only power or need
more than 2^32 corrected lookups, so no short run reaches them.
