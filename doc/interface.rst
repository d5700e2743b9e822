Interface
=========

Nankeen-TSA is seen from outside through four interfaces: the crossbar
readout, the demand stream, the register port and the test pins. This
chapter gives everything that is visible at them, in enough detail to build
a testbench from. The internal organisation is in the specification.

``FRAME`` is the number of slots in a frame and ``SLOT_W`` is
``$clog2(FRAME)``. The default is 256. Inputs and outputs of the switch are
numbered 0 to 31, and a pair (i, j) is input i to output j.

The block is built in two speed grades, with ``clk`` at 850 MHz and at
1 GHz. Both have the same ports and function. Where a time depends on the
grade, both values are given.

Ports
-----

All ports other than the clocks and resets are synchronous to the clock
named in the table. Inputs are sampled at the rising edge.

===================  =====  ==========  ==========================================
port                 dir    clock       function
===================  =====  ==========  ==========================================
``clk``              in     ..          core clock, 850 MHz or 1 GHz
``rst_n``            in     async       core reset, active low
``csr_clk``          in     ..          register port clock, 125 MHz
``csr_rst_n``        in     async       register port reset, active low
``xbar_strobe``      in     clk         slot strobe from the crossbar
``xbar_slot``        in     clk         slot number, ``SLOT_W`` bits
``xbar_cfg``         out    clk         crossbar configuration, 192 bits
``xbar_cfg_valid``   out    clk         ``xbar_cfg`` holds a new slot's row
``dmd_valid``        in     clk         demand word offered
``dmd_data``         in     clk         demand word, 32 bits
``dmd_ready``        out    clk         demand word taken when valid is high
``csr_req``          in     csr_clk     register access requested
``csr_we``           in     csr_clk     1 for a write, 0 for a read
``csr_addr``         in     csr_clk     word address, 12 bits
``csr_wdata``        in     csr_clk     write data, 32 bits
``csr_ack``          out    csr_clk     access complete, one cycle
``csr_err``          out    csr_clk     access failed, valid with ``csr_ack``
``csr_rdata``        out    csr_clk     read data, valid with ``csr_ack``
``scan_en``          in     clk         scan shift enable
``scan_mode``        in     static      test mode, 0 in functional operation
``scan_in``          in     clk         scan chain inputs, 16 bits
``scan_out``         out    clk         scan chain outputs, 16 bits
===================  =====  ==========  ==========================================

In functional operation ``scan_en`` and ``scan_mode`` must be held at 0 and
``scan_in`` is ignored. ``scan_out`` carries no functional information.

Crossbar readout
----------------

The frame in use is held in the live table. The crossbar asks for the row of
one slot by a strobe, and the block answers with the whole row.

A strobe is a cycle in which ``xbar_strobe`` is high. The crossbar must leave
at least three cycles without a strobe between two strobes, so strobes come
at most once every four cycles. A strobe whose ``xbar_slot`` is ``FRAME`` or
more is ignored.

For a strobe sampled at rising edge n, the row of slot ``xbar_slot`` is
loaded into ``xbar_cfg`` at edge n+3, and ``xbar_cfg_valid`` is high in the
cycle after that edge, for one cycle. The readout latency is the number of
rising edges after the sampling edge up to the one that loads the row, three
in this design and at most five by the specification. ``xbar_cfg`` keeps its
value until the next row is loaded.

``xbar_cfg`` carries one 6-bit field for each output j:

==================  ===========================================
bits                meaning
==================  ===========================================
``[6j+4:6j]``       input connected to output j in this slot
``[6j+5]``          1 if output j is connected in this slot
==================  ===========================================

An output whose valid bit is 0 has its input bits at 0. Every row is a
partial permutation: no input appears in two valid fields.

While the core is in reset and during the init sweep that follows it,
strobes are ignored, ``xbar_cfg`` is 0 (every output unconnected) and
``xbar_cfg_valid`` stays low.

Demand stream
-------------

The ingress queue managers send target updates as 32-bit words with a
valid/ready handshake. A word is taken at a rising edge at which
``dmd_valid`` and ``dmd_ready`` are both high. The sender must hold
``dmd_data`` stable while ``dmd_valid`` is high and ``dmd_ready`` is low, and
may not drop ``dmd_valid`` before the word is taken. ``dmd_ready`` may be high
while ``dmd_valid`` is low.

