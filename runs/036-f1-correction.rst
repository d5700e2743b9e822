Correction of case F1
=====================

Release 1.3 left the grade's sign-off open on one run of the testbench. At
1.000 ns the ``sweep`` run failed in case F1, and coverage, mutants and
the sweep runs of gatesim stopped there. Run 036 corrects the case and
runs the function checks again at both clocks. The RTL, constraints, flow
and the three layouts are unchanged.

Cause
-----

Case F1 lowers eight random permutations of loaded pairs, one word every
32 cycles, and raises the pair (9,4) by four slots ten words into the
stream. The permutations may hold (9,4) itself. The case took the pair's
expected target after its lowering loop had already taken one slot from
it, so it waited for a target that the stream gives only when the pair's
own lowering word is sent. At 1.000 ns seed 1 draws (9,4) as word 169 of
256, about 2,100 cycles after the case's limit of 3,000 cycles. The
sign-off's bench of run 035 and the own bench of commit ``3cb5ac6`` both
printed::

    ERROR at 131379.530 ns, core cycle 131380: F1: (9,4) has 9 of 8 slots 3064 cycles after its raise, with a lowering word every 32 cycles

At 1.176 ns the same seed draws a set without the pair, since the loads
that the earlier cases leave differ with the clock ratio.

Fix
---

The expected target is now the raised value until the pair's own lowering
word is sent, and one less after it. The stimulus, ``TURN_SERVE_LIMIT``,
``turn_gap``, ``turn_raise_words``, the seeds, the run lists of both design
files and every other case are unchanged. Leaving the pair out of its
lowering set was the other way, but it changes the random draws of every
clock. The note line now says where the pair's own lowering word stood.
The whole change of ``tb/tsa_tb.sv`` against release 1.2 (``58eb721``)::

    @@ -2311,13 +2311,17 @@ module tsa_tb;
       // F1. A pair of word 18 is raised while a lowering word every 32 cycles keeps pairs over for about
       // 8,000 cycles. The raise comes ten words into the stream, when the round begun at word 0 by the
       // first of them has passed a few words, and the pair must reach its target long before the stream
    -  // ends, because the scanner serves one word after every turn of the sweep.
    +  // ends, because the scanner serves one word after every turn of the sweep. The raised pair may be
    +  // drawn into its own lowering set; its expected target then drops by one once its lowering word
    +  // has been sent, and stays at the raised value while that word is still to come.
       task automatic review_sweep_turns(ref int load[PORTS][PORTS]);
         bit lowered[PORTS][PORTS];
         bit allowed[PORTS][PORTS];
         int order[PORTS];
         int lowering[$];
         int raised;
    +    int own_lowered;
    +    string own_word;
         int target;
         int allocated;
         int short_pairs;
    @@ -2343,13 +2347,15 @@ module tsa_tb;
             lowering.push_back(i * PORTS + order[i]);
           end
         end
    -    raised = load[turn_input][turn_output] + turn_raise;
    +    raised = load[turn_input][turn_output] + lowered[turn_input][turn_output] + turn_raise;
    +    own_lowered = 0;
         taken_before = words_taken;
         served_at = -1;
         fork
           begin
             foreach (lowering[n]) begin
               send_op(OP_SUBTRACT, lowering[n] / PORTS, lowering[n] % PORTS, 1);
    +          if (lowering[n] == turn_input * PORTS + turn_output) own_lowered = 1;
               core_cycles(turn_gap);
             end
           end
    @@ -2359,17 +2365,20 @@ module tsa_tb;
             send_op(OP_ADD, turn_input, turn_output, turn_raise);
             forever begin
               read_pair(turn_input, turn_output, target, allocated);
    -          if (target == raised && allocated == raised) break;
    +          if (target == raised - own_lowered && allocated == raised - own_lowered) break;
               if (cycle - raised_at > TURN_SERVE_LIMIT) break;
             end
             served_at = cycle;
             lowered_taken = words_taken - taken_before - 1;
             read_counter(ADDRESS_RELEASE_COUNT, releases);
    -        if (allocated != raised)
    -          fail($sformatf("F1: (%0d,%0d) has %0d of %0d slots %0d cycles after its raise, with a lowering word every %0d cycles", turn_input, turn_output, allocated, raised, served_at - raised_at, turn_gap));
    +        if (allocated != raised - own_lowered)
    +          fail($sformatf("F1: (%0d,%0d) has %0d of %0d slots %0d cycles after its raise, with a lowering word every %0d cycles", turn_input, turn_output, allocated, raised - own_lowered, served_at - raised_at, turn_gap));
             else if (releases >= lowered_taken)
               fail($sformatf("F1: all %0d lowered pairs were released when (%0d,%0d) was served, so the sweep had no work", lowered_taken, turn_input, turn_output));
    -        note($sformatf("F1: (%0d,%0d) served within %0d cycles of its raise, %0d of %0d lowering words taken and %0d released", turn_input, turn_output, served_at - raised_at, lowered_taken, lowering.size(), releases));
    +        if (!lowered[turn_input][turn_output]) own_word = "not in the set";
    +        else if (own_lowered) own_word = "sent before it was served";
    +        else own_word = "sent after it was served";
    +        note($sformatf("F1: (%0d,%0d) served within %0d cycles of its raise, %0d of %0d lowering words taken and %0d released, its own lowering word %s", turn_input, turn_output, served_at - raised_at, lowered_taken, lowering.size(), releases, own_word));
             send_op(OP_SUBTRACT, turn_input, turn_output, turn_raise);
           end
         join

