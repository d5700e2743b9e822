1 GHz sign-off
==============

Cause. Run 032's own clock checks read 75.9 ps of slew at SS (67.8 ps at
FF) at the input of ``clkbuf_1_0__f_csr_clk``, over the 70 ps that the
trees are built to. The ``csr_clk`` tree is one wire from its root buffer
beside the pin on the south edge, at (35.4, 0) um, to a buffer at
(89.4, 106.1) um, since the placer puts the register-port logic beside the
core it talks to. Release 1.1's tree has the same wire and reads 70.6 ps
there.

Fix. A first attempt ran the router's repair of long clock wires after the
tree. It added a buffer on the ``csr_clk`` wire and another on the core
tree, and at global route the second moved half of the core registers by
some 20 ps from the rest (search registers launched 22.6 ps early, walker
and readout registers 19.5 ps late), which broke the 10 ps rule for port
registers. It was not taken. The clock-tree stage now splits, for the grade
alone, every wire of the ``csr_clk`` tree over 100 um with a buffer
halfway (``CTS_MAX_WIRE``), and leaves the core tree as built. One buffer
went in, at (62.4, 53.1) um. The grade was then rebuilt from the clock tree
on, and signed off with ``--record``.

=========================================  ===========  ===========
figure                                     run 032      run 033
=========================================  ===========  ===========
``csr_clk`` tree slew, SS / FF (own)       75.9 /       31.2 /
                                           67.8 ps      23.9 ps
``clk`` tree slew, SS / FF (own)           57.0 /       57.6 /
                                           44.0 ps      45.1 ps
setup at global route, SS                  +114.7 ps    +115.2 ps
setup after routing, SS (router's          +126.8 ps    +121.3 ps
extraction)
hold after routing, FF (router's           -0.8 ps      +4.5 ps
extraction)
cells changed by the repair on             43           0
extracted wires
setup, SS / TT / FF (sign-off)             +124.0 /     +128.0 /
                                           +217.5 /     +221.6 /
                                           +269.4 ps    +273.3 ps
hold, SS / TT / FF (sign-off)              +25.4 /      +25.5 /
                                           +16.4 /      +16.2 /
                                           +8.9 ps      +8.1 ps
port registers from the mean, worst        13.2 ps      14.1 ps
(sign-off)
flop skew of ``clk``, SS / FF (own)        not read     24.8 /
                                                        22.4 ps
=========================================  ===========  ===========

In this run the route stage left no violation on the router's own
extraction, so the repair stage passed the database through unchanged.

Paths
-----

Worst path of each class on the final layout (``make grade-timing_report``,
the router's extraction), against the mean clock arrival at the registers
(220.6 ps at SS, 132.6 ps at FF):

=====================  ===========  ======  =======  =====  ==========
class                  setup (ps)   launch  capture  data   hold (ps)
=====================  ===========  ======  =======  =====  ==========
search, caches to      +121.3       +4.9    -1.5     702.6  +16.8
slot register
search, caches to      +171.5       +4.9    +0.9     653.5  +13.1
caches
search, slot register  +174.7       -0.9    +0.9     650.2  +10.7
to caches
clock-gate enables     +172.6       +10.0   -107.0   528.7  +127.4
walker hop loop        +266.4       -0.2    -6.8     557.5  +15.5
memory read            +562.0       -36.1   +5.1     170.2  +154.3
memory write           +319.5       -1.9    -42.6    458.2  +19.2
stream inputs          +136.8       port    0.0      284.5  +4.5
stream ready           +158.7       -1.9    port     212.9  +71.7
strobe and slot        +364.9       port    -3.3     154.6  +12.7
``xbar_cfg``           +301.0       -1.1    port     198.2  +56.0
=====================  ===========  ======  =======  =====  ==========

The sign-off's own timing gives the search +139.0 ps and the stream input
+128.0 ps, its worst path (``dmd_data[31]`` to ``u_demand.head[3]``).
``runs/port_slack.py`` on the sign-off's tables gives the ports:

=======================  ==========  =========
ports, functional mode   setup, SS   hold, FF
=======================  ==========  =========
strobe and slot in       +360.4 ps   +17.1 ps
``xbar_cfg`` out         +339.0 ps   +62.8 ps
stream in                +128.0 ps   +15.1 ps
stream ready out         +177.1 ps   +75.5 ps
register port in         +3906.2 ps  +19.4 ps
register port out        +4068.8 ps  +81.8 ps
=======================  ==========  =========

The registers of the worst path of each functional port class in the
table are within 3.8 ps of the mean at SS and FF. The sign-off's port skew, which
also takes the scan chains' last flops as port registers (``scan_out`` has
a budget in the functional mode), is 14.1 ps at SS and 11.4 ps at FF, at
``u_allocator.u_walker.out_b[81]``, the end of a chain behind the gated
branch of the walker's caches. It passes the sign-off's 30 ps, and misses
the plan's 10 ps by 4.1 ps at SS. Its late clock adds to the hold margin of
a ``scan_out`` path and takes from its setup, which has +222 ps.

Sign-off
--------

``signoff run signoff/tsa-1ghz.toml --record -j 8`` on commit ``3f3c6c6``,
with the grade's committed views and pending list of the commits that
follow it, and the grade rebuilt from the clock tree on:

::

    PASS  frozen       4 of 4 items passed, 166 s
    PASS  slack        45 of 45 items passed, 226 s
    OPEN  bench        15 of 16 items passed, 659 s
    PASS  power        4 of 4 items passed, 899 s
    OPEN  gatesim      22 of 24 items passed
    OPEN  mutants      0 of 1 items passed, 1044 s
    PASS  ir           2 of 2 items passed, 1073 s
    PASS  drc          3 of 3 items passed, 1246 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tsa-1ghz (not signed off): 26 passed; open: bench, coverage,
    mutants, gatesim

The four open checks are the locked bench's ``sweep`` run, which fails at
1.000 ns, and the checks that need every run to pass (``tb/pending``).
Everything else passed: placement, size, grid, structure, design, frozen
against release 1.0's routed DEF, crossings, equivalence and ``rtl``,
macros, parasitics, electrical, corners, slack, constraints, clocks, LVS,
routing, power (72.35 mW on the workload at 1 GHz), IR drop (0.47 %,
3.28 mV, at 2.4 and 3.0 mW a memory), the default DRC draw (72 windows)
and goals. No signal wire is on M1 (``wire_length_M1_um`` 0). Every own
check passed (``make grade-own-checks``): scan shift through all 16
chains, no unknown control output, utilization 55.61 % at the floorplan
and 57.31 % final, SLVT 3.92 %, grid 16.12 % and 8.00 % of M6 and M7, no
shape above M7, flop skew, memory lead and tree slew at both corners in
both modes, and the abstract equal to release 1.1's in pins, layers and
outline. The timing models agree with the block within 0.43 ps at both
corners (``make grade-compare_views``).

Not run: coverage and mutants at the grade's clock (they stop at the
failing run), and DRC beyond the default draw and the draws of run 034.
