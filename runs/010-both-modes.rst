Both modes
==========

With both modes repaired at both corners and a buffer on every port, the
trial layout of run 008 passed sign-off's slack, electrical and clock checks.
Hold repair added 1,416 buffers after the tree and 994 on the global routes.
Detailed routing left one marker beside those of the notch::

   eco: Cut Spacing on V5 at (86.7840, 0.0960) of net:net2243
   eco: 0 router markers after routing again

``net2243`` runs 80 um along the south edge from a port buffer to a slew
buffer, and two of its V5 cuts stood 64 nm apart at the die's edge.
Destroying that net's wires and routing it again left the pin of its load
without access, so the ECO stage routes the whole design again with another
seed when any marker is left. That took 95 s and left none.

The same scripts run from an empty build folder, with the floorplan script as
it stands (busy maps abutting), reached the final stage in 4 min 39 s and
stopped there on the one marker that no route can mend::

   finish: 1 router markers, and 404 between pins and the notch
   finish: router markers remain, first Metal Spacing on M4 at
   (33.2140, 46.8000) of net:_05481_ inst:u_busy_out.u_ram

==========================  =========  =========  =========
figure, sign-off            SS         TT         FF
==========================  =========  =========  =========
setup WNS, func             +146 ps    +223 ps    +263 ps
hold WNS, func              +23 ps     +15 ps     +8.6 ps
setup WNS, shift            +847 ps    +935 ps    +986 ps
hold WNS, shift             +23 ps     +15 ps     +8.6 ps
clock latency, clk          234 ps     174 ps     140 ps
==========================  =========  =========  =========

TNS is 0 in every view. Clock skew is 26 ps, port skew 15 ps (limit 59 ps)
and the clock slew at TT 41 ps (limit 60 ps). The worst data slew is 0.309 ns
against the library's 0.32 ns, at ``_29875_/A1`` at SS. The layout
holds 32,710 cells (4,439 um2) beside 3,741 taps and end caps, 46,347 decap
cells (10,969 um2) and 22,188 filler cells. Timing through the memories rests
on their typical view and is an estimate.
