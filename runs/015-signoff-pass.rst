Sign-off pass
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
``66f37b6``, which has the empty memory cells in the GDS and the bench's
counter and wrap-around checks. The flow took about 5 minutes to the GDS,
the sign-off run 24 minutes and the own checks 4 minutes::

   PASS  drc          3 of 3 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1430 s
   SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every own check passed. The run wrote ``runs/signoff.csv``, which later
runs are held to.

==============================  ==========  ==========
figure                          run 014     run 015
==============================  ==========  ==========
DRC markers beyond stock rules  98          0
mutants caught, all / control   27 / 19     29 / 19
bench update cycles, seed 1     5,141       5,284
setup WNS, func, SS             +118 ps     +118 ps
hold WNS, func, FF              +3.8 ps     +3.8 ps
==============================  ==========  ==========

The update figure grew because the workload run now clears and checks the
event counters between its phases, which moves the random stream. The hold
margin at FF is thin, on a scan path into the busy-row cache. The DRC deck
ran on 72 of the 360 windows of the die, as the sign-off samples them.