============  =======  ===========================================
bits          field    meaning
============  =======  ===========================================
``[31:30]``   op       0 set, 1 add, 2 subtract, 3 no operation
``[28:24]``   input    input i of the pair
``[20:16]``   output   output j of the pair
``[7:0]``     value    count of slots per frame
============  =======  ===========================================

Other bits are ignored. Set loads the pair's target with the value. Add and
subtract change it by the value and saturate at 255 and at 0. A word with op
3 is taken and has no effect.

Words are applied in the order in which they are taken. ``dmd_ready`` is low
while the core is in reset and until the init sweep has ended. It goes low
in the cycle in which ``rst_n`` is asserted, when the reset comes within the
reset assertion window given under Resets, so no word is taken at the next
edge.

Register port
-------------

An access is started by raising ``csr_req`` with ``csr_we``, ``csr_addr`` and
``csr_wdata``. These must stay stable until the access completes. The block
completes the access by holding ``csr_ack`` high for one ``csr_clk`` cycle,
with ``csr_err`` and, for a read, ``csr_rdata``. Outside that cycle
``csr_err`` and ``csr_rdata`` have no meaning. ``csr_req`` may stay high after
the acknowledge, which starts the next access; the sender changes the
address and data in the same cycle that it sees ``csr_ack``. When the core
is free, an access takes five ``csr_clk`` cycles from idle, counted from the
cycle in which ``csr_req`` rises to the cycle in which ``csr_ack`` is high,
both included, and back-to-back accesses complete every seven cycles. A PAIR
access takes one cycle more in each case, because it goes through the
request memory, unless its pair word is the one that the allocator holds
open. While the allocator works, a PAIR access can wait for the request
memory behind the count writes of a row release of the sweep. It then
completes within 16 ``csr_clk`` cycles from idle at 850 MHz and 14 at 1 GHz,
counted in the same way, and within 18 and 16 cycles back to back.

An access completes with ``csr_err`` set, and has no effect, when:

* the core is in reset or in its init sweep;
* the address is not in the register map;
* the core is reset while the access is in progress (a write may then have
  taken effect or not).

``csr_ack`` goes low in the ``csr_clk`` cycle in which ``csr_rst_n`` is
asserted, when the reset comes within the reset assertion window given under
Resets, so no access completes at the next edge.

Register map
------------

Addresses are word addresses. Unlisted addresses give ``csr_err``. Reserved
bits read 0 and are ignored on write.

==============  ==============  ======  ============================================
address         name            access  contents
==============  ==============  ======  ============================================
0x000 to 0x3FF  PAIR            RW      target and allocated count of one pair
0x400           CONTROL         RW      enable, commit, commit abort
0x401           STATUS          RO      settled, init done, commit state
0x402           BLOCKED         RO      blocked pairs in the last full round
0x403           DIRECT_COUNT    RW      direct assignments
0x404           SWAP_COUNT      RW      path swaps
0x405           HOP_COUNT       RW      alternating-path hops
0x406           WALK_CYCLES     RW      cycles spent walking paths
0x407           RELEASE_COUNT   RW      released slots
0x408           ACTIVE_CYCLES   RW      core cycles with the allocator active
0x409           INFO            RO      ``FRAME``
==============  ==============  ======  ============================================

PAIR
  Address ``i*32 + j`` holds pair (i, j). A read returns the target in
  ``[7:0]`` and the allocated count in ``[15:8]``. A write loads the target
  from ``wdata[7:0]``. The allocated count is read-only.

CONTROL
  ``[0]`` enable: the allocator runs while it is 1. It resets to 0.
  ``[1]`` commit: writing 1 requests a commit. Reads 0.
  ``[2]`` abort: writing 1 cancels a commit that has not started. Reads 0.

STATUS
  ``[0]`` settled, ``[1]`` init done, ``[2]`` commit waiting, from the
  accepted request until the slot 0 strobe that starts the copy, ``[3]``
  commit copying.

BLOCKED
  The number of pairs that were short of their target but skipped because
  their input or output had no free slot, counted over the last complete
  scanner round, in ``[10:0]``.

