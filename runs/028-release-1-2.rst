Release 1.2
===========

Release 1.2 changes the testbench, adds proofs and corrects the documents.
Its RTL, constraints, flow, repair stage and layout are those of release
1.1. Release 1.1 left mutants that no run of the sign-off's bench caught,
and its twelve runs took 41 s in run 026, over the 40 s that the sign-off
advises. Run 028 took the survivors of three draws of
``signoff run signoff/tsa-1.1.toml --only mutants`` (the default draw,
``--seed 2`` and ``--seed 3``), each with its own ``--out``, worked out for
each whether a legal sequence at the ports shows it, and gave it a bench
case or a proof, or left it listed with its reason.

Survivors
---------

Release 1.1's bench left fifteen survivors in the three draws. Each new
bench case is a directed case at the ports that checks a property of the
interface chapter, and no case reads a signal inside the design. Each proof
is a target of ``make formal``. It holds the unit as written against a copy
made by a sed script with the one change, and requires every output of the
unit to be equal in every cycle after reset. Each proof was also run once on
a mutant of the same unit that does change an output
(``make formal-NAME FORMAL_MUTANT=caught``), and failed there.

=====  ==================================  =====================================  ==========================
draw   mutant                              what it changes                        outcome
=====  ==================================  =====================================  ==========================
1      ``tsa_sweep.sv:123``, valid bit of  the sweep clears an empty out-view     proved,
       output 3 stuck at 1 in the          field of output 3, which already       ``sweep_out_clear``
       out-view clear                      holds 0
1      ``tsa_scanner.sv:182``, bit 15 of   the bit toggles while a word waits to  proved,
       the blocked mask inverted while a   close; every load of a word clears     ``scanner_blocked_mask``
       word waits to close                 the mask
1      ``tsa_slot_search.sv:386``, the     every access of the input busy map is  caught, ``release``
       input busy map's write enable       a write; a fetch that assigns nothing  (withdrawn raise)
       stuck at 1                          writes the cached row into the
                                           fetched one
1      ``tsa_req_table.sv:166``, the       the drain of the sweep also waits for  open
       release term of the in-flight flag  target writes in the modify stage
       inverted
2      ``tsa_demand.sv:64``, the intake's  STATUS settled falls one core cycle    open
       empty flag stuck at 1               later after a stream word
2      ``tsa_sram_256x64.sv:17``,          none in functional operation; in scan  proved in functional
       ``scan_mode`` stuck at 0            mode the memories stay enabled         operation,
                                                                                  ``sram_live_scan``
2      ``tsa_csr_cdc.sv:111``, the         the hold registers follow the port's   open
       register port's hold registers      inputs while an access is pending
       loaded in every cycle
2      ``tsa_scanner.sv:86``, output 31's  a short pair (i,15) is counted         caught, ``oversub``
       full flag read for pairs (i,15)     blocked while output 15 has room       (full output halves)
2      ``tsa_slot_search.sv:269``, the     the write rows keep the toggled row    proved,
       end-vertex toggle's last stage      one cycle longer                       ``search_toggle_write``
       never fires
2      ``tsa_slot_search.sv:296``, the     the scanner judges the input by a      caught, ``release``
       cached input kept valid             full flag one cycle old                (full input blocked)
2      ``tsa_slot_search.sv:407``, input   input 2 is never skipped as full, so   open
       2's full flag never written         its first short pair of a round is
                                           fetched and found blocked
2      ``tsa_sweep.sv:99``, the sweep's    the scanner opens a word while the     caught, ``release``
       idle flag stuck at 1                sweep is still inside a row            (handover)
3      ``tsa_sram_256x64.sv:17``, chip     the memories read in every idle cycle  proved in functional
       enable stuck at 1                                                          operation,
                                                                                  ``sram_view_enable``
3      bit 20 of the counters' increment   SWAP_COUNT never sets bit 20           open
       stuck at 0
3      ``tsa_req_table.sv:245``, the       the register reloads the same data     proved,
       pending write data loaded in every  while the write is pending             ``table_pair_wdata``
       cycle but the accepting one
