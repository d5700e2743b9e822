Route reserve and density
=========================

With buffers on every port, the south edge carries long nets between port
buffers and their loads. In two runs such a net took the two M6 tracks next
to the die's edge, joined by V5 cuts 64 nm apart, and neither the last
rounds of detailed routing nor a second route with another seed mended it.
The route stage now keeps signals off a 0.2 um strip of M6 along the south
edge.

Global routing had used the whole capacity of every layer, and the pin
faces of the memories came out at up to 118 % of what detailed routing can
fill, with 1 % of the die over 100 %. Detailed routing then left a short on
M6 beside ``u_busy_in`` that a second route kept. A reserve of a quarter of
each layer, as the kit's own flow takes, left one global cell over its
capacity on M4, then one on M6 beside the new strip, so those two layers keep
15 %. A check after each global route now stops the flow on any cell over its
capacity, which the router itself lets pass.

The next RTL drop then overflowed one cell on M2 at (65, 69.5) um, in the
middle of the logic. Placement at a target density of 0.6 packs the logic
into the west half of the long arm and leaves its east end empty, while setup had some 140 ps in hand. The density is
now 0.5, and the global router gets 100 rounds against overflow.

==================================  ==========  ==========  ==========
figure                              no reserve  strip and   density
                                                reserve     0.5
==================================  ==========  ==========  ==========
global cells over capacity          0           1, then 0   0
tightest cell, share of capacity    118 %       108 %       100 %
die over 100 %                      1.0 %       0.3 %       0.0 %
markers after detailed routing      2           1           0
markers after the ECO stage         2           0           0
detailed routing, wall time         not kept    171 s       19 s
setup WNS, extracted, SS            not kept    +140 ps     +81 ps
==================================  ==========  ==========  ==========

All three runs carry the 0.096 um gap between the busy maps. Markers are
counted without the 404 between the notch pins and the notch and the two
where supply rails end at it. The last run is run 013 in the table. Its
sign-off timing, with extracted parasitics at SS, TT and FF:

==========================  =========  =========  =========
figure, sign-off            SS         TT         FF
==========================  =========  =========  =========
setup WNS, func             +86 ps     +184 ps    +237 ps
hold WNS, func              +19 ps     +11 ps     +5.0 ps
setup WNS, shift            +1000 ps   +1055 ps   +1084 ps
hold WNS, shift             +19 ps     +11 ps     +5.0 ps
clock latency, clk          225 ps     167 ps     135 ps
==========================  =========  =========  =========

TNS is 0 in every view. Clock skew is 30 ps, port skew 18 ps (limit 59 ps)
and clock slew at TT 44 ps (limit 60 ps). The worst hold end is a scan link,
``out_write_row[204]`` to ``in_row[204]/SI``, at FF. The same scripts on the
floorplan with the busy maps abutting (run 012) stop in the ECO stage on the
one marker that no route can mend. Timing through the memories rests on
their typical view and is an estimate.

Sign-off's routing check on the same layout found no rule violation, open
or short, and no wire outside the die. Its checker does not see the notch
markers that the ECO stage counts apart.