DIRECT_COUNT to ACTIVE_CYCLES
  32-bit counters that wrap. A write of any value clears the counter, and an
  event in the same cycle as the clear is lost. ACTIVE_CYCLES counts core
  cycles in which CONTROL enable is 1 and STATUS settled is 0.

A write to STATUS, BLOCKED or INFO completes without error and has no
effect.

INFO
  ``FRAME`` in ``[8:0]``.

Allocation
----------

The allocator keeps, for every pair, a target set by the stream or the
register port and an allocated count, the number of slots of the frame under
construction that connect the pair. While enabled it visits the pairs in
rounds of 64 words of 16 pairs (input i, outputs 16h to 16h+15) and, for each
pair:

* if allocated is below target and the input and the output both have a
  free slot, assigns slots until allocated equals target, directly where a
  slot is free at both ends and by an alternating-path swap otherwise;
* if allocated is below target and the input or the output has no free
  slot, counts the pair as blocked and moves on;
* if allocated is above target, the pair is released down to its target by
  a sweep of the frame, which runs before any short pair is served again.

A sweep reads the frame row by row and, in each row, releases every slot of
a pair that is still above its target when the row is read. Each such slot
is cleared in the frame and in the pair's allocated count together. A pair
is never released below the target that it had when its row was read; a
target raised while that row is being released can leave the pair below
its new target, and it is then served again. The sweep works in turns of
at most 16 rows, and between two turns the allocator serves the short pairs
of one pair word, so short pairs are served while targets keep falling. At
every point the change of the total allocated count equals the direct
assignments and swaps less the releases, as counted by DIRECT_COUNT,
SWAP_COUNT and RELEASE_COUNT.

The allocator is settled, and STATUS bit 0 is 1, when it is enabled, no
stream word or register write is pending, no operation is in flight, no
pair is above its target and one complete round has found no pair to
serve. Every target write clears settled, a stream word with set, add or
subtract and a PAIR write alike, even one that leaves the target as it was;
the next complete round without changes sets it again. A stream word with
operation 3 and a register read do not clear it. Once settled, the
allocator stays quiet until a target is written.

When CONTROL enable is cleared, the allocator stops within 150 core cycles:
a direct run stops at once, a path swap that has started finishes, and a
sweep finishes the row that it is releasing. No count, counter or slot
changes after that until enable is set again.

A pair that is short is served within one round after its input and output
both have a free slot. The frame under construction always satisfies:

* each slot is a partial permutation of inputs to outputs;
* the allocated count of a pair equals the number of slots that connect it;
* the allocated count never exceeds the target once the allocator has
  settled.

Which slots a pair receives is not specified. A testbench must check the
properties above and the counts, not slot numbers.

Commit
------

A commit copies the frame under construction into the live table. Writing
CONTROL bit 1 requests it. The allocator finishes its current pair, stops,
and STATUS bit 2 is set while the commit waits for a strobe of slot 0. At
that strobe the new frame starts: the row of slot 0 and every later row are
those of the committed frame. The copy reads one row in every cycle without
a strobe read, and STATUS bit 3 is set while it runs, for ``FRAME`` + 3
cycles and one more for each strobe that comes while rows remain to be
read. It takes at most ``FRAME`` + ``FRAME``/3 + 3 cycles (344 at 256). A
strobe whose row is not yet copied is served from the frame under
construction, which does not change during the copy. The allocator then
resumes.

A commit that waits can be cancelled by CONTROL bit 2, and the allocator
resumes. An abort in the same cycle as the starting strobe is too late, and
the copy runs. A CONTROL write with both bits set requests nothing and
cancels a waiting commit. A commit request while a commit waits or copies is
ignored. Slot 0 strobes that come before the allocator has stopped show the
old frame.

Software is expected to wait for the settled status before a commit. A
commit publishes the frame as it stands, including an update that is still
being allocated. A commit of a settled allocator leaves settled as it is and
assigns and releases nothing.

Ordering
--------

===========================================  =================================================
requests that meet                           outcome
===========================================  =================================================
stream word and register write, one pair     applied in the order that the core takes them;
                                             each is applied whole
stream words or register writes to the       applied whole, in order; none is lost, including
pair word that the allocator holds open      while the allocator serves that word
target change and allocation of that pair    the allocator serves the new target in the same
                                             or the next round
