1 GHz DRC draws
===============

The sign-off's deck checks 72 of the die's 360 windows of 10 um in a run,
and the seed decides which. Run 034 ran five more draws on the grade's
layout of run 033 (``build/1ghz/6_final.gds``), with the five seeds that
added the most windows to release 1.1's default draw in run 026 (6, 9, 63,
8 and 29), each as ``signoff run signoff/tsa-1ghz.toml --only drc --seed N
-j 2 --out build/signoff/drc-1ghz-seedN``, side by side. Each took 31 to
33 minutes. No file of the design, the flow or the configuration changed.

``runs/drc_windows.py build/1ghz/6_final.gds`` on run 033's default draw
and the five:

==============  =======  ===  =======  =======
draw            windows  new  checked  markers
==============  =======  ===  =======  =======
default (033)   72       72   71       0
6               72       38   109      0
9               72       31   140      0
63              72       25   164      0
8               72       11   175      0
29              72       8    183      0
==============  =======  ===  =======  =======

Every draw passed its drc check with no marker beyond the rules that the
kit's stock blocks break too. Each reported between 30,539 and 31,283
markers of 12 to 15 such rules, which the sign-off does not judge. The six
draws checked 183 of the 306 windows that hold wires. The seeds took much
the same windows as on release 1.1 (38, 31, 25, 11 and 8 new windows
against 43, 31, 22, 12 and 12), so the draws favour the logic over the
memories here too. The unchecked windows lie over the west column of
64x256 memories, over the row of 256x64 memories and along the north
edge::

    137.09 .....####....#.
    127.30 ...########...#
    117.50 ...##########.#
    107.71 ...###########.
     97.92 .#.############
     88.13 ...#####.#####.
     78.34 ...#################....
     68.54 #..##################..#
     58.75 ..####################..
     48.96 ...####################.
     39.17 #..########.######.#####
     29.38 ...##....#.........#....
     19.58 ...##.....#....##.......
      9.79 ...##......#..##..#..##.
      0.00 ##.##.#...##...#...#.#..

Rows run from the south edge (y in um at the left) and columns from the
west edge; ``#`` is a checked window that holds wires and ``.`` an
unchecked one.

Not run: the further draws that would check the other 123 windows. The
grade routes from M2, so the M1 pattern that made release 1.0's three
markers cannot occur, but the memory pin faces, where routing is tightest,
are among the unchecked windows.
