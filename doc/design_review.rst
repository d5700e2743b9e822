Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Rows R1 to R11 come from
the first review, S1 to S5 from a second reading of the plan, Q1 to Q5 from
the review of the release sweep, F1 to F8 from a reading of the changed
specification alone against the requirements, G1 to G5 from the review
of the 1 GHz grade against its budgets and the project's run records, G6
from the grade's first whole sign-off, and P1 to P5 from the review of the
power recovery plan of release 1.5. That plan put the breakdown first, and
the breakdown (run 040) stopped both grades there, so no recovered layout
exists and rows P2 to P5 guard a stage that was not built. Rows C1 to C5
come from the review of the clock gating plan of release 1.6; its trial
(run 042) has run, and the full layout and its sign-off have not.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The scanner holds a pair word while a stream word does its own
       read-modify-write of it, and the scanner's write-back restores the old
       target.
     - high
     - One open word, held by the scanner. Target writes to it change the
       flop copy, and read-modify-writes never overlap on one word.
     - ``test=review`` (updates aimed at the served word),
       ``test=backpressure``
   * - R2
     - A swap sets busy bit a on output j as a direct assignment would, so
       bit b stays clear and a later pair takes slot b twice at j.
     - high
     - A swap changes exactly four busy bits: i takes a, j takes b and the
       end vertex toggles a and b.
     - ``test=review`` (two-edge swaps), frame check after every run
   * - R3
     - A cached or prefetched busy row is written back over the end-vertex
       toggle of a swap.
     - high
     - Only the rows of the current i and j are cached, and the end vertex
       can be neither, so its toggle is made in memory.
     - ``test=review`` (swaps ending next to the following pair), frame
       check
   * - R4
     - A slot-table row is read before the in-flight write of the same row
       and written back without it.
     - high
     - Operations of different pairs, swaps and releases never overlap in
       the slot tables. An assertion in the allocator checks it.
     - ``test=review`` (next pair's only free slot equal to the last one),
       frame check
   * - R5
     - Recolouring one edge a hop overwrites the field that the next hop
       reads, and the walk bounces between two vertices.
     - high
     - Each hop exchanges the current vertex's a and b fields in its own
       view, and the next vertex is the old value of the followed field.
     - ``test=review`` (swaps of 1, 2 and over 30 edges), ``test=workload``
   * - R6
     - A blocked pair is retried before the release that frees its slot and
       is never retried after it.
     - high
     - Blocking is decided from per-port full flags that follow the busy
       rows, so the pair is served in the first round after the release.
     - ``test=review`` (both word orders), ``test=oversub``
   * - R7
     - A toggle handshake repeats or invents a transfer after a reset of one
       side.
     - high
     - Four-phase level handshake, levels reset to 0, transfers start on a
       rising request seen after a low one, core-ready level.
     - ``test=resets``
   * - R8
     - A commit requested without strobes pauses the allocator for good, and
       a skipped slot is never copied.
     - medium
     - The copy starts at the slot 0 strobe and runs at full speed. A
       waiting commit can be cancelled, and its state is in STATUS.
     - ``test=commit``
   * - R9
     - A port completes a transfer in the cycle in which its reset is
       asserted.
     - medium
     - ``dmd_ready`` and ``csr_ack`` are ANDed with the synchroniser output,
       bounded by a maximum delay from the reset port.
     - ``test=resets``
   * - R10
     - The live macros as a column under the notch do not fit the arm.
     - medium
     - All nine 256x64 stand in one row along the south edge in R0 and MY
       pairs.
     - floorplan check in CI, global route overflow
   * - R11
     - The throughput estimate mixed start and end loads and applied the
       swap cost unevenly.
     - medium
     - The specification states the loads and costs, and the model prints
       its estimate for the bench's workload.
     - ``test=workload`` (``FIGURE update_cycles``)
   * - S1
     - A started commit waits for strobes that stop or come slowly, so the
       allocator stays paused for a frame or for good.
     - high
     - The copy no longer follows the strobes. Rows not yet copied are
       served from the out-view, which is frozen during the copy.
     - ``test=commit`` (strobes stopped, skipped slot 255)
   * - S2
     - Releases read about 70 candidate rows each at a 75% load, so an
       update that lowers 512 pairs takes about 37,000 cycles, and the
       workload has no releases.
     - high
     - Releases are made by a sweep of the frame driven by an over mask of
       1,024 bits, one a pair.
     - ``test=lower``, ``test=mixed`` (update cycles against the limit),
       ``test=release``
   * - S3
     - After a register-port reset, the acknowledge of an older access
       completes a newer one.
     - high
     - The core raises the acknowledge only while the request that started
       the access is still high, and keeps a later rise as a new access.
     - ``test=resets``, ``test=review``
   * - S4
     - A commit publishes a half-allocated update, and no status shows when
       allocation is complete.
     - medium
     - STATUS has a settled bit, and software commits after it. The
       interface chapter says that a commit publishes the frame as it is.
     - ``test=workload``, ``test=commit``
   * - S5
     - A core reset clears the read data while the register port samples
       it, and no error is reported.
     - medium
     - The read data and error registers have no reset and are loaded only
       when an access completes.
     - ``test=review``
   * - Q1
     - Lowering (5,20) by 4 clears busy bits of input 5 in memory while its
       row is cached with (5,3) blocked; the cache is never fetched again,
       or is written back over the clears as phantom busy slots.
     - high
     - The busy-row caches, written through at every change, are dropped
       at the start of each sweep turn.
     - ``test=sweep`` (lowered pairs of a cached, blocked input)
   * - Q2
     - The sweep decrements a count in memory while the open word holds a
       stale copy, whose write-back brings the mask bit back, and a second
       slot is released.
     - high
     - The sweep runs only while no word is open, and the open word is
       written back before a turn.
     - ``test=sweep`` (lowering aimed at the served word at every offset)
   * - Q3
     - Enable or a commit pause stops a release between its busy and view
       writes, and a later assignment books the slot twice.
     - medium
     - A row release completes on all five memories; enable and a pause
       stop the sweep only before the next row.
     - ``test=sweep`` (enable dropped and commit requested across a sweep)
   * - Q4
     - The budget of 512 moved circuits left out that raises wait while
       pairs are over and share the request-memory port.
     - low
     - Budget corrected; the bench measures the mixed update.
     - ``test=mixed``
   * - Q5
     - The sweep's area was understated.
     - low
     - Area taken from synthesis; the frozen outline holds it at 55.8% at
       the floorplan.
     - synthesis, ``make place``
   * - F1
     - A steady stream of lowered targets keeps the mask set, the sweep
       never ends, and a raised pair waits until the stream stops.
     - high
     - The sweep works in turns of 16 rows, the scanner serves one word
       between turns and keeps its place in the round.
     - ``test=sweep`` (a raised pair served while lowering continues),
       ``test=mixed``
   * - F2
     - The specification did not order a word's load and write-back
       against other writes of the request memory.
     - high
     - Specified: a load waits for a read-modify-write in flight, writes to
       a word being loaded wait, and a read-modify-write of a closed word
       reads its write-back.
     - ``test=review`` (updates aimed at the served word), ``test=sweep``
   * - F3
     - A stream word that leaves a target unchanged could be read as
       clearing settled for good.
     - medium
     - Specified: every target write clears settled until the next clean
       round; a word with operation 3 and a register read do not.
     - ``test=sweep`` (settled after a rewrite of the same target)
   * - F4
     - Nothing bounds when the allocator stops after enable is cleared.
     - medium
     - Specified: within 150 core cycles.
     - ``test=sweep`` (counts unchanged from 150 cycles after enable falls)
   * - F5
     - A target raised while its row is released leaves the release count
       above the net lowering, with no rule to check.
     - low
     - Specified: the change of the total allocated count equals direct
       assignments and swaps less releases.
     - every update run (counter identity)
   * - F6
     - The budget assumed one sweep after the whole stream.
     - low
     - The budget gives per-row costs, and the bench measures the totals.
     - ``test=lower``, ``test=mixed``
   * - F7
     - A hit looked up in both views could be counted twice.
     - low
     - Hits are taken from the in-view alone; the out-view fields to clear
       follow from them.
     - walker assertion on every row release, frame check after every run
   * - F8
     - The floorplan figures predated the sweep.
     - low
     - Figures updated from synthesis and layout.
     - ``make place``, sign-off
   * - G1
     - At 1 GHz a stream budget of 590 ps leaves 375 ps a way, while the
       released ready and input paths take about 405 and 385 ps from the
       mean clock arrival, and the skid buffer's flops serve both, so skew
       only moves the miss from one to the other.
     - high
     - The grade's limits keep the 850 MHz shares of the period for every
       core-clock port (stream 50.2 %, 502 ps each way). The trial reports
       both stream paths.
     - runs 030 and 031 (global route), run 033 (sign-off port slack)
   * - G2
     - Release 1.1's routed block misses the search loop by 19 ps at
       1 GHz, and route-stage slack on this RTL spread by some 85 ps over
       runs 017 to 023, so the search loop and the hop loop start with no
       margin.
     - high
     - Synthesis at the grade's period with the high effort setting, and a
       repair margin of 90 ps after the clock tree and global routing.
       Detailed routing starts only with the margin covered. No path needed
       an RTL change.
     - runs 029 to 031 (both halves of the search loop, gate enables, hop
       loop), run 033 (sign-off)
   * - G3
     - Crossing bounds of 1,176 ps would let a held bit arrive more than a
       core period after its request, and the 1,000 ps bound on ``rst_n``
       leaves no assertion window for ``dmd_ready`` at 1 GHz.
     - medium
     - The grade's constraints derive every bound from the period: one core
       period on the crossings in both modes, and the reset bounds from the
       period and the reset assertion window of the interface chapter.
     - the grade's constraints, sign-off checks ``sdc``, ``exceptions`` and
       ``crossings`` (run 033)
   * - G4
     - FF hold is only +5.8 ps, and one buffer stage of clock lead or a
       faster cell on a short path takes it.
     - medium
     - Registers on port paths stay within 10 ps of the mean clock arrival
       at SS and FF, every run reports FF hold and the hold buffers, and a
       stage after routing repairs hold on extracted wires.
     - runs 030 to 033, the timing models against the block at both corners
   * - G5
     - The frozen outline leaves about 230 um2 for upsizing and hold
       buffers, and the readout band and the inner notch corner overflowed
       in earlier runs.
     - medium
     - The trial reports utilization at the floorplan and after placement
       and global-route overflow before detailed routing starts. High-effort
       synthesis gives back 170 um2.
     - runs 030 and 031, own utilization check (run 033)
   * - G6
     - Case F1 of the sweep run draws its lowering set at random, and the
       set may hold the raised pair itself. The case took the pair's
       expected target after its lowering loop had already taken one from
       it, so it waited for a lowering word that the stream sends thousands
       of cycles later, and failed a design that served the raise in full:
       at 1.000 ns seed 1 draws (9,4) as word 169 of 256.
     - medium
     - The expected target is the raised value until the pair's own
       lowering word is sent, and one less after it. The stimulus is
       unchanged, so every draw still has a permutation of loaded pairs.
     - ``test=sweep`` at seeds 1 to 8 at 1.176 and 1.000 ns, and
       ``make bench-late-serve``, whose design with whole-frame turns fails
       F1 at both periods (run 036)
   * - P1
     - A threshold-voltage swap saves nothing at the power corner: at TT
       the kit's LVT cells leak about 1.4 nW a buffer, so even 39,021 cells
       leak about 0.05 mW of 61.3 mW, and a goal of "at most the measured
       power" passes whatever is saved.
     - high
     - The breakdown comes first. Each means gets an estimated saving in mW
       before any layout work, a means under 0.5 mW is left out, a grade
       whose estimates add to less than 2 % of its workload power stops at
       the breakdown, and the leakage at SS and 100 C is reported as the
       project's own figure.
     - ``make power-breakdown`` on run 037's sign-off folders (run 040):
       LVT to RVT bounded at 0.052 and 0.064 mW, all four means at 0.108
       and 0.114 mW, so both grades stop; standard-cell leakage 0.448 and
       0.475 mW at SS and 100 C
   * - P2
     - The slack floors were read on the stage's own extraction, which
       differed from the sign-off's timing by up to 18 ps in setup and
       1.2 ps in hold on the released layouts.
     - medium
     - The floors are goals of the new configurations (setup_slack_ns at
       least 0.025, hold_slack_ns at least 0.005), and the stop test reads
       the sign-off's timing of the recovered database.
     - not exercised: no recovery stage was built, as both grades stopped
       at the breakdown (run 040)
   * - P3
     - An ``xbar_cfg`` path recovered to +25 ps reads -9 ps under the
       hand-off constraints, which read the outputs 6 to 34 ps worse than
       the sign-off.
     - medium
     - Cells on paths to and from ports are left out of every means, so each
       port keeps its released slack.
     - the breakdown marks every cell that combinational logic joins to a
       port and leaves it out of the estimates (run 040); the released
       layouts are unchanged
   * - P4
     - Removing one hold buffer behind a stream input moves its hold arc by
       11 to 15 ps at FF, so recovered views would fail the released
       configurations' comparison within 1 % or 0.5 ps.
     - low
     - Recovered views are committed under names of their own, with rebuilt
       entries in the new configurations.
     - not exercised: no recovered view exists; the released views and
       configurations are unchanged, and run 041 rebuilt them and passed
       their ``rebuilt`` checks
   * - P5
     - A new clock tree fails the frozen clock tree check and moves the
       published insertion delays, every hand-off port delay and the
       memories' clock lead.
     - low
     - The clock tree, its gates and buffers and the flops' clock arrival
       are left out of this release.
     - the estimates leave the clock network out, and the flops' swap to
       RVT (0.290 and 0.315 mW) is given for comparison only (run 040)
   * - C1
     - A trial read at the clock tree shows the gated branches balanced, while
       routing made them 8 to 10 ps late in run 017, and this outline
       overflowed at global route three times (runs 018 to 021).
     - high
     - The trial runs through detailed routing and repair, and skew, the
       gated branches' offset, port-register offsets and overflow are read
       on the routed database and fixed at their cause before the goals are
       set.
     - run 042: three trials routed and repaired, no global cell over
       capacity, gated branches -0.7 to +12.0 ps from the free flops at SS;
       the memories' lead failed in each and is not yet fixed
   * - C2
     - The trial's power had no activity for the nets behind inferred gates,
       so an unannotated clock pin would be charged as always clocked.
     - medium
     - The trial's power is the sign-off's own power check on its routed
       database, with activity from its own netlist, and the share of
       annotated clock pins behind inferred gates is reported.
     - run 042: ``--only power`` on trials 042a and 042b, no unannotated
       pin, so all 1,251 gated clock pins carry activity
   * - C3
     - The port registers and the register-port crossing were not exempt, and
       the mean arrival moves later against every ungated port register.
     - medium
     - Port registers, the whole crossing and every chain's first and last
       flop stay ungated, and every port register's offset from the new mean
       is measured at SS and FF against the 10 ps rule.
     - ``flow/gating_except.tcl`` (31 words), ``SCAN_UNGATED_ENDS`` (19 ends
       moved) and the own clock check's port-register figures: -7.3 to
       +2.6 ps in trial 042b; a limit of 1 ps was seen to fail
   * - C4
     - The tool may put a gate behind the RTL's gates, up to 1,024 flops two
       gates deep.
     - medium
     - No gate is inferred behind the instantiated gates.
     - the synthesis option for that; the register record of run 042 puts
       all 2,048 bits behind the RTL's gates on those gates alone, and the
       clock check counts 57 gates, each on one level
   * - C5
     - A goal of 61.295 - 0.8 S could pass a release under the 2 % bar.
     - low
     - power_mw at most 61.295 - max(0.8 S, 1.226) mW, and the clock and
       sequential parts held to the same amount.
     - ``signoff/tsa-1.6.toml``: 60.010 mW from S = 1.606 mW of trial 042b,
       with the clock and sequential bound split into one goal each; not yet
       judged on a full layout
