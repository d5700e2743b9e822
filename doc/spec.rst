Nankeen-TSA specification
=========================

Nankeen-TSA is the frame time-slot allocator of a TDM cell-switch fabric with
32 inputs and 32 outputs. It holds a 32x32 matrix of slots-per-frame targets
and builds, by bipartite edge colouring, a frame of ``FRAME`` slots in which
every slot is a conflict-free partial permutation of inputs to outputs. A
committed frame is copied to a live table, which the crossbar reads one slot
at a time. The block is implemented on ASAP7 with seven metals (M1 to M7) at
850 MHz.

What is visible at the ports is specified in the interface chapter. This
chapter gives the organisation behind it, the clocking, the floorplan and
the budgets from which the implementation is built.

The RTL was frozen at ``FRAME`` = 256 as of commit ``66f37b6``, and the
outline below was fixed then at 52% utilisation over the L and is kept.
After the freeze an RTL change needs a reason from a report, a review or a
failing test. The release sweep is such a change: design review S2 showed
that an update which lowers many pairs could not meet the update limit. It
goes into the RTL itself and keeps the frozen outline.

Release 1.1 changes only the wires of three nets of release 1.0's layout,
by a repair stage on its final database. The RTL, the constraints and the
flow of release 1.0 stay as they are, so that release 1.0 is still built
exactly and the repair applies to it.

Release 1.2 changes only the testbench, the proofs of ``formal/`` and the
documents.

The 1 GHz speed grade is a second layout of release 1.2 with a shorter
core clock. It is described in its own section below.

Release 1.5 adds the power breakdown of both layouts and changes neither
(section Power recovery).

Level and parameters
--------------------

The block is one flat level, ``tsa``, with the top module ``tsa``. There are
no hardened partitions, so the sign-off timing of the level is the flat
timing of the whole block.

============  =====================  ========================================
name          value                  notes
============  =====================  ========================================
``FRAME``     256 (128 to 256)       slots per frame
``SLOT_W``    ``$clog2(FRAME)``      slot index width
``COUNT_W``   8                      target and allocated count of a pair
============  =====================  ========================================

All twelve memories keep their full size whatever ``FRAME`` is. A busy row
uses its low ``FRAME`` bits and a table uses its first ``FRAME`` rows.

Clocks, resets and modes
------------------------

=============  ============  ============  ===========  ===============================
clock          port          func          shift        domain
=============  ============  ============  ===========  ===============================
``clk``        ``clk``       1.176 ns      10 ns        allocator, tables, stream,
                                                        readout, core side of the
                                                        register handshake
``csr_clk``    ``csr_clk``   8.0 ns        10 ns        register port
=============  ============  ============  ===========  ===============================

The two clocks are asynchronous. Each domain has an active-low reset input
(``rst_n``, ``csr_rst_n``) that is asserted asynchronously and released
through a two-stage reset synchroniser in its own domain. ASAP7 scan flops
have no asynchronous reset, so every other flop takes a synchronous reset
from its domain's synchroniser output. In scan mode the synchronisers are
bypassed so that reset is controlled from the pin.

A port could otherwise complete a handshake in the cycle in which its reset
is asserted, because flops take the reset at the next edge. ``dmd_ready`` and
``csr_ack`` are therefore ANDed with their domain's synchroniser output,
which falls as soon as the reset input is asserted. The interface chapter
(Resets) promises this only for a reset asserted within the reset assertion
window at the start of a cycle. The path from the reset pin through the
port's gate, together with the port's output budget, must then fit in the
rest of that cycle, and this is the maximum delay set from the reset port.
For ``rst_n`` it is 1,000 ps at 850 MHz (1,176 less 176 ps), the constraint
of release 1.1, and 850 ps at 1 GHz (1,000 less 150 ps). For ``csr_rst_n``
it is 4,000 ps in both grades (8,000 less 4,000 ps). Less the output budget,
the path from the pin to the port must take at most 410 ps at 850 MHz,
348 ps at 1 GHz and 400 ps for ``csr_rst_n``. It runs through the
synchroniser's RESETN to QN arc, a clear arc that the timer follows only
where it is told to, so the sign-off does not time it. The own check
``reset_ports`` times it at SS on every routed layout.

The register port and the core cross by a four-phase level handshake. The
request and acknowledge are levels, each through a two-stage synchroniser,
and both reset to 0. The core starts an access only on a rising request that
it sees after it has seen the request low since its own reset. It captures
the address and write data, which are held in ``csr_clk`` registers without
reset for as long as the request is high. It answers by raising the
acknowledge only if the request is still high when the access completes.
When the request falls during an access, the core completes or drops it
without an acknowledge, so an acknowledge can never be taken for a later
access. The read data and error are held in core registers without reset,
loaded only when an access completes, so a core reset cannot change them
while the register port samples them. A synchronised core-ready level tells
the register port when the core is in reset or init, and an access then
completes at once with ``csr_err``.

Every path between the two clocks thus ends at a synchroniser or at a held
register that is read only once a synchronised level shows it stable. These
paths are bounded by one core period without clock latency, in the
functional and the shift mode alike (1,176 ps at 850 MHz, 1,000 ps at
1 GHz), which limits the skew between the bits of a crossing. They have no
hold relation.

The minimum reset lengths, derived from these stages, are in the interface
chapter.

