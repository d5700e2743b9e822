Release 1.1
===========

Release 1.1 is release 1.0's layout with the wires of three nets routed
again, so that the layout breaks no DRC rule beyond those that the kit's
stock blocks break. The repair is the stage ``make eco-repair``
(``eco/metal_repair.tcl``). It starts from release 1.0's final database,
which ``make`` rebuilds unchanged, and everything after it (finish, views,
GDS) is the flow's own scripts run on the repaired database in
``build/eco/``.

Places
------

The stage queries the database for nets that land two V1 cuts on one M1
pin, 40 nm apart or less, and whose own M1 closes a V0 of the cell on all
four sides. The cell abstracts have no V0, so ``eco/cell_cuts.py`` lists the
cuts of every cell from the kit's cell layouts first. On release 1.0's
database the query finds 17 such pairs of cuts and these three places,
which are the three markers that the draws of run 024 found:

=========  =========  ==================  ====  ===================
net        cell       master              pin   V0 centre (um)
=========  =========  ==================  ====  ===================
_18341_    _48484_    OR2x2_ASAP7_75t_L   B     (138.681, 71.145)
_32161_    _62616_    AO21x1_ASAP7_75t_L  A1    (208.845, 64.665)
_32163_    _62614_    AO21x1_ASAP7_75t_L  A1    (208.737, 65.205)
=========  =========  ==================  ====  ===================

The run record of release 1.0 named all three cells AO21x1. The first is an
OR2x2.

Cause
-----

Release 1.0 routes in detail from M1 (``-bottom_routing_layer M1`` in the
route and ECO stages), while the global router and the kit's own flow start
signal routing at M2. With M1 open, the router used an input pin as a
feedthrough: the net comes in on M2, drops through a V1 cut just below a
horizontal bar of the pin, runs 36 nm of M1 across the bar, and leaves
through a second V1 cut just above it. At ``_48484_`` the pin's bar is
x = 138.636 to 138.695 um, y = 71.136 to 71.154 um, and the gate contact
under it is the V0 at x = 138.672 to 138.690 um at the same height, flush
with the bar at top and bottom as rule V0.M1.AUX.3 wants. The router's M1
(x = 138.672 to 138.690 um, y = 71.118 to 71.172 um) runs up across it, so
that M1 then extends past the V0 on all four sides. The other two places
are the same pattern on the A1 bar of an AO21x1.

Pin access alone made no such stub in a trial. A copy of the route stage
with ``-bottom_routing_layer M2``, run on release 1.0's clock-tree
database, gave:

