Power breakdown of both grades
==============================

Release 1.5 is to recover power from the two released layouts, release
1.1 at 850 MHz and the 1 GHz grade, with the same RTL, function, outline,
pins, clock tree and limits. The plan puts a breakdown first: each means
gets an estimated saving before any layout work, a means under 0.5 mW is
left out, and a grade whose estimates add to less than 2 % of its workload
power stops at the breakdown. Run 040 is that breakdown. No layout,
configuration, constraint or view changed.

Runs
----

``make power-breakdown`` (``checks/power_parts.tcl`` and
``checks/power_breakdown.py``, new in commit ``8c8f670``) reads the
folders that run 037's sign-off left: the clean checkout of release 1.4
(``785e485``), whose routed DEFs are byte for byte those of the released
layouts::

   make power-breakdown POWER_SIGNOFF_OUT=<run 037>/build/signoff POWER_OUT=build/power-037

For each layout it loads, in the open timing tool, the database that the
sign-off exported, the typical-corner parasitics that it extracted, its
port loads, its copies of the memory views and the workload's activity of
every pin (``test=workload,seed=1``, at 1.176 and 1.000 ns). It writes each
instance's power with its part of the block, and once more the leakage from
the slow Liberty (0.63 V, 100 C) in a session of its own. The memories
have a typical view only, so their leakage at the slow corner is that
view's figure.

The check compares every instance with the sign-off's own table
(``power/instances.tsv``) and the sums of the parts with the sign-off's
figures. Both layouts pass, in 12 and 9 minutes::

   PASS power_breakdown clock_power_mw 1.7929 (sign-off 1.7929)
   PASS power_breakdown sequential_power_mw 4.1005 (sign-off 4.1005)
   PASS power_breakdown combinational_power_mw 0.5362 (sign-off 0.5362)
   PASS power_breakdown macro_power_mw 54.8652 (sign-off 54.8652)
   PASS power_breakdown power_mw 61.2948 (sign-off 61.2948)
   ...
   PASS power_breakdown clock_power_mw 2.1429 (sign-off 2.1429)
   PASS power_breakdown power_mw 72.3550 (sign-off 72.3550)

The check failed on two bad inputs before that. The first version of the
script read the sign-off's port loads in the timing tool's default unit,
fF, where the sign-off writes pF. It then stopped at the first output
buffer::

   FAIL power_breakdown: output2945 internal_w is 5.35748e-08 W here and 4.65311e-08 W in the sign-off's table

Given release 1.1's rows with the grade's sign-off folder, it stopped at
the instance lists::

   FAIL power_breakdown: the instances differ from the sign-off's table, for example ['FILLER_0_1224', ...]

Breakdown
---------

The tables below are taken from ``build/power-037/<layout>/breakdown.rst``,
which ``checks/power_breakdown.py`` writes. All figures are in mW on the
workload at the typical corner (0.7 V, 25 C), apart from the last column,
which is the leakage at the slow corner. The stated memory power counts in
the sign-off's total only, not in its internal, switching and leakage
figures, and so it does here. (The script of commit ``8c8f670`` put it in
the internal column; commit ``103b368`` moved it out, and its output
on the same rows is the table below.) "Port paths" are the cells that a
chain of combinational cells joins to an input port other than a clock, or
to an output port. "Hold buffers" are the buffers that hold repair
inserted, found by their names.

850 MHz (release 1.1):

==========================================  ======  ========  =========  =======  ======  =============
part                                        cells   internal  switching  leakage  total   leakage at SS
==========================================  ======  ========  =========  =======  ======  =============
memories, their Liberty under the workload  12      27.491    0.328      1.547    29.365  1.547
memories, stated power added by sign-off    --      --        --         --       25.500  --
clock tree buffers and inverters            168     0.465     1.322      0.001    1.788   0.007
clock gates                                 9       0.004     0.000      0.000    0.005   0.000
flops                                       5,701   4.056     0.029      0.016    4.100   0.146
hold buffers on port paths                  58      0.009     0.002      0.000    0.010   0.001
hold buffers off port paths                 1,737   0.004     0.002      0.002    0.008   0.014
other logic cells on port paths             4,692   0.039     0.113      0.009    0.162   0.063
other logic cells off port paths            26,656  0.083     0.241      0.032    0.356   0.218
total                                       39,033  32.151    2.037      1.607    61.295  1.995
==========================================  ======  ========  =========  =======  ======  =============

1 GHz grade:

==========================================  ======  ========  =========  =======  ======  =============
part                                        cells   internal  switching  leakage  total   leakage at SS
==========================================  ======  ========  =========  =======  ======  =============
memories, their Liberty under the workload  12      32.326    0.364      1.547    34.236  1.547
memories, stated power added by sign-off    --      --        --         --       30.600  --
clock tree buffers and inverters            180     0.580     1.557      0.001    2.138   0.007
clock gates                                 9       0.005     0.000      0.000    0.005   0.000
flops                                       5,701   4.729     0.033      0.016    4.777   0.145
hold buffers on port paths                  112     0.016     0.003      0.000    0.019   0.001
hold buffers off port paths                 1,643   0.004     0.002      0.002    0.008   0.013
other logic cells on port paths             4,628   0.050     0.134      0.009    0.194   0.063
other logic cells off port paths            25,752  0.086     0.248      0.042    0.377   0.246
total                                       38,037  37.796    2.342      1.617    72.355  2.022
==========================================  ======  ========  =========  =======  ======  =============

The clock network, with the flops' clock pins taken alone: every other
flop pin is held still in a trial in the timing tool, and the flops'
internal power is read again.

===================================  =======  =======
clock network                        850 MHz  1 GHz
===================================  =======  =======
tree buffers and inverters           1.788    2.138
clock gates                          0.005    0.005
flop clock pins, data held still     4.111    4.789
total                                5.904    6.932
===================================  =======  =======

