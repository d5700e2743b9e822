Release 1.6 full layout and sign-off
====================================

Run 043 builds release 1.6's full layout in ``build/1.6`` with the settings
of trial 042d, after the goals were set from that trial (commit
``1513295``), writes its views and signs it off. It ran in the working
build, not from a clean checkout.

Layout and views
----------------

``make r16-handoff`` built synthesis, floorplan, scan, grid, placement,
clock tree, routing, the timing repair on extracted wires, the router's
clean-up, the finish, the views, their comparison with the routed block and
the picture (``doc/layout-1.6.png``). The routed DEF is byte for byte that of
trial 042d. ``make r16-update_views`` copied the abstract and the two timing
models to ``views/tsa-1.6.lef``, ``views/tsa-1.6_slow.lib`` and
``views/tsa-1.6_fast.lib`` (commit ``3561f6e``). The comparison of the models
with the routed block gave all 28 figures within 5 ps; the largest
difference is 0.64 ps (the stream inputs' setup at SS).

.. image:: ../doc/layout-1.6.png
   :width: 480

Sign-off
--------

``make signoff-r16-run SIGNOFF_FLAGS="--record -j 8"`` first brought release
1.0's and release 1.1's builds up to date, since the scan and clock-tree
scripts had changed: their routed DEFs came out byte for byte as before
(``cmp`` against copies taken before the run), so the new settings leave
them unchanged. The 1 GHz grade was not rebuilt in this run. The sign-off
gave::

   SIGNOFF PASS tsa-1.6: 30 passed; not applicable: antenna, levels, faults, record

==================================  ================  ================
figure (sign-off)                   release 1.1       release 1.6
                                    (run 037's build) (run 043)
==================================  ================  ================
setup, func, SS / TT / FF           +176.8 / +302.3   +178.8 / +310.7
                                    / +353.3 ps       / +364.6 ps
hold, func, SS / TT / FF            +12.5 / +9.7      +17.6 / +11.2
                                    / +5.8 ps         / +7.8 ps
setup, shift, SS                    +997.0 ps         +994.1 ps
power on the workload               61.295 mW         59.674 mW
clock / sequential power            1.793 / 4.100 mW  1.485 / 2.839 mW
combinational / leakage power       0.536 / 1.607 mW  0.483 / 1.609 mW
static IR drop                      0.40 % (2.78 mV)  0.40 % (2.78 mV)
cells after synthesis               34,570            32,822
placed cells                        39,021            38,121
cell area                           5,444.3 um2       5,364.0 um2
wire length, of it on M1            482,748 um,       462,441 um, 0
                                    1,627 um
clock latency / skew / slew         223.4 / 22.7 ps,  231.4 / 18.7 ps,
                                    46.7 ps           44.1 ps
port registers from the mean        9.6 ps            6.8 ps
DRC markers beyond the stock rules  0                 0 (default draw)
mutants, control mutants            93.3 %, 95.0 %    93.3 %, 95.0 %
line / branch coverage              99.33 / 99.15 %   99.33 / 99.15 %
bench, twelve runs                  31.2 s            39.7 s
==================================  ================  ================

Goals (``signoff/tsa-1.6.toml``, from trial 042d): power_mw 59.674 against
at most 59.998 mW, clock_power_mw 1.485 against 1.538 mW and
sequential_power_mw 2.839 against 3.058 mW; the goals check passed all 10
items. The saving against release 1.1 is 1.621 mW (2.64 %), the same as the
trial's, since the layout is the trial's. The frozen check held ports, pin
shapes, pin order and outline against release 1.1's routed DEF. Equivalence
and the RTL check passed on the final netlist, and the testbench's runs
passed on the final netlist in gate-level simulation (24 of 24 items).

The bench's 39.7 s ran beside a power breakdown of trial 042d in the open
timing tool, under the sign-off's advisory 40 s; release 1.1's 31.2 s is
that of its own sign-off run.

Not done
--------

- ``make signoff`` from a clean checkout with all four configurations, so
  the byte-for-byte rebuild of the grade's DEF under the changed scripts
  is not yet shown.
- DRC in every window that holds wires: only the default draw ran.
