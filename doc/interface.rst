Interface
=========

doha_lkp is seen through five ports: the input stream (``s_axis_``), the output
stream (``m_axis_``), the quotient-term port (``term_``), the APB register port
(``apb_``), and the clock, reset and test pins. This document gives everything
that is visible at them, so that you can verify the block from here alone.

Values are elements of the field with p = 2^31 - 2^27 + 1 (0x78000001), held in
32 bits. A value is canonical when it is below p. Values are compared as
unsigned 32-bit integers. The hole code is 0xFFFFFFFF.

Pins
----

All signals but the resets and the test pins are synchronous to the rising edge
of their clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz (909 ps) from release 2.1, 1.0 GHz before
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - eight values, value i in bits 32i+31 to 32i (lane i)
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a tile, run or column
   * - ``s_axis_tdest``
     - in
     - 2
     - clk
     - bit 0 is the tag; bit 1 is reserved and must be 0
   * - ``s_axis_fetch``
     - out
     - 2
     - clk
     - bit t pulses for one cycle to grant one burst of tag t
   * - ``m_axis_tdata``
     - out
     - 256
     - clk
     - eight values, lane i in bits 32i+31 to 32i
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of a tile, run or column
   * - ``m_axis_tdest``
     - out
     - 2
     - clk
     - bit 0 is the tag; bit 1 is always 0
   * - ``term_valid``, ``term_ready``
     - out, in
     - 1, 1
     - clk
     - valid/ready handshake of the term port
   * - ``term_num``, ``term_den``
     - out
     - 32, 32
     - clk
     - numerator and denominator of one row
   * - ``term_last``
     - out
     - 1
     - clk
     - the term of the column's last row
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1 and 0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - pclk
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - pclk
     - transfer end and error response
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk, pclk
     - scan chains 0 to 14 on ``clk``, chain 15 on ``pclk``

Transfers
---------

A beat or a term is transferred at a rising edge of ``clk`` at which valid and
ready are both high. The side that drives valid holds valid and its data
unchanged until the transfer. The receiving side may hold ready low for any
number of cycles. The block never makes valid depend on ready in the same
cycle.

Tags and grants
^^^^^^^^^^^^^^^

The input stream carries two tags, which are buffered apart inside the block.
A sender may start a burst of tag t only on a grant. Each one-cycle pulse of
``s_axis_fetch[t]`` grants one burst of tag t, which is eight beats of that tag,
or fewer where the burst ends with a beat that has TLAST set. Grants add up and
do not expire within a pass. The beats of a burst need not be consecutive, and
beats of the two tags may interleave in any order. The block grants a burst
only when it holds room for all its beats, so a granted beat waits at most one
cycle at TREADY. It can wait in MERGE, because each run's prefetch SRAM takes
a beat only every second cycle, and in BUILD and FILL, when a read takes the
cycle of the SRAM that buffers it.

There are two exceptions. In SORT only tag 0 is used, and the block grants up
to eight bursts of a tile before its load begins (for every tile after the
first, before the bank that takes them is free), so that the sender's round
trip does not add to the tile time. Those beats may wait at TREADY. At the end
of a pass the block may have granted bursts that the pass does not need, as it
can't know the length of FILL's tag 1 in advance. Grants that are left when a
pass ends are void.

A beat sent without a grant is not lost. It waits at TREADY until there is room
for it, and it holds back every beat behind it, of either tag, because the
block takes the beats in the order they come. A sender that starts bursts only
on grants never meets this.

In MERGE, BUILD and FILL the block keeps at most 64 granted and not yet
buffered beats of each tag, and in SORT up to 320 (a tile and eight bursts of
the next). A sender may serve its bursts in any order.

The block needs a sender round trip (from a grant to the first beat of its
burst) of at most 64 cycles to reach its rated throughput, and works with any
longer one at a lower rate.

Passes
------

The block runs one pass at a time. You set the pass up in the PASS, BETA and
GAMMA registers, write START, and wait for STATUS.BUSY to fall. With a column of
N = 2^L values (L from 11 to 22), the streams of each pass are these.

