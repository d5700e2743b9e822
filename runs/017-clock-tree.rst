Clock tree of clk
=================

The own clock check gave 92.9 ps of skew on clk at the slow corner on the
final layout of run 015, where run 013 quotes sign-off's 30 ps. The check
read the timer's latency report over every clock pin of clk, the memories'
included, which sets the latest late arrival at a flop against the earliest
early arrival at a memory. The arrivals at SS on that layout, late unless
marked::

   latest flop      u_allocator.u_slot_search.in_write_row[106]/CLK  269.3
   earliest flop    u_csr.counter[1][16]/CLK                          246.9
   earliest memory  u_out_view_1.u_ram/clk                            205.3, early 176.4

The 92.9 ps are thus 22.4 ps of spread among the flops, 41.7 ps by which the
earliest memory leads the earliest flop, and 28.9 ps between the late and
early derates on that memory pin. The flops spread evenly (1st to 99th
percentile 248.1 to 268.6 ps), the 2,048 behind the nine clock gates from
252.3 to 269.3 ps and the free ones from 246.9 to 268.2 ps. csr_clk spreads
1.6 ps.

The lead of the memories is planned. Each one is clocked a buffer stage
ahead of the registers around it, so that its 50 ps of hold are met by the
tree, and the twelve arrive 34.8 to 53.8 ps before the flops' mean at SS
and 12.3 to 32.4 ps at FF. Only the write paths into the memories pay for
it, and their worst setup slack was +451 ps at SS. The read paths gain it
(+726 ps), and the worst hold slack at a memory input was +13.3 ps at FF.

Where the memories hang was not planned. The stage hangs each memory's
buffer on the net two levels above its nearest leaf. On the placement of run
015 that net is the trunk below the root for all twelve, one BUFx12 that
also drives the seven buffers of the next level and the nine clock gates.
The twelve long branches loaded it to a slew of 132 ps at its output and
142 to 164 ps at its loads at SS, and the registers came 26.6 ps later on
average than with the fix below. On the placement of the release sweep (commit
``f0df88e``, 5,628 flops on clk) the tree is a level deeper and has three
such nets, two with five memories and one with two. The free registers below
the loaded nets came at 250.7 and 250.8 ps on average at SS, those below the
light one at 239.5 ps.

Each memory's buffer now hangs on a copy of the buffer that drives its hook
net, placed beside that buffer and fed from its input net. The memory keeps
its stage of lead, and the balanced tree carries one more buffer input for
each hook net::

   cts: u_busy_in.u_ram, u_busy_out.u_ram, u_in_view_0.u_ram, u_out_view_0.u_ram,
   u_req_mem.u_ram on a copy of clkbuf_leaf_0_clk, fed from clknet_1_0__f_clk

The check now gives, for each mode, clock and corner, the insertion at the
flops (least, mean, largest), the flop skew (spread of arrivals at the
flops, gated ones included) and the memory offset (arrival at each memory
clock pin less the flops' mean, least, mean and largest). All are taken
from the late arrival of the rising edge, so the derates stay out of them.
The flop skew is held to 40 ps and every memory offset to -100 to 0 ps. In
the shift mode the timer passes no rising edge through a clock gate whose
``scan_en`` is held at 1, so the 2,048 flops behind the gates are counted
apart there, and any other flop without an arrival fails. The check failed on
a missing DEF, on a DEF without cells and with the skew limit set to 25 ps::

   FAIL clock_trees_func: missing /var/cache/tsa-build/clock/no_such.def
   FAIL clock_trees_func: exit 1, Error: func.sdc, 30 clk is a virtual clock and reaches no register
   FAIL clock_func_slow_clk_flop_skew_ps: 29.7 ps against a limit of <=25 ps

The clock figures below come from the new check on the routed database of
the route stage, extracted with the stage's rules, and equal those of the
final layout of run 015 for the run before the fix. Timing is the route
stage's own report on extracted wires. Both placements were taken through
the clock tree and route stages with the old and the new script.

=====================================  ============  ============  ============  ============
figure, func unless marked             015, before   015, after    sweep,        sweep,
                                                                   before        after
=====================================  ============  ============  ============  ============
flop skew, SS                          22.5 ps       29.7 ps       27.0 ps       23.2 ps
flop skew, FF                          24.5 ps       20.2 ps       22.1 ps       16.4 ps
memory offset, SS, least/mean/largest  -53.8/-45.0/  -59.3/-48.8/  -66.0/-51.4/  -69.0/-54.1/
                                       -34.8 ps      -38.0 ps      -40.3 ps      -46.5 ps
memory offset, FF, least/mean/largest  -32.4/-23.1/  -34.0/-22.8/  -36.1/-27.9/  -39.6/-28.8/
                                       -12.3 ps      -12.2 ps      -16.9 ps      -22.4 ps
insertion at the flops, mean, SS       259.0 ps      232.4 ps      249.6 ps      241.1 ps
insertion at the flops, mean, FF       153.3 ps      138.2 ps      146.5 ps      141.6 ps
setup WNS, SS                          +81.8 ps      +169.5 ps     +141.1 ps     +109.1 ps
setup WNS, FF                          +337.4 ps     +352.1 ps     +329.2 ps     +343.5 ps
hold WNS, SS                           +17.1 ps      +16.0 ps      +14.5 ps      +14.6 ps
hold WNS, FF                           +5.8 ps       +5.4 ps       +7.9 ps       +7.7 ps
setup WNS, shift, SS                   +941.4 ps     +933.4 ps     +985.1 ps     +981.9 ps
setup WNS, shift, FF                   +1060.1 ps    +1057.0 ps    +1078.9 ps    +1077.7 ps
hold WNS, shift, SS                    +17.1 ps      +16.0 ps      +14.5 ps      +10.0 ps
hold WNS, shift, FF                    +5.8 ps       +5.4 ps       +7.9 ps       +7.7 ps
hold buffers                           3,113         2,821         1,919         1,708
memory inputs behind a hold buffer     238           203           68            145
=====================================  ============  ============  ============  ============

With the trunk relieved, the gated branches show what the slow level below
the loaded trunk had hidden. At SS they come 8 to 10 ps after the free ones
(238.0 against 227.8 ps mean on the placement of run 015), which is most of
the rise in flop skew there. The free flops alone spread 20.9 ps. The
builder balances gated branches against the rest, and this is its error
after routing. Larger buffers at the roots of the gated branches (BUFx16f,
BUFx24) did not bring them earlier in a placement estimate, so the balance
is left to the builder.

The setup changes follow the repair more than the tree. In the run before
the fix on the placement of run 015, the setup repair after the tree was
taken back as worse than its start. On the sweep placement the worst path
is now the free-slot search, from the row caches behind their clock gates to
the slot registers on the free tree, at +109.1 ps against the event
counters' +141.1 ps before. Before the fix the slot registers sat below
a loaded net, which delayed them by some 20 ps in that path's favour. Timed
on the check's extraction, the search path lost 57 ps (+179.6 to +122.9 ps),
18 ps of them in the clock (early capture at 222.4, then 204.5 ps) and the
rest in the data path as the repair left it.

Sign-off was not run on any of these layouts, nor were the ECO and final
stages. TT was not looked at. Each configuration ran once, from one
placement each. The sweep placement was built in a scratch folder from the
commit named above. Its global route left two global cells over their
capacity before the fix and one after, at the notch corner near (139.1,
87.8) um, which stops the route stage. It was routed for these figures with
that stop turned into a warning, and that overflow is not a result of the
clock tree. The check's placement mode now estimates clock wires on M5 as the
flow does, and was not used for the table.