The ``clk`` tree is built from BUFx12 cells to a skew limit of 40 ps. Every
flop of ``clk``, the flops behind the clock gates included, is balanced to
within 40 ps at the slow and the fast corner, with the clock gates on the
same level of the tree as the free branches. The twelve memories are taken
off the clock while the tree is built. Each then gets a buffer of its own
beside its clock pin, fed from a copy of the tree buffer two levels above
its nearest leaf, so that it is clocked one buffer stage ahead of the
registers around it and adds no load to the balanced tree. Every memory
clock pin arrives between 0 and 100 ps before the mean arrival at the
flops, about 50 ps at the slow corner and 25 ps at the fast one. This lead
meets the memories' 50 ps hold time from the flops that write them with few
hold buffers. It is taken from the setup of the write paths into the
memories, which have over 400 ps of slack, and it adds to the read paths.
Skew and offsets are taken between late arrivals of the rising edge, so the
on-chip variation derates are not counted in them. The own clock check
reports the flop skew and the memory offset as separate figures. In the
shift mode the timer passes no rising edge through a clock gate held open
by ``scan_en``, so the flops behind the gates are measured in the
functional mode only. The ``csr_clk`` tree has 66 flops and no memory.

Memories
--------

All twelve memories are kit fakeram macros behind two wrappers,
``tsa_sram_64x256`` and ``tsa_sram_256x64``. They are single-ported with no
write mask and a 218 ps clock-to-output, and have typical views only, so
every field update is a read-modify-write and every macro path carries a 10%
derate. The kit ships no model of fakeram7_64x256, and the project's own is
``macros/fakeram7_64x256.sv``.

===================  =================  ============================================
instances            macro              contents
===================  =================  ============================================
``u_req_mem``        fakeram7_64x256    word 2i+h holds pairs (i, 16h to 16h+15),
                                        each as {allocated, target}
``u_busy_in``        fakeram7_64x256    word i is input i's slot-busy map
``u_busy_out``       fakeram7_64x256    word j is output j's slot-busy map
``u_in_view_0..2``   fakeram_256x64     row s holds 32 input fields
                                        {valid, output} of slot s
``u_out_view_0..2``  fakeram_256x64     row s holds 32 output fields
                                        {valid, input} of slot s
``u_live_0..2``      fakeram_256x64     the committed out-view, read by the
                                        readout
===================  =================  ============================================

A 192-bit row is split over three macros, bits 63 to 0 in the first. The
out-view row has the layout of ``xbar_cfg``.

Every macro input comes from a flop and every macro output is registered
before logic, in the cycle after a read only, since the fakeram output is
unknown after a cycle without a read. In scan mode the wrappers hold the
chip enables low.

Units
-----

=========================  ==================================================
module                     job
=========================  ==================================================
``tsa``                    top, memory port muxes
``tsa_csr_cdc``            register port protocol and the handshake
``tsa_csr``                register map on the core side
``tsa_demand``             skid buffer and decode of the demand stream
``tsa_allocator``          allocation engine
``tsa_req_table``          ``u_req_mem``, the open word, target updates
``tsa_scanner``            rounds over the pair words, pair choice
``tsa_slot_search``        busy-row caches, free-slot find-first
``tsa_find_first``         rotating-priority find-first
``tsa_alloc_ctrl``         direct assignment, swap, write-back
``tsa_sweep``              over mask and release sweep
``tsa_walker``             alternating-path walk over four row caches
``tsa_commit``             copy of the out-view into the live table
``tsa_readout``            strobe, live read, ``xbar_cfg``
``tsa_init``               init sweep after a core reset
``tsa_sram_64x256``,       memory wrappers
``tsa_sram_256x64``
``tsa_icg``                clock gate with test enable
``tsa_sync``,              synchronisers
``tsa_reset_sync``
=========================  ==================================================

Allocation
----------

The scanner visits the 64 words of ``u_req_mem`` in rounds. A word is loaded
into the open word, a flop copy of its 16 targets and counts, and its pairs
are served by a 16-bit rotating priority until none needs service. The word
is then written back if it changed. The scanner stops when a complete round
finds nothing to serve and no target changed, which is the settled status,
and starts again at the next target change.

One operation at a time reaches the slot tables. The direct assignments of
one pair are pipelined, but operations of different pairs, swaps and
the release sweep never overlap there, so a row is never read while a write of it is
in flight. Design review R4 is closed by this rule rather than by
forwarding. The cost is a few cycles at each change of pair.

The busy rows of the current input i and output j are cached in flops. Input
i is the same for all pairs of a word, so its row is fetched once a word.
The output row is fetched for each pair and written back before the next
output row is fetched. Every busy-bit change of i or j is made in the cache.
A per-port full flag, set when all ``FRAME`` bits of a busy row are set, is
updated at each write of the row and lets the scanner skip a blocked pair
without fetching. Every change of a cached row is written to memory in the
next cycle, so a cached row is never fetched again. The end-vertex toggle of
a swap goes through a second 256-bit write register for each busy memory,
because write data must come straight from flops while the caches keep the
rows of i and j.

Direct assignment
  The common find-first runs over the AND of the two free rows from a
  rotating priority and registers a slot s, whose bits are set in both caches
  at once. The in-view and out-view rows of s are read, the two fields are
  written, and the rows are written back. Reads take one cycle parity and
  writes the other, so a pair's run gives one assignment every two cycles.