.. list-table::
   :header-rows: 1

   * - Pass
     - Input tag 0
     - Input tag 1
     - Output tag 0
     - Output tag 1 or term port
   * - SORT
     - the column, N/8 beats, TLAST after every 256 beats (a tile)
     - none
     - each tile sorted ascending, in input order, TLAST after every tile
     - none
   * - MERGE
     - run 0 of each pair, 2^R/8 beats a run, TLAST after each run
     - run 1 of each pair, alike
     - each pair merged ascending, 2^R/4 beats, TLAST after each
     - none
   * - BUILD
     - A', N/8 beats, TLAST on the last
     - T, sorted, N/8 beats, TLAST on the last
     - S' with holes, one value a row, N/8 beats, TLAST on the last
     - unused table values, TLAST on the last beat
   * - FILL
     - rows, two a beat, N/2 beats, TLAST on the last
     - the unused values as BUILD sent them, TLAST on the last
     - final S', one value a row, N/8 beats, TLAST on the last
     - one term a row on the term port, ``term_last`` on the last

Within a beat the values are in lane order, so value 8b + i of a stream lies in
lane i of its beat b. A sorted run is ascending in that order. On the output,
beats of the two tags of BUILD interleave in an order that the block chooses.
Within one tag the order is as stated. MERGE takes the pairs in order, and the
sender may start the runs of the next pair before the current pair is done.

SORT
^^^^

Each tile of 2,048 values leaves the block sorted in ascending unsigned order.
Tiles leave in the order they came. The block reads the next tile while it
sends the previous one.

MERGE
^^^^^

The pass merges 2^(L-R-1) pairs of runs of 2^R values each, where R is
PASS.LOG2_RUN. Both runs of a pair must be sorted. The output is the ascending
merge of the two runs. Equal values are not told apart.

BUILD
^^^^^

BUILD pairs the sorted input column A' with the sorted table column T. The
block follows this walk, with j the table position and N rows.

.. code-block:: text

   j = 0
   for i = 0 .. N-1:
       a = A'[i]
       if i > 0 and a == A'[i-1]:
           S'[i] = HOLE
           if not matched: no-match count += 1
           next row
       while j < N and T[j] < a:
           emit T[j] as unused
           j += 1
       if j < N and T[j] == a:
           S'[i] = a
           j += 1
           matched = true
       else:
           S'[i] = HOLE
           no-match count += 1
           matched = false
   while j < N:
       emit T[j] as unused
       j += 1

So every row whose value T lacks counts once, and no copy of a matched value
counts. A table value that appears twice is matched once, and its second copy
is unused. The unused values leave on output tag 1, eight a beat in order. The
lanes after the last unused value in its beat hold 0. If no value is unused,
one beat of eight zeros with TLAST is sent, so that tag 1 always ends with
TLAST.

The walk compares a row with a window of table values at once, so it passes up
to eight unused values a cycle. A row waits where more than eight unused
values lie between two distinct values of A', or exactly eight that begin in
lane 7 of a table beat, because one step retires at most one table beat.

The output port holds three beats, its output register and a two-entry skid
buffer, and takes an S' beat and a beat of unused values in the same cycle, S'
first. A beat of unused values that finds the port full waits in the build
unit while the walk goes on, until the next one is packed. With TREADY high, a
row therefore waits for the output port only where S' and the unused values
bring it at least four beats in three cycles, more than the one beat a cycle
that it sends, and at least five where the wait falls within three cycles of
the port standing idle.

Rows also wait where the table runs ahead of A', because A' and T share the
input port and T reaches the walk through the run banks. How long they wait
depends on where such a stretch begins, on the order in which the sender
serves its grants and on its round trip, so this document sets no bound on
it. The rated figure is the workload's ``build_rows_per_cycle``, with A drawn
from T (specification, Throughput). The unused values after the last distinct
value of A' leave after the last row.

FILL
^^^^

A row of FILL holds four values: A in lane 0 (or 4), S in lane 1 (or 5), A' in
lane 2 (or 6) and S' with holes in lane 3 (or 7). The lower half of a beat is
the earlier row. The k-th hole in S' (counting from 0) takes the k-th value of
tag 1, in stream order and padding included. If tag 1 ends before every hole
is filled, each remaining hole takes 0 and STATUS.UNDERFLOW is set. Values of
tag 1 that no hole takes are read and dropped up to TLAST.

For each row, with s the filled S', the term port carries

