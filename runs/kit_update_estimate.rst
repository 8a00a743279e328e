==========================================
Kit update: cost on the signed-off levels
==========================================

The kit update withdraws cells and raises the wire capacitance of M1 to M7
(section 16 of the specification). Before the ECO is written, this run
times the signed-off partition and top of run top_15 with the raised
capacitance, with and without the withdrawn instances swapped, to show
what the ECO must repair and how many instances it will change.

1. Method
=========

``make kit-update`` derived the updated kit into ``build/kit_update``
(``eco/kit_update.py``, commit d0f07d3) in 6 s, and ``make
kit-update-check`` (``eco/kit_update_check.py``, commit 9addd9d) passed on
it in 9 s. ``make kit-update-fault`` (18 s) showed the check failing on an
M5 factor of 1.08 and on ``NAND2xp33`` of LVT left in the TT Liberty::

   FAULT CAUGHT: wrong_factor: MISS  rcx_patterns.rules: Metal 5 OVER 0, row 1: M5 capacitance x1.080002, not x1.06
   FAULT CAUGHT: withdrawn_cell: MISS  asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib: withdrawn cell NAND2xp33_ASAP7_75t_L left in

``make kit-update-estimate`` (``eco/estimate.py`` with
``eco/extract.tcl``, ``eco/estimate_swap.tcl`` and ``eco/estimate.tcl``,
commit 3a77075) then ran on copies of run top_15's ``part/6_final.odb``,
``top/6_final.odb`` and partition views in the build folder, equal to the
originals by SHA-1. It extracts each level twice, with the kit's rules and
with the derived ones, by the flow's method (the kit's via resistances, one
process corner). The stock extraction equals sign-off's SPEF of both levels
apart from the date. A scratch copy of each database gets every withdrawn
instance swapped for its LVT twin.

Each level is timed in three states, at SS, TT and FF in func and shift
mode, in one OpenROAD session each (36 sessions, 3 threads, two at a time).
The signed-off state reads the stock extraction and the kit's Liberty, the
raised state the derived extraction, and the swapped state also the
swapped copy and the derived Liberty. A session stops on any instance
without a Liberty view, so the swapped state also shows that no withdrawn
cell is left. Each session reads its inputs as sign-off does: the SEQ
Liberty with the clock gates' falling-only arcs made unconditional, the
SPEF before and after the SDC, propagated clocks, on-chip variation, and
recovery, removal and clock-gating checks. The top reads the partition's
view of the corner. The whole run took 7 min 38 s, of which the
extractions took 9 to 15 s each and the timing sessions 429 s. Repeated at
commit 69a8e73, which changes only a comment, it gave the same figures in
7 min 5 s.

2. Results
==========

The signed-off state repeats sign-off's own figures to the rounding
(setup +5.02 ps partition and +22.18 ps top at SS, hold +10.08 ps and
+5.18 ps at FF, clock slew 49.79 ps and 57.91 ps at TT). The raised rules
add 8.1% of wire capacitance on the partition and 7.8% on the top, with
every net's resistance unchanged::

   acl_part  wire capacitance: 39.990 pF stock, 43.238 pF raised (x1.0812, per net x1.0600 to x1.1000, 0 nets over x1.10)
   acl_top   wire capacitance: 134.346 pF stock, 144.885 pF raised (x1.0784, per net x1.0600 to x1.3668, 347 nets over x1.10)

The 347 top nets that gain more than 10% are short ones. The one looked
at, between two partitions' wake pins, has a coupling to a neighbouring
net in the raised extraction that the stock extraction does not list.

The partition's figures are listed below in ps. The partition holds no
withdrawn instance, so the swapped state equals the raised one. No state
has a slew or capacitance violation.

.. table:: acl_part before and after the update

   ======  =====  =======  =======  ======  =======  =============  ===========
   Corner  Mode   Setup    Setup    Hold    Hold     Failing setup  Clock slew
                  before   after    before  after    ends after     before/after
   ======  =====  =======  =======  ======  =======  =============  ===========
   SS      func   +5.02    -13.66   +29.16  +29.95   17             61.45/64.78
   SS      shift  +6171.7  +6154.8  +29.16  +29.95   0              61.45/64.78
   TT      func   +104.65  +100.50  +17.77  +18.34   0              49.79/52.54
   TT      shift  +6380.8  +6367.5  +17.77  +18.34   0              49.79/52.54
   FF      func   +147.61  +144.27  +10.08  +10.30   0              45.17/47.66
   FF      shift  +6496.1  +6485.8  +10.08  +10.30   0              45.17/47.66
   ======  =====  =======  =======  ======  =======  =============  ===========

