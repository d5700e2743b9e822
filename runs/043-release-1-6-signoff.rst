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
them unchanged. ``make grade-gds`` then rebuilt the 1 GHz grade's changed
stages (synthesis, scan, stitch and clock tree), and its routed DEF too
came out byte for byte. The sign-off
gave (the lines are in ``signoff/report.rst``) SIGNOFF PASS with 30 checks,
antenna, levels, faults and record being not applicable.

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

Both modes at each corner (sign-off, worst slack in ps):

============  =================  =================
mode, corner  release 1.1        release 1.6
              setup / hold       setup / hold
============  =================  =================
func, SS      +176.8 / +12.5     +178.8 / +17.6
func, TT      +302.3 / +9.7      +310.7 / +11.2
func, FF      +353.3 / +5.8      +364.6 / +7.8
shift, SS     +997.0 / +12.5     +994.1 / +17.6
shift, TT     +1052.6 / +9.7     +1053.0 / +11.2
shift, FF     +1082.7 / +5.8     +1082.7 / +7.8
============  =================  =================

Each class of the timing plan, setup at SS and hold at FF, from the
project's timing report (``flow/timing_report.tcl``, which reads the slow
corner's parasitics for both corners, so its hold figures differ from the
sign-off's by up to 1 ps), run on release 1.1's routed database and on
release 1.6's (``make r16-timing_report`` on trial 042d, whose DEF this
layout is):

======================  ===============  ===============
class                   release 1.1      release 1.6
                        setup / hold     setup / hold
======================  ===============  ===============
search, caches to slot  +156.9 / +14.9   +182.8 / +15.4
search, slot to caches  +211.1 / +10.8   +246.8 / +8.8
search, cache update    +213.4 / +12.7   +238.0 / +11.1
clock-gate enables      +211.9 / +118.5  +242.7 / +64.3
hop loop                +386.7 / +14.8   +465.1 / +16.9
hop to row caches       +820.4 / +14.0   +809.2 / +8.6
memory read             +726.4 / +156.5  +729.2 / +138.2
memory write            +378.8 / +17.8   +435.9 / +20.1
stream inputs           +203.5 / +8.0    +216.1 / +10.4
stream ready            +214.3 / +57.1   +213.3 / +74.7
strobe and slot         +482.4 / +25.5   +491.2 / +16.2
``xbar_cfg``            +438.4 / +61.6   +462.1 / +45.2
all                     +156.9 / +6.6    +166.1 / +8.2
======================  ===============  ===============

The same report counts 1,816 hold buffers in release 1.1 and 2,655 in
release 1.6 (cells named so by the flow's repair), and 1.67 % and 2.01 %
SLVT cells. Routing from M2, as the grade, and the timing repair on
extracted wires took more hold buffers than release 1.0's flow; they draw
0.026 mW (run 042).

Goals (``signoff/tsa-1.6.toml``, from trial 042d): power_mw 59.674 against
at most 59.998 mW, clock_power_mw 1.485 against 1.538 mW and
sequential_power_mw 2.839 against 3.058 mW; the goals check passed all 10
items. The saving against release 1.1 is 1.621 mW (2.64 %), the same as the
trial's, since the layout is the trial's. The frozen check held ports, pin
shapes, pin order and outline against release 1.1's routed DEF. Equivalence
and the RTL check passed on the final netlist, and the testbench's runs
passed on the final netlist in gate-level simulation (24 of 24 items).

``make r16-own-checks`` on ``build/1.6`` passed every check, with every
figure equal to trial 042d's (run 042's clock table and checks): scan shift
through all 16 chains, X-propagation, utilization 55.59 % / 57.30 %, SLVT
2.00 %, grid tracks 16.1 / 8.0 %, no shape above M7, abstract pins equal to
``views/tsa.lef``, and the clock trees in both modes.

The bench's 39.7 s ran beside a power breakdown of trial 042d in the open
timing tool, under the sign-off's advisory 40 s; release 1.1's 31.2 s is
that of its own sign-off run.

Release bars
------------

``signoff run signoff/tsa-1.6.toml --release -j 8 --out
build/signoff/release-1.6`` on the same build gave SIGNOFF PASS with 31
checks; its record check compared 22 figures with those that the first run
wrote to ``runs/signoff.csv`` and passed.

Not done
--------

- ``make signoff`` from a clean checkout with all four configurations; the
  three released DEFs were shown unchanged in the working build only.
- DRC in every window that holds wires: the default draw checked 71 of
  the 306 windows; the draws that followed are in run 044.
