Release sweep in the frozen outline
===================================

The release sweep added 1,024 mask flops, their lookups and the sweep's
control to the RTL frozen at ``66f37b6``. Synthesis gave 34,582 cells
against 28,283, and 5,024 um2 of cells at the floorplan against 4,052. The
outline stays as frozen (232.74 by 146.88 um), so the floorplan height is now
given instead of derived, and the utilization at the floorplan rose from
52.4 % to 55.8 % by the flow's count.

The first global route (run 018) left two cells over their capacity::

   violation type: Horizontal congestion
     comment: capacity:9 usage:11 congestion:2
     bbox = (139.0800, 87.7800) - (139.6500, 88.3500)
   violation type: Horizontal congestion
     comment: capacity:18 usage:19 congestion:1
     bbox = (161.8800, 71.2500) - (162.4500, 71.8200)

The first lies at the inner corner of the notch, where the crossbar pins
began 1 um from the corner on both notch edges and the corner cuts the
capacity of the cell. With the pins 3 um from the corner (run 019) it
cleared. The second lay in the readout band under the notch, where the
placer had put part of the mask with its lookups: 1,024 mask flops spread
over x = 115 to 193 um, y = 76 to 101 um. The sweep's second version (run
020), which also takes turns with the scanner, routed without overflow. Its
third version (run 021) cleared the out-view fields from the hit vector by
a 32-bit broadcast instead of 1,024 point-to-point wires, and the tightest
cell moved to the pin face of ``u_out_view_0``, one track over. A picture of
that placement showed logic filling the upper part of the 7 um channel
between ``u_in_view_0`` and ``u_out_view_0``. Soft blockages over the
channels between facing 256x64 (run 022) kept global placement out of them
and routed with the tightest cell away from the pin faces. Two trials that
only lowered the routing reserve (0.10 on M4, or 0.20 on M2 to M7) also
routed, and were set aside because they leave the detailed router less room
at the pin faces rather than removing the cause.

Run 023 is the whole flow on commit ``8849eda``, which also has the memory
clock buffers of run 017. The router reports only the 404 markers where pins
and rails meet the notch, which its own checker counts as an obstruction.
Sign-off slack, electrical, routing, placement and size passed on it
(``signoff run --only slack,electrical,clocks,size,placement,routing``); the
own checks passed except the utilization bound of 52 +/- 1 %, which was
then set to 52 to 57 %, with the outline itself now checked against the
frozen one.

=================================  ============  ============
figure                             run 015       run 023
=================================  ============  ============
cells after synthesis              28,283        34,582
standard cells after layout        33,518        39,021
cell area after layout             4,514 um2     5,444 um2
utilization, floorplan / final     52.8 / 54.4   56.2 / 57.6
setup WNS, func, SS / TT / FF      +118 / +287   +177 / +302
                                   / +343 ps     / +353 ps
hold WNS, func, SS / TT / FF       +11.8 / +8.4  +12.5 / +9.6
                                   / +3.8 ps     / +5.4 ps
flop skew of clk, SS / FF          22.5 / 24.5   24.1 / 18.8
global-route overflow              0             0
=================================  ============  ============

The utilization figures of run 015 are by the own check, taps included.
The whole sign-off was not run on run 023; the DRC, power, IR drop, LVS and
the function checks come with the release run.