Path swap
  When the AND is empty, a is the first slot free at i and b the first free
  at j. Rows a and b of both views are read into the walker's four caches.
  The walker starts at output j and visits one vertex a cycle. At each
  vertex it exchanges that vertex's fields of a and b in its own view's two
  caches, and the next vertex is the old value of the followed field (a at
  outputs, b at inputs). The walk ends where the followed field is empty. The
  new edge (i, j) is written as colour a, and the four rows are written back
  in two cycles. Input i takes a, output j takes b and the end vertex toggles
  a and b. The path cannot enter i, which has no edge of colour a, nor j,
  which has no edge of colour b, so the end vertex's busy row is never a
  cached row and is updated by a read-modify-write in memory. A path has at
  most 62 edges.

  The current vertex is held one-hot and replicated for each cache, so the
  32-way field select is an AND-OR and the write enables come straight from
  the vertex flops.

Release
  Slots above a target are released by a sweep of the frame, described
  below, and not pair by pair. The scanner serves short pairs only.

Oversubscription
  A short pair whose input or output is full is counted as blocked and
  skipped. The full flags follow the busy rows, so a release at either end
  makes the pair eligible again in the next round. Design review R6 is closed
  by this.

Rounds
  A round covers words 0 to 63 from word 0. A settled scanner writes back its
  last word and holds no open word until a target changes or enable is
  toggled, and then starts again at word 0. A waiting stream word with set,
  add or subtract clears settled, and a register read does not. When enable
  falls, a direct run stops at once, a swap that has started finishes, and a
  sweep stops after the row release in progress. The longest of these, a
  swap of 62 edges or a row release of 32 hits, ends within 150 cycles. A
  sweep's turn keeps the scanner's place in its round.

Target updates
  Stream words and register writes to the open word change the flop copy.
  To any other word they are read-modify-writes of ``u_req_mem``, which never
  overlap on one word. The open word is written back whole when the scanner
  leaves it, and it is the only copy of that word that may change meanwhile.
  A word is loaded only when no read-modify-write of it is in flight, a write
  to a word that is being loaded waits until the word is open, and a write
  in the cycle in which the word closes goes into the write-back. A
  read-modify-write of a closed word starts after its write-back, so it
  reads the written word (design review F2).

Release sweep
-------------

The over mask holds one flop a pair, bit 32i + j, set while the pair's
allocated count is above its target in ``u_req_mem``. Every write of a word
of ``u_req_mem`` (a target write, the write-back of the open word, a count
write of the sweep) loads the word's 16 bits of the mask in the next cycle
from the data written, so the mask always describes the memory. The open
word is not in the mask until it is written back.

The scanner serves short pairs only. When it closes a word while any mask
bit is set or a pair of that word is above its target, it writes the word
back and yields, and the sweep takes a turn. A turn covers at most 16 rows,
or fewer when the mask clears. The scanner then loads the next word of its
round, serves it, and yields again, so that short pairs keep being served
for as long as targets keep falling (design review F1). A release counts as
a change of the round, so the allocator settles only after a complete round
without releases, assignments or target changes, with the mask clear.

A turn starts once the scanner holds no word, no assignment or swap is in
flight and the busy ports are idle. It first drops the busy-row caches:
every cache change has already been written to memory in the next cycle, so
dropping them loses nothing, and the next fetch after the turn reads the
rows that the sweep left (design review Q1). With no word open, every count
and target lives in ``u_req_mem`` alone, and target writes and the sweep's
count writes are all read-modify-writes of the one pipeline, which never
overlaps two on one word (design review Q2).

The sweep reads the in-view and out-view rows of slot s together, one row
pair at a time, with s rotating from where the last turn stopped. Each
valid field (i, j) of the in-view row whose mask bit (i, j) is set is a hit.
The decision is taken from the in-view alone, and the out-view fields to
clear are the outputs of the hits, so a slot is counted once (design review
F7). The lookup waits while a write of ``u_req_mem`` has not yet reached the
mask. The hits of a row form one row release:

* both view rows are written once, with the hit fields cleared;
* for each hit, one every two cycles, bit s of busy row i and of busy row j
  is cleared by a read-modify-write of each busy memory, and the pair's
  allocated count is decremented by a read-modify-write of its word of
  ``u_req_mem``;
* the lookup of the next row waits until every count write of the row has
  reached the mask, so a pair is never released below the target that it
  had in ``u_req_mem`` at its lookup. A row holds each input and each
  output once, so the hits of one row never touch one busy row or one pair
  twice.

A row release, once its view rows are written, completes on all five
memories. Enable low and a commit pause stop the sweep only before the next
row's read (design review Q3). A target write during a sweep only changes
the mask; a pair that becomes over after the sweep has passed its slots is
found when the sweep comes round to them. A target raised after the lookup
of its row can leave the pair one slot below its new target, and the
scanner then serves it again. The sweep stops when the mask is clear and no
count write is in flight.

The full flags follow every busy write, the sweep's included, so a pair
blocked at a full port becomes eligible again as soon as a release frees
one of its slots.

Commit and readout
------------------

A commit pauses the allocator at the end of its current pair and waits for
the strobe of slot 0. While paused, the allocator leaves the slot tables and
busy maps alone but still takes stream words and register accesses into
``u_req_mem``, so the stream is not stopped by a commit. From that strobe the out-view is copied row by row into
the live table at full speed, with the readout taking priority on both
tables. A strobe whose row has not been copied yet is served from the
out-view, which does not change during the copy. The crossbar therefore sees
the old frame up to the strobe of slot 0 and the new frame from it, and the
copy never waits for strobes. A commit that waits can be cancelled.

