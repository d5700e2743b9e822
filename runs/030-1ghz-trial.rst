1 GHz trial
===========

Run 030 lays the grade out through global routing in its own build folder
(``make grade-groute``, ``build/1ghz/``) with release 1.0's stage scripts
and settings, the grade's constraints and detailed routing set to start at
M2. The trial synthesises at the grade's period rather than taking release
1.0's netlist. The released netlist misses the search path by 19 ps even
in its own routed layout (run 029), while synthesis at 1.000 ns maps the
search for its clock and costs 12 um2 and 134 cells (34,716 against
34,582, an estimate of 1 ps to spare at synthesis). The route stage stops
after global routing and its repair, and writes the table of path classes
from the mean clock arrival at the registers.

Results at global route, SS for setup and FF for hold (mean register
arrival 232.2 and 142.2 ps):

=====================  ===========  ======  =======  =====  ==========
class                  setup (ps)   launch  capture  data   hold (ps)
=====================  ===========  ======  =======  =====  ==========
search, caches to      +67.8        0.0     -7.5     772.6  +10.1
slot register
search, caches to      +107.1       0.0     +0.1     724.1  +10.7
caches
search, slot register  +114.1       -4.7    +4.5     718.9  +12.2
to caches
clock-gate enables     +78.6        -4.3    -121.1   601.3  +146.8
walker hop loop        +182.2       +16.0   -5.2     570.2  +17.6
memory read            +558.0       -43.9   +1.2     173.6  +147.7
memory write           +174.7       -6.9    -38.8    567.5  +17.2
stream inputs          +94.3        port    -5.5     306.1  +10.4
stream ready           +114.2       -2.2    port     265.3  +73.2
strobe and slot        +407.6       port    -4.0     105.5  +9.5
``xbar_cfg``           +265.5       +15.3   port     214.5  +66.5
=====================  ===========  ======  =======  =====  ==========

The caches-to-caches line is the search's own update of the cached busy
rows (``in_row`` through the find-first to ``out_row``). The first table
of the trial had no such class, so the class was added to
``flow/path_classes.tcl``, and the line is from the trial rebuilt with the
same settings, which gave every other figure of the table again to the
0.1 ps (``make FLOW_OUT=build/trial-030
SDC_FILE=constraints/tsa-1ghz/func.sdc
SHIFT_SDC=constraints/tsa-1ghz/shift.sdc ROUTE_BOTTOM_LAYER=M2 groute
groute_image``, which also draws the picture below).

.. image:: 030-trial.png
   :width: 480

====================================  ===================
figure                                trial
====================================  ===================
cells after synthesis                 34,716
utilization, floorplan                55.83 %
utilization after placement           57.00 % (16,363 um2)
worst setup at global route, SS       +67.8 ps
worst hold at global route, FF        +5.9 ps (scan_in[7])
hold buffers, tree and route repair   2,771
SLVT share of cells                   3.67 %
global-route overflow                 0 cells
====================================  ===================

No global cell is over its capacity anywhere, the inner notch corner
included, and the tightest area is the pin face of ``u_out_view_0`` at
(70.7, 22.8) um, at 105% of what detailed routing can fill, as in run 021.

The search path sets the clock: 772 ps of AND, find-first and encode
between registers launched and captured within 8 ps of the mean, so skew
has nothing left to give there, and the cache update and the return half
have 39 and 46 ps more. The hop loop and the memory paths are 170 ps or
more clear and the ports 94 ps or more. The registers of the worst path of
each port class are within 10 ps of the mean at SS and FF except the
``xbar_cfg`` flops, launched 15.3 ps late. At +67.8 ps the trial does not
cover the 85 ps spread of route-stage slack seen on this RTL, so detailed
routing was not started (run 031).

Not run: detailed routing, extraction and sign-off. Reports:
``reports/route/5_2_global_classes.rpt`` in the trial's build folder.
