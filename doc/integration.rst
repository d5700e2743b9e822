Integration notes
=================

Nankeen-TSA is delivered as one flat hard block, ``tsa``, for a chip on
ASAP7 with seven metals. Its outline is an L whose northeast notch is left
to the crossbar, which abuts the block along the two notch edges. The block
takes every layer from M1 to M7 over the L, and its supply enters on the M7
straps. The behaviour at the ports is specified in the interface chapter.

Figures marked run 024 were read from the routed database of that run by
the flow's own queries (the pin report of the finish stage, the abstract,
the hand-off constraints, the timing models and the scan chain order) or
taken from its sign-off. They change with each layout, and the views of a
new layout carry the new values.

Release 1.1 is the layout of run 024 with the wires of three nets inside
the block routed again (run 026). Its cells, pins, outline, clock tree and
supply straps are those of run 024, and its abstract is the same file. The
clock arrivals in its hand-off constraints differ from run 024's by
0.0001 ps, so every figure marked run 024 also holds for release 1.1.
The sign-off's DRC deck, which checks windows of 10 um, was run on release
1.1's GDS in 54 draws (runs 026 and 027). Together they checked every
window that holds wires and found no marker beyond the rules that the
kit's stock blocks break.

Release 1.2 changes only the testbench, the proofs and the documents, so
every view of release 1.1 is also that of release 1.2.

Views
-----

``make handoff`` builds every view of release 1.1 from a clean checkout:
the whole flow to release 1.0's final database, the repair, and the flow's
own finish, view and GDS steps on the repaired database. It then compares
the timing models with the routed block. The files are written to
``build/eco/``. The abstract and the two timing models are also committed
under ``views/`` (``make eco-update-views`` copies them there), and the
sign-off run compares the committed copies with the ones that it finds
built.

=============================  ==========================  ====================================================
file in ``build/eco/``         written by                  contents
=============================  ==========================  ====================================================
``7_final.gds``                ``make eco-gds``            layout with the kit's cells merged and the
                                                           memory cells empty
``7_final.lef``                ``make eco-finish``         abstract of the L, committed as ``views/tsa.lef``
``7_final_slow.lib``,          ``make eco-views``          timing models at the slow and the fast corner,
``7_final_fast.lib``                                       committed as ``views/tsa_slow.lib`` and
                                                           ``views/tsa_fast.lib``
``7_final.v``                  ``make eco-finish``         netlist after routing
``7_final_slow.spef``,         ``make eco-finish``         parasitics from the seven-layer extraction rules,
``7_final_fast.spef``                                      one set for both corners
``7_final_func_slow.sdc`` and  ``make eco-views``          constraints of the functional and the shift mode
three more (``func``,                                      at each corner, as the timer writes them after the
``shift`` by ``slow``,                                     clock tree
``fast``)
``reports/views/compare.rpt``  ``make eco-compare-views``  models against the routed block
``7_final.png``                ``make eco-image``          picture of the layout
=============================  ==========================  ====================================================

The scan chain order is ``build/flow/scan_chains.tsv``, written by ``make
place``, since the repair changes no connection. Release 1.0's views are
still built by ``make gds`` and ``make views`` into ``build/flow/``, under
the names ``6_final``.

Outline and abstract
--------------------

The outline is the die polygon of the layout. The bounding box is
232.74 um by 146.88 um, and the notch takes its northeast corner from the
inner corner at (139.644, 88.020) um, 93.096 um by 58.86 um. The L covers
28,705 um2.

=========  ==================
corner     (x, y) in um
=========  ==================
southwest  (0, 0)
northwest  (0, 146.880)
north      (139.644, 146.880)
inner      (139.644, 88.020)
east       (232.740, 88.020)
southeast  (232.740, 0)
=========  ==================

The abstract gives ``SIZE 232.74 BY 146.88``, since LEF has no other way to
state an L when the technology LEF defines no overlap layer, and the kit's
does not. The outline is carried by the obstructions instead. Every layer
from M1 to M7 (and the implant, well, gate and active layers) is obstructed
over the two rectangles of the L, and no layer is obstructed over the notch.
The obstructions reach 0.023 um beyond the south and north edges, as far as
the block's metal does. No shape of the layout lies inside the notch on any
layer (run 024, checked on the GDS).

The chip must therefore place its crossbar in the notch by its floorplan
and not take the bounding box as the block's keep-out. A router that
follows the abstract finds the notch free and the L closed.

Pins
----