=====  ==================================  =====================================  ==========================

Draw 1 is the default draw, 2 and 3 are ``--seed 2`` and ``--seed 3``.

Caught by new cases
~~~~~~~~~~~~~~~~~~~

Each line below was printed by the mutant's run, repeated by its
``mutants/runs/NUMBER.log.cmd`` in the draws of run 028.

* Input busy map written at every access. Input 1 holds slots 0 to 254
  through (1,1). Eight times (0,0) and (1,2) are raised by one and (1,2) is
  lowered again 14 to 21 cycles later, across the cycles in which the
  scanner takes the pair up, so the pair's rows are fetched and no slot is
  assigned. The mutant writes the cached row into row 1 at such a fetch,
  and the last raise of (1,2) then gets a slot that (1,1) holds::

     ERROR at 74891.796 ns, core cycle 63684: row of slot 9: input 1 appears twice (again at output 2)

* Output 31's full flag for pairs (i,15). Outputs 0 to 7 and 24 to 31 are
  filled, and inputs 16 to 31 each ask for two slots at output k and two at
  output 16 + k, so every pair index has a full output in one half of the
  pair words and room in the other::

     ERROR at 44555.530 ns, core cycle 37887: full output halves: pair (31,15) short (0 of 2) with free slots at input (1 used) and output (0 used)

* Cached input kept valid. Input 5 holds 254 slots, then (5,1) is raised by
  two and (5,2) by one. The mutant takes (5,2) up on the stale flag, and the
  pair is counted blocked twice in one round, while BLOCKED counts each pair
  once a round::

     ERROR at 79331.530 ns, core cycle 67459: full input: BLOCKED reads 2 with one short pair

* Sweep idle flag stuck. (5,20) is lowered and raised back 0 to 7 cycles
  later while the sweep looks for its slot, and (0,16) is lowered and
  (0,17) raised two cycles after that. The mutant opens word 1 while the
  sweep releases (0,16), so the write-back of the word loses the count::

     ERROR at 89153.383 ns, core cycle 75811: handover: pair (0,17) has 5 slots in the frame, target 8

Proved
~~~~~~

=========================  ===============================  ==============================  =========
proof                      unit                             assumptions beyond reset        engine
=========================  ===============================  ==============================  =========
``sweep_out_clear``        ``tsa_sweep``                    an empty field of a written     smtbmc z3
                                                            row holds 0 (design invariant)
``scanner_blocked_mask``   ``tsa_scanner``,                 none                            abc pdr
                           ``tsa_alloc_ctrl``,
                           ``tsa_find_first``
``sram_live_scan``         ``tsa_sram_256x64``, the macro   ``scan_mode`` is 0              smtbmc z3
                           a black box
``sram_view_enable``       ``tsa_sram_256x64``, the macro   ``scan_mode`` is 0, ``we``      smtbmc z3
                           a black box                      only with ``ce`` (design
                                                            invariant)
``search_toggle_write``    ``tsa_slot_search``,             ``scan_en`` is 0, a toggle and  smtbmc z3
                           ``tsa_find_first``,              a sweep write never overlap
                           ``tsa_icg``                      (design invariant)
``table_pair_wdata``       ``tsa_req_table``                a pending register write holds  abc pdr
                                                            its data until done, from the
                                                            register port's protocol
=========================  ===============================  ==============================  =========

Each proof's failing run (``caught.sed``) and the assertion that it broke,
from ``make formal-NAME FORMAL_MUTANT=caught`` in run 028:

=========================  =====================================  ===========================
proof                      mutant of the failing run              failed assertion
=========================  =====================================  ===========================
``sweep_out_clear``        the clear matches four input bits      row written, check.sv:173
``scanner_blocked_mask``   a word load sets mask bit 15           ``fetch``, check.sv:324
``sram_live_scan``         address bit 0 dropped                  macro pins, check.sv:37
``sram_view_enable``       address bit 0 dropped                  macro pins, check.sv:43
``search_toggle_write``    input full flags reset to 1            ``input_full``, check.sv:218
``table_pair_wdata``       bit 0 of the held write data inverted  held data, check.sv:153
=========================  =====================================  ===========================