The readout is three cycles: the strobe flop, the table read, and the
``xbar_cfg`` flops along the notch edge.

Throughput budget
-----------------

A direct assignment within a pair's run costs two cycles. Changing pair
costs the output-row write-back and fetch and the pipeline drain, about
eight cycles. A swap of L edges costs about 10 + L cycles (two row reads,
the walk, two write-backs, the end-vertex update).

The bench's workload starts from a random 75% load (192 slots on every
input and output) and adds 1,024 requests, 32 more on every input and
output, which ends at 87.5%. Most of the added requests are direct. The
estimate is then about 1,024 x 10 cycles of allocation, overlapped with the
stream intake, against a limit of 16,000 cycles. The reference model prints
the swap count, the mean path length and its own cycle estimate for the
bench's workload, and the bench measures the real figure.

The direct rate is measured as the difference of two all-direct runs from
an empty frame, 32 pairs of 4 slots and 32 pairs of 12 slots, divided by the
difference in slots, so that the per-pair and fixed costs cancel. Both are
read from the ACTIVE_CYCLES register.

A sweep row without a hit costs about five cycles (read, capture, lookup),
so a sweep of 256 rows with no hits costs about 1,300 cycles. A row release
of k hits costs about 11 + 2k cycles: the view write, two cycles a hit on
the busy ports and ``u_req_mem``, and the drain of the last count write
into the mask. Target writes share the port of ``u_req_mem`` with the
sweep's count writes, two port cycles each.

The bench measures two more workloads from the same random 75% load. In
the first, 1,024 requests each lower a pair by one slot; a sweep then finds
about four hits a row, about 19 cycles a row and 4,900 cycles a sweep,
while the stream and the count writes take about 4,100 cycles of the
request memory port. In the second, 512 pairs are lowered by one and 512
others raised by one in one interleaved stream: the lowered pairs are
released by the sweep's turns while the stream arrives, and the raised
pairs are served by the scanner between the turns and after the last one,
at about ten cycles a pair. The reference
model prints its cycle estimate for each of the three workloads, and the
bench measures the real figures against the limit of 16,000 cycles. For
``FRAME`` below 256 the load, the requests and the limit scale with
``FRAME``/256 (at 128, 96 slots on every input and output, 512 requests and
8,000 cycles).

Timing plan
-----------

Every SRAM output is registered before logic, and every SRAM input comes
from a flop. The free-slot search gets a whole cycle for the AND, the
256-bit prefix find-first and the encode into a registered slot. The
walker's hop loop (one-hot vertex flops, AND-OR field select, decode of the
next vertex back into the one-hot flops) cannot be pipelined and is kept
within one cycle by the replicated vertex and by placing the four row caches
together. Clock gates are instantiated on the row caches, the busy caches and
the open word, with ``scan_en`` on their test enable.

At 1 GHz
~~~~~~~~

The 1 GHz grade keeps this plan and asks more of the flow. Synthesis runs at
the grade's period with the high effort setting. The clock tree and route
stages repair setup to a margin of 90 ps, which covers the spread of
route-stage slack seen on this RTL (about 85 ps over runs 017 to 023).
The ``csr_clk`` tree gets a buffer halfway along each wire over 100 um,
because its root runs from the pin on the south edge to the register-port
logic beside the core. Detailed routing starts at M2, so that no signal
wire is on M1. A stage after routing repairs setup and hold on the
extracted wires of the routed design, and the ECO that routes again where
router markers remain starts from its result.

Speed grade: 1 GHz
------------------

The grade is a second layout of the same design. It has the RTL, function,
memories and testbench of release 1.2, with ``clk`` at 1.000 ns in place of
1.176 ns. ``csr_clk`` stays at 8.0 ns and the scan shift at 10 ns. Its
outline, ports, pins and pin order are those of release 1.0, so it takes
the same place in the chip, and the M7 straps keep their pitch of 10.8 um.
It has its own sign-off configuration and constraints and is built in its
own folder by the release's stage scripts (``make grade-gds``,
``make grade-views``, ``make grade-handoff``).

The budgets are counted from the mean clock arrival at the registers, with
the setup and hold uncertainty of 35 ps and 8 ps and the 5% on-chip
variation of 850 MHz. The core-clock ports keep their 850 MHz shares of the
period. The register port keeps 3.6 ns each way on ``csr_clk``, and chain
15 half a ``csr_clk`` period. The static IR-drop limit stays at 3%, with the
850 MHz memory powers scaled with the clock. The bounds of the crossings
and of the reset paths follow from the period as given under Clocks, resets
and modes.

=============================================  ====================  ========================
item                                           850 MHz               1 GHz
=============================================  ====================  ========================
``clk`` period                                 1.176 ns              1.000 ns
``xbar_strobe``, ``xbar_slot`` in (40%)        470 ps                400 ps
``xbar_cfg``, ``xbar_cfg_valid`` out (36.6%)   430 ps                366 ps
``dmd_valid``, ``dmd_data`` in (50.2%)         590 ps                502 ps
``dmd_ready`` out (50.2%)                      590 ps                502 ps
scan ports of chains 0 to 14 (50%)             588 ps                500 ps
256x64 and 64x256 power for the IR drop        2.0 mW, 2.5 mW        2.4 mW, 3.0 mW
update raising 1,024 pairs                     6.28 us               5.26 us
update lowering 1,024 pairs                    7.57 us               6.52 us
512 pairs lowered and 512 raised               8.38 us               7.26 us
build folder                                   ``build/flow``,       ``build/1ghz``
                                               ``build/eco``