Signal pins are stubs 0.024 um wide and 0.24 um deep, on M4 on the vertical
edges and on M5 on the horizontal edges. No pin is on the north edge or on
the east edge. Positions are the centres of the pins along their edge
(run 024).

===================  =====  ======================================================  =================  =========
edge                 layer  pins, in order along the edge                           from to (um)       step (um)
===================  =====  ======================================================  =================  =========
west (x = 0)         M4     ``clk``, ``rst_n``, ``dmd_ready``, ``dmd_valid``,       y 94.332 to        0.144
                            ``dmd_data[0]`` to ``dmd_data[31]``                     99.372
south (y = 0)        M5     ``csr_clk``, ``csr_rst_n``, ``csr_req``, ``csr_we``,    x 36.348 to        0.096
                            ``csr_ack``, ``csr_err``, ``csr_addr[0:11]``,           44.124
                            ``csr_wdata[0:31]``, ``csr_rdata[0:31]``
south (y = 0)        M5     ``scan_en``, ``scan_mode``, then ``scan_in[k]`` and     x 66.876 to        0.192
                            ``scan_out[k]`` in pairs, spread over the channels      212.988
                            of the memory row
notch (x = 139.644)  M4     ``xbar_cfg[95]`` next to the inner corner up to         y 91.020 to        0.192
                            ``xbar_cfg[0]``, then ``xbar_cfg_valid``,               111.180
                            ``xbar_strobe``, ``xbar_slot[7]`` up to
                            ``xbar_slot[0]``
notch (y = 88.020)   M5     ``xbar_cfg[96]`` next to the inner corner to            x 142.620 to       0.192
                            ``xbar_cfg[191]``                                       160.860
===================  =====  ======================================================  =================  =========

``xbar_cfg`` is thus in output order. Outputs 0 to 15 leave on the vertical
notch edge and outputs 16 to 31 on the horizontal one, and the fields of
outputs 15 and 16 meet at the inner corner.

Crossbar abutment
-----------------

The crossbar sits in the notch with its west side on x = 139.644 um and its
south side on y = 88.020 um. The ``xbar_*`` pins lie on those two edges
between 3.0 and 23.2 um from the inner corner and face into the notch, so
the crossbar reaches them on M4 and M5 without crossing the block. The first
3 um on each side of the corner are kept free of pins, because pins closer
to the corner overfilled the block's routing there. The ``xbar_cfg`` flops
stand along the notch edges inside the block.

Power
-----

The supply pins are the M7 straps. They run from south to north, over the
full height of the west arm and up to the notch edge in the east arm. The
chip's grid must join every strap on M7.

=====  ======  =========  =========  ======================
net    straps  width      pitch      first strap, centre
=====  ======  =========  =========  ======================
VDD    22      0.288 um   10.8 um    x = 2.384 um
VSS    22      0.288 um   10.8 um    x = 2.000 um
=====  ======  =========  =========  ======================

No layer over the block is free for chip routing. M1 to M7 are obstructed
over the L, and the product's stack ends at M7.

The static IR-drop limit is 3% of the 0.7 V supply, 21 mV. The block's own
drop was 0.40% (2.78 mV, on VSS) in the sign-off of run 024, and the same
in that of release 1.1 in run 026, with ideal supplies on the 22 M7 straps
of each net. The chip's supply up to the
straps may therefore drop 2.60% (18.2 mV). The block's figure rests on
estimated power (61.3 mW on the workload at TT), since each 256x64 memory
is taken at 2.0 mW and each 64x256 at 2.5 mW.

Power for the chip's budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's power on the workload (``test=workload``, seed 1) at the
typical corner, by part, as ``make power-breakdown`` splits the sign-off's
figure of run 037 (run 040). It holds for release 1.1 and for the 1 GHz
grade, whose layouts these are; release 1.5 changed neither.

