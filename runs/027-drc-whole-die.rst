DRC over the whole die of release 1.1
=====================================

Run 027 continued the DRC draws of run 026 on release 1.1's layout until
every window of the die that holds wires had been checked by the
sign-off's deck at least once. The layout is that of run 026: the draws
ran on the repaired GDS of the working build, ``build/eco/7_final.gds``,
whose DEF is byte for byte that of run 026 and whose GDS differs from run
026's only in the time stamps of its records, as run 026's record says. No
file of the design, the flow or the sign-off configuration changed.

Choice of seeds
---------------

The sign-off's deck checks 72 of the die's 360 windows of 10 um in a run,
and the seed decides which. The windows over the memories came up in few
draws: each of the 40 windows that run 026 left unchecked was taken by
about 1 % of the seeds. Seeds were therefore screened first.
``runs/drc_screen.py start signoff/tsa-1.1.toml N OUT`` starts
``signoff run signoff/tsa-1.1.toml --only drc --seed N -j 1 --out OUT``,
waits until the deck starts on its first window, by which time every
window layout of the draw is written, and stops the run and the deck's
processes. ``runs/drc_screen.py place`` then places the windows of the
stopped draw with the same code as ``runs/drc_windows.py``. A stopped draw
checks nothing; it only shows which windows its seed takes.

Every seed from 7 to 364 was screened, those of run 026's screens
included (which ran without ``-j 1``), and 348 were placed. The other ten
(130, 213, 217, 227, 245, 249, 290, 295, 354 and 358) were refused, since
the script put two of their window layouts into one window; in seed 130
the second is a window in the notch whose layout holds only a sliver of a
cell below the notch's edge, and the other nine were not examined. They
were left out of the choice. Of the 348 placed seeds, each of the 40
windows that run 026 left unchecked was taken by 1 to 19 seeds, by 4 at
the median, and four of them by a single seed.

``runs/drc_screen.py choose`` takes, one by one, the seed that adds the
most windows that no whole draw has checked. It was run three times while
the screens went on, with about 110, then 147 and then 251 seeds placed,
and the seeds of the table below are its picks, started as cores came
free; run once more with all 348 seeds, it also needs 26 whole draws after
run 026's. Each ran to the end
with ``signoff run signoff/tsa-1.1.toml --only drc --seed N -j 2``
(``-j 3`` for seeds 70, 121 and 117) and ``--out build/signoff/drc-seedN``,
and took 22 to 36 minutes, with screens or other draws sharing the
machine. Only these whole draws count as checked. Every whole draw of a
screened seed, the 26 of this run and 26 of run 026's, took the same
windows as its screen.

Draws
-----

``runs/drc_windows.py build/eco/7_final.gds`` on the 28 draws of run 026
and the draws of this run, in the order of the table, placed each window
of each draw from the draw's own window layouts and held their number to
the draw's note:

==============  =======  ===  =======  =======
seed            windows  new  checked  markers
==============  =======  ===  =======  =======
run 026's 28    2,016    271  266      0
70              72       3    269      0
121             72       3    272      0
233             72       3    275      0
90              72       2    277      0
108             72       2    279      0
268             72       3    282      0
157             72       2    284      0
167             72       2    286      0
184             72       2    288      0
305             72       2    290      0
37              72       1    291      0
51              72       1    292      0
65              72       1    293      0
76              72       1    294      0
79              72       1    295      0
100             72       1    296      0
104             72       1    297      0
117             72       1    298      0
132             72       1    299      0
147             72       1    300      0
169             72       1    301      0
173             72       1    302      0
177             72       1    303      0
209             72       1    304      0
218             72       1    305      0
231             72       1    306      0
==============  =======  ===  =======  =======

"new" counts the windows that no draw above it in the table checked, and
"checked" the windows holding wires that it and the draws above it
checked, starting from the 266 of run 026's 28 draws. "markers" is the
sign-off's count beyond the stock rules.

Every draw's drc check passed, and together the 54 draws checked all 306
windows that hold wires, with no marker beyond the stock rules. Each draw
also reported between 27,344 and 30,981 markers of rules that the kit's
stock blocks break too, which the sign-off does not judge: 13 rules in
every draw, GATE.S.1 in 49 of them, and LIG.LISD.S.7 and LIG.SDT.S.8 in
22. In the map below, from ``runs/drc_windows.py``, rows run from the
south edge (y in um at the left) and columns from the west edge, 9.7 um
each; ``#`` is a checked window that holds wires, and a blank a window
that holds none, which the notch takes::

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

Not done
--------

* The count of checked windows rests on placing each window of a draw
  from the vias clipped to it (``runs/drc_windows.py``), held to the
  number that the draw's note gives. No whole draw failed to place. The
  placement refuses a draw in which two window layouts fit only one
  window, as in ten screens above, so a whole draw of such a seed could
  not be counted by it.
* The deck ran in windows only, as the sign-off runs it; no run of a deck
  over the whole GDS in one piece was made.
* The memory macros are black boxes in the GDS, as the kit has no layout
  for them; the draws checked the wires and grid over them.
