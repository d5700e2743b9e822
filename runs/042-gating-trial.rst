Clock gating trial
==================

Release 1.6 gates the clocks of idle registers by the synthesis tool's own
clock-gate inference, for the 850 MHz block alone, and lays the block out
anew in release 1.1's outline. The plan puts a trial through detailed
routing and repair first, judged on the routed database, with the power
from the sign-off's own power check on the trial's netlist. If the trial
saves less than 2 % of release 1.1's workload power (1.226 mW), the release
stops there. Run 042 is that trial, in four layouts, 042a to 042d, all
with the same netlist; 042d, from commit ``ac10252``'s flow, is the first
that passes every own check, and the goals come from it.

Synthesis
---------

``make r16-synth`` (``tools/synth.tcl`` under ``CLOCK_GATING``): the kit's
ICGx1 gate (LVT), at least 8 bits on one enable, at most 32 behind one gate,
no gate behind the RTL's nine gates, and no gate for the 31 register words
that ``flow/gating_except.tcl`` lists on release 1.0's netlist (every
register that a functional port reaches through logic, and every register
of the register-port crossing).

The first synthesis gave 30 gates for 929 bits, none of them on a register
with a synchronous reset. Synthesis keeps the multiplexer of an enable that
reads an untimed input or a path with an exception, and every synchronous
reset reads ``rst_n`` (which carries a maximum delay and a false hold path)
and ``scan_mode`` (which has no delay) through the scan bypass of the reset
synchroniser. In functional operation ``scan_mode`` is held low and the
reset reaches the enables only through the synchroniser's last stage, a
path timed to the clock. So for synthesis alone the reset and scan-mode
ports lose their exceptions and arrive with their clock's edge; layout and
sign-off keep the constraints as written. Synthesis then gave 48 gates for
1,251 bits (``make r16-gating-report``):

=============================  ==============  ================
unit                           inferred gates  bits behind them
=============================  ==============  ================
``u_allocator.u_alloc_ctrl``                1                 5
``u_allocator.u_req_table``                18               546
``u_allocator.u_slot_search``               1                 5
``u_allocator.u_sweep``                     1                 8
``u_allocator.u_walker``                   13               400
``u_commit``                                4                32
``u_csr``                                  10               247
``u_init``                                  1                 8
all                                        48              1251
=============================  ==============  ================

One gate drives bits of two units and counts in both rows. 2,048 of the
5,701 register bits stay behind the RTL's own gates. The netlist has 32,834
cells and 15,189.3 um2 against release 1.0's (and 1.1's) 34,582 cells and
15,353.4 um2: the removed multiplexers pay for the gates.