The 17 failing endpoints at SS (TNS -72.92 ps) are the node compare
registers (``ec_low_less_equal_a[7]_reg/D`` at -13.66 ps, ``ec_low_*``,
``ec_high_*``), ``alloc_base[6]_reg``, ``node_free_reg`` and five
``hold_data`` bits at -0.18 to -1.81 ps. Their 17 worst paths hold 233
distinct instances. The clock slew stays under 60 ps at TT.

The top's figures are listed below in ps, after the raised capacitance and
then after the five SLVT scan flops went to LVT. Hold is the same after
the swaps as with the raised capacitance alone, and no state has a failing
endpoint or a slew or capacitance violation.

.. table:: acl_top before and after the update

   ======  =====  =======  =======  =======  ======  ======  ===========
   Corner  Mode   Setup    Setup    Setup    Hold    Hold    Clock slew
                  before   raised   swapped  before  after   before/after
   ======  =====  =======  =======  =======  ======  ======  ===========
   SS      func   +22.18   +11.07   +4.91    +29.26  +30.79  68.00/71.44
   SS      shift  +461.88  +448.76  +448.76  +29.26  +30.79  68.00/71.44
   TT      func   +203.44  +198.16  +198.16  +18.61  +19.80  57.91/60.27
   TT      shift  +592.82  +582.79  +582.79  +18.61  +19.80  57.91/60.27
   FF      func   +279.84  +275.91  +275.91  +5.18   +5.27   56.61/58.82
   FF      shift  +661.27  +652.88  +652.88  +5.18   +5.27   56.61/58.82
   ======  =====  =======  =======  =======  ======  ======  ===========

At TT the clock slew exceeds sign-off's 60 ps limit on three register clock
pins, all on the net of ``clkbuf_leaf_3__09492_`` (worst
``pair_1_6_cmd_data[230]$_DFF_P_/CLK``, 60.27 ps). The five swapped flops
are ``u_hub.corrected_count[0]``, ``[22]``, ``[23]`` and ``[24]``
(``SDFHx1``) and ``pair_1_6_corrected[1]`` (``SDFHx4``). They cost 6.2 ps
of setup at SS, which stays positive.

3. Estimate of the ECO
======================

The changes that the ECO needs, counted as section 16.3 of the
specification counts them, are estimated below. Setup needs at least one
cell on each failing endpoint's path and at most every cell on those
paths. Hold needs a delay cell at each failing endpoint, and a clock net
over the slew limit a larger driver.

.. table:: Estimated changed instances

   ========  =========  =====  ==========  ====  =====  ============  ==============  =========
   Level     Instances  Swaps  Setup       Hold  Clock  Total         Share           Limit
   ========  =========  =====  ==========  ====  =====  ============  ==============  =========
   acl_part  26,158     0      17 to 233   0     0      17 to 233     0.07 to 0.89%   1,569
   acl_top   21,484     5      0           0     1      6             0.03%           1,289
   ========  =========  =====  ==========  ====  =====  ============  ==============  =========

Both levels lie far below the limit. The partition's ECO is a setup repair
of 14 ps at SS, mostly on the node compare paths, and the top's is
the five flop swaps and one clock buffer. The top keeps only 4.9 ps of
setup at SS, which the partition's new views will move.

4. Not run or not checked
=========================

No repair was run. The setup and clock figures above are bounds from the
failing paths, not an ECO's count, and a setup repair can cost hold.
The top was timed with the partition's views of run top_15, written from
the stock extraction, so its boundary paths do not see the partition's
raised capacitance or its ECO. Flat timing across the levels, the clock
tree across the hierarchy, power, IR drop and sign-off itself were not
run with the derived kit. The figures rest on the memory's typical-only
view and on the partition's views, so they are estimates. The partition's
clock slew of 64.78 ps at SS is over 60 ps, but sign-off's limit holds at
TT only.