The kit's flops charge their clock pin's energy by the state of the data
and the output. With the data held still, the clock pins alone draw
0.055 mW (850 MHz) and 0.060 mW (1 GHz) more than the flops' whole
internal power on the workload. So the flops' power is their clock's.

What the breakdown shows
------------------------

The plan took the workload power as the memories' stated power (25.5 and
30.6 mW) plus about 36 and 42 mW of logic. The sign-off's ``power_mw``
holds two figures for the memories: the power that their Liberty views
charge under the workload (29.365 and 34.236 mW, 27.5 and 32.3 mW of it
internal), and the stated power of each instance (``[power.macro_mw]`` of
the limits), which it adds. Neither the memory views nor the limits say
whether the two overlap, and this record does not either. The standard
cells draw only:

* 850 MHz: 61.295 - 29.365 - 25.500 = 6.430 mW, of which the clock network
  is 5.904 mW;
* 1 GHz: 72.355 - 34.236 - 30.600 = 7.519 mW, of which the clock network
  is 6.932 mW.

The plan leaves the clock tree, the clock gates and the flops' clock
arrival out of the release. What the means may change is the hold buffers
and other logic off the port paths: 0.008 + 0.356 = 0.364 mW at 850 MHz
and 0.008 + 0.377 = 0.385 mW at 1 GHz. That is 0.59 % and 0.53 % of the
workload power, if every one of those cells drew nothing at all. 2 % of
the workload power is 1.226 mW and 1.447 mW. Of the standard cells' power,
only the clock network's is large enough to reach 2 %, and the release
leaves it alone: changing it needs more clock gating in the RTL or a new
clock tree, each a release of its own with new views.

Leakage at the slow corner, for the chip's thermal budget: the standard
cells leak 0.448 mW (850 MHz) and 0.475 mW (1 GHz) at 0.63 V and 100 C,
against 0.060 and 0.070 mW at the typical corner. The memories' views
give 1.547 mW at the typical corner and have no slow view, so the block's
leakage at the slow corner is 1.995 and 2.022 mW with the memories at their
typical figure. The memories' real leakage at 100 C is not known here.

Estimates
---------

Each estimate is an upper bound that reads no slack, so every cell that
the means may change counts as changeable.

* Downsizing by slack. Each logic cell off the port paths takes the
  smallest allowed cell of its family and threshold (the flow's x1p and xp
  cells stay unused), in a trial in the timing tool with the parasitics
  unchanged. 1,814 cells at 850 MHz: 35.7948 - 35.7721 = 0.0228 mW.
  2,832 cells at 1 GHz: 41.7550 - 41.7333 = 0.0217 mW. The block's power
  here is without the memories' stated part.
* Buffer removal by slack. For each buffer among those cells, the sum of
  its internal and leakage power and of the switching power that its input
  pin's capacitance costs on its driving net, 0.5 C V^2 times the pin's
  transition density. 601 buffers: 0.0268 mW; 595 at 1 GHz: 0.0218 mW.
  The output net keeps its wire and loads when a buffer goes, so its
  switching stays.
* Redundant hold buffers. The same sum for each hold buffer off the port
  paths: 1,737 buffers, 0.0069 mW; 1,643 at 1 GHz, 0.0071 mW. Of release
  1.1's 1,795 hold buffers, 946 drive a flop's scan input and 341 another
  hold buffer (counted in the sign-off's exported netlist). Scan inputs do
  not move in functional mode, so these buffers draw almost nothing on the
  workload.
* LVT to RVT by slack. Each of those cells and hold buffers takes the RVT
  cell of the same name, in a trial. 28,393 cells: 35.7948 - 35.7430 =
  0.0518 mW; 27,395 at 1 GHz: 0.0638 mW. Their whole leakage at the
  typical corner, 0.034 and 0.044 mW, bounds the part of the saving that
  comes from leakage; the rest comes from internal and switching power.

====================================  ============  ============
means                                 850 MHz       1 GHz
====================================  ============  ============
downsizing by slack                   0.0228 mW     0.0217 mW
buffer removal by slack               0.0268 mW     0.0218 mW
redundant hold buffers                0.0069 mW     0.0071 mW
LVT to RVT by slack                   0.0518 mW     0.0638 mW
all four                              0.1082 mW     0.1144 mW
share of the workload power           0.18 %        0.16 %
2 % of the workload power             1.226 mW      1.447 mW
====================================  ============  ============

For comparison only, since the flops are outside the release (the RVT
scan flop's clock pin has 3 % less capacitance than the LVT one's, 0.477
against 0.492 fF at TT, which moves the clock arrival): all
5,701 flops at RVT would save 0.290 mW at 850 MHz and 0.315 mW at 1 GHz.

Decision
--------

Every means is under 0.5 mW, so each is left out with its estimate as the
reason. The estimates add to 0.108 mW (850 MHz) and 0.114 mW (1 GHz),
under 2 % of the workload power, and even all four together would not
reach it. Both grades therefore stop at the breakdown. Release 1.5 has no
recovery stage, no new layout and no new sign-off configuration. Releases
1.1 and the grade stay as released, with their views and figures.

The block's power for the chip's budget is in the integration notes.

Not done
--------

* No slack was read. The bounds take every cell as changeable, so that
  they lie above what a recovery held at +25 ps setup and +5 ps hold could
  reach; no recovery was tried to confirm it.
* The trials swap cells in the timing tool only, with the parasitics of
  the released wires. A real swap would move wires a little.
* Glitches are not counted, as in the sign-off's power figure.
* The breakdown covers the functional workload only. The hold buffers and
  the scan enable tree draw more in scan shift, which no workload
  measures.