sign-off configuration                         ``tsa``, ``tsa-1.1``  ``tsa-1ghz``
constraints                                    ``constraints/``      ``constraints/tsa-1ghz/``
=============================================  ====================  ========================

The update times are the cycle figures of seed 1 under Verification at the
period of each grade. Their limit is the same 16,000 cycles in both.

Power recovery (release 1.5)
----------------------------

Both released layouts were closed for timing alone, with LVT and SLVT
cells, free upsizing in repair and about 1,700 hold buffers each. Release
1.5 was planned to recover power from them by a scripted stage on each
routed database, with the same RTL, outline, pins, clock tree and limits:
downsizing and removing buffers by slack, removing hold buffers that a
slower driver makes redundant, and LVT to RVT by slack. The clock network
and every cell on a port path were left out, so that the published clock
figures and each port's slack stay as released.

The breakdown comes first. From the sign-off's power figure and its table
of instances, on the workload's activity, the power of each part of the
block is taken, with the leakage at SS and 100 C as the project's own
figure. Each means gets an estimated saving from it. A means under 0.5 mW
is left out, and a grade whose estimates add to less than 2 % of its
workload power stops at the breakdown, with no new layout.

Run 040 made the breakdown (``make power-breakdown``). Of the workload
power, 61.3 mW at 850 MHz and 72.4 mW at 1 GHz, the memories take 54.9 and
64.8 mW (their Liberty views' power plus the stated power that the sign-off
adds), and the standard cells 6.4 and 7.5 mW, of which 5.9 and 6.9 mW is
the clock network with the flops' clock pins. The four means together were
bounded at 0.108 and 0.114 mW, under 2 %, so both grades stopped at the
breakdown. Releases 1.1 and the 1 GHz grade stay as released. The
breakdown is in the integration notes.

Clock gating by synthesis (release 1.6)
---------------------------------------

Release 1.6 is the 850 MHz block with clock gates that synthesis infers
from register enables, laid out anew in release 1.1's outline with its
ports, pin shapes and pin order. The RTL, the function, every cycle figure,
the limits, the floorplan, the memory placement, the power grid and the
nine gates that the RTL instantiates stay as they are. Releases 1.0 and 1.1
and the 1 GHz grade are not changed.

Where the gates sit. Synthesis turns the enable of a register word into an
ICGx1 gate of the kit (LVT) where at least 8 bits share the enable, with at
most 32 bits behind one gate. Each gate drives its flops on the same level
of the ``clk`` tree as the free branches and the RTL's own gates, and no
gate is put behind one of the RTL's gates. Each inferred gate's test enable
is ``scan_en``, as for the RTL's gates, so that every flop shifts in scan
mode; synthesis ties it low and the scan stage connects it.

Registers left ungated:

* every register that captures from a functional input port or launches to
  a functional output port through logic alone (the demand stream's head
  and skid registers, the readout's strobe, slot and configuration
  registers, and the core-ready flag), so that each port register keeps the
  arrival of the free tree from which the port budgets count;
* every register of the register-port crossing (``u_csr_cdc``): the
  synchroniser stages, the register-port hold registers and the core-side
  capture registers, so that the crossing keeps the structure of release
  1.1;
* the first and last flop of every scan chain, which the stitch takes from
  flops outside every gate, since they capture from ``scan_in`` and launch
  to ``scan_out``.

The list of port and crossing registers is found on release 1.0's
synthesised netlist by tracing each functional port through logic alone
(``flow/gating_except.tcl``).

Reset. A register with a synchronous reset gets a gate whose enable
includes the reset, so that the gate is open while the core reset holds and
the register is cleared as before. This differs from the RTL's own gates,
which the clock-gate observer finds closed from the third edge of a core
reset on; that observer is bound in the project's own RTL runs only, and no
observer run is made on a release 1.6 netlist.

What synthesis did not gate. Synthesis took no enable of the register
words that are written in slices of one vector under one always block and
whose synchronous reset is the output of the reset synchroniser's kit
cells: the over mask (1,024 bits), the slot search's priority register
(255), the live copy's write data (192), the walker's vertices (128), the
sweep's pending mask and the search's full masks (96). These stay on the
free tree with their multiplexers. The same logic written with the reset
as an assignment is gated in a reduced case (run 042).

Register-port mend (release 1.7)
--------------------------------

Release 1.7 mends the register-port crossing and the reset ports' timing by
an ECO on the routed layouts of release 1.1 and of the 1 GHz grade. The
function, every cycle figure, the limits, the outline, the ports, the pins,
the clock trees and every other cell stay as released.

