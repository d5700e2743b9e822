Mutants counted as hung at the two clocks
=========================================

Run 036 counted 23 mutants of the default draw as caught by hanging at
1 GHz and 9 at 850 MHz, with the same kill counts. Run 039 looks for the
cause. No file of the design, the testbench, the flow or the configuration
changed; the build is that of runs 036 and 038.

Runs
----

The default mutant draw ran once more at both clocks, side by side on an
otherwise idle machine (14 threads on 15 cores)::

   signoff run signoff/tsa-1ghz.toml --only design,mutants -j 7 --out build/signoff/mut-1ghz-quiet
   signoff run signoff/tsa-1.1.toml  --only design,mutants -j 7 --out build/signoff/mut-1.1-quiet

Both passed (455 s and 474 s), with the survivors of run 036 (mutants 6,
25 and 109) and three mutants proved equivalent:

=================  ======  ====  ========  ==========  ============
draw               caught  hung  survived  equivalent  kills
=================  ======  ====  ========  ==========  ============
1 GHz, run 036     --      23    3         --          28/30, 19/20
850 MHz, run 036   --      9     3         --          28/30, 19/20
1 GHz, run 039     40      7     3         3           28/30, 19/20
850 MHz, run 039   24      23    3         3           28/30, 19/20
=================  ======  ====  ========  ==========  ============

The counts of run 036 come from its record; its output folders no longer
exist, so its split into caught and equivalent is not given. The count
moved from one clock to the other between the two runs, with the same
design and bench.

Which run tries a mutant first
------------------------------

``mutants/mutants.csv`` names the run that caught each mutant or in which
it hung. At 850 MHz, 28 of the 50 mutants ended in the ``mixed`` run, and
18 of the 23 hung ones hung there. At 1 GHz, 25 ended in ``backpressure``,
4 of the 7 hung ones in it and 3 in ``swaps``. In the check's own run
without a mutant (``mutants/bench0``), the fastest run was ``mixed`` at
850 MHz (0.415 s, then ``lower`` 0.449 s and ``oversub`` 0.504 s) and
``backpressure`` at 1 GHz (0.356 s, then ``lower`` 0.423 s). The check
thus tries first the run that was fastest in its run without a mutant, and
several runs lie within a few tens of milliseconds of each other, so the
first run, and with it the count of hung mutants, follows the machine's
load at that moment.

Why a run hangs
---------------

Each run of the check has 12 s of CPU time (``ulimit -S -t 12`` in the
run scripts that the check writes). Each of the 30 hung runs was started
again by hand from its ``runs/N.log.cmd``, with the check's own bench
binary and without that limit, ten side by side:

* 29 of them end with BENCH FAIL after 14 to 27 s. In 23 the bench
  finds the fault early (row faults, counts and targets, with up to
  249,902 errors) but carries on to the end of the run, whose settle waits
  allow up to 400,000 cycles a check. In six (850 MHz: mutants 0, 14, 23,
  95 and 107; 1 GHz: 95) the design stops after a few errors, and the
  bench's watchdog ends the run at 1,000,000 ns of simulated time, which
  took the simulator 14.6 to 16.9 s.
* One, mutant 8 at 850 MHz in ``mixed`` (``tsa_alloc_ctrl.sv:214``, bit 6
  of ``capture_slot`` inverted), never ends: it was stopped after 300 s.
  It prints 40 errors ("row of slot 0: input 28 appears twice" and
  similar) by 19,892 ns. Three stack samples taken with gdb after 20 s show
  the reference model's ``run_update`` (in ``sweep_step``, ``next_short``
  and ``free_slots``) running in zero simulated time. ``measure_update``
  loads the model from the frame that the design returned, and here that
  frame is not a partial permutation; the model's sweep then never brings
  the over-target pairs down, and its loop has no bound. Since simulated
  time stands still, the watchdog cannot fire.

Every hung mutant is caught either way: each of the 30 runs prints errors
or the watchdog's line before the limit or the stop.

Findings
--------

* The difference in hung counts between the clocks comes from the order
  in which the check tries the runs, not from the design or the clock.
* The bench does not end a run at its first error, and its watchdog
  (1,000,000 ns) takes about 15 to 17 s of simulation, so on a broken design a
  run can outlast the check's 12 s. The check counts such mutants as hung.
* On a design that returns a frame that is not a partial permutation, the
  reference model can loop without end, and the run then never prints
  BENCH FAIL; run by hand, it hangs after its error lines. The bench and
  the model are locked, so neither is changed here. Both are listed as
  open in the README.

Not done
--------

* The bench and the model were not changed (locked).
* The hung runs of run 036 could not be examined, as its output folders
  were removed.
* Mutant draws other than the default draw were not run again.
