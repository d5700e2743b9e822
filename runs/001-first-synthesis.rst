First synthesis
===============

The RTL was synthesized at FRAME = 256 with LVT as the main threshold,
SLVT allowed, registers kept with their names and polarity, and plain flops
barred from DFFHQx4. The slow-corner libraries were read with the memories'
Liberty last.

::

   Note: [FLOW-040] 27636 cells, 4346 of them registers, area 14339.4;
   the clock of 1176 ps is met with 1 ps to spare, by an estimate of the layout
   worst slack -20.7483
   total negative slack -92.2639

The estimate that synthesis builds against meets the clock. The worst slack
of -20.7 ps is the timing of the netlist with ideal clocks and wires by
fan-out before any repair, so it does not count against the layout. The
latest path runs from ``u_allocator.u_slot_search.pointer[0]`` to
``u_allocator.u_slot_search.slot_a[5]``, through the rotating find-first.

The area includes the Liberty area of the twelve memories (10,744 um2), so
the cells take about 3,600 um2, against the 5,800 um2 of the plan. 1,215
cells (4.4 %) are SLVT.

==========================  ========  ========
figure                      plan      run
==========================  ========  ========
cells                       46,000    27,636
cell area, um2              5,800     3,595
registers                   none      4,346
SLVT share                  <= 35 %   4.4 %
==========================  ========  ========

The cell count comes from synthesis alone. Scan flops, repair buffers, taps
and the clock tree are added later.
