Integration notes
=================

Nankeen-TSA is delivered as one hard block, ``tsa``, for the chip's ASAP7
floorplan with seven metals. ``make handoff`` builds the views into
``build/flow/``:

==========================  =====================================================
view                        contents
==========================  =====================================================
``6_final.gds``             layout with the kit's cells merged; the fakeram
                            macros are empty cells, since the kit has no
                            layout for them
``6_final.lef``             block abstract on M1 to M7, with the supply pins on
                            M7
``6_final_slow.lib``,       timing models at the slow and fast corners, each
``6_final_fast.lib``        written in its own session
``6_final.v``               netlist after layout
``6_final_<corner>.spef``   parasitics extracted with the seven-layer rules
``6_final.sdc``             constraints of the functional mode as the layout
                            was timed
``6_final.png``             the picture in the README
==========================  =====================================================

Outline and neighbours
----------------------

The outline is an L. The northeast notch is left to the crossbar, and the
``xbar_*`` pins sit on the two notch edges near the inner corner, with
``xbar_cfg`` in output order. The demand stream and ``clk`` enter on the
west edge. The register port, ``csr_clk``, the resets and the test pins are
on the south edge. Pins are on M4 on vertical edges and on M5 on horizontal
edges.

The block uses no layer above M7, since the product's stack ends there. Its
M5 to M7 tracks are taken by its own grid and signals, so the chip routes no
wires across the block.

Power
-----

The block's supply pins are the M7 straps, 0.288 um wide at a pitch of
10.8 um, VDD and VSS alternating. The chip's grid must join every strap. The
block's own static drop is estimated at under 1.5 mV, and the rest of the 3%
limit (21 mV at 0.7 V) belongs to the chip's supply up to the straps. The
sign-off feeds the straps at their own layer and measures the drop inside
the block.

Clocks and resets
-----------------

``clk`` runs at 850 MHz and ``csr_clk`` at 125 MHz. The two are asynchronous
and every crossing between them is inside the block. Both resets are
asynchronous inputs, synchronised inside, and their minimum lengths are in
the interface chapter. In scan mode both clocks run at 10 MHz and the reset
synchronisers are bypassed.

The port budgets are those of the specification's targets, counted from the
mean clock arrival at the port registers, so the chip's clock tree should
present ``clk`` to the block with the latency that the timing model assumes.

Test
----

Sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chain 15
holds the ``csr_clk`` domain and the others the ``clk`` domain. The chains
invert where a scan flop's output is inverted, and the chain order is written
by the flow to ``build/flow/scan_chains.tsv``. ``scan_mode`` must be held at
0 in functional operation.

Estimates
---------

The memories have typical views only. Every timing figure through them
carries a 10% derate and is an estimate, as are the power figures, which
take 2.0 mW for each 256x64 and 2.5 mW for each 64x256.
