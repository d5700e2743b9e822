Release 1.7: register-port mend and reset-port repair
=====================================================

Run 045 mends two faults of the released layouts by an ECO on the routed
databases of release 1.1 and of the 1 GHz grade, in ``build/1.7`` and
``build/1ghz-1.7``. It ran in the working build, which was first rebuilt
from the committed files, since the machine had been replaced. The routed
DEFs of releases 1.0 and 1.1 came out with sha256 ``2ce624ef…`` and
``79b7410d…``, the grade's ``dca72e0c…``, and the committed abstracts and
models of all three and of release 1.6 rebuilt byte for byte.

Register port after scan mode
-----------------------------

A scan shift leaves the ``csr_clk`` flops of the register-port crossing in
any state, and only a core reset is asked for after scan mode. With the
request level high and the port idle (or in the unused state code), a core
reset alone never frees the port: ``request_level`` is cleared only where
PORT_BUSY ends, the core's ``request_seen_low`` is cleared by the reset and
set only on a low request, so no access starts, and the port waits in
PORT_BUSY for ever.

The testbench's new ``port_recovery`` run (own build, since it sets flops
inside the design) starts the port's flops in 46 states, 40 of them random,
with the ``csr_rst_n`` synchroniser stages at 1, gives ``rst_n`` alone for 4
cycles, reads INFO after the init sweep and then writes and reads CONTROL.
``make bench-port-recovery`` on the released RTL::

   caught on the released RTL at 1.176 ns: ERROR at 32915.530 ns, core cycle 27989: idle with request level 1: read of INFO unanswered after a core reset alone
   caught on the released RTL at 1.0 ns: ERROR at 32827.530 ns, core cycle 32828: idle with request level 1: read of INFO unanswered after a core reset alone

``eco/port_handshake.patch`` holds the request level low in every state
but PORT_BUSY. On the mended copy the first version of the run failed in
nine cases: a PORT_BUSY start whose acknowledge synchroniser holds a 1
completes at once, with ``csr_err`` as the core left it and no access. That
acknowledge, like the one from the core-ready level falling, comes before
the init sweep ends, so the run allows one acknowledge without an access
until then and fails on any other. With that, every case passes at both
clocks (every read of INFO in 5 ``csr_clk`` cycles), and with the mended
list pointed at the released RTL the target fails. The twelve runs of the
sign-off's bench are unchanged.

Reset ports
-----------

The new own check ``reset_ports`` times ``rst_n`` to ``dmd_ready`` and
``csr_rst_n`` to ``csr_ack`` at SS with the clear arcs enabled. Without
them the timer finds no path (the check then fails), and no flow session or
sign-off run had timed these paths. Every released layout missed:

==================  ==================  ==================
layout              ``rst_n``, bound    ``csr_rst_n``,
                                        bound 400 ps
==================  ==================  ==================
release 1.0 / 1.1   449.3 ps (410)      531.7 ps
1 GHz grade         389.7 ps (348)      542.8 ps
release 1.6         449.8 ps (410)      570.4 ps
==================  ==================  ==================

On release 1.1 the reset pin reaches the synchroniser through four buffers
(128 ps) and ``csr_rst_n`` through six (199 ps) over 90 and 150 um, the
port gate of ``dmd_ready`` takes the synchroniser output after an inverter
pair and a buffer of the reset tree (105 ps), and that of ``csr_ack`` from
the bypass gate itself, which drives the 44 flops of the domain (71 ps). The
input chains are bounded from below by the removal check of the
synchronisers in the shift mode at FF (19 to 62 ps of slack), so they were
left alone.

ECO
---

``eco/port_mend.tcl`` on each routed database:

* the mend's six gates beside the request flop, placed in room taken from
  the fill beside it (91 fill and decap cells at 850 MHz, 87 on the grade);
* for each reset port, a copy of the synchroniser's bypass gate with the
  same four inputs, beside the port's gate, which then takes its reset
  input from the copy;
* only the new gates placed, every other cell locked, and the nets of the
  new gates and those that lost a pin to them routed again from M2 (21 and
  22 nets).

The timing stage (``flow/timing_eco.tcl`` with ``TIMING_CLEAR_ARCS=1``)
then repairs on extracted wires. At 850 MHz the worst setup at SS went from
-79.8 to +8.1 ps by resizing five cells, short of the 30 ps aimed at; on the
grade from -119.1 to +18.1 ps by resizing 20. With a hold margin of 3 ps the
first trial also padded 60 endpoints that met hold with 45 buffers, so the
stage takes only real hold misses (margin just under 0) and added none.