"Sent" is the moment the bench queues the word for the stream port. While
the word waits there, the design still holds the raised target, and the
loop keeps reading until the target and the slots both reach the lowered
value.

After the change, the sign-off's bench printed F1's note line at 1.176 ns
(``signoff/tsa-1.1.toml``) and at 1.000 ns (``signoff/tsa-1ghz.toml``)::

    140595.530 ns: F1: (9,4) served within 1244 cycles of its raise, 49 of 256 lowering words taken and 34 released, its own lowering word not in the set
    129587.530 ns: F1: (9,4) served within 1272 cycles of its raise, 50 of 256 lowering words taken and 31 released, its own lowering word sent after it was served

The own bench (``make bench-build``) ran the sweep run at seeds 1 to 8 at
both periods. Every run passed. The pair stood in its own lowering set in
two draws at each clock:

====  ==========================  ==========================
seed  1.176 ns                    1.000 ns
====  ==========================  ==========================
1     1,244 cycles, not in set    1,272 cycles, sent after
2     1,244 cycles, not in set    1,016 cycles, not in set
3     1,244 cycles, not in set    1,208 cycles, sent after
4     1,245 cycles, sent before   1,272 cycles, not in set
5     1,245 cycles, not in set    1,264 cycles, not in set
6     1,244 cycles, not in set    1,272 cycles, not in set
7     1,190 cycles, not in set    1,208 cycles, not in set
8     1,245 cycles, sent before   1,272 cycles, not in set
====  ==========================  ==========================

The cycles are those from the raise until (9,4) held its expected target.

A design that serves late
-------------------------

``make bench-late-serve`` builds the bench on a copy of the RTL in which a
turn of the sweep covers the whole frame of 256 rows in place of 16
(``tests/cases/late_serve``). The scanner then serves one word a pass of
the sweep while the lowering words keep pairs over their targets. Both runs
failed in F1 and nowhere else::

    caught at 1.176 ns: ERROR at 143491.530 ns, core cycle 122017: F1: (9,4) has 7 of 11 slots 3041 cycles after its raise, with a lowering word every 32 cycles
    caught at 1.0 ns: ERROR at 131787.530 ns, core cycle 131788: F1: (9,4) has 8 of 12 slots 3064 cycles after its raise, with a lowering word every 32 cycles

A first copy, with the scanner's turn stuck at 0, was too coarse. The
allocator then never settled while any pair was over its target, and the
sweep run failed in case Q1 and hit its watchdog before F1, so the target
printed ``MISSED at 1.176 ns`` and ``MISSED at 1.0 ns`` and failed.

Function at both clocks
-----------------------

Each row is one ``signoff run ... --only`` with its own ``--out``, on the
layouts of the working build, which are those of run 033 (grade) and run
026 (release 1.1). The 850 MHz draws ran on ``signoff/tsa-1.1.toml``, as in
run 028.

==========================  =============  =============  =============
check                       release 1.2,   850 MHz,       1 GHz,
                            run 028        run 036        run 036
==========================  =============  =============  =============
bench                       12 of 12       12 of 12       12 of 12
line coverage               99.331 %       99.331 %       99.331 %
branch coverage             99.145 %       99.145 %       99.145 %
mutants, default draw       28/30, 19/20   28/30, 19/20   28/30, 19/20
mutants, ``--seed 2``       27/30, 18/20   27/30, 18/20   27/30, 18/20
mutants, ``--seed 3``       28/30, 19/20   28/30, 19/20   28/30, 19/20
gatesim                     pass           not run        24 of 24
==========================  =============  =============  =============

The survivors are those of release 1.2, and each stands as run 028 left
it. The default draw leaves the out-view clear of output 3
(``tsa_sweep.sv:123``, proved by ``sweep_out_clear``), bit 15 of the
blocked mask (``tsa_scanner.sv:182``, proved by ``scanner_blocked_mask``)
and the in-flight flag's release term (``tsa_req_table.sv:166``, open). The
seed 2 draw leaves the intake's empty flag (``tsa_demand.sv:64``, open),
``scan_mode`` of the 256x64 wrapper (``tsa_sram_256x64.sv:17``, proved in
functional operation), the register port's hold registers
(``tsa_csr_cdc.sv:111``, open), the end-vertex toggle's last stage
(``tsa_slot_search.sv:269``, proved by ``search_toggle_write``) and input
2's full flag (``tsa_slot_search.sv:407``, open). The seed 3 draw leaves
the 256x64 wrapper's chip enable (``tsa_sram_256x64.sv:17``, proved in
functional operation), bit 20 of SWAP_COUNT (open) and the pair register's
write data (``tsa_req_table.sv:245``, proved by ``table_pair_wdata``). No
new survivor came up.
Mutants that make a run exceed its time limit are counted caught, as
hung. In the default draw 23 mutants hung at 1 GHz and 9 at 850 MHz. The
two draws ran side by side with every core of the machine busy, and the
cause of the difference was not looked into here; run 039 found it in
the order in which the check tries the runs (``runs/039-mutant-hangs.rst``).

The bench figures did not move at either clock (5,263, 6,519 and 7,255
update cycles at 1 GHz, and 5,339, 6,434 and 7,128 at 850 MHz), so
``runs/signoff.csv`` keeps them. The twelve runs took 40.2 s at 1 GHz and
39.9 s at 850 MHz in the draws above, with every core busy. Run once more
by ``signoff run ... --only design,bench``, beside three DRC draws of the
grade that kept 7 of the 15 cores busy, they took 37.7 s at 1 GHz and
37.1 s at 850 MHz.

Not run
-------

* Gatesim at 850 MHz outside the whole sign-off, which runs it.
* Mutant draws other than those in the table.
