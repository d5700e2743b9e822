1 GHz baseline
==============

Run 029 times release 1.1's routed block, unchanged, under the 1 GHz
grade's constraints (``constraints/tsa-1ghz/``), to see how far the
released layout is from the grade. ``make grade-baseline`` reads release
1.1's final database and its extracted parasitics
(``build/eco/7_final.odb`` and ``7_final_slow.spef``) in one session with
both modes at the slow and fast corners (``flow/timing_report.tcl``), and
writes the worst path of each class of the timing plan against the mean
clock arrival at the registers (``flow/path_classes.tcl``). The router's own
extraction is used here, not the sign-off's.

Slack by corner and mode:

==========  ==============  ==========  ============
scene       setup WNS (ps)  setup TNS   hold WNS (ps)
==========  ==============  ==========  ============
func SS     -19.1           -133.7      +10.5
func FF     +262.8          0           +6.6
shift SS    +816.7          0           +10.5
shift FF    +905.4          0           +6.6
==========  ==============  ==========  ============

Worst path of each class at SS (setup) and FF (hold). Launch and capture
are the clock arrivals at the start and end registers less the mean
arrival at the registers (223.4 ps at SS, 134.8 ps at FF); data is the
path from the launching clock pin to the endpoint.

====================  ===========  ======  =======  =====  ==========
class                 setup (ps)   launch  capture  data   hold (ps)
====================  ===========  ======  =======  =====  ==========
search, caches to     -19.1        +4.8    0.0      850.4  +14.9
slot register
search, slot register +35.1        +2.0    +2.6     776.9  +10.8
to caches
clock-gate enables    +35.9        +8.2    -108.3   645.2  +118.5
walker hop loop       +210.7       +3.4    -5.9     586.1  +14.8
memory read           +550.4       -36.8   +2.1     182.4  +156.5
memory write          +202.8       -3.5    -50.6    562.7  +17.8
stream inputs         +115.5       port    -2.6     288.6  +8.0
stream ready          +126.3       -4.2    port     245.9  +57.1
strobe and slot       +376.4       port    -4.5     136.0  +25.5
``xbar_cfg``          +326.4       -3.8    port     185.2  +61.6
====================  ===========  ======  =======  =====  ==========

The free-slot search is the one class that misses. Its worst path runs
from ``out_row[130]`` through the AND and the find-first to ``slot[5]``,
850 ps of logic at SS, and the same netlist leaves 35 ps on the return
half and on the enable of the write-back row's clock gate. Every other
class has 115 ps or more, so the released netlist and placement are within
20 ps of the grade and the grade needs a netlist and a repair aimed at
1.000 ns rather than a change of architecture.

Not run: the sign-off's own timing on this layout, and the gated-clock and
port-skew checks at 1 GHz. Reports: ``build/1ghz/baseline/``.