================================  ==============  ==============
figure                            850 MHz         1 GHz
================================  ==============  ==============
``rst_n`` to ``dmd_ready``        342.5 ps        330.8 ps
                                  (bound 410)     (bound 348)
``csr_rst_n`` to ``csr_ack``      393.4 ps        380.2 ps
                                  (bound 400)     (bound 400)
cells added, resized, moved       8, 4, 1         8, 18, 6
nets routed again (sign-off)      33              52
models against the block          0.95 ps         0.44 ps
clock-tree arcs against released  0.05 ps         0.15 ps
================================  ==============  ==============

The abstracts are byte for byte those of release 1.1 and of the grade. The
own equivalence job proves both routed netlists equal to the mended RTL
(12 and 10 s), and the 850 MHz one fails against the released RTL. Every own
check passes on both layouts.

Sign-off
--------

``make signoff-r17-run SIGNOFF_FLAGS="--record -j 8"`` in the working
build gave SIGNOFF PASS for ``tsa-1.7`` with 30 checks (frozen 5 of 5,
goals 16 of 16); the grade's layout was checked there with ``--only
slack,frozen`` alone. Setup at SS and hold at FF are release 1.1's within
0.1 ps (+176.8 and +5.5 ps), power 61.295 mW; the grade's +128.3 and
+8.1 ps.

``make signoff SIGNOFF_FLAGS="--record -j 8"`` then ran on a clean checkout
of commit ``217bc65``, with every layout built there from the committed
files. It gave SIGNOFF PASS for all six configurations (``tsa`` 28
checks, the others 29 each; the lock, which a checkout outside the project
folder cannot reach, passed in the working build). The routed DEFs of all
six layouts were byte for byte the working build's:

==============  ==============
layout          DEF, sha256
==============  ==============
release 1.0     ``2ce624ef…``
release 1.1     ``79b7410d…``
1 GHz grade     ``dca72e0c…``
release 1.6     ``b8384de3…``
release 1.7     ``07fb3178…``
1.7, 1 GHz      ``976bd9da…``
==============  ==============

Every recorded figure of ``tsa``, ``tsa-1.1``, ``tsa-1ghz`` and
``tsa-1.6`` stayed as it was; ``tsa-1.7``'s equalled the working build's.
On the grade's layout of release 1.7: setup +128.3 ps, hold +8.1 ps, power
72.356 mW, frozen 5 of 5 and goals 16 of 16 (8 cells added, 18 resized,
6 moved, 52 nets routed again). The own checks passed on both release 1.7
layouts, and the reset-port check failed on release 1.0, 1.1, the grade and
release 1.6 with the figures above.

``signoff run signoff/tsa-1.7.toml --release`` and ``signoff run
signoff/tsa-1ghz-1.7.toml --release`` in the working build, after the
clean run's figures of the grade's layout were recorded, each gave SIGNOFF
PASS with 31 checks (record 22 of 22)::

   SIGNOFF PASS tsa-1.7: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tsa-1ghz-1.7: 31 passed; not applicable: antenna, levels, faults

DRC. ``runs/drc_changed.py`` finds the windows of the DRC draws' grid in
which each ECO layout differs from its start: 56 of the 306 wired windows
at 850 MHz and 59 on the grade, along the rerouted reset and port nets and
beside the new gates. The rest were checked on the released layouts (runs
026, 027, 034 and 038). Seeds were screened (212 and 215) and chosen for
the changed windows alone (``drc_screen.py choose --windows``), and the
whole draws ran at ``-j 2``, up to five side by side:

==============  =================================  ================
layout          draws                              changed windows
                                                   checked
==============  =================================  ================
850 MHz         default (working build's sign-off  56 of 56
                run), seeds 3, 43, 66, 239, 8,
                24, 74, 47, 60
1 GHz           default (the clean checkout's      59 of 59
                sign-off run), seeds 13, 38, 105,
                33, 239, 8, 39, 44
==============  =================================  ================

Every draw passed with no marker beyond the stock blocks' rules (each read
28,000 to 31,400 of those, in 12 to 16 rules). The grade's default draw ran
on the GDS of the clean checkout, streamed from the same routed DEF.

Not run
-------

* The ``port_recovery`` run at ``FRAME`` 128, and with seeds other than 1.
* ``make formal`` on the mended unit, and the power breakdown of the two
  release 1.7 layouts (their sign-off power is release 1.1's and the
  grade's within 0.002 mW).
* An ECO of release 1.6, which is not released.