release against assignment                   never overlap; the sweep runs while no pair
                                             is held and no assignment is in flight
stream word or register write during a       applied whole; a lowered pair is released in
sweep                                        the same sweep or when the sweep next reaches
                                             its slots
enable cleared during a sweep                the sweep stops after the row in progress is
                                             released and resumes when enable is set
commit against allocation                    the commit waits for the end of the current pair,
                                             or of the row in progress during a sweep, and
                                             with enable 0, only until the allocator has
                                             stopped
readout against the commit copy              the readout has priority; the copy waits
register read of a pair during allocation    returns the count as of the read, which may be
                                             one step behind the frame
any access during core reset or init         ``csr_err``, no effect
===========================================  =================================================

Resets
------

Each reset input is asserted asynchronously and released through a
synchroniser in its own domain. The minimum lengths below are those for which
the behaviour is specified.

=============  ==========================  ==============================================
reset          minimum length              effect
=============  ==========================  ==============================================
``rst_n``      4 ``clk`` cycles            clears the allocator, targets, counts,
                                           CONTROL, BLOCKED, the six counters, both
                                           tables and the live table (init sweep of
                                           ``FRAME`` cycles, up to 256, so that
                                           ``dmd_ready`` first rises ``FRAME`` + 2
                                           ``clk`` edges after ``rst_n`` is released,
                                           or one edge later where the release meets
                                           an edge); the register port answers with
                                           ``csr_err`` meanwhile
``csr_rst_n``  4 ``csr_clk`` cycles        clears the register port; targets, tables and
                                           the live table are kept
both           4 cycles of the slower      as ``rst_n``
               clock
=============  ==========================  ==============================================

Four ``clk`` cycles cover the two synchroniser stages and two cycles for the
stream handshake to see ready low. Four ``csr_clk`` cycles cover the two
synchroniser stages, one edge to clear the request level, and one cycle in
which the core sees the request low. A ``csr_clk`` cycle lasts about seven
core cycles at 850 MHz and eight at 1 GHz, so the same four cycles hold in
both grades.

The reset assertion window is the start of a cycle of the reset's own
clock. ``dmd_ready`` and ``csr_ack`` fall in the cycle in which their reset
is asserted only for a reset asserted within it:

=============  ====================================  ==========  ==========
reset          window                                850 MHz     1 GHz
=============  ====================================  ==========  ==========
``rst_n``      first 15% of a ``clk`` cycle          176 ps      150 ps
``csr_rst_n``  first half of a ``csr_clk`` cycle     4,000 ps    4,000 ps
=============  ====================================  ==========  ==========

A reset asserted later in the cycle takes effect at these ports one cycle
later, so a stream word can still be taken, or an access complete, at the
next edge.

A reset of the register port alone drops an access in progress. A write
that the core had already taken completes in the core, and no acknowledge is
given for it. An access started after the reset is never answered with the
result of an older one. The port ignores ``csr_req`` while ``csr_rst_n`` is
asserted, so the sender may change its inputs then, and a request that is
high after the release is taken as a new access. A reset of the core alone
completes an access in progress with ``csr_err``.

After either reset ends, an access may start in the first cycle. It is
answered with ``csr_err`` while the core is in reset or init, and normally
otherwise. An access that starts within two ``csr_clk`` cycles after the
init sweep has ended can still get ``csr_err``, because the end of the
sweep reaches the register port through two synchroniser stages.

Scan
----

In scan mode (``scan_mode`` high) the reset synchronisers are bypassed, so
``rst_n`` and ``csr_rst_n`` act directly, and the SRAMs are disabled. Shift is
at 10 ns on both clocks with ``scan_en`` high. There are 16 chains from
``scan_in[k]`` to ``scan_out[k]``; chain 15 holds the ``csr_clk`` domain. The
scan flops have only an inverted output, so a chain may invert its data.
Shifting leaves every flop of the core undefined, so a core reset must
follow scan mode before functional operation. Its init sweep then clears
every memory, so nothing is kept through scan mode. Until that init sweep
has ended, ``csr_ack`` can be high in up to two ``csr_clk`` cycles without
an access, with ``csr_err`` at either value, unless ``csr_rst_n`` is also
asserted. After the sweep the register port is idle, and accesses are
answered as after any core reset.