Request level. A scan shift leaves the port's ``csr_clk`` flops in any
state, and only a core reset is asked for after scan mode. In the released
RTL the request level is set on an accepted access and cleared only when
the busy state ends, so a shift that leaves it high with the port idle, or
in the unused state code, is never cleared by a core reset: the core, whose
reset clears its record of having seen the request low, never starts the
access, and the port waits for the acknowledge for ever. In release 1.7
the request level is low in every state but PORT_BUSY (``next = old next
AND (busy OR accept)``), so that the core sees it low after any shift and a
core reset alone returns the handshake to idle. The change is a patch of
``rtl/tsa_csr_cdc.sv`` (``eco/port_handshake.patch``), which the flow
applies to a copy. On the routed layouts it is six gates beside the request
flop: three inverters for the true levels of the two state bits and the
synchronised ready level, an AND3 for the accept, an AO22 for the mask and
an AND2 into the flop's D pin.

Reset ports. Every released layout missed the bound above: the port's gate
took the synchroniser output from deep in the reset tree or from the
heavily loaded bypass gate, and the reset pin reaches the synchroniser
through a chain of buffers that the shift mode's removal check at FF keeps.
Each port gate now takes its synchroniser output from a copy of the bypass
gate of its own beside it, with the same four inputs, and the timing stage
then resizes cells on the two paths with the clear arcs timed. The copy is
logically the synchroniser output, so equivalence and the crossing schemes
are as before.

Floorplan
---------

The outline is an L: a bounding box W by H with the northeast 0.4W by 0.4H
left to the crossbar neighbour. The macros take about 11,000 um2 (nine
256x64 of 16.72 by 42.0 um and three 64x256 of 33.25 by 46.8 um). With the
synthesised cell area of the RTL freeze, a utilisation of 52% over the L
fixed W and H, and the floorplan script takes them as given since.

==========================  ===================================================
region                      contents
==========================  ===================================================
west arm                    ``u_req_mem``, ``u_busy_in``, ``u_busy_out`` in a
                            column, pins facing east; stream intake, scanner
                            and search east of them
south arm                   in-view and out-view macros in one row of R0 and
                            MY pairs facing shared pin channels; the walker
                            and the assignment datapath above the row
south arm under the notch   the live macros in the same row next to the
                            out-view; the readout between them and the notch
                            edge, with the ``xbar_cfg`` flops along that edge
south edge                  register port and its handshake
==========================  ===================================================

The netlist of the RTL freeze had 28,295 cells at ``FRAME`` = 256, well
below the 46,000 first estimated, so ``FRAME`` stays at its largest value.
With the scan flops in, its cells took 4,052 um2 and the macros 10,989 um2,
which fixed this outline at 52% over the L. The release sweep, added after
the freeze, brings the netlist to 34,582 cells and 5,024 um2 in the same
outline:

==============================  ==================
figure                          value
==============================  ==================
bounding box W x H              232.74 x 146.88 um
bounding box area               34,185 um2
notch, from (x, y)              (139.644, 88.020)
core area of the L              28,705 um2
utilisation at the freeze       52.4%
utilisation with the sweep      55.8%
column gap for the west pins    6.48 um
logic band under the notch      46.0 um
==============================  ==================

The three 64x256 stand in the west column: ``u_busy_out`` on the south edge,
``u_busy_in`` two M4 steps above it, and ``u_req_mem`` on the north edge. The
channels between facing 256x64 are 7 um wide and the channel between the
column and the row is 14 um. A single global-route trial set these widths.

fakeram pins are all on one vertical edge on M4, so the macros stay in R0 or
MY and face the logic that they talk to. Pins use M4 on the west edge and on
the vertical notch edge, and M5 on the south edge and on the horizontal notch
edge. ``xbar_cfg`` is spread over both notch edges near the inner corner, in
output order.

Layers and power
----------------

A set-up script derives the seven-layer technology LEF, the extraction
rules and the router's layer list from the installed kit, without M8, M9, V7
and V8. Signals and the grid both stop at M7. Signals are routed globally
on M2 to M7. Release 1.0's detailed routing also uses M1, and across a pin
over a gate contact an M1 wire breaks the kit's V0 enclosure rule, so the
repair of release 1.1 routes from M2 and a new layout should do the same. The grid has M1 and M2 rails,
M5 straps that also join the macros' M4 supply stripes, M6 straps, and M7
straps that are the block's supply pins. The grid uses at most 25% of the
tracks of M6 and of M7.

=======  ==========  ==========  ==================================
layer    width       pitch       role
=======  ==========  ==========  ==================================
M1, M2   0.018 um    0.54 um     rails along the rows
M5       0.12 um     5.4 um      straps, also over the macros' M4
M6       0.288 um    5.4 um      straps
M7       0.288 um    10.8 um     straps and supply pins
=======  ==========  ==========  ==================================

The densest load is a 256x64 at 2.0 mW over 702 um2, about 4 uA/um2. The
drop inside the block is estimated at under 1.5 mV of the 21 mV allowed at
0.7 V, and the rest is left to the chip's supply up to the M7 pins. With
these pitches the grid covers 14.6% of the M6 tracks and 6.9% of the M7
tracks by the flow's count at minimum spacing. The static IR drop is at most 3% per rail at 2.0 mW
per 256x64 and 2.5 mW per 64x256.

Test
----

Full scan with SDFH flops, swapped in after the floorplan and stitched by
placement into sixteen chains. Chain 15 holds the ``csr_clk`` domain, so no
chain crosses a clock. The flops of the synchronisers stay out of the
chains. ``scan_mode`` holds the SRAM chip enables low and bypasses the reset
synchronisers. A shift simulation flushes every chain. A four-state
simulation shows no control output unknown after either reset.

Verification
------------

