Hand-off views
==============

The views were written from the routed database of the current design
(``5_3_eco.odb`` with its extraction rules), taken from the final build whose
sign-off passed with the figures of run 015 (33,518 cells, setup +118 ps at
SS, hold +3.8 ps at FF). The finish and view stages ran on a copy in a build
folder of their own, with the routing stages marked as made::

   make views compare_views update_views BUILD=build/handoff \
        -o build/handoff/flow/5_3_eco.odb -o build/handoff/flow/rcx_m7.rules

The finish and view stages took 37 s and the comparison 19 s, with 8
threads.

Abstract
--------

The abstract writer obstructed every layer over the whole bounding box
(``RECT 0 -0.023 232.74 146.903``), notch included, and gave ``VDD`` and
``VSS`` pin shapes on M1, M2 and M6 where rails and straps end at the edge,
besides the 22 M7 straps of each net. The finish script now cuts each
obstruction back to the two rectangles of the L, taken from the die polygon,
keeps the outer margin of 0.023 um that the writer found on the north and
south edges, obstructs any routing layer that the writer left out, and keeps
the supply pins on M7 alone. The strap pitch is checked to be one value. Read
back in the open OpenROAD, the abstract has 17 obstructed layers of two
rectangles each and 22 M7 shapes for each supply net. No shape of the GDS
lies inside the notch on any layer.

Timing models
-------------

The models already came from constraints without a driving cell and from
one corner a session, and their arcs agreed with the block. The fast model
stated 0.70 V and 25 C, which are the memories' typical conditions, instead
of the FF libraries' 0.77 V and 0 C: the writer takes them from the last
library of the scene, which was a memory. The memories now come first. The
comparison reads each library's nominal voltage and temperature and holds
them equal.

Two trial models showed what the comparison catches. A slow model written
from the constraints with ``set_driving_cell`` came out identical to the one
without, so this writer does not count the driving cell into the arcs. A
fast model written with both corners loaded and no scene had the FF arcs
but the SS conditions (0.63 V, 100 C), and failed on the operating point.

Constraints
-----------

``write_sdc`` gave every port delay with ``-reference_pin`` on a register
inside the block, which a chip cannot time, wrote the fast constraints'
driving cell from the SS library, and left out ``set_units``. The
constraints of each mode are now written at each corner, with plain delays
from the reference register's early or late arrival there, the driving cell
from the corner's library and the units of the source. Timed on the routed
block, they give the same worst slacks at the inputs and inside the block
as the sign-off constraints, and up to 17 ps less at the outputs, where a
plain number loses the reconvergence credit.

=======================  ======================  ======================
worst port slack (ps)    slow, sign-off /        fast, sign-off /
setup and hold           hand-off                hand-off
=======================  ======================  ======================
stream inputs            165.5 / 165.5,          339.3 / 339.3,
                         19.7 / 19.7             5.9 / 5.9
strobe inputs            492.4 / 492.4,          571.5 / 571.5,
                         38.4 / 38.4             11.7 / 11.7
register port inputs     3926.5 / 3926.5,        4114.7 / 4114.7,
                         43.5 / 43.5             20.7 / 20.7
readout outputs          435.9 / 420.6,          559.8 / 552.4,
                         73.7 / 58.4             35.8 / 28.4
stream ready             140.7 / 125.5,          337.4 / 330.0,
                         126.2 / 111.0           64.5 / 57.1
register port outputs    4040.3 / 4023.4,        4180.1 / 4170.1,
                         161.7 / 150.4           85.5 / 78.7
block, worst             81.8 / 81.8,            337.4 / 330.0,
                         17.1 / 17.1             5.8 / 5.8
=======================  ======================  ======================

Comparison
----------

