1 GHz route
===========

Run 032 routed run 031's database in detail (``make grade-gds``), from M2
to M7, and then took the grade through the repair stage on extracted wires,
the marker ECO, the finish, the views and a first whole sign-off
(``signoff run signoff/tsa-1ghz.toml``). The route stage ended at +126.8 ps
of setup at SS, 12 ps better than at global route, with no signal wire on
M1. The router's checker left only its 404 markers where pins and rails
meet the notch, 406 after the marker ECO's count, which treats the die's
outside as an obstruction, and no other.

Last violations
---------------

The router's own extraction showed one hold miss at FF, on the stream
input ``dmd_data[30]`` into the skid buffer's ``skid[18]``: the port's
buffer had been swapped to SLVT by the setup repair, and the flop's clock
arrived 21.6 ps after the reference register's. The new stage
``flow/timing_eco.tcl`` (``make grade-timing-eco``) reads the routed
database, extracts it, and where a scene misses, repairs setup and hold on
the extracted wires with the fill taken out, legalises only the new and
resized cells while every other cell is locked, and routes again the nets
of the changed cells alone:

====================  ==========  ==========
scene                 before      after
====================  ==========  ==========
func SS setup, hold   +126.8,     +126.8,
                      +5.4 ps     +25.9 ps
func FF setup, hold   +278.2,     +276.0,
                      -0.8 ps     +8.9 ps
shift FF hold         -0.8 ps     +9.0 ps
cells added or        -           43
resized
nets routed again     -           86
====================  ==========  ==========

The sign-off, which extracts again and removes the reconvergence
pessimism, had timed the same path at +4.6 ps before the repair.

First sign-off
--------------

The whole sign-off of the repaired layout passed placement, size, grid,
structure, design, crossings, frozen (ports, pins, pin order and outline
of release 1.0), equivalence, macros, parasitics, electrical, corners,
slack (setup +124.0 ps, hold +8.9 ps), LVS, routing, ``rtl``, the
constraint checks and the DRC draw. It failed four checks:

* ``power`` and ``ir`` could not find the workload run. The shared table
  named the run ``test=workload,seed=1``, and the grade's runs carry
  ``+period_ns=1.0`` in their names. Each configuration now names its own
  workload run.
* ``record``, which needs the grade's row in ``runs/signoff.csv``, written
  by a run with ``--record``.
* ``gatesim``, with ``bench``, ``coverage`` and ``mutants`` open: the
  locked bench's ``sweep`` run fails at 1.000 ns in its case F1, on the RTL
  and on both netlists. The cause is in the bench (the specification's
  Verification section), so the run stays a listed miss in ``tb/pending``.

The own checks found one more miss. The slew at every pin of the clock
trees, measured for the first time, was 75.9 ps at SS at the input of the
second buffer of the ``csr_clk`` tree, over the 70 ps that the tree is
built to. Run 033 mends it.

Not run: the own checks' DRC draws beyond the sign-off's default draw.
