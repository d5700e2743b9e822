Release 1.0
===========

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran from a clean checkout of
commit ``e33c70f``, with ``build/`` a link to an empty folder. The flow took
about 4 minutes to the GDS, the sign-off run 42 minutes with 8 cores while
other runs shared the machine, and the own checks 5 minutes::

   PASS  drc          3 of 3 items passed, 2347 s
   PASS  mutants      2 of 2 items passed, 2524 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

Every own check passed. ``signoff run signoff/tsa.toml --release`` then ran
on the same build::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tsa: 30 passed; not applicable: frozen, antenna, levels,
   faults

The routed DEF of this build is byte for byte that of run 023, which was
made from commit ``8849eda`` in a build of its own: the commits between
change only the own checks, the testbench, the documents and the committed
views.

=====================================  ==============  ==============
figure                                 run 015         run 024
=====================================  ==============  ==============
cells after synthesis                  28,283          34,570
cell area after layout                 4,514 um2       5,444 um2
utilization, floorplan / final         52.8 / 54.4 %   56.2 / 57.6 %
setup WNS, func, SS                    +118 ps         +177 ps
hold WNS, func, FF                     +3.8 ps         +5.4 ps
flop skew of clk, SS                   22.5 ps         24.1 ps
update raising 1,024 pairs             5,284           5,339
update lowering 1,024 pairs            not run         6,434
512 lowered and 512 raised             not run         7,128
walk cycles per hop                    not run         1.000
power on the workload                  59.6 mW         61.3 mW
IR drop, worst rail                    0.40 %          0.40 %
mutants caught, all / control          29 / 19         28 / 18
line / branch coverage                 99.5 / 99.3 %   99.3 / 99.1 %
=====================================  ==============  ==============

Mutants
-------

The sign-off's draw left four survivors, all without an effect at the
ports: the scanner's blocked mask while a word closes (caught by the
blocked-mask observer of the project's own runs, which the sign-off's bench
cannot carry), the busy-map write enable during a sweep write, the sweep's
in-flight flag, which only lengthens the drain, and an out-view clear of
an already empty field.

``signoff run signoff/tsa.toml --only mutants --seed 2`` on the same build
caught 26 of 30 mutants (86.7 %, at least 85) and 16 of 20 in control logic
(80 %, at least 70, one more proved equivalent). Its eight survivors are
the stream intake's empty flag stuck, which only slows the skid buffer; a
memory wrapper's ``scan_mode`` gate stuck off, which the bench never drives
in scan mode; the register port's hold registers loaded in every cycle of
an access, which the port's protocol makes invisible while the request is
held; the scanner's choice of the output full flags of the wrong half,
which needs outputs 16 to 31 all full while 0 to 15 have room; the reset of
the end-vertex toggle's last stage; the cache's invalidation held off, which
the next fetch of the same row covers; one bit of an input full flag left
unwritten; and the sweep's idle flag stuck at 1. None was analysed further
than this, and none has a test that catches it.

DRC windows
-----------

The deck checks 72 of the die's 360 windows of 10 um in each run. Four more
draws ran on the GDS of run 023, whose DEF is that of this run, each with
``signoff run signoff/tsa.toml --only drc --seed N``:

=====  ==========================================  =========================
seed   markers beyond the stock rules              out
=====  ==========================================  =========================
none   0 (run 024 itself)                          ``build/signoff/tsa``
2      2 of V0.M1.AUX.3, at (208.85, 64.67) and    a folder of its own
       (208.74, 65.20)
3      0                                           a folder of its own
4      3 of V0.M1.AUX.3, the two above and         a folder of its own
       (138.68, 71.14)
5      3 of V0.M1.AUX.3, the same three            a folder of its own
=====  ==========================================  =========================

Each draw checked 72 windows and reported about 30,000 markers of the 14
to 16 rules that the stock blocks break too, which the sign-off does not
judge. The three markers lie inside AO21x1 cells, on the input pin that the
router used as a feedthrough: it landed two V1 cuts 36 nm apart on the same
M1 pin and joined them by an M1 stub, which crosses the cell's V0. The M1
then encloses the V0 on all four sides, where the rule wants it flush with
M1 on two opposite sides. The routed DEF has 507 places where one net lands
two V1 cuts 40 nm apart or less on one M1 shape. A scan of the GDS at each
of them, which tests whether M1 surrounds a V0 under the pair on all four
sides, finds exactly these three, so the whole die most likely holds no
more than the three markers that the draws found.

A first repair was tried on a copy of the routed database: the wires of the
three nets were destroyed and detailed routing ran again. Two of the nets
came back without the pair of cuts, and the third came back with no wires
at all, since destroyed wires leave no route guides. The repair needs the
incremental global route around it, as a scripted stage after the ECO, and
a new sign-off run; neither was done, so the markers stay in the release
and are listed in the README and the integration notes.