``make compare_views`` reads each model into a fresh session behind a
wrapper and times the routed block with its SPEF in another, at each
corner, with the derates, case analysis and loads of the functional
constraints, zero uncertainty and every port delay at 0. Setup and hold
are the period less the setup slack and the negated hold slack, and the
clock-to-output is the late and early arrival, each the worst over the bits
of a port group::

   corner  ports                   figure          block     model    diff
   slow    operating point         voltage          0.63      0.63    0.00
   slow    operating point         temperature    100.00    100.00    0.00
   slow    stream inputs           setup          116.90    117.38    0.48
   slow    stream inputs           hold           197.07    197.07    0.00
   slow    strobe inputs           setup          -89.25    -89.25    0.00
   slow    strobe inputs           hold           178.07    178.07    0.00
   slow    register port inputs    setup          290.10    290.16    0.06
   slow    register port inputs    hold            63.63     63.63    0.00
   slow    readout outputs         late           511.58    511.73    0.15
   slow    readout outputs         early          330.15    329.82   -0.33
   slow    stream ready            late           646.75    646.81    0.06
   slow    stream ready            early          382.70    382.37   -0.33
   slow    register port outputs   late           447.84    448.00    0.16
   slow    register port outputs   early          284.31    284.18   -0.13
   fast    operating point         voltage          0.77      0.77    0.00
   fast    operating point         temperature      0.00      0.00    0.00
   fast    stream inputs           setup           50.87     51.25    0.38
   fast    stream inputs           hold           122.62    122.62    0.00
   fast    strobe inputs           setup          -61.22    -61.22    0.00
   fast    strobe inputs           hold           116.62    116.62    0.00
   fast    register port inputs    setup          159.85    159.86    0.01
   fast    register port inputs    hold            43.78     43.78    0.00
   fast    readout outputs         late           293.09    293.16    0.07
   fast    readout outputs         early          194.96    194.88   -0.08
   fast    stream ready            late           355.44    355.45    0.01
   fast    stream ready            early          223.61    223.49   -0.12
   fast    register port outputs   late           263.35    263.43    0.08
   fast    register port outputs   early          166.61    166.51   -0.10
   compare_views: all 28 figures within 5 ps, operating points equal

Every figure agrees within 0.5 ps. The model's clock-tree arcs count only
with propagated clocks, and its delay arcs match the block only with the
block's derate applied to them. A first version of the comparison, with
ideal clocks in the model's session, was off by the insertion delay (up to
253 ps), and the integration notes now say that the chip must propagate its
clocks through the model.

The check was seen to fail three times. A copy of the slow model with 20 ps
added to the setup of ``dmd_valid`` failed on that row (137.38 against
116.90 ps, ``FAIL, 1 of 28 figures``), the fast model as the old script
wrote it failed on its voltage and temperature (``FAIL, 2 of 28 figures``),
and a model that could not be read left its table missing, which stopped
the check with an error.

Two builds of the views, one with 8 and one with 4 threads, gave files
identical byte for byte. A sign-off run with ``--only rebuilt`` and a
temporary configuration naming ``views/`` against this build folder passed
3 of 3 items.

Not checked
-----------

``make handoff`` was not run from a clean checkout; its dependency chain was
only read back with ``make -n``. The GDS and the picture were not rebuilt.
The comparison covers the functional mode, since the models are written for
it alone, and it does not check the minimum period, pulse widths or pin
capacitances. The hand-off constraints were timed only on the block, not
with a chip. The abstract was read back but not placed against a crossbar
in a chip floorplan. The ``[[rebuilt]]`` entries are not yet in the sign-off
configuration, and ``make signoff`` does not build the views.

Layout of the release sweep
---------------------------

The comparison was repeated on the layout of commit ``8849eda``, which adds
the release sweep, in a build of its own. The method is unchanged. The
operating points were equal and the worst difference was 0.95 ps, at the
setup of ``dmd_data[30]`` in the slow corner. Every difference leaves the
model on the safe side, with larger setup times and late arrivals and
smaller early arrivals than the block. The table gives the model's figure
less the block's, each the worst over the bits of its port group.

=======================  ===========  ==========  ==========
ports                    figure       slow (ps)   fast (ps)
=======================  ===========  ==========  ==========
stream inputs            setup        0.95        0.51
stream inputs            hold         0.00        0.00
strobe inputs            setup        0.00        0.00
strobe inputs            hold         0.00        0.00
register port inputs     setup        0.54        0.27
register port inputs     hold         0.00        0.00
readout outputs          late         0.20        0.07
readout outputs          early        -0.17       -0.10
stream ready             late         0.26        0.13
stream ready             early        -0.27       -0.10
register port outputs    late         0.20        0.14
register port outputs    early        -0.06       -0.10
=======================  ===========  ==========  ==========