=============================================  ============  ============
part, mW                                       850 MHz       1 GHz
=============================================  ============  ============
memories, their Liberty views on the workload  29.365        34.236
memories, stated power that the sign-off adds  25.500        30.600
clock tree, clock gates                        1.793         2.143
flops                                          4.100         4.777
hold buffers                                   0.018         0.028
other logic cells                              0.518         0.571
total (the sign-off's ``power_mw``)            61.295        72.355
of it by the Liberty views: internal /         32.151 /      37.796 /
switching / leakage                            2.037 /       2.342 /
                                               1.607         1.617
leakage at SS (0.63 V, 100 C)                  1.995         2.022
of it the standard cells                       0.448         0.475
=============================================  ============  ============

The memories' figure is the power that their Liberty views charge on the
workload plus the stated power per instance (2.0 and 2.5 mW at 850 MHz,
2.4 and 3.0 mW at 1 GHz) that the sign-off adds. The views do not say
whether the two overlap, so the budget should take the sum. The memories
have typical views only, so their leakage at 100 C is not known; the slow
corner's figure takes their typical 1.547 mW. The standard cells draw
6.430 mW at 850 MHz and 7.519 mW at 1 GHz, of which the clock tree, the
clock gates and the flops' clock pins are 5.904 and 6.932 mW. No
recovery was made: the four means of the plan were bounded at 0.108 and
0.114 mW, under 2 % of the workload power (run 040).

Clocks and port budgets
-----------------------

The two clocks are asynchronous, and every crossing between them is inside
the block.

===========  ===========  ============  ==============  ================
clock        functional   shift         uncertainty     insertion, slow
                                        (setup, hold)   and fast (ps)
===========  ===========  ============  ==============  ================
``clk``      1176 ps      10,000 ps     35 ps, 8 ps     162 to 235,
                                                        102 to 144
``csr_clk``  8000 ps      10,000 ps     35 ps, 8 ps     121 to 127,
                                                        79 to 83
===========  ===========  ============  ==============  ================

The insertion delays are the clock-tree arcs of the timing models of run
024, for a rising edge at zero input transition and before the derate.

The port budgets are counted from the mean arrival of the clock at the
block's registers, so they do not move when the block's tree changes. In the
sign-off of run 024 that mean was 223, 167 and 135 ps for ``clk`` and 143,
110 and 91 ps for ``csr_clk`` at SS, TT and FF, and every register on a port
path was clocked within 9.6 ps of it. Every minimum is 0. In shift, every
input and output has a budget of 3000 ps against the clock of its side.

========================================================  ===========  ==========  ===========
ports, functional mode                                    clock        input max   output max
========================================================  ===========  ==========  ===========
``xbar_strobe``, ``xbar_slot``                            ``clk``      470 ps
``xbar_cfg``, ``xbar_cfg_valid``                          ``clk``                  430 ps
``dmd_valid``, ``dmd_data``                               ``clk``      590 ps
``dmd_ready``                                             ``clk``                  590 ps
``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``      ``csr_clk``  3600 ps
``csr_ack``, ``csr_err``, ``csr_rdata``                   ``csr_clk``              3600 ps
``scan_in[0:14]``, ``scan_out[0:14]``                     ``clk``      588 ps      588 ps
``scan_in[15]``, ``scan_out[15]``                         ``csr_clk``  4000 ps     4000 ps
========================================================  ===========  ==========  ===========

The hand-off constraints stand alone. They source no file and name no pin
inside the block, so each port delay is a plain number against the clock at
the block's port. It is the budget plus the early or the late clock arrival
at the reference register of that corner, on the side that the timer takes
for it. An input's maximum adds the late arrival and its minimum the early
one, and an output's maximum takes off the early arrival and its minimum the
late one. A plain number cannot hold the reconvergence credit that the
timer gives between the launching register and the reference register, so
at the outputs the hand-off constraints are 6 to 34 ps more pessimistic
than the block's sign-off constraints (run 024). Inputs and every internal
path time alike under both.

===========  ======  ============  ============
clock        corner  early (ps)    late (ps)
===========  ======  ============  ============
``clk``      slow    204.95        240.32
``clk``      fast    126.63        147.04
``csr_clk``  slow    132.43        151.90
``csr_clk``  fast    83.57         95.22
===========  ======  ============  ============

Both reset inputs are asynchronous and have no hold relation. ``rst_n`` and
``csr_rst_n`` gate ``dmd_ready`` and ``csr_ack`` at once, within a maximum
delay from the port of 1000 ps and 4000 ps. The crossings between the
clocks are bounded at 1176 ps without clock latency.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain. The chip must hold it for at least the
length below.

=============  ============================  ==============================================
reset          minimum length                effect
=============  ============================  ==============================================
``rst_n``      4 ``clk`` cycles              clears the core, followed by an init sweep of
                                             ``FRAME`` cycles (up to 256)
``csr_rst_n``  4 ``csr_clk`` cycles          clears the register port only
both           4 cycles of the slower clock  as ``rst_n``
=============  ============================  ==============================================

While the core is in reset or in its init sweep, ``dmd_ready`` is low,
strobes are ignored, ``xbar_cfg`` is 0 and every register access ends with
``csr_err``. An access may start in the first cycle after either reset.

Test
----

Sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
14 hold the ``clk`` domain with 375 or 376 flops each, and chain 15 holds
the ``csr_clk`` domain with 60, which makes 5691 scan flops (run 024). The
flops of the synchronisers are left out of the chains. A chain inverts where
a scan flop's output is inverted, and ``scan_chains.tsv`` gives the order.

For shift, ``scan_mode`` is held high throughout test and ``scan_en`` high
while the chains shift, and both clocks run at 10 ns. ``scan_mode`` bypasses
the reset synchronisers, so that ``rst_n`` and ``csr_rst_n`` act directly,
and holds the memories' chip enables low. In functional operation
``scan_mode`` and ``scan_en`` must be held at 0. A core reset must follow scan mode before
functional operation, since shifting leaves every flop undefined. The
init sweep of that reset clears every memory.

Timing models
-------------

Each model is written in a session of its own, with the libraries of its
corner alone and the functional constraints without their driving cells. It
holds the setup and hold of the inputs against their clocks, the
clock-to-output arcs, both clocks' insertion delays as clock-tree arcs, the
minimum period and pulse width, and early and late arcs (the early ones in
the groups with an ``sdf_cond``). The model's voltage and temperature are
those of the corner's cell libraries.

The delay arcs carry no derate and take the chip's own, as any cell does.
The setup and hold checks already hold the block's derates (0.95 and 1.05,
and 0.90 and 1.10 on the memories). Clocks must be propagated through the
model for its clock-tree arcs to count.