====================================  =============  ==============
figure (router's own reports)         release 1.0    trial from M2
====================================  =============  ==============
M1 wire                               1,627 um       0 um
pairs of V1 cuts on one M1 pin        17             0
V0 closed on four sides               3              0
markers beyond the notch edges        0              0
total wire                            482,748 um     482,923 um
setup WNS after extraction            +156.9 ps      +159.3 ps
hold WNS after extraction             +6.6 ps        +7.4 ps
====================================  =============  ==============

A new layout should therefore route in detail from M2, as
``detailed_route -bottom_routing_layer M2`` in the route stage and in the
ECO stage. The route stage of release 1.0 is frozen, so the trial was not
taken into it.

Repair
------

The stage gives the three nets new guides by incremental global routing
with the route stage's layer reserves, destroys only their wires, and
routes them again with ``-bottom_routing_layer M2``. It then compares the
wiring of every net with that before the repair and fails if any other net
changed, if the router's checker finds a marker beyond the 406 that it
reports where pins and rails meet the notch edges (the same before and
after), or if the query still finds a place.
The whole stage takes about 12 s with 8 threads.

=========  ======  =============================  ==============================
net        when    wire                           cuts
=========  ======  =============================  ==============================
_18341_    before  M1 0.07, M2 6.66, M3 5.06,     V1 7, V2 11, V3 7, V4 2
                   M4 5.23, M5 0.12 um
_18341_    after   M2 4.91, M3 4.69, M4 6.74 um   V1 6, V2 9, V3 4
_32161_    before  M1 0.07, M2 6.16, M3 5.06,     V1 10, V2 14, V3 2
                   M4 1.86 um
_32161_    after   M2 6.80, M3 5.08, M4 1.36 um   V1 9, V2 13, V3 2
_32163_    before  M1 0.07, M2 6.71, M3 2.50 um   V1 7, V2 7
_32163_    after   M2 5.69, M3 2.50, M4 1.07 um   V1 6, V2 8, V3 2
=========  ======  =============================  ==============================

.. image:: 026-repair.png
   :width: 600

The picture (``make eco-repair-picture``) shows 0.5 um around the V0 of
``_48484_`` pin B, release 1.0 on the left and release 1.1 on the right, with
M1 in blue, M2 hatched in green, V0 in red and V1 as black squares. On the
left the router's M1 joins two V1 cuts across the bar of the pin over the
V0. On the right the bar is alone over the V0, and the net lands one V1 cut
on the pin's lower end.

Lengths are those of the drawn segments, line ends included. The shapes of
M1 to M5 and V1 to V4 change. M5 and V4 change only because ``_18341_``
loses a 0.12 um M5 jog and its two V4 cuts, and the new routes use M2 to
M4. V0, V5, M6, V6 and M7 are unchanged, and the frozen table of the
repair's sign-off holds them so.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean checkout of
commit ``3bdbbcd``, with ``build/`` a link to an empty folder. It rebuilt
release 1.0's layout, whose final DEF is byte for byte that of run 024,
applied the repair, and ran both sign-off configurations and the own checks
on the repaired layout, in 79 minutes with 8 cores while DRC draws shared
the machine::

   SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  frozen       13 of 13 items passed, 230 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS tsa-1.1: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on the repaired layout.
``signoff run signoff/tsa-1.1.toml --release`` then ran on the same build in
32 minutes and gave ``SIGNOFF PASS tsa-1.1: 31 passed; not applicable:
antenna, levels, faults``, with the 22 recorded figures within 2%.

The frozen table started from release 1.0's routed DEF and found no change
to ports, netlist, clock tree, placement, the cells of the base layers
(fill included), pins, pin order, outline, or the shapes of V0, V5, M6, V6
and M7. Its figures were 0 cells added, removed, resized or moved and 3
nets rerouted, the goal's bound.

================================  ===========================  ===========================
figure                            release 1.0                  release 1.1
================================  ===========================  ===========================
V0.M1.AUX.3 markers in the draws  3 (seeds 2, 4, 5)            0
places found by the query         3                            0
nets with changed wiring                                       3
wire length, all layers           482,748.1 um                 482,747.6 um
wire length on M1                 1,627.5 um                   1,627.4 um
wire length on M2                 71,507.6 um                  71,505.5 um
wire length on M3                 113,759.8 um                 113,759.5 um
wire length on M4                 88,285.1 um                  88,287.3 um
wire length on M5                 84,267.5 um                  84,267.4 um
wire length on M6 / M7            86,921.4 / 36,379.2 um       86,921.4 / 36,379.2 um
vias                              478,802                      478,794
setup slack, func, SS / TT / FF   +176.8 / +302.2 / +352.9 ps  +176.8 / +302.3 / +353.3 ps
hold slack, func, SS / TT / FF    +12.5 / +9.6 / +5.4 ps       +12.5 / +9.7 / +5.8 ps
setup slack, shift, SS            +997.0 ps                    +997.0 ps
power on the workload             61.2805 mW                   61.2805 mW
IR drop, worst rail               0.40 % (2.78 mV)             0.40 % (2.78 mV)
================================  ===========================  ===========================

The release 1.0 column is run 024's sign-off, which run 026 repeated with
the same figures. The wire lengths are the sign-off's routing figures. The
worst hold path at FF and TT, from ``scan_in[6]`` to the scan input of
``u_allocator.u_sweep.over_mask[234]``, gained 0.4 ps and 0.1 ps, which the
rerouted wires' coupling to its neighbours explains. The power differs in
the fifth decimal.

DRC over the die
----------------

The sign-off's deck checks 72 of the die's 360 windows in a run. Which
windows a draw takes follows from its seed, and in draws of the repaired
layout the windows of the logic came up far more often than those over the
memories. To check the die in few draws, 81 seeds between 7 and 103 were
first started with ``signoff run signoff/tsa-1.1.toml --only drc --seed N``
and an output folder of their own, and each was stopped once it had written
its window layouts and before its deck ran. The seeds that added the most
windows not yet checked were then run to the end, with ``-j 2`` to ``-j 6``
and ``--out build/signoff/drc-seedN``. Only these whole draws count
below. They ran on the repaired GDS of the working build, whose DEF is byte
for byte that of run 026 and whose GDS differs from run 026's only in the
time stamps of its records, which KLayout's layout comparison ignores and
otherwise finds equal. The draw named ``tsa-1.1`` is the default draw of
run 026's sign-off.

``runs/drc_windows.py`` placed each window of each draw from the draw's own
window layouts and held their number to the draw's note. A window holds
wires where the layout has a wire or via of its own there (306 of the 360).

==============  =======  ===  =======  =======
seed            windows  new  checked  markers
==============  =======  ===  =======  =======
none (run 026)  72       72   71       0
6               72       43   114      0
9               72       31   145      0
63              72       22   166      0
8               72       12   178      0
29              72       12   190      0
26              72       9    199      0
21              72       4    202      0
35              72       7    209      0
34              72       5    214      0
39              72       6    219      0
50              72       5    224      0
38              72       4    228      0
43              72       4    232      0
12              72       3    235      0
19              72       3    238      0
40              72       3    241      0
53              72       3    244      0
55              72       3    247      0
13              72       2    249      0
10              72       2    251      0
24              72       2    253      0
44              72       2    255      0
72              72       3    258      0
49              72       2    260      0
52              72       2    262      0
57              72       2    264      0
86              72       3    266      0
==============  =======  ===  =======  =======

"new" counts the windows that no draw above it in the table checked, and
"checked" the windows holding wires that it and the draws above it
checked. "markers" is the sign-off's count
beyond the stock rules.

Every draw passed its drc check with no marker beyond the 14 rules that the
stock blocks also break. Each also reported between 27,655 and 30,981
markers of those rules, which the sign-off does not judge. The 28 draws
checked 266 of the 306 windows that hold wires, the windows of all three
repaired places among them.

The 40 windows that no draw checked are 19 over the west column of
memories (x below 29.1 um), 17 over the south row of memories (y below
39.2 um), two at the east end of the arm under the notch (x = 213.3 to
223.0 um, y = 58.8 to 78.3 um) and two at the top of the west arm beside
the notch (x = 116.4 to 135.8 um, y = 117.5 to 127.3 um and 137.1 to
146.9 um). In the map below, from ``runs/drc_windows.py``, rows run from
the south edge (y in um at the left) and columns from the west edge, 9.7 um
each; ``#`` is a checked window, ``.`` an unchecked window that holds
wires, and a blank a window that holds none, which the notch takes::

    137.09 #..#########.##
    127.30 ...############
    117.50 #############.#
    107.71 ###############
     97.92 ##.############
     88.13 ###############
     78.34 #.######################
     68.54 ##.###################.#
     58.75 ..####################.#
     48.96 #..#####################
     39.17 #..#####################
     29.38 #.###########.##.######.
     19.58 .#####.#######.##..####.
      9.79 #..##.####.######.##.##.
      0.00 ##.####...##########.###

The windows over the memories hold the M5 to M7 grid and the signal wires
that cross the memories on M5 to M7. Those of the logic came up in nearly
every draw, and those over the memories in few. More draws would each add
one or two windows. Run 027 continued the draws until every window that holds
wires was checked.

Not done
--------

* The DRC windows listed above that no draw reached were not checked.
  The draws are the sign-off's only DRC of the layout.
* The trial route from M2 was not taken into the route stage, which is
  frozen with release 1.0, so M1 wiring stays wherever the repair did not
  touch it (1,627 um), with 14 pairs of V1 cuts on one M1 pin that close no
  V0.
* Paths through the three rerouted nets were not reported apart from the
  sign-off's worst paths of each corner and mode.
