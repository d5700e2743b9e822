Floorplan fit
=============

The floorplan script sizes the L from the synthesized area at 52 %
utilization. The width is set by the 64x256 column and the row of nine
256x64 with five pin channels, and the height follows from the area.

With 10 um channels in the row and 20 um between the column and the row,
the first run stopped::

   floorplan: cells 3911.9 um2, macros 10988.5 um2
   floorplan: W 253.746 um, H 133.920 um, notch from (152.226, 80.190)
   floorplan: L core area 28527.0 um2, utilization 52.23 %
   Error: floorplan.tcl, 89 floorplan: the 64x256 column does not fit the height

The cells take 3,900 um2 with their scan flops, against the plan's 5,800, so
the L is 12 % smaller than planned. At the width that the row sets, the
height of 134 um is under the 140.4 um of three 64x256.

The fix narrows the row and changes the column:

* the channels between facing 256x64 are 7 um, and the channel between the
  column and the row is 14 um;
* ``u_busy_out`` and ``u_busy_in``, which the search reads together, abut
  at the south edge, and ``u_req_mem`` sits flush with the north edge, so
  that all three stay flush with the core edges;
* the west pins share the one gap in the column at a step of three M4
  tracks, and the register port takes two M5 tracks a pin on the south edge
  between the column and the row.

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
W, um                       253.7       232.7
H, um                       133.9       146.9
L core area, um2            28,527      28,705
utilization                 52.23 %     51.91 %
column gap, um              none        6.5
band under the notch, um    none        46.0
==========================  ==========  ==========

The first placement then routed globally with 3 overflowed cells out of
the whole die, at 20 % of the capacity, the tightest at the pins of
``u_busy_in`` (102 %). The 7 um channels are therefore kept. Channel widths
are settings of the flow (``VIEW_CHANNEL``, ``COLUMN_CHANNEL``) and follow
the area if the RTL grows.