``make compare_views`` reads each model into a fresh timing session behind a
small wrapper, times the routed block with its parasitics in another, both
with the block's derates and zero uncertainty, and compares input setup and
hold and clock-to-output, the worst over the bits of each port. The check
allows 5 ps. The method was set up in run 016. In run 024, and again for
release 1.1 in run 026, every figure agreed within 0.95 ps at both
corners.

1 GHz grade
-----------

The 1 GHz grade is a second layout of release 1.2's design for the chip's
faster grade, with ``clk`` at 1.000 ns. It takes the same place in the
chip: its outline, ports, pins, pin order and M7 straps are those of
release 1.0, which the grade's sign-off holds against release 1.0's routed
layout, and its abstract equals release 1.1's in pins, layers and outline
(own check ``abstract_match``, run 033). Everything in the sections above
holds for the grade, but for what this section gives. Figures marked run
033 come from the grade's sign-off and own checks of that run.

``make grade-handoff`` builds the grade's views into ``build/1ghz/`` under
the names that the release's flow gives them (``6_final.gds``,
``6_final.lef``, ``6_final_slow.lib``, ``6_final_fast.lib``,
``6_final.v``, ``6_final_slow.spef``, ``6_final_func_slow.sdc`` and the
rest), and compares the timing models with the routed block
(``reports/views/compare.rpt``, every figure within 0.43 ps at both
corners). The abstract and the models are committed as
``views/tsa-1ghz.lef``, ``views/tsa-1ghz_slow.lib`` and
``views/tsa-1ghz_fast.lib``. The scan chain order is
``build/1ghz/scan_chains.tsv``, with the same 16 chains and 5691 flops.

===========  ===========  ============  ==============  ================
clock        functional   shift         uncertainty     insertion, slow
                                        (setup, hold)   and fast (ps)
===========  ===========  ============  ==============  ================
``clk``      1000 ps      10,000 ps     35 ps, 8 ps     162 to 233,
                                                        100 to 143
``csr_clk``  8000 ps      10,000 ps     35 ps, 8 ps     133 to 139,
                                                        83 to 87
===========  ===========  ============  ==============  ================

The insertion delays are the clock-tree arcs of the grade's timing models
(run 033), taken as for release 1.1. The ``csr_clk`` tree has one more
buffer than release 1.1's, halfway along its root wire, which adds some
12 ps at SS. The mean clock arrival at the registers was 221, 165 and
133 ps for ``clk`` and 144, 110 and 90 ps for ``csr_clk`` at SS, TT and FF.
Every register on a port path is clocked within 14.1 ps of it at SS and
11.4 ps at FF, the worst being the last flop of a scan chain, which
``scan_out`` times in the functional mode. The registers of the worst path
of each functional port class are within 3.8 ps.