The last one broke an assertion of the proof's own on the held data, which
helps the induction. Without those assertions the same mutant broke the
comparison of the unit's outputs at step 9, in a trial that was not
committed, since the proof then took 18 minutes.

The blocked-mask proof compares ``fetch_output`` only in fetch cycles, and
the out-view clear only as the row that the walker writes from it, since
nothing reads them otherwise. The two wrapper proofs compare every pin of
the macro, so that the chip enable's proof holds the mutant to the same
writes, and to the same reads wherever the original reads. They do not
cover scan mode or the cycles before the first reset, and the interface
now states that a core reset, whose init sweep clears every memory, must
follow scan mode. The toggle proof's failing run used a wrong reset value
of the input full flags, which fails at the first step, and not a fault of
the write rows, which needs a deeper base case than was run.

The design invariants are not proved. The frame check of every run shows
the first at the ports (an empty field reads 0 in ``xbar_cfg``) but not in
the views, and the bench checks neither of the other two.

Open
~~~~

* In-flight flag of the sweep. The mutant slows the drain only. It raised
  ``release_update_cycles`` from 6,434 to 6,625 and
  ``mixed_update_cycles`` from 7,128 to 7,298, both below the model's
  estimates (6,789 and 9,222) and the limit of 16,000, and a commit under a
  stream burst paused 6 cycles after its request against 2, within the
  150-cycle bound. No bound derived from the model separates these figures.
* Intake empty flag. It feeds only the settled bit of STATUS, which then
  falls one core cycle later after a stream word that meets a settled
  allocator (ACTIVE_CYCLES 259 against 260 a word). The register port
  samples STATUS and the counters at a core cycle that the interface does
  not define, so no check at the ports can place that one cycle.
* Register port hold registers. Back-to-back accesses and single resets of
  either port give the same result, since the core has copied the access
  before the inputs may change. The only case that differs needs an access
  dropped by a port reset while the request memory port is busy for over
  about 60 core cycles, a second access accepted while the core still
  serves the first, a second port reset within two core cycles of the core
  freeing, and a sender that changes the address and data while the reset
  is held. The interface does not say when a sender may change its inputs
  after a port reset drops its access, and about 27 reset offsets, each
  with a row release of its own, would cost far more than a run can take.
* Input 2's full flag. The flag only lets the scanner skip a blocked pair
  without a fetch. Without it the pair is fetched, found without a free
  slot at the input and counted blocked all the same. BLOCKED, the counts,
  the frame and settled agree, and ACTIVE_CYCLES differed by 4 in 526
  cycles in a trial. Which pair the next slots go to is not specified, and
  a bound within 4 cycles would be fitted to the mutant.
* Bit 20 of SWAP_COUNT. Showing it takes 2^20 swaps after a clear, at least
  11.5 million core cycles (13.6 ms), several minutes of simulation.

Mutants caught
--------------

=========================  =========================  =========================
draw                       release 1.1                release 1.2
=========================  =========================  =========================
default, all modules       28 of 30                   28 of 30
default, control logic     18 of 20                   19 of 20
seed 2, all modules        26 of 30                   27 of 30
seed 2, control logic      16 of 20 (1 proved)        18 of 20 (1 proved)
seed 3, all modules        28 of 30                   28 of 30
seed 3, control logic      19 of 20                   19 of 20
=========================  =========================  =========================

The counts are the sign-off's own, whose bars are 26 of 30 and 14 of 20.
Its "proved" counts only the sign-off's own proofs, so the survivors proved
by ``make formal`` still count as survivors there.

Bench time
----------

The twelve runs were shortened where they measured nothing. A frame check
reads the pair registers while its frame is read back, its commit starts at
the next slot 0 strobe, the commit run reuses frames already read, the R6
cases share one load, the last Q1 and forced-swap cases end with the full
frame check in place of a count check and a second full check, the Q3
search visits each offset once, the F4 values are read again 400 cycles
after their own first read, and the targets kept through the register port
resets are held by a frame check in place of 1,024 PAIR reads, since the
check holds every pair's slots to its target. Every check and every case
that the specification lists stays. The runs that measure a figure keep
their stimulus up to the measurement, and the seven figures print as
before.

