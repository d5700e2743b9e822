1 GHz margin
============

Cause. In the trial (run 030) the free-slot search left +67.8 ps at global
route, short of the 85 ps spread of route-stage slack over runs 017 to 023,
while the repair of the clock-tree and route stages aimed at 15 ps only, so
it stopped resizing the search once the estimate cleared that margin. Its
registers were launched and captured within 8 ps of the mean clock
arrival, and the return half had 46 ps more, so useful skew could have
moved some 20 ps from one half to the other at most, at a cost in hold on
both.

Fix. Two settings of the grade, each read from a report of the trial:

* the route-stage setup margin is raised from 15 to 90 ps, for the repair
  after the clock tree and after global routing, so that the repair works
  on every path that would miss after a bad draw of 85 ps;
* synthesis runs at the high effort setting. At 1.000 ns it gives 33,176
  cells and 15,195.6 um2 against 34,716 cells and 15,365.7 um2 at the
  medium setting, and the same estimate (2 ps to spare), which gives back
  170 um2 of the room that the frozen outline leaves for the repair (G5).

Results at global route, same scripts otherwise:

=====================================  ============  =============
figure                                 run 030       run 031
=====================================  ============  =============
cells after synthesis                  34,716        33,176
utilization, floorplan                 55.83 %       55.24 %
utilization after placement            57.00 %       56.38 %
search, caches to slot register        +67.8 ps      +114.7 ps
search, caches to caches               +107.1 ps     +156.9 ps
search, slot register to caches        +114.1 ps     +152.5 ps
clock-gate enables                     +78.6 ps      +149.8 ps
walker hop loop                        +182.2 ps     +255.2 ps
memory write                           +174.7 ps     +313.8 ps
stream inputs / ready                  +94.3 /       +123.1 /
                                       +114.2 ps     +163.8 ps
``xbar_cfg`` launch from the mean      +15.3 ps      +0.1 ps
worst hold, FF                         +5.9 ps       +2.7 ps
                                                     (``dmd_data[0]``)
hold buffers                           2,771         1,751
SLVT share of cells                    3.67 %        5.68 %
global-route overflow                  0             0
=====================================  ============  =============

The repair resized 9,155 cells after the tree (6,312 of them Vt swaps),
against 4,820 in the trial, and the SLVT share stays far under the
specification's 35 %. Every register on a port path is within 10 ps of the
mean at SS and FF (at most 3.7 ps). With no overflow and +114.7 ps at
global route, 30 ps over the spread, detailed routing was started from
this database (run 032). The margin used is 90 ps.

Not run: sign-off timing, which run 032 gives on the routed layout.