========================================================  ===========  ==========  ===========
ports, functional mode, 1 GHz grade                       clock        input max   output max
========================================================  ===========  ==========  ===========
``xbar_strobe``, ``xbar_slot``                            ``clk``      400 ps
``xbar_cfg``, ``xbar_cfg_valid``                          ``clk``                  366 ps
``dmd_valid``, ``dmd_data``                               ``clk``      502 ps
``dmd_ready``                                             ``clk``                  502 ps
``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``      ``csr_clk``  3600 ps
``csr_ack``, ``csr_err``, ``csr_rdata``                   ``csr_clk``              3600 ps
``scan_in[0:14]``, ``scan_out[0:14]``                     ``clk``      500 ps      500 ps
``scan_in[15]``, ``scan_out[15]``                         ``csr_clk``  4000 ps     4000 ps
========================================================  ===========  ==========  ===========

The core-clock budgets are the 850 MHz shares of the period (40 %,
36.6 % and 50.2 %), since the crossbar and the queue managers are closed at
1 GHz too. The hand-off constraints are built as for release 1.1, with
these reference arrivals:

===========  ======  ============  ============
clock        corner  early (ps)    late (ps)
===========  ======  ============  ============
``clk``      slow    199.35        232.27
``clk``      fast    118.28        136.69
``csr_clk``  slow    133.10        152.25
``csr_clk``  fast    82.78         94.17
===========  ======  ============  ============

``rst_n`` gates ``dmd_ready`` within a maximum delay from the port of
850 ps, and ``csr_rst_n`` gates ``csr_ack`` within 4000 ps, which follow
from the reset assertion window of the interface chapter. The crossings
between the clocks are bounded at 1000 ps without clock latency, in both
modes.

The block's static IR drop is 0.47 % (3.28 mV) with each 256x64 memory
taken at 2.4 mW and each 64x256 at 3.0 mW, the 850 MHz powers scaled with
the clock, so the chip's supply up to the straps may drop 2.53 %
(17.7 mV). The block's power on the workload at 1 GHz is 72.4 mW at TT
(run 033), an estimate like release 1.1's.

The grade's layout's DRC was checked in 46 of the sign-off's draws, which
covered all 306 windows that hold wires with no marker beyond the stock
blocks' rules (run 038).

Release 1.6
-----------

Release 1.6 is the 850 MHz block with clock gates inferred by synthesis,
laid out anew. It takes the same place in the chip as release 1.1: its
outline, ports, pin shapes and pin order are release 1.1's, which its
sign-off holds against release 1.1's routed DEF, and its abstract equals
``views/tsa.lef`` in pins, layers and outline (own check
``abstract_match``). Everything in the sections above holds for it, but for
what this section gives. Release 1.6 is not released, and has neither the
register-port mend nor the reset-port repair of release 1.7.

``make r16-handoff`` builds its views into ``build/1.6/`` under the names
that the release's flow gives them (``6_final.gds``, ``6_final.lef``,
``6_final_slow.lib``, ``6_final_fast.lib``, ``6_final.v``,
``6_final_slow.spef``, ``6_final_func_slow.sdc`` and the rest), and
compares the timing models with the routed block
(``reports/views/compare.rpt``, all 28 figures within 0.64 ps at both
corners). The abstract and the models are committed as
``views/tsa-1.6.lef``, ``views/tsa-1.6_slow.lib`` and
``views/tsa-1.6_fast.lib``. The scan chain order is
``build/1.6/scan_chains.tsv``, 16 chains and 5691 flops as before, with
chains 0 to 14 holding 373 to 378 flops, since 19 chain ends were moved to
flops outside the clock gates.

Which views belong to which layout:

==================  =================================  =========================
layout              abstract and timing models         build folder
==================  =================================  =========================
release 1.1         ``views/tsa.lef``, ``tsa_slow``,   ``build/eco/``
(850 MHz)           ``tsa_fast``
1 GHz grade         ``views/tsa-1ghz*``                ``build/1ghz/``
release 1.6         ``views/tsa-1.6*``                 ``build/1.6/``
(850 MHz)
==================  =================================  =========================

===========  ===========  ============  ==============  ================
clock        functional   shift         uncertainty     insertion, slow
                                        (setup, hold)   and fast (ps)
===========  ===========  ============  ==============  ================
``clk``      1176 ps      10,000 ps     35 ps, 8 ps     163 to 240,
                                                        100 to 144