What was not gated. Synthesis took no enable of the over mask (1,024
bits), the slot search's priority register (255), the live copy's write
data (192), the walker's vertices (128), the sweep's pending mask and the
search's full masks (96): about 1,700 bits that the plan counted among the
3,587. Each is a word written in slices of one vector, with the synchronous
reset straight from the reset synchroniser, whose bypass the RTL builds from
kit cells. ``make gating-probe`` synthesises a reduced case of the over mask
(``tests/cases/gating_reset``) with the release's settings: with the
bypass by kit cells synthesis takes no enable at all, and with the bypass
written as an assignment of the same logic it gates every slice, 64 gates
for the 1,024 bits (the messages are in the tools' notes). In further reduced cases (not committed) four slices of 16 bits were
gated with the kit cells and eight were not, and eight words with
independent enables were gated. Neither a wider or narrower bit limit, the
register policy, the effort, the power weight, the reset inputs nor the
module kept apart changed it; keeping the synchroniser's module across its
borders gated the word, but rebuilt the kit cells that the RTL places to
keep the raw reset off the flops, so it was not taken. The RTL stays as it
is, so these words stay on the free tree.

Equivalence: ``make r16-equiv`` proves the placed netlists of 042b and
042d against the RTL with the synthesis hints in 17 and 19 s (EQUIVALENT,
exit 0). The hints
lead the check through each gate; the key that treats gates as enables was
refused as changing nothing in this job, so the job leaves it out.

Layouts
-------

``make r16-gds R16_OUT=build/trial-16d`` (042d; the others in
``build/trial-16a`` to ``build/trial-16c``): release 1.0's stage scripts
with the gated netlist, the test enables of the inferred gates on
``scan_en``, the scan chains started and ended on flops outside every gate
(19 ends moved), routing from M2, the ``csr_clk`` root wire split as in the
grade, and the scripted timing repair on extracted wires.

- 042a: as above (``R16_MEMORY_MAX_WIRE=``, empty).
- 042b: as 042a, and each wire to a memory's own clock buffer longer than
  80 um split by a buffer halfway (three: ``u_busy_out``, ``u_in_view_0``,
  ``u_out_view_0``, 90 to 122 um).
- 042c: as 042b with a limit of 110 um (``R16_MEMORY_MAX_WIRE=110``,
  ``u_busy_out`` alone).
- 042d: as 042a, and each memory whose clock pin lies over 80 um from the
  copy buffer gets its own buffer halfway along the wire instead of beside
  its pin, which cuts the wire in two without a further stage (the same
  three memories; ``flow/cts.tcl`` of commit ``ac10252``).

Each layout routed with no global cell over its capacity and no router
marker, and the scripted repair on extracted wires found nothing to do.
042d's timing on its extracted wires (``make r16-timing_report``), against
042b's:

======================  ==============  ==============
check                   042d setup, SS  042d hold, FF
                        (042b)          (042b)
======================  ==============  ==============
all paths               +166.1 (+165.7) +8.2 (+8.4)
clock-gate enables      +242.7 (+239.4) +64.3 (+65.6)
search, caches to slot  +182.8 (+177.7) +15.4 (+18.3)
stream inputs           +216.1 (+208.3) +10.4 (+17.7)
stream ready            +213.3 (+213.7) +74.7 (+74.6)
strobe and slot         +491.2 (+464.9) +16.2 (+24.2)
``xbar_cfg``            +462.1 (+467.4) +45.2 (+45.1)
shift mode              +989.4 (+983.6) +8.2 (+8.4)
======================  ==============  ==============

042d has 38,121 cells after routing, 2,655 of them named as hold buffers
by the flow (release 1.1: 39,021 cells), and 2.01 % SLVT.

Clock trees on extracted wires (own checks ``clock_trees_func`` and, for the
shift row, ``clock_trees_shift``, late
arrivals, SS / FF):

=====================================  ==============  ==============  ==============  ==============
figure                                 release 1.1     042a            042b            042d
=====================================  ==============  ==============  ==============  ==============
gates on ``clk`` (RTL + inferred)      9               57              57              57
free flops of ``clk``                  3,587           2,336           2,336           2,336
flop skew                              24.1 / 18.8     19.2 / 12.2     19.2 / 12.1     20.3 / 12.3
gate offsets from the free flops       4.3..17.1 /     -0.7..12.6 /    -0.7..12.0 /    -0.7..12.6 /
                                       -2.3..10.9      -2.7..7.5       -2.7..7.4       -2.6..7.4
port registers from the mean           -8.7..4.2 /     -6.5..-0.9 /    -7.3..-1.5 /    -6.1..0.3 /
                                       -6.6..6.0       -3.8..2.6       -3.5..2.6       -3.7..3.7
memories from the mean                 -54.5..-38.2 /  -61.4..-28.9 /  -61.1..-8.1 /   -61.1..-31.7 /
                                       -29.6..-16.5    -35.2..-9.1     -35.0..-0.4     -34.9..-10.3
memories, shift mode, FF               -28.6..-15.5    not read        -34.0..+0.6     -34.0..-9.4
worst tree slew                        59.0 / 43.7     72.1 / 63.0     61.4 / 38.6     58.7 / 44.1
=====================================  ==============  ==============  ==============  ==============

042c (``u_busy_out`` alone split) put that memory 0.3 ps (SS) and 7.7 ps
(FF) after the flops, and is left out of the table.

Limits: skew 40 ps, gate offsets within 40 ps, port registers within 10 ps,
memories 0 to 100 ps ahead, slew 70 ps (the tree's build target). The mean
arrival moved 9.0 ps later at SS in 042d (244.4 against 235.4 ps) and
5.4 ps at FF (144.4 against 139.0 ps), and no port register is more than
7.3 ps from it in any trial. The memories' own buffers at the
die's far side are the one failure in each of the first three layouts:

- 042a: the wire of 122 um from a copy buffer to ``u_busy_out``'s clock
  buffer gives 72.1 ps of slew at SS.
- 042b: the three split buffers clock those memories one stage later.
  ``u_busy_out`` leads the flops by only 0.4 ps at FF in the functional
  mode, and in the shift mode, whose mean counts the free flops alone, it
  comes 0.6 ps after them (``clock_shift_fast_clk_memory_offset_max_ps``,
  FAIL). Every other own check of 042b passes: scan shift through all 16
  chains, X-propagation, utilization 55.59 % / 57.30 %, SLVT 2.00 %, grid
  tracks, upper layers, abstract pins equal to ``views/tsa.lef``.
- 042c: ``u_busy_out`` alone split, and it comes 0.3 ps (SS) and 7.7 ps
  (FF) after the flops: FAIL.

The cause is the extra stage: the split buffer delays a memory by 40 to
60 ps, about its whole lead. 042d cuts the wire without a stage, by
placing the memory's own buffer halfway, and every own check passes
(``make r16-own-checks``): scan shift through all 16 chains (longest 378
flops), X-propagation, utilization 55.59 % at the floorplan and 57.30 %
final (limit 52 to 57 % at the floorplan), SLVT 2.0 %, grid tracks 16.1 and
8.0 %, no shape above M7, abstract pins equal to ``views/tsa.lef``, and the
clock trees above in both modes. No gated branch comes near any limit.

Power
-----

``signoff run signoff/tsa-1.6.toml -D build=build/trial-16b --only power``
(the sign-off's power check: a workload run of the trial's own routed
netlist, its extracted parasitics, TT). No pin is left without activity
(``power/unannotated.txt`` is empty), so all 1,251 clock pins behind the
inferred gates carry the workload's activity.

========================  ===========  =========  =========  =========
figure (mW)               release 1.1  042a       042b       042d
========================  ===========  =========  =========  =========
power_mw                  61.295       59.667     59.689     59.674
clock_power_mw            1.793        1.478      1.501      1.485
sequential_power_mw       4.100        2.838      2.838      2.839
combinational_power_mw    0.536        0.486      0.483      0.483
macro_power_mw            54.865       54.866     54.867     54.868
leakage_power_mw          1.607        1.609      1.608      1.609
saving S                  -            1.628      1.606      1.621
========================  ===========  =========  =========  =========

The power by part of 042d, as run 040 tabled release 1.1's (``make
power-breakdown-tsa-1.6`` on the trial's power folder, which matched every
instance and every sum with the sign-off's own figures):

============================================  ===========  =========
part (mW, TT, workload)                       release 1.1  042d
============================================  ===========  =========
memories, their Liberty views                 29.365       29.368
memories, stated power added by the sign-off  25.500       25.500
clock tree buffers and inverters              1.788        1.457
clock gates (9, and 57 with the inferred)     0.005        0.028
flops                                         4.100        2.839
flop clock pins, data held still              4.111        2.799
hold buffers (1,795 and 2,634 cells)          0.018        0.026
other logic cells                             0.518        0.457
total                                         61.295       59.674
leakage at SS 100 C, standard cells           0.448        0.454
============================================  ===========  =========

The flops' clock pins give 1.31 mW of the saving, the tree 0.33 mW (215
buffers against 168, but the branches behind the gates switch only when
they open), and the logic 0.06 mW where the multiplexers went; the gates
cost 0.02 mW and the extra hold buffers 0.01 mW.

S is 2.6 % of the workload power, over the 2 % bar, so the release goes on.
The goals of ``signoff/tsa-1.6.toml`` come from 042d (commit ``1513295``):
power_mw at most 59.998 mW (61.295 less max(0.8 S, 1.226) = 1.297 mW), and
the clock and sequential parts at most 1.538 and 3.058 mW. A goal names one
figure, so the bound on their sum (4.597 mW) is split in proportion to the
trial's savings in each (0.308 and 1.262 mW). 042b had set goals of 60.010,
1.551 and 3.057 mW first (commit ``39ddb61``); they were set again from 042d
before the full layout ran. The memories' clocks stay ungated.

Checks seen to fail
-------------------

Each new check of the run was run once on a bad input:

- The clock check with a port-register limit of 1 ps
  (``CLOCK_PORT_OFFSET=1``) on 042b's layout failed the port offsets at
  both corners and on both clocks, and with a skew limit of 5 ps
  (``CLOCK_SKEW_LIMIT=5``) it failed the flop skew and the gate offsets.
- ``flow/gating_except.tcl`` with a module that holds no register
  (``u_nothing``) failed with "no register in u_nothing".
- ``flow/gating_report.py`` failed on a register record with a line of one
  field.
- The scan stitch's first way of taking the chain ends, which looked for
  an ungated flop inside the same chain only, stopped on chain 14, which
  has none; the stitch now takes the nearest ungated flop from any chain of
  the same clock.

Not done
--------

- The testbench's runs on the routed netlist, IR drop, the frozen check and
  the rest of the sign-off are not part of the trial; they run on the full
  layout (run 043).
- Trial 042c's power was started and not read.
