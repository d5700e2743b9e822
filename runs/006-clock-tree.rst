Clock tree
==========

The first tree was built with BUFx12 cells, clock wires estimated on M5, a
skew limit of 40 ps and a slew aim of 70 ps at the slow corner. The twelve
memories were taken off the clock before the tree and hung on the nearest
leaf net afterwards. Setup and hold were then repaired with both corners
loaded, hold with a margin of 15 ps.

The memories came out late. Each clock pin loads its leaf with 25 fF and up
to 28 um of wire, so they were clocked some 70 ps after the registers that
write them, and the 50 ps hold time of the memories was missed (latencies at SS, the
slack at FF)::

   network latency u_allocator.u_slot_search.priority_onehot[165]/CLK  132.2
   network latency u_busy_out.u_ram/clk                                301.7
   u_busy_out.u_ram/wd_in[40] (fakeram7_64x256)   -33.4 (VIOLATED)  fast

Hold repair then found 2,535 ends under the margin and inserted 5,738
buffers.

Most of the 2,535 ends were scan inputs, whose direct links from the
neighbouring flop have less than 15 ps of hold slack where they cross from
one leaf to another.

Each memory now has a buffer of its own beside its clock pin, fed from the
net two levels above the nearest leaf buffer, which clocks it a little
before the registers around it. That turns the write paths into the memory
from a hold problem into a small setup cost, and gives the read paths, which
limit the free-slot search, the same amount. A memory hung one level above
the leaf was still 27 ps late (-12.7 ps of hold). The hold margin is 8 ps,
which matches the hold uncertainty that the constraints already carry.

==============================  =========  =========
figure                          before     after
==============================  =========  =========
memory clock against leaves     +70 ps     -15 ps
hold at the memory inputs, FF   -33.4 ps   +18.6 ps
hold buffers                    5,738      897
setup WNS after repair, SS      +153 ps    +92 ps
==============================  =========  =========

The setup figures come from placement estimates, and the RTL changed between
the two runs, so they are not a like-for-like comparison.