The simulated times before are those of release 1.1's bench, and after
those of run 028 (whole microseconds). The wall times are those of the
sign-off's bench check of ``signoff/tsa-1.1.toml``, in run 026 before and
in run 028 after, each inside a whole sign-off run with other checks
running beside it. Run by themselves on a quiet machine the runs took
35.5 s before.

====================  ============  ============  ===========  ===========
run                   sim. before   sim. after    wall before  wall after
                      (us)          (us)          (s)          (s)
====================  ============  ============  ===========  ===========
``workload``          105.9         104           3.8          3.3
``lower``             39.7          38            1.4          1.2
``mixed``             40.9          39            1.9          1.3
``resets``            116.6         64            4.6          2.1
``oversub``           31.1          45            1.1          1.5
``release``           72.0          88            3.1          3.0
``commit``            73.3          58            2.8          1.9
``backpressure``      29.9          28            1.2          0.9
``review``, seed 1    117.3         92            5.5          3.3
``review``, seed 2    117.7         93            4.6          3.0
``sweep``             258.8         221           9.4          7.3
``swaps``             63.6          63            2.2          2.4
total                 1066.8        933           41.4         31.2
====================  ============  ============  ===========  ===========

Line and branch coverage are 99.331 % and 99.145 % after, as before.

The commit run's case with skipped slots now also compares the rows of the
two skipped slots with the frame of the check that follows it, which
commits again and so would hide a copy that skipped them. With one bit of
row 7 flipped in a copy of the bench the run failed::

   ERROR at 48259.530 ns, core cycle 41037: slot 7 of the commit with skipped slots differs from the frame under construction

Sign-off
--------

Run 028 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean
checkout of commit ``58eb721``, the release commit, followed by
``signoff run signoff/tsa-1.1.toml --release -j 8`` in the same build:

=========================================  =============  =============
item                                       run 026        run 028
=========================================  =============  =============
``signoff/tsa.toml``                       PASS, 29       PASS, 29
``signoff/tsa-1.1.toml``                   PASS, 30       PASS, 30
``--release``                              PASS, 31       PASS, 31
own checks on the repaired layout          pass           pass
routed DEF (``build/eco/7_final.def``)     reference      identical
setup slack SS / TT / FF (ps)              +176.8 /       +176.8 /
                                           +302.3 /       +302.3 /
                                           +353.3         +353.3
hold slack SS / TT / FF (ps)               +12.5 /        +12.5 /
                                           +9.7 / +5.8    +9.7 / +5.8
power on the workload (mW)                 61.28          61.29
static IR drop (%)                         0.40           0.40
bench time in the run (s)                  41             31.2
mutants of the sign-off's draw             28/30, 18/20   28/30, 19/20
=========================================  =============  =============

Both routed DEFs of run 028, release 1.0's and the repaired one, are byte
for byte those of run 026. The power moved by 0.02 %, since the frame
checks of the workload run after its figures now take fewer cycles, which
changes the activity of the power window. The record check of the
``--release`` run passed against ``runs/signoff.csv`` as committed in
``58eb721``, and the file now holds run 028's figures. The bench's twelve
runs took 30.8 s when the bench check was run alone on the same build
(``--only design,bench``), and 34.9 s and 39.3 s inside the ``tsa`` and
``--release`` runs, beside the other checks.

``make formal`` passed all six proofs on the working tree, whose formal
and RTL files are those of ``58eb721``, each within its time limit. The three
draws of mutants and the run of gate-level simulation were run there
too, with the bench of ``58eb721``, before the clean checkout.

Not run
-------

The proofs are outside CI and outside the sign-off. The design invariants
that three proofs assume are not proved. No survivor that stays open has a
bench case, and no bound was written for a performance-only survivor.
