Release 1.3
===========

Release 1.3 is commit ``01e4a91``. It adds the 1 GHz grade (runs 029 to
034) as a third configuration beside the two released layouts. Run 035 is
``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean checkout of that
commit, in a folder of its own with an empty build folder. It rebuilt
release 1.0's layout, the repair of release 1.1 and the grade from
synthesis, signed off all three and ran the own checks on release 1.1's
layout and on the grade's. The command ended with exit 0 after 98 minutes,
16 of them beside a landing check (``.ci/run``) of a later commit.

=================  ==========================================================
configuration      verdict
=================  ==========================================================
``tsa``            SIGNOFF PASS, 29 passed
``tsa-1.1``        SIGNOFF PASS, 30 passed
``tsa-1ghz``       SIGNOFF OPEN, 26 passed; open: bench, coverage, mutants,
                   gatesim
=================  ==========================================================

The routed DEFs of release 1.0 (``build/flow/6_final.def``) and release 1.1
(``build/eco/7_final.def``) are byte for byte those of run 026, although
the route, ECO and clock-tree stage scripts gained inputs for the grade.
The grade's routed DEF is byte for byte that of run 033, and its GDS
differs from run 033's only in the time stamps of its records. The
recorded figures of all three configurations came out equal to those in
``runs/signoff.csv``, which the run left unchanged.

Every own check passed on both layouts. On release 1.1 the new figures are
the clock tree slew, at most 59.0 ps on ``clk`` and 70.6 ps on ``csr_clk``
at SS, which no limit holds there, and the abstract's comparison with the
committed one (no difference). On the grade they are those of run 033:
utilization 55.61 % at the floorplan and 57.31 % final, SLVT 3.92 %, grid
16.12 % and 8.00 % of M6 and M7, flop skew 24.8 and 22.4 ps at SS and FF,
tree slew at most 57.6 ps against 70 ps, scan shift through all 16 chains,
no unknown control output, no shape above M7 and the abstract equal to
``views/tsa.lef`` in pins, layers and outline.

The grade's four open checks are the locked bench's ``sweep`` run at
1.000 ns and the checks that need every run to pass (``tb/pending``):

::

    OPEN  bench        15 of 16 items passed, 872 s
            fail run/test=sweep,seed=1,period_ns=1.0: BENCH FAIL 1 errors in
            test sweep, after: ERROR at 131379.530 ns, core cycle 131380: F1:
            (9,4) has 9 of 8 slots 3064 cycles after its raise, with a
            lowering word every 32 cycles

``signoff run signoff/tsa-1.1.toml --release -j 6`` and ``signoff run
signoff/tsa-1ghz.toml --release -j 6`` then ran on the same build, side by
side, and ended::

    SIGNOFF PASS tsa-1.1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL tsa-1ghz (not signed off): 27 passed; failed: bench,
    coverage, mutants, gatesim; not applicable: antenna, levels, faults

Release 1.1 passes its release bars, the record of its figures included.
The grade fails its release bars on the same four checks, since a release
run allows nothing open. Its record check passed, with the figures of run
033.
