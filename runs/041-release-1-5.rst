Release 1.5
===========

Release 1.5 is commit ``8c8f670``. It adds ``make power-breakdown`` (run
040) to ``make signoff`` and changes no RTL, testbench, constraint, flow
script, configuration or layout. Both grades stopped at the breakdown, so
the release has no recovery stage and no new configuration, and no
``--release`` run was due. Run 041 is ``make signoff SIGNOFF_FLAGS="--record
-j 8"`` on a clean checkout of that commit, in a folder of its own with an
empty build folder. It rebuilt release 1.0's layout, the repair of release
1.1 and the 1 GHz grade from synthesis, signed off all three, ran the own
checks on release 1.1's layout and on the grade's, and then the power
breakdown of both. The command took 122 minutes and printed no error from make, which
stops with one when any step fails; its exit status itself was not kept.
Run 040's breakdown ran beside it for its first 21 minutes.

=================  =============================  =============================
configuration      run 037 (release 1.4)          run 041 (release 1.5)
=================  =============================  =============================
``tsa``            SIGNOFF PASS, 29 passed        SIGNOFF PASS, 29 passed
``tsa-1.1``        SIGNOFF PASS, 30 passed        SIGNOFF PASS, 30 passed
``tsa-1ghz``       SIGNOFF PASS, 30 passed        SIGNOFF PASS, 30 passed
=================  =============================  =============================

The routed DEFs of release 1.0 (``build/flow/6_final.def``), release 1.1
(``build/eco/7_final.def``) and the grade (``build/1ghz/6_final.def``) are
byte for byte those of run 037, and so of runs 026 and 033. The recorded
figures of all three configurations came out equal to those in
``runs/signoff.csv``, which the run left unchanged, and the power is
61.2948 and 72.3550 mW as in run 037. Every own check passed on both
layouts. The twelve bench runs took 30.7 s in ``tsa``'s bench check,
36.0 s in ``tsa-1.1``'s and 33.4 s in the grade's.

The power breakdown of both layouts, from this run's own sign-off folders,
passed every comparison with the sign-off's table and groups. Its tables
(``build/power/<layout>/breakdown.rst``) and the rows of each instance are
byte for byte those of run 040, which read run 037's folders, both made by
the scripts of the release commit. (Commit ``103b368`` later moved the stated
memory power out of the table's internal column, and changed nothing
else.)::

   PASS power_breakdown power_mw 61.2948 (sign-off 61.2948)
   FIGURE estimates_total_mw 0.1082
   FIGURE decision stop at the breakdown
   PASS power_breakdown
   PASS power_breakdown power_mw 72.3550 (sign-off 72.3550)
   FIGURE estimates_total_mw 0.1144
   FIGURE decision stop at the breakdown
   PASS power_breakdown

Not done: no further DRC draws, since the layouts are byte for byte those
of runs 027 and 038, which checked every window that holds wires.
