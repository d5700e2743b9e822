DRC over the whole die of the 1 GHz grade
=========================================

Run 038 continues the DRC draws of run 034 on the grade's layout of run
033 (``build/1ghz/6_final.gds``, whose DEF runs 035 and 037 rebuilt byte
for byte), until every window of 10 um that holds wires has been checked
by the sign-off's deck at least once, as run 027 did for release 1.1. No
file of the design, the flow or the configuration changed. The run is not
finished. This record gives the draws that had ended when release 1.4
landed.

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
build/signoff/drc-1ghz-seedN``, two to four side by side. Each took 34 to
44 minutes. The first draws of seeds 209, 72, 37, 66 and 233, and a bench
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
==============  =======  ===  =======  =======

"new" counts the windows that no draw above it in the table checked, and
"checked" the windows holding wires that it and the draws above it
checked, starting from the 183 of run 034. "markers" is the sign-off's
count beyond the stock rules.

Every draw's drc check passed. Together the 25 draws checked 273 of the
306 windows that hold wires, with no marker beyond the stock rules. Each
of the 19 new draws also reported between 27,769 and 31,640 markers of 11
to 15 rules that the kit's stock blocks break too, which the sign-off does
not judge. The map below is that of ``runs/drc_windows.py``. Rows run from
the south edge (y in um at the left) and columns from the west edge. A
``#`` is a checked window that holds wires, a ``.`` an unchecked one, and a
blank a window that holds none, which the notch takes::

     137.09 ##.############
     127.30 ..##########.##
     117.50 ###############
     107.71 ###############
      97.92 ##.############
      88.13 ##.############
      78.34 ########################
      68.54 ##.#####################
      58.75 #.######################
      48.96 #..#####################
      39.17 ########################
      29.38 #.#####.##########.##.##
      19.58 ##.#########.####.##.##.
       9.79 #.####.###.#####..##.##.
       0.00 #######..###.#.##..###.#
    unchecked window (7, 0): x 67.88 to 77.58, y 0.00 to 9.79 um
    unchecked window (8, 0): x 77.58 to 87.28, y 0.00 to 9.79 um
    unchecked window (12, 0): x 116.37 to 126.07, y 0.00 to 9.79 um
    unchecked window (14, 0): x 135.76 to 145.46, y 0.00 to 9.79 um
    unchecked window (17, 0): x 164.86 to 174.56, y 0.00 to 9.79 um
    unchecked window (18, 0): x 174.56 to 184.25, y 0.00 to 9.79 um
    unchecked window (22, 0): x 213.34 to 223.04, y 0.00 to 9.79 um
    unchecked window (1, 1): x 9.70 to 19.39, y 9.79 to 19.58 um
    unchecked window (6, 1): x 58.19 to 67.88, y 9.79 to 19.58 um
    unchecked window (10, 1): x 96.97 to 106.67, y 9.79 to 19.58 um
    unchecked window (16, 1): x 155.16 to 164.86, y 9.79 to 19.58 um
    unchecked window (17, 1): x 164.86 to 174.56, y 9.79 to 19.58 um
    unchecked window (20, 1): x 193.95 to 203.65, y 9.79 to 19.58 um
    unchecked window (23, 1): x 223.04 to 232.74, y 9.79 to 19.58 um
    unchecked window (2, 2): x 19.39 to 29.09, y 19.58 to 29.38 um
    unchecked window (12, 2): x 116.37 to 126.07, y 19.58 to 29.38 um
    unchecked window (17, 2): x 164.86 to 174.56, y 19.58 to 29.38 um
    unchecked window (20, 2): x 193.95 to 203.65, y 19.58 to 29.38 um
    unchecked window (23, 2): x 223.04 to 232.74, y 19.58 to 29.38 um
    unchecked window (1, 3): x 9.70 to 19.39, y 29.38 to 39.17 um
    unchecked window (7, 3): x 67.88 to 77.58, y 29.38 to 39.17 um
    unchecked window (18, 3): x 174.56 to 184.25, y 29.38 to 39.17 um
    unchecked window (21, 3): x 203.65 to 213.34, y 29.38 to 39.17 um
    unchecked window (1, 5): x 9.70 to 19.39, y 48.96 to 58.75 um
    unchecked window (2, 5): x 19.39 to 29.09, y 48.96 to 58.75 um
    unchecked window (1, 6): x 9.70 to 19.39, y 58.75 to 68.54 um
    unchecked window (2, 7): x 19.39 to 29.09, y 68.54 to 78.34 um
    unchecked window (2, 9): x 19.39 to 29.09, y 88.13 to 97.92 um
    unchecked window (2, 10): x 19.39 to 29.09, y 97.92 to 107.71 um
    unchecked window (0, 13): x 0.00 to 9.70, y 127.30 to 137.09 um
    unchecked window (1, 13): x 9.70 to 19.39, y 127.30 to 137.09 um
    unchecked window (12, 13): x 116.37 to 126.07, y 127.30 to 137.09 um
    unchecked window (2, 14): x 19.39 to 29.09, y 137.09 to 146.88 um

The 33 unchecked windows lie mostly along the south edge, over the row of
256x64 memories, and in the west column over the 64x256 memories.

Not done
--------

* The draws that check the other 33 windows. ``runs/drc_screen.py choose``
  on the 133 screened seeds takes 20 more whole draws (seeds 417, 73, 76,
  100, 117, 143, 155, 157, 167, 330, 10, 24, 40, 132, 166, 169, 175, 177,
  218 and 231). Seeds 11 and 417 to 117 of that list were running when
  this record was written.
* The count of checked windows rests on the same placement of each window
  from its clipped vias as in run 027, held to the number that each
  draw's note gives.