``csr_clk``  8000 ps      10,000 ps     35 ps, 8 ps     130 to 135,
                                                        81 to 84
===========  ===========  ============  ==============  ================

The insertion delays are the clock-tree arcs of release 1.6's timing
models, taken as for release 1.1. About 58 % of ``clk``'s flops now sit
behind clock gates, 57 of them on one level of the tree, so the latest
arrival is some 5 ps later than release 1.1's at SS. The ``csr_clk`` tree
has the root-wire buffer of the 1 GHz grade. The port budgets are those of
release 1.1, and the hand-off constraints are built as for it, with these
reference arrivals:

===========  ======  ============  ============
clock        corner  early (ps)    late (ps)
===========  ======  ============  ============
``clk``      slow    215.02        249.24
``clk``      fast    126.34        145.22
``csr_clk``  slow    135.18        154.63
``csr_clk``  fast    82.95         94.39
===========  ======  ============  ============

The layout's DRC has so far been checked in 18 of the sign-off's draws,
which covered 249 of the 306 windows that hold wires with no marker beyond
the stock blocks' rules; the rest are open (run 044).

Release 1.7
-----------

Release 1.7 is release 1.1 and the 1 GHz grade with the register-port mend
and the reset ports' repair, made by an ECO on each routed layout. Each takes
the place of the layout that it mends: the outline, ports, pin shapes, pin
order and clock tree are those of release 1.1 and of the grade, which the
sign-off holds against their routed DEFs, and the abstracts are byte for
byte ``views/tsa.lef`` and ``views/tsa-1ghz.lef``. Everything in the
sections above holds for them, but for what this section gives.

==================  ==========================================  =====================
layout              abstract and timing models                  build folder
==================  ==========================================  =====================
release 1.7,        ``views/tsa-1.7.lef``, ``tsa-1.7_slow``,    ``build/1.7/``
850 MHz             ``tsa-1.7_fast``
release 1.7,        ``views/tsa-1ghz-1.7*``                     ``build/1ghz-1.7/``
1 GHz
==================  ==========================================  =====================

``make r17-handoff`` and ``make r17-grade-handoff`` build the views under
the ECO's names (``8_final.gds``, ``8_final.lef``, ``8_final_slow.lib``,
``8_final.v``, ``8_final_slow.spef``, ``8_final_func_slow.sdc`` and the
rest) and compare the timing models with the routed block: all 28 figures
agree within 0.95 ps at 850 MHz and 0.44 ps at 1 GHz. The clock-tree arcs
of the models are those of the released layouts within 0.15 ps, so the
insertion delays, reference arrivals and port budgets above stand. The scan
chains are those of release 1.0 and of the grade.

After scan mode, a core reset alone returns the register port to idle, as
the interface chapter (Scan) states. On release 1.1 and the grade as
released, the port can hang after scan mode until ``csr_rst_n`` is asserted,
so a chip that keeps those layouts must assert ``csr_rst_n`` with ``rst_n``
after scan mode.

The paths from ``rst_n`` to ``dmd_ready`` and from ``csr_rst_n`` to
``csr_ack`` fit their bounds at SS (own check ``reset_ports``):

===============  ==========================  ==========================
layout           ``rst_n`` to ``dmd_ready``  ``csr_rst_n`` to ``csr_ack``
===============  ==========================  ==========================
release 1.7,     342.5 ps (bound 410)        393.4 ps (bound 400)
850 MHz
release 1.7,     330.8 ps (bound 348)        380.2 ps (bound 400)
1 GHz
release 1.1      449.3 ps (missed)           531.7 ps (missed)
1 GHz grade      389.7 ps (missed)           542.8 ps (missed)
===============  ==========================  ==========================

The timing models carry no arc from either reset pin to its port, since the
timer follows no clear arc when it writes them. The chip can take these
figures as the reset-to-port delays.

Left out or estimated
---------------------

* The memories have typical timing views only. Every timing figure through
  them carries a 10% derate and is an estimate, which both models state in
  a comment.
* The memory cells of the GDS are empty, as the kit has no layout for them.
  They must be filled from the memory supplier's layout of the abstracts
  ``fakeram_256x64.lef`` and ``fakeram7_64x256.lef`` in the kit's asap7
  platform.
* The abstract states the bounding box as its size, and the notch only
  through the obstructions.
* The hand-off constraints lose the reconvergence credit at the outputs, as
  given above.
* The SPEF of both corners come from one set of extraction rules.
