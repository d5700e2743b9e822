Release 1.4
===========

Release 1.4 is commit ``785e485``. It corrects case F1 of the testbench
(run 036) and changes no RTL, constraint, flow script or layout. Run 037 is
``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean checkout of that
commit, in a folder of its own with an empty build folder. It rebuilt
release 1.0's layout, the repair of release 1.1 and the 1 GHz grade from
synthesis, signed off all three and ran the own checks on release 1.1's
layout and on the grade's. The command ended with exit 0 after 111
minutes, with three DRC draws of the grade running beside it.

=================  =============================  =============================
configuration      run 035 (release 1.3)          run 037 (release 1.4)
=================  =============================  =============================
``tsa``            SIGNOFF PASS, 29 passed        SIGNOFF PASS, 29 passed
``tsa-1.1``        SIGNOFF PASS, 30 passed        SIGNOFF PASS, 30 passed
``tsa-1ghz``       SIGNOFF OPEN, 26 passed; open  SIGNOFF PASS, 30 passed
                   bench, coverage, mutants,
                   gatesim
=================  =============================  =============================

The routed DEFs of release 1.0 (``build/flow/6_final.def``) and release 1.1
(``build/eco/7_final.def``) are byte for byte those of runs 026 and 035,
and the grade's (``build/1ghz/6_final.def``) is byte for byte that of runs
033 and 035. The recorded figures of all three configurations came out
equal to those in ``runs/signoff.csv``, which the run left unchanged. Every
own check passed on both layouts, with the figures of run 035.

The grade's function checks in the whole sign-off::

    PASS  bench        16 of 16 items passed, 794 s
    PASS  coverage     3 of 3 items passed, 1055 s
    PASS  gatesim      24 of 24 items passed, 1263 s
    PASS  mutants      2 of 2 items passed, 1699 s
            note: survivor 6 (all): rtl/tsa_sweep.sv:123: u_allocator.u_sweep.row_out[23] stuck at 1 ...
            note: survivor 25 (all): rtl/tsa_scanner.sv:182: u_allocator.u_scanner.blocked_mask[15] inverted ...
            note: survivor 109 (control): rtl/tsa_req_table.sv:166: u_allocator.u_req_table.modify_release inverted ...
    SIGNOFF PASS tsa-1ghz: 30 passed; not applicable: antenna, levels, faults, record

The mutants of the default draw were caught 28 of 30 and 19 of 20 with both
configurations, and line and branch coverage were 99.331 % and 99.145 %,
as in run 036. The twelve runs took 35.9 s in ``tsa``'s bench check and
33.6 s in the grade's.

``signoff run signoff/tsa-1.1.toml --release -j 4`` and ``signoff run
signoff/tsa-1ghz.toml --release -j 4 --out build/signoff/tsa-1ghz-release``
then ran on the same build, side by side, and ended::

    SIGNOFF PASS tsa-1.1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tsa-1ghz: 31 passed; not applicable: antenna, levels, faults

Both record checks passed with all 22 items, so every recorded figure,
the bench figures included, was met again. In these two runs, with three
DRC draws and a landing check (``.ci/run``) on the machine as well, the
twelve runs took 36.1 s at 850 MHz and 40.9 s at 1 GHz. The grade's time
is over the 40 s that the sign-off advises, on a machine with more work
than cores. Its bench check took 33.6 s in the whole sign-off above and
37.7 s in run 036.

Not run in this record: the DRC draws beyond each sign-off's default draw,
which the grade's whole-die count continues in its own record.
