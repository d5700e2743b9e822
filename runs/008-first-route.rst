First route
===========

Global routing on M2 to M7 ended with no overflow, 14.6 % of the
capacity used, and the tightest cell at the pins of ``u_busy_in`` (116 % of
what detailed routing can fill, 0.6 % of the die above 100 %). Detailed
routing took 70 s on 8 threads and left 409 markers.

=====================================  =====  =====================
markers                                count  place
=====================================  =====  =====================
end of line and short, pin to notch    404    the two notch edges
corner spacing and end of line, M4     2      ``dmd_data[8]`` at x 0.24 um
spacing and short, M4                  2      ``_05481_`` at (33.2, 46.8) um
spacing, M4                            1      beside the above
=====================================  =====  =====================

There are three causes.

* The router takes the notch of the L for an obstruction, so each of the
  202 pins on the two notch edges gives an end-of-line and a short marker
  against it. No wire can mend them. The open tool's rule checker, which
  sign-off uses, does not model the notch and finds none of them. The
  finish and ECO stages count them apart.
* The first M5 strap pair stood 0.24 um from the west edge, and the via
  stack from the M2 rail to it has an M4 pad that touches the ``dmd_data[8]``
  pin. The strap offset is now 0.6 um.
* ``u_busy_out`` and ``u_busy_in`` abut, and the lowest pin of ``u_busy_in``
  (``rd_out[0]``) lies 0.048 um above the obstruction of ``u_busy_out``,
  under the 0.072 um that wide metal asks. No route can mend it. With a gap
  of one M4 step between the macros the two obstructions break the same
  rule. A gap of two M4 steps (0.096 um) in a trial floorplan routed clean.

==========================  ======  ======  ==============
figure                      first   strap   trial with gap
==========================  ======  ======  ==============
markers                     409     405     404
of them at the notch        404     404     404
setup WNS, extracted, SS    +86 ps  +82 ps  see 009
hold WNS, extracted         +8 ps   +9 ps   see 009
==========================  ======  ======  ==============

The trial ran from a copy of the floorplan script outside the repository.
The floorplan script keeps the abutment until its owner takes the gap.
