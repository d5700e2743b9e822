DRC over the whole die of the 1 GHz grade
=========================================

Run 038 continues the DRC draws of run 034 on the grade's layout of run
033 (``build/1ghz/6_final.gds``, whose DEF runs 035 and 037 rebuilt byte
for byte), until every window of 10 um that holds wires has been checked
by the sign-off's deck at least once, as run 027 did for release 1.1. No
file of the design, the flow or the configuration changed. The first 25
draws had ended when release 1.4 landed; the last 15 ran after it, on the
same build.

Choice of seeds
---------------

The seed of a draw decides which 72 of the die's 360 windows its deck
checks. Release 1.1's screens predicted the grade's windows only roughly
(four of the five seeds of run 034 took 2 to 6 windows other than on
release 1.1), so seeds were screened again on the grade's layout with
``runs/drc_screen.py start signoff/tsa-1ghz.toml N OUT 1``, placed with
``runs/drc_screen.py place`` and removed once placed, since each screen's
window layouts take about 0.6 GB. 133 seeds were placed: 40 that release
1.1's screens picked to cover run 034's gaps, four more of those whose
whole draws were placed from their own window layouts, 34 that release
1.1's screens gave for the windows still open, and 365 to 421 in turn.
``runs/drc_screen.py choose`` then gave the order of the whole draws, each
run as ``signoff run signoff/tsa-1ghz.toml --only drc --seed N -j 2 --out
build/signoff/drc-1ghz-seedN``, two to seven side by side. Each took 34 to
44 minutes, apart from the last (seed 231), which ran alone at ``-j 6`` in
14 minutes. The first draws of seeds 209, 72, 37, 66 and 233, and a bench
and mutant run beside them, stopped with an error when the machine's disk
filled, and were run again from the start. Only whole draws that ended are
counted.

Draws
-----

``runs/drc_windows.py build/1ghz/6_final.gds`` on the default draw of run
033, the five draws of run 034 (183 windows) and the draws that followed:

==============  =======  ===  =======  =======
seed            windows  new  checked  markers
==============  =======  ===  =======  =======
26              72       11   194      0
108             72       9    203      0
239             72       6    209      0
209             72       9    218      0
72              72       6    224      0
37              72       4    227      0
66              72       6    232      0
233             72       5    237      0
34              72       4    241      0
39              72       5    245      0
182             72       4    249      0
19              72       3    252      0
50              72       3    255      0
55              72       3    258      0
70              72       3    261      0
86              72       4    264      0
176             72       3    267      0
268             72       3    270      0
305             72       3    273      0
11              72       2    275      0
417             72       3    278      0
73              72       2    280      0
76              72       2    282      0
100             72       2    284      0
117             72       2    286      0
143             72       2    288      0
155             72       2    290      0
157             72       2    292      0
167             72       2    294      0
330             72       2    296      0
10              72       1    297      0
24              72       1    298      0
40              72       1    299      0
132             72       1    300      0
166             72       1    301      0
169             72       1    302      0
175             72       1    303      0
177             72       1    304      0
218             72       1    305      0
231             72       1    306      0
==============  =======  ===  =======  =======

"new" counts the windows that no draw above it in the table checked, and
"checked" the windows holding wires that it and the draws above it
checked, starting from the 183 of run 034. "markers" is the sign-off's
count beyond the stock rules.

Every draw's drc check passed. Together the 46 draws checked all 306 of
the 306 windows that hold wires, with no marker beyond the stock rules, so
no metal repair stage is needed. Each of the 40 draws of this run also
reported between 27,769 and 32,282 markers of 11 to 15 rules that the
kit's stock blocks break too, which the sign-off does not judge. The map
below is that of ``runs/drc_windows.py`` after the last draw. Rows run
from the south edge (y in um at the left) and columns from the west edge.
A ``#`` is a checked window that holds wires, and a blank a window that
holds none, which the notch takes::

     137.09 ###############
     127.30 ###############
     117.50 ###############
     107.71 ###############
      97.92 ###############
      88.13 ###############
      78.34 ########################
      68.54 ########################
      58.75 ########################
      48.96 ########################
      39.17 ########################
      29.38 ########################
      19.58 ########################
       9.79 ########################
       0.00 ########################

The script printed "unchecked: 0 of 306 windows holding wires". After the
first 25 draws, the 20 windows still open lay mostly along the south edge,
over the row of 256x64 memories, and in the west column over the 64x256
memories.

Not done
--------

* The deck was run only in the sign-off's windows, never over the whole
  GDS in one piece.
* The count of checked windows rests on the same placement of each window
  from its clipped vias as in run 027, held to the number that each
  draw's note gives.