The reference model (``model/tsa_model.sv``) keeps the targets from the
stream and register writes, checks the frame read back through the crossbar
port, and estimates the cycles of an update. The self-checking testbench
(``tb/``) is written from the interface chapter. After every run that
builds a frame it commits, reads every slot through strobes and checks that
each row is a partial permutation, that each pair's slot count equals its
allocated count, and that every pair is at its target unless its input or
output is full. BLOCKED must equal the number of short pairs. A pair left
short while the frame shows a free slot at both of its ends means a busy
bit that no longer follows the frame, so the same check covers the busy
maps.

The runs are listed in the testbench's design file.

=====================  ======================================================
run                    contents
=====================  ======================================================
``workload``           direct rate, all-raise update, readout latency
``lower``              all-lower update
``mixed``              mixed update
``resets``             each reset in every register-port cycle of a read and
                       of a write, under stream traffic
``oversub``            oversubscribed inputs and outputs, then relieved,
                       full outputs in one half of the pair words with room
                       in the other
``release``            counters past 4,096, targets lowered by every kind of
                       write, refill, raises taken back while the scanner
                       takes the pair up, the raise that fills an input, a
                       pair raised back while the sweep looks for its slot
``commit``             commits with strobes running, stopped and skipped,
                       aborts, a commit during allocation
``backpressure``       saturation, register map, stream gaps against
                       register writes
``review``, two seeds  design review R1 to R11 and S1 to S5
``sweep``              design review Q1 to Q3, F1, F3 and F4
``swaps``              wrapped free-slot searches, hop rate
=====================  ======================================================

Updates
~~~~~~~

Each update starts from a random 75% load, the sum of 192 random
permutations, and is timed from the first stream word taken to the STATUS
read that shows the allocator settled.

* The all-raise update is 32 random permutations of pairs raised by one.
* The all-lower update is 32 random permutations of pairs lowered by one.
  Each is drawn among the loaded pairs not yet lowered while there is such
  a permutation, so that nearly every pair is lowered once.
* The mixed update moves circuits. Sixteen permutations of distinct loaded
  pairs are lowered by one and sixteen permutations of other pairs raised
  by one, in one shuffled stream, so that every input and output stays at
  192 slots.

After each update DIRECT_COUNT and SWAP_COUNT must add up to the raised
slots, RELEASE_COUNT must equal the lowered slots, and ACTIVE_CYCLES must
lie within the span that the bench saw.

The model starts from the frame read back before the update and takes the
same stream. It assigns directly where a slot is free at both ends and by
an alternating-path swap otherwise. It releases by sweep rows in rotating
order from where the last turn stopped, and the hits of a row are the
fields whose pair is over at the row's lookup. While a pair is over, turns
of 16 rows alternate with the scanner serving one word, and a lookup waits
while a stream write is in flight, so a burst of stream words is taken
before the sweep goes on. The estimate adds up the costs of the throughput
budget and leaves out the final clean round.

===========================  ===================================
step                         cycles
===========================  ===================================
direct assignment            2
change of pair               8
swap of L edges              10 + L
sweep row without a hit      5
row release of k hits        11 + 2k
stream word or count write   2 of the request memory port
===========================  ===================================

The figures of seed 1 are:

===========================  ============  =======  =======  =======
figure                       run           bench    model    limit
===========================  ============  =======  =======  =======
``update_cycles``            ``workload``  5,339    8,256    16,000
``release_update_cycles``    ``lower``     6,434    6,789    16,000
``mixed_update_cycles``      ``mixed``     7,128    9,222    16,000
``direct_cycles_per_slot``   ``workload``  2.000             2.0
``readout_latency_cycles``   ``workload``  3                 5
``walk_cycles_per_hop``      ``swaps``     1.000             1.0
``swap_cycles_beyond_hops``  ``swaps``     9
===========================  ============  =======  =======  =======

The model's estimates are above the measured figures, most for the raising
updates, whose change of pair the budget puts at eight cycles.

Sweep review
~~~~~~~~~~~~

The ``sweep`` run holds one test for each fault found in the review of the
sweep, and each ends with the frame check.

* Q1 (busy-row caches): with input 5 full and (5,3) four slots short,
  (5,20) is lowered by four at five delays from 40 to 80 cycles after the
  raise of (5,3), while the scanner serves (5,3), and once after settling,
  and (5,3) must then reach its target with BLOCKED at 0 in a frame checked
  after each case.
* Q2 (open word): while word 10 is open to serve (5,0) and (5,15), (5,7) is
  lowered by one at every offset from 48 to 76 cycles after the raising
  words, a span that holds the word's whole stay, and every update must
  settle within 3,000 cycles, a full rotation of the sweep and two scanner
  rounds with margin, with count, slots and target equal for each pair of
  word 10 at the end.
* Q3 (row release completes): with inputs and outputs 0 and 1 full, (0,0)
  and (1,1) are lowered by two, which the sweep releases in two rows of two
  hits, and CONTROL enable drops, or in the other case a commit is
  requested, at every cycle offset across the two releases, after which
  RELEASE_COUNT must show whole rows 150 cycles later, and after resuming,
  settling and a refill of both pairs to a full frame every pair must be at
  target in a consistent frame.

The same run then tests the points of the specification's review of the
sweep, from the random 75% load.

