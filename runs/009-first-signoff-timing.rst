First sign-off timing
=====================

The trial layout with the 0.096 um gap between the busy maps (run 008) was
streamed and timed by sign-off's slack, electrical and clock checks, with
extracted parasitics at SS, TT and FF in both modes. The clock checks passed
(skew 24 ps, port skew 14 ps against 59 ps, clock slew at TT 44 ps against
60 ps). Two checks failed::

   fail removal/shift/SS: -0.05046 ns (at least 0), csr_rst_n to
        u_csr_reset_sync.stage[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
   fail port_buffers: 15 ports meet logic with no buffer or pad between:
        csr_rst_n, dmd_data[25], dmd_data[30], dmd_data[31], dmd_data[7] and 10 more

The shift constraints time ``csr_rst_n`` against ``csr_clk`` with a minimum
input delay of 0, so the reset synchroniser has a removal check in shift.
The functional constraints waive that check, and the flow had repaired hold
in the functional mode alone, so nothing padded the path.

Placement repair had buffered most ports for slew and load, and dropped or
never placed a buffer on fifteen whose nets met their limits anyway.

The fixes went into the next run:

* the clock tree and routing stages load both modes, each at the slow and
  the fast corner, and repair setup and hold in all four views;
* detailed placement puts a buffer on every port that switches and keeps it
  through the later repairs.

==========================  ==========  =======
figure, sign-off            SS          FF
==========================  ==========  =======
setup WNS, func             +166 ps     +296 ps
hold WNS, func              +18 ps      +6 ps
setup WNS, shift            +951 ps     +1043 ps
hold WNS, shift             -50 ps      -33 ps
==========================  ==========  =======
