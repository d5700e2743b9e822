DRC draws of release 1.6
========================

Run 044 starts the DRC draws on release 1.6's layout of run 043
(``build/1.6/6_final.gds``), until every window of 10 um that holds wires
has been checked by the sign-off's deck at least once, as runs 027 and 038
did for release 1.1 and the 1 GHz grade. No file of the design, the flow
or the configuration changed.

Choice of seeds
---------------

The seed of a draw decides which 72 of the die's 360 windows its deck
checks, and which of them hold wires depends on the layout, so seeds were
screened on this layout: ``runs/drc_screen.py start signoff/tsa-1.6.toml
N OUT 1`` for each seed, placed with ``runs/drc_screen.py place`` into
``build/drc-screen-16/lists/list.json`` and removed once placed (about two
minutes and 0.6 GB each, on one core). 236 seeds were screened (1 to 172, 201 to 265, and 401 to 471 in part),
on up to six cores beside the draws.

``runs/drc_screen.py choose`` gives the next seed of a greedy cover. It now
also takes draws that are still running, counted by their screened windows
until they end, so that draws can start side by side without taking the
same windows. Each draw ran as ``signoff run signoff/tsa-1.6.toml --only
drc --seed N -j 2 --out build/signoff/drc-1.6-seedN``, up to five side by side,
and took 40 to 54 minutes.

Draws
-----

``runs/drc_windows.py build/1.6/6_final.gds`` on run 043's default draw
and the draws that ended, in the order they began:

==================  =======  ===  =======  =======
draw (seed)         windows  new  checked  markers
==================  =======  ===  =======  =======
default (run 043)   72       72   71       0
209                 72       46   117      0
11                  72       29   146      0
49                  72       15   161      0
230                 72       8    169      0
37                  72       10   178      0
8                   72       10   188      0
66                  72       9    196      0
50                  72       7    203      0
78                  72       7    210      0
6                   72       6    216      0
239                 72       6    222      0
34                  72       5    227      0
233                 72       5    232      0
413                 72       5    237      0
9                   72       4    241      0
46                  72       4    245      0
268                 72       4    249      0
==================  =======  ===  =======  =======

"new" counts the windows that no draw above it checked, and "checked" the
windows holding wires that it and the draws above it checked. "markers" is
the sign-off's count beyond the stock rules. Every draw's drc check passed,
and each also reported 28,328 to 30,825 markers of 14 rules that the kit's
stock blocks break too, which the sign-off does not judge. After these 18
draws, 249 of the 306 windows that hold wires are checked, with no marker
beyond the stock rules. The map (rows from the south edge, y in um; ``#``
a checked window with wires, ``.`` one not yet checked, a blank one with no
wires)::

    137.09 #...#########.#         
    127.30 ..##########.##         
    117.50 ##.#########.##         
    107.71 ...############         
     97.92 .#.############         
     88.13 ###############         
     78.34 ..###################.##
     68.54 ##.###################.#
     58.75 ..####################.#
     48.96 ...#####################
     39.17 #.######################
     29.38 #.###.#.####..###.##.#.#
     19.58 ...#####.####.###.##..#.
      9.79 #..#####.#.#####..##.#.#
      0.00 #####.#...##.#####.#####

The windows still open lie mostly along the west and south edges and in
the row over the 256x64 memories, as for the grade.

Not done
--------

- 57 windows that hold wires are not yet checked. ``runs/drc_screen.py
  choose build/1.6/6_final.gds build/drc-screen-16/lists <draw folders>``
  gives the next seeds; 16 of those windows were taken by no screened seed
  at the last count, so more seeds are to be screened.
- The deck ran only in the sign-off's windows, never over the whole GDS in
  one piece.