* F1 (sweep turns): eight permutations of loaded pairs are lowered by one,
  one word every 32 cycles for 8,192 cycles. Ten words in, (9,4) of word 18
  is raised by four and must reach its target within 3,000 cycles, while a
  lowered pair is still above its target. The round that the first lowering
  word starts at word 0 reaches word 18 after about 18 turns of some 90
  cycles, and a sweep that held the scanner until its mask cleared would
  serve the pair only after the stream, at least 7,800 cycles after the
  raise. The permutations may hold (9,4) itself, and its target is then
  expected one lower from the moment its own lowering word is sent. The
  allocator must settle within 3,000 cycles of the last word.
* F3 (settled): with the allocator settled, a stream word that sets a pair
  to its current target, an add of 0, a subtract of 0 and a PAIR write of
  the current target must each hold settled low for at least a round of 64
  words, as ACTIVE_CYCLES shows, and settled must return by itself within
  2,000 cycles, a clean round of 64 words at the eight cycles of a change
  of pair with margin. A word with operation 3 and reads of PAIR,
  DIRECT_COUNT, BLOCKED and INFO must leave it high, with ACTIVE_CYCLES at
  most 8. None of these cases may assign or release a slot.
* F4 (enable stop): CONTROL enable is cleared at eight points of a raise by
  15 permutations to 255 slots a port, where most requests need a swap, and
  at eight points of the lowering of nearly every pair by one from there.
  DIRECT_COUNT, SWAP_COUNT, RELEASE_COUNT and the counts of three pairs of
  the update are read from 150 cycles after the acknowledge of the write, in
  an order that rotates from case to case, and must not change in the next
  400 cycles. After enable is set again each update must settle in a
  consistent frame.
* F5 (counter identity): after the updates of the ``workload``, ``lower``
  and ``mixed`` runs and after Q1 to Q3, F1 and F4, the change in the number
  of slots of the frame read back must equal DIRECT_COUNT plus SWAP_COUNT
  less RELEASE_COUNT since the counters were cleared.

Hop rate
~~~~~~~~

The ``swaps`` run also raises a random 90% load, 230 slots on every input
and output, by 25 random permutations to 255 slots (99.6%). About half of
its 800 requests need a swap (418 in seed 1).

A walk of L edges keeps the walker walking for L + 1 cycles, one for each
edge followed (a hop) and one at the end vertex, whose followed field is
empty. The cycles spent walking are the hop cycles alone. The end-vertex
cycle is left out because it does not grow with the path. It is a fixed
cost of each swap, like the row reads and the write-backs, and is counted
with them. WALK_CYCLES counts every cycle of a swap and HOP_COUNT every
hop, so WALK_CYCLES less HOP_COUNT is the fixed part of the swaps. The bench
checks that this part is the same whole number of cycles for the swaps of
every part of the run, which holds when every hop takes one cycle and the
rest of a swap is fixed, and reports it per swap as
``swap_cycles_beyond_hops``, the end-vertex cycle included. The raise of
the stress case goes in two halves whose paths differ in mean length (11
and 18 edges in seed 1), and ``walk_cycles_per_hop`` is the growth of
WALK_CYCLES per swap with HOP_COUNT per swap from one half to the other.

Observers
~~~~~~~~~

The sign-off's bench keeps to the ports, so that it also runs on a
netlist. The project's own runs (``make bench``) also bind three observers
into the design, for what no port shows.

* The walker's observer checks that every walk of L edges is walking for
  exactly L + 1 cycles from the cycle after its start, so that every hop
  takes exactly one cycle, and gives ``walk_end_cycles_per_swap`` (1.000).
  No port shows this, because WALK_CYCLES counts the whole swap.
* The clock-gate observer is bound to every gate cell and checks that each
  gate is closed from the third edge of a core reset on, so that no gated
  register is clocked before its first load. No port shows a gate's
  enable, and an extra load of the busy-map write registers after reset is
  lost at the next busy-map write.
* The blocked-mask observer checks that the scanner's blocked mask holds
  while a word waits to close. The mask marks the pairs of the open word
  that have been counted as blocked, so that each is counted once a round.
  It is cleared when a word is loaded and read only while a word is
  scanned, so no port shows what it holds in between.

Where no port shows a change of the design, a proof can show that it
changes no output. ``make formal`` runs each proof under ``formal/``, which
holds a unit with one change against the unit as written and requires
every output to be equal in every cycle after reset, under the interface's
rules and the assumptions named in the proof. One of them shows that a
change of the blocked mask while a word closes reaches no output.

1 GHz grade
~~~~~~~~~~~

The grade's sign-off runs the testbench's twelve runs with ``clk`` at
1.000 ns. In its bench check (seed 1, run 036) all twelve pass, with these
figures:

===========================  ============  =======  =======
figure                       run           bench    limit
===========================  ============  =======  =======
``update_cycles``            ``workload``  5,263    16,000
``release_update_cycles``    ``lower``     6,519    16,000
``mixed_update_cycles``      ``mixed``     7,255    16,000
===========================  ============  =======  =======

Direct assignment still takes 2 cycles a slot, the readout 3 cycles after
the strobe and the walk one hop a cycle. The update figures differ from
those of 850 MHz because the stream's gaps and the register port's waits
fall differently at the new clock ratio.

At this period seed 1 puts the raised pair (9,4) of case F1 into the set
of pairs that the case lowers, as word 169 of 256. The design serves the
raise in full in 1,272 cycles, before that word is sent. Line and branch
coverage and the mutants of the sign-off's draws are those of 850 MHz.