.. code-block:: text

   num = (A + beta) * (S + gamma) mod p
   den = (A' + beta) * (s + gamma) mod p

An operand at or above p counts as 0 in these products. beta and gamma
are canonical, since the registers refuse anything else. The output tag 0
carries s for each row, the value as it was taken.

Input checks
^^^^^^^^^^^^

Every value of every accepted input beat is checked. Each value at or above p
sets STATUS.NONCANON and adds one to NONCANON_COUNT. In FILL, the hole code in
lane 3 or 7 of a tag 0 beat is expected and does not count. Any other value at
or above p in that lane counts (0x78000001, for example).

A beat whose ``s_axis_tlast`` differs from the position that the pass setup
gives, a beat with ``s_axis_tdest[1]`` set, and a beat of a tag that the pass
does not use each set STATUS.FRAMING. The block counts beats by the pass setup
and not by TLAST, except on tag 1 of FILL, whose length only TLAST gives. A beat
with ``tdest[1]`` set, and a beat of an unused tag, is taken and dropped.

Throughput
^^^^^^^^^^

With ready held high on both outputs and a sender round trip of 64 cycles, the
block gives these rates. The testbench measures them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Rate
   * - ``sort_values_per_cycle``
     - SORT_VALUES over SORT_CYCLES after a SORT pass
     - at least 8.0
   * - ``tile_sort_cycles``
     - mean cycles from the first accepted beat of one tile to that of the
       next, over the intervals after the first of a SORT pass of at least
       eight tiles (the first interval is shorter, because tile 1 loads while
       tile 0 is still in its merge passes)
     - at most 2,400
   * - ``build_rows_per_cycle``
     - output tag 0 values over the cycles from the first to the last output
       tag 0 beat, with A drawn at random from T
     - at least 0.99
   * - ``fill_rows_per_cycle``
     - terms over the cycles from the first term to the last
     - at least 0.99
   * - ``merge_values_per_cycle``
     - output values of a MERGE pass over the cycles from its first output beat
       to its last
     - 4.0

A cycle count from a first event to a last event counts both ends, so a beat
in every cycle of an n-cycle window gives n.

Registers
---------

The registers sit in the ``pclk`` domain. Bits 1 and 0 of the address are
ignored, and the register offset is ``apb_paddr[11:2]`` times four.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C4B5003
     - [31:8] IDENT, 0x4C4B50 ("LKP" in ASCII); [7:0] VERSION, 0x03 (see
       below)
   * - 0x004
     - CTRL
     - WO
     - 0
     - bit 0 START: writing 1 starts a pass. Bits 31 to 1 are ignored. Reads
       as 0.
   * - 0x008
     - PASS
     - RW
     - 0
     - [1:0] KIND (0 SORT, 1 MERGE, 2 BUILD, 3 FILL), [12:8] LOG2_LENGTH,
       [20:16] LOG2_RUN; other bits read as 0
   * - 0x00C
     - BETA
     - RW
     - 0
     - beta, below p
   * - 0x010
     - GAMMA
     - RW
     - 0
     - gamma, below p
   * - 0x014
     - STATUS
     - RO
     - 0
     - bit 0 BUSY, 1 DONE, 2 NOMATCH, 3 NONCANON, 4 FRAMING, 5 UNDERFLOW,
       8 CORE_RESET, 9 REJECTED
   * - 0x018
     - NOMATCH_COUNT
     - RO
     - 0
     - rows of A' whose value T lacks
   * - 0x01C
     - NONCANON_COUNT
     - RO
     - 0
     - non-canonical input values
   * - 0x020
     - SORT_VALUES
     - RO
     - 0
     - values written to the run banks by the sort network and the in-tile
       merge passes of the last SORT pass
   * - 0x024
     - SORT_CYCLES
     - RO
     - 0
     - the sum, over the load and each in-tile merge pass of that SORT pass, of
       the cycles from its first bank write to its last

Every transfer has one wait state: PREADY rises in the second cycle of the
access phase. PRDATA is valid, and PSLVERR is meaningful, only while PREADY is
high, and PRDATA is 0 on a write.

PSLVERR is raised, and the write has no effect, in these cases:

- a write to PASS, BETA, GAMMA or CTRL while STATUS.BUSY is 1,
- a write of a value at or above p to BETA or GAMMA,
- a START while STATUS.CORE_RESET is 1,
- a START whose PASS has LOG2_LENGTH outside 11 to 22, or, for MERGE, LOG2_RUN
  outside 11 to LOG2_LENGTH - 1,
- a write to a read-only register, and any access to an offset not listed
  (which reads as 0).

A write of 0 to CTRL.START while no pass runs is accepted and does nothing.

Rejected accesses
^^^^^^^^^^^^^^^^^

STATUS.REJECTED (bit 9) records that an access ended with PSLVERR, for a
master or bridge that does not pass PSLVERR on to software. It is set by every
case of the list above, reads and writes alike, and stays set until one of:

- an accepted START, that is a write of CTRL with bit 0 set that ends without
  PSLVERR (a write of 0 to CTRL.START does not clear it),
- the APB reset (``presetn``), which clears it at the same edge as the other
  registers.

A core reset (``rst_n``) does not change REJECTED. A START written while the
core is in reset is one of the accesses that REJECTED reports, and the
sequencer reads STATUS after the core reset to see it; a core reset that
cleared the bit would hide the very rejection it caused.

The bit is set at the ``pclk`` edge at which PSLVERR rises, one cycle before
the rejected transfer completes, so every later access sees it: a read of
STATUS that follows the rejected transfer, even back to back, returns
REJECTED = 1. No read of STATUS can fall in the same cycle as a rejected
access, since the port carries one transfer at a time and a read of STATUS is
never rejected; a write to STATUS is rejected (the register is read-only) and,
as every write, returns PRDATA 0. A STATUS read that is in its access phase
when the rejected bit would otherwise change cannot exist for the same reason,
so REJECTED needs no rule for reads and changes that meet.

The ID register tells software which release it drives. IDENT, bits 31 to 8,
is 0x4C4B50, "LKP" in ASCII, in every release. VERSION, bits 7 to 0, counts the
changes that software can see: 0x01 in releases 1.0 to 1.3, which have no
REJECTED bit (bit 9 of STATUS reads 0 there), 0x02 in releases 1.4 to 2.2, and
0x03 from release 2.3 on (the change history lists what changed). A driver
that finds VERSION below 0x02 must take PSLVERR from the bus alone. One that
finds it below 0x03 must not hold ``m_axis_tready`` low for long in a SORT pass
of three tiles or more, and must not start an APB transfer while ``presetn``
may fall.

Status
^^^^^^

STATUS.BUSY reads 1 from the end of a START write until the pass has ended,
that is, until its last output beat and its last term have been taken and, in
FILL, tag 1 has been read through TLAST. The other status fields and the
counts follow the core within 16 ``pclk`` cycles. From the end of an accepted
START, DONE, the flags and the counts read 0 until the pass sets them. Once
BUSY reads 0 after a pass, every status register holds that pass's final
values. DONE rises when the pass ends. The counts saturate at 0xFFFFFFFF.
SORT_VALUES and SORT_CYCLES stay 0 in other passes.

STATUS and the counts show the core's state, which only a START or a core
reset changes. An APB reset reads them as 0 while it lasts, and once it ends
they show the core's values again within 16 ``pclk`` cycles, so the DONE and
counts of a pass that ended before or during the APB reset are not lost.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write to the setup while a pass runs
     - PSLVERR, no effect; the pass keeps the setup it started with
   * - START while a pass runs
     - PSLVERR, no effect
   * - a read while a pass runs
     - answered normally, with status at most 16 ``pclk`` cycles old
   * - a beat of a tag whose buffer is full (sent without a grant)
     - waits at TREADY and holds back the beats behind it, of either tag
   * - beats of both tags offered together
     - only one beat is taken a cycle; the order is free
   * - output beats of both tags in BUILD
     - the order between the tags is free
   * - both merge contexts and one run bank
     - cannot meet: the contexts take alternate cycles

Resets
------

Each reset is asserted asynchronously at its pin and acts inside the block on
an edge of its own clock, for assertion and release alike. Both clocks must run
while either reset is asserted. ``pclk`` may stop while a pass runs, because
the core never waits on the APB side. The pass runs to its end, and STATUS
shows it once ``pclk`` runs again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Takes effect
     - What it does
   * - ``rst_n``
     - 50 ns
     - at the third ``clk`` edge after it falls, and is released at the third
       ``clk`` edge after it rises
     - aborts the pass in flight, voids every grant and buffered beat, clears
       the core's status and counts, drives ``s_axis_tready``,
       ``m_axis_tvalid``, ``term_valid``, ``term_last`` and ``s_axis_fetch``
       low; the registers keep their values, STATUS.REJECTED included
   * - ``presetn``
     - 50 ns
     - at the third ``pclk`` edge after it falls, and is released at the third
       ``pclk`` edge after it rises
     - sets PASS, BETA, GAMMA, STATUS.REJECTED and the start toggle to their
       reset values and
       drives PREADY and PSLVERR low; a pass in flight runs to its end with the
       setup it started with, and the core's status is seen once the reset
       ends

A transfer may still complete at the first and second ``clk`` edges after
``rst_n`` falls, and none completes from the third edge on until a pass is
started again. Likewise an APB transfer may still complete at the first and
second ``pclk`` edges after ``presetn`` falls (in test mode, none from the
first), and none completes while the reset acts. A transfer that is in its
access phase then, or when ``presetn`` is released, completes after the
release, at the earliest in the second ``pclk`` cycle after the APB side has
left reset, and takes effect then. Neither reset alone, nor both together, nor
their release in any order, starts a pass: only a START write does.

STATUS.CORE_RESET reads 1 while the core is in reset, as seen through a
synchronizer in the ``pclk`` domain, within four ``pclk`` cycles of each change.
A START written after ``rst_n`` has fallen and before CORE_RESET reads 1 can be
lost, so a sequencer checks CORE_RESET before it starts a pass. A START that
completes after ``presetn`` has fallen and before the reset acts can be lost
too, without PSLVERR. One still waiting when the reset acts completes after the
release with PSLVERR, because the reset has cleared PASS.
STATUS.BUSY reads 0 once the core's reset has been seen.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``presetn`` act directly, at the first edge of their clock after the pin falls.
``scan_en`` drives the test enable of every clock gate. With ``scan_en`` high
every gate is open and the flip-flops shift from ``scan_in`` to ``scan_out``
along 16 chains at up to 100 MHz. With ``scan_en`` low each gate follows its own
enable, in test mode too, so a capture cycle clocks only the registers whose
enables are on. In functional use both pins are 0.

Change history
--------------

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - Change
     - Reason
   * - 1.0 to 1.3
     - 0x4C4B5001
     - first interface; releases 1.1 to 1.3 changed the layout, the clock
       gating and the spare cells, not the interface
     -
   * - 1.4
     - 0x4C4B5002
     - STATUS bit 9, REJECTED: set when an access ends with PSLVERR, cleared by
       an accepted START and by the APB reset; VERSION in the ID register
       raised to 0x02. Nothing else changes: streams, term port, the other
       registers and fields, PREADY's wait state and every PSLVERR case stay
       as in release 1.3.
     - an APB2 master has no PSLVERR input and many bridges drop it, so a
       driver that wrote BETA while a pass ran, or START during a core reset,
       saw no error, and the next pass ran with the old setup
   * - 2.0
     - 0x4C4B5002
     - none: release 2.0 is release 1.4's RTL on a smaller outline, with its
       pins moved to the new edges in the same order, so every register,
       field, reset value and timing of the ports stays as in release 1.4 and
       VERSION stays 0x02
     - the outline is derived again at 46% starting utilization of the
       netlist, which release 1.2's clock gates had shrunk
   * - 2.1
     - 0x4C4B5002
     - none: release 2.1 is release 2.0's RTL, footprint and pins closed with
       ``clk`` at 909 ps; every register, field, reset value, cycle and port
       budget (the same delays) stays as in release 2.0, and VERSION stays
       0x02
     - the accelerator's next bin runs its core clock at 1.1 GHz
   * - 2.2
     - 0x4C4B5002
     - none: release 2.2 is release 2.1 with its scan chains ordered by clock
       gate; every register, field, reset value, cycle and port budget stays
       as in release 2.1, and VERSION stays 0x02
     - 8,361 of release 2.1's hold cells sat on scan links between clock
       gates
   * - 2.3
     - 0x4C4B5003
     - VERSION raised to 0x03 for four mends that software and the neighbors
       can see: a SORT tile is no longer lost when ``m_axis_tready`` is held
       low with four beats of a tile left; an APB transfer that meets the
       APB reset completes after the release and takes effect, where it
       completed with OKAY and no effect; ``term_last`` is 0 whenever
       ``term_valid`` is, at a core reset too; BUILD keeps one row a cycle
       where an S' beat and a beat of unused values meet at the output port.
       Registers, fields, reset values, port budgets and the other cycles stay
       as in release 2.2.
     - faults of release 2.2 found against this document and the integration
       notes
   * - 2.4
     - 0x4C4B5003
     - none that software can see, so VERSION stays 0x03: BUILD's rows no
       longer wait for the output port after it has stood idle. The port
       retires a skid entry in the cycle its empty output register loads it,
       serves S' ahead of the unused values, and a beat of unused values
       waits without stopping the walk. Only the order in which BUILD's two
       output tags interleave and the cycles of BUILD passes change;
       registers, fields, reset values, port budgets and the cycles of the
       other passes stay as in release 2.3.
     - rows waited for the output port where it had room
