Revelstoke-EACH specification
=============================

Revelstoke-EACH searches the cdma2000 enhanced access channel preamble over a
window of 512 half-chip offsets on two antennas, reports the four strongest
paths above an adaptive threshold, and demodulates the header and data of the
access attempt on those paths. It is one flat block in IHP SG13G2, top module
``revelstoke_each``, timed at 117.96 MHz at the slow corner (1.08 V, 125 C).
Three copies sit on the modem ASIC, one per sector.

The ports, packets, configuration registers and reports are specified in
the interface specification. This document gives the function, the numbers
that verification needs, the clocking, the floorplan and the budgets. The
reference model (``model/each_model.py``) computes every detection report,
soft symbol and status report count bit for bit from this document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Contents
   * - ``clk_core``
     - 8.477 ns (96 x 1.2288 MHz)
     - card reference
     - everything but the link side of the two FIFOs
   * - ``clk_fab``
     - 10.0 ns
     - fabric, asynchronous to ``clk_core``
     - link registers, command FIFO write side, report FIFO read side

``rst_core_n`` and ``rst_fab_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain. The core reset resets every register of the core domain except the
link flops below. Every register of the fabric domain is a link flop, so the
fabric reset resets none of them: it closes ``cmd_ready`` and ``rpt_valid``
at once and starts a flush. Both pins must be low together at power-up. The
link reset is asserted only while both are low, and is the one asynchronous
reset of the FIFO pointers, their synchronizers, the FIFO words, the report
output register and the flush handshake. It is released through a reset
synchronizer in each domain.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Fabric domain
   * - ``rst_core_n`` low
     - every attempt is abandoned, the configuration returns to its
       defaults, the chip-time counter and the first valid chip return to 0,
       the noise mean is marked unset, samples are dropped, ``sym_valid`` is 0
     - the link closes at a ``clk_fab`` edge and both FIFOs are flushed
   * - ``rst_fab_n`` low
     - the core keeps running; the flush clears the parser and report
       formatter, and a report completed while the core side is flushed is
       discarded and counted
     - ``cmd_ready`` and ``rpt_valid`` are 0 at once and until the flush
       after the reset has completed, both FIFOs are flushed

A frame of soft symbols cut by a core reset ends without ``sym_last``. A
command packet cut by either reset is lost whole. When the link closes and
reopens at the ports is given in the interface specification (Transfers).

Link flush
~~~~~~~~~~

A reset of one domain empties both FIFOs without any asynchronous change in
the domain that keeps running. Either reset pin sets a request flop in
``clk_fab`` and one in ``clk_core`` at once, each read only through a
two-flop synchronizer of its own clock. The core side closes as its
synchronizer shows its request flop, which it clears once it has seen it
with both pins high. The fabric side is the master of a four-phase handshake
with the core side:

#. On the synchronized request the fabric side closes and raises the flush
   request.
#. The core side sees the flush request through its synchronizer, zeroes
   its pointers and its copies of the fabric pointers, clears the command
   parser and the report formatter, and raises the acknowledge. It has
   already closed on the request flop (below).
#. The fabric side sees the acknowledge, and once its synchronizer has shown
   the request flop clear for four edges, zeroes its pointers and copies,
   drops the request and reopens.
#. The core side sees the request fall, drops the acknowledge, and reopens
   once its own reset has ended.

A closed side moves no FIFO word and holds its copies of the other side's
pointers cleared. Each side sets its own pointers to zero only while the other
side is closed, so no pointer that a running side samples ever moves by more
than one Gray step. The core side stays flushed until the request falls,
which covers a fabric reset of any length. The request flop is cleared when a
flush starts, and during a flush only at edges where both the acknowledge and
the request are seen, and a pin that is low holds it set. A reset that
arrives after the fabric side has reopened therefore starts another flush,
and one that arrives during a flush either starts another flush after it or
is cleared at least six ``clk_fab`` edges before the zeroing. The fabric side
starts a flush only after it has seen the acknowledge of the last one fall,
because a stale acknowledge would let it zero its pointers while the core side
is already open again.

Each side opens and closes only at its own clock edges, so ``cmd_ready`` and
``rpt_valid`` fall with the fabric side at a ``clk_fab`` edge. The core side
takes the core reset through a two-flop synchronizer, and the fabric side sees
the fabric reset only through the request flop. The fabric reset pin also
gates ``cmd_ready`` and ``rpt_valid`` at the ports from the moment it falls
until a synchronized copy of its reset has risen, which is after the request
synchronizer has closed the side.

A reset of either domain keeps the core side closed until a flush ends whose
request the core side sees six ``clk_core`` edges or more after its core
reset synchronizer or its request synchronizer first saw the reset (48.8 to
67.8 ns after the pin fell, at either grade). A flush
request seen earlier does not count, for two reasons. A reset may arrive after
the fabric side has zeroed and reopened but before the core side has seen the
request fall. And a flush that zeroes within three ``clk_fab`` edges after the
reset may not yet have seen the reset's request, so the fabric side may reopen
for up to two edges, still within the three edges of the interface, and take
words that the next flush discards. Such a zeroing lies at most 30 ns after
the pin fell, and its request's fall reaches the core side's synchronizer
within one core period more, before the 48.8 ns. A flush that clears the
reset's request, and so is the last one, zeroes at least 80 ns after the pin
fell, after the 67.8 ns.

A FIFO transfer is recorded in one flop of its side and moves that side's
pointer at the next edge. Only that flop samples a ready that a reset can
drop at any phase (``cmd_ready`` and ``rpt_valid`` under the fabric reset pin,
and the parser's ready under the core reset), so the pointers see a transfer
that such a fall meets at an edge either whole or not at all. The free slot
takes the write data at every edge at which the FIFO has room and the
writer's valid is 1, whether or not the word is taken, so a recorded transfer
has its word written whole where the writer's valid and data hold through the
edge.

The card controller may clear ``cmd_valid`` and ``cmd_data`` at once as
``rst_fab_n`` falls, at any phase (interface specification, Transfers). At
the ``clk_fab`` edge that meets that fall the transfer flop and the word gates
may then see ``cmd_valid`` differently, so a transfer recorded there may leave
its slot with an old word or with old and cleared bits mixed. The core side
closes on its own request flop and stays closed until the flush after the
reset has ended (below). That flop is set as the pin falls, no later than
that edge, while the transfer's pointer is published at the next
``clk_fab`` edge, 10 ns later, and reaches the core side through a two-flop
synchronizer as well. The request's synchronizer therefore takes the request
at a ``clk_core`` edge no later than the pointer's synchronizer can first
take the pointer, and the core side is closed from the edge at which it
could first read that word; the flush then discards it. This holds while
the paths from the pin to the core side's request flop and from that flop to
its synchronizer take less than the ``clk_fab`` period together, less the
setup and hold of one synchronizer flop. Either pin sets the flop, so the
core side closes this way within four ``clk_core`` edges of the time either pin
falls. A command word taken before the reset that the parser has not read by
then is lost with the rest of the FIFO.

``rpt_ready`` may also fall at once with the pin. The report FIFO's read
transfer flop and the output register may then disagree at that edge, but
``rpt_valid`` is 0 at the port from the fall, and the flush empties the FIFO
and clears the register, so the port hands out no report word from the fall
until the link has reopened, and the report words handed out before it came
in the order the formatter wrote them.

The report formatter's valid and data fall at once with the core reset, so
the report word of a transfer that meets that fall may hold any value. Its
pointer is published at the next ``clk_core`` edge and reaches the port
through a two-flop synchronizer and the output register, while the request
flop, set as the pin falls, closes the fabric side through a synchronizer of
the same length, so that word is never handed out.

Each synchronizer takes two edges of the receiving clock, or three where its
first stage resolves late, and one more edge registers the response. The
request flop is set as the pin falls, so the link closes within three
``clk_fab`` edges after a core reset. The longest reopening follows a reset
that arrives just after the fabric side reopened: the handshake first ends
its last two phases and then runs all four once more. That is four crossings
of four edges each and one edge to start the second flush, 9 ``clk_fab`` and 8
``clk_core`` cycles. The bound in the interface specification (Transfers)
adds one ``clk_fab`` cycle for the first edge after the pin rises. Both clocks
must run while a reset pin is low and until the link has reopened, or the
flush does not complete and the link stays closed.

Modes
-----

The block has two timing modes. In ``func`` both clocks run at their own
periods. In ``shift`` ``scan_mode`` and ``scan_en`` are 1 and both clock ports
carry the 25 MHz tester clock (40 ns), timed as one synchronous clock.
``scan_mode`` bypasses the reset synchronizers and the link flush, so that
the link follows the reset pins, and forces the test enable of every clock
gate. Full scan has eight chains balanced to within one flop. A
chain that passes from ``clk_fab`` flops to ``clk_core`` flops does so through
a lockup latch. ``scan_mode`` and ``scan_en`` are 0 in functional use.

Sample capture and chip time
----------------------------

``smp_valid`` marks one sample instant for both antennas. Samples are 8-bit
two's complement I and Q at two samples per chip, so at 96 core cycles per
chip one instant arrives every 48 cycles. The block needs at least 4 cycles
between instants.

The capture unit numbers samples with a half-chip counter h. The first
sample after a core reset has h = 0, and the first after a time load of chip T
has h = 2T, where the load takes effect at a word boundary (see Command
processing). Sample h belongs to chip h >> 1, phase h & 1. A chip-buffer word
holds four consecutive half-chips:

.. list-table::
   :header-rows: 1

   * - Word bits
     - Content
   * - [15:0]
     - half-chip 4w (chip 2w, phase 0): Q in [15:8], I in [7:0]
   * - [31:16]
     - half-chip 4w + 1 (chip 2w, phase 1)
   * - [47:32]
     - half-chip 4w + 2 (chip 2w + 1, phase 0)
   * - [63:48]
     - half-chip 4w + 3 (chip 2w + 1, phase 1)

The word for half-chips 4w to 4w + 3 is written at address w mod 512 of both
chip buffers in the same cycle, after its fourth sample. Each buffer is a ring
of 1,024 chips. The stored-chip counter C is the first chip not yet stored in
the buffers. It starts at 0 after reset and at T after a time load, and rises
by 2 with each word write. C is the block's chip time for every test below.
Chip X is overwritten when C passes X + 1,024. All chip arithmetic is modulo
2^32, and a comparison a < b means that (a - b) mod 2^32 is 2^31 or more.

The first valid chip F is 0 after reset and T after a time load. Samples
before F are never used. The ring is full once C - F has reached 1,024, and it
stays marked full until the next reset or time load.

PN generators
-------------

Both code generators (one for the searcher, one for the finger engine) form
the same quadrature PN from three linear feedback shift registers in Galois
form. For a register s of n bits and a tap set G (the polynomial's terms below
x^n, with bit 0 for the constant term), one chip step is::

    feedback = s[n-1]
    s = (s << 1) mod 2^n
    if feedback: s = s xor G

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Polynomial
     - Output bit at chip c
   * - long code ``lc``
     - 42
     - x^42 + x^35 + x^33 + x^31 + x^27 + x^26 + x^25 + x^22 + x^21 + x^19 +
       x^18 + x^17 + x^16 + x^10 + x^7 + x^6 + x^5 + x^3 + x^2 + x + 1
     - parity of (lc AND mask)
   * - short I ``si``
     - 15
     - x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1
     - si[14]
   * - short Q ``sq``
     - 15
     - x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1
     - sq[14]

The short registers give the I and Q pilot PN sequences of cdma2000 (3GPP2
C.S0002, quadrature spreading), whose period is 2^15 = 32,768 chips. Each is
the maximal-length sequence of its polynomial with one 0 inserted after its
run of 14 zeros, so a period holds one run of 15 zeros. The run of 14 zeros is
held in the 14 states with a single bit below bit 14 (0x0001 to 0x2000), and
the zero state, which the Galois step never reaches, is the inserted chip. A
short register therefore steps from 0x2000 to 0 and from 0 to 0x4000, and
from every other state as above. State 0x4000 gives the 1 that follows the run
of 15 zeros. Kim et al., "A Development of DS/CDMA MODEM Architecture and Its
Implementation", section II (Table 1), gives its I and Q codes the same period
of 32,768.

An attempt command gives the 42-bit mask and the three register states at its
window base, chip W. The state at chip c is the state at W stepped c - W times.
The PN bits of chip c are pi = long bit xor si[14] and pq = long bit xor
sq[14], and the chip values are ci = 1 - 2 pi and cq = 1 - 2 pq.

Despreading a sample (I, Q) with the chip (ci, cq) multiplies it by the
conjugate of ci + j cq::

    dI = ci I + cq Q
    dQ = ci Q - cq I

Each result lies in -256 to 256. Only I = Q = -128 reaches 256.

Search
------

An attempt has window base W, segment count S (1 to 255), header start H0
chips after W (at least 256 S), the long-code mask and the generator states at
chip W. Segment s (0 to S - 1) covers chips W + 256 s to W + 256 s + 255.
Hypothesis offset t (0 to 511 half-chips) of segment s on antenna a is the sum
over c from 0 to 255 of the despread of sample h = 2(W + 256 s + c) + t of
antenna a with the PN chip W + 256 s + c::

    I(s, a, t) = sum of dI
    Q(s, a, t) = sum of dQ

Both lie within -65,536 to 65,536 and fit the lanes' 18-bit accumulators,
which cannot overflow. The energy term is::

    E(s, a, t) = (I^2 + Q^2) >> 10

which is below 2^24. The grid holds for each offset the sum of E over both
antennas and all segments, saturated at 2^32 - 1. The first term of an offset
is written, and later terms are added. With S at most 255 the sum has at most
510 terms, each below 2^23, so the saturation is unreachable with 8-bit
samples. It is kept as the requirement states.

Passes
~~~~~~

The searcher has L correlator lanes (L = ``LANES`` in ``each_pkg``, even, 12 to
24). A pass takes one antenna a and L consecutive offsets t = g L + k for lane
k, in group g (0 to ceil(512 / L) - 1). It streams chips of antenna a's
buffer, one chip (both phases, 32 bits) per cycle. Stream position m carries
buffer chip W + 256 s + g L / 2 + m, and the code generator replays PN chip
W + 256 s + m from a snapshot taken at the segment's first chip. Lane k uses
sample phase k mod 2 and the PN chip delayed by floor(k / 2) positions, taken
by fixed wiring from a PN window register of L / 2 chips that travels with the
samples. Lane k accumulates positions floor(k / 2) to floor(k / 2) + 255, which
a valid window broadcast with the samples marks. This pairs exactly the samples
and chips of the definition above. Offsets of 512 and above in the last group
are discarded.

Passes run in the order (g, antenna 0), (g, antenna 1), (g + 1, antenna 0),
and each starts 256 cycles after the one before. A pass streams 256 + L/2 - 1
positions, so its last L/2 - 1 positions overlap the first positions of the
next pass, which reads the other antenna's buffer. The broadcast therefore
carries one chip from each antenna, and each lane selects the antenna of the
pass it is in and switches at its own pass boundary. The code generator
reloads its snapshot every 256 cycles.

Segment s may start once chip W + 256 s + 511 is stored (C > W + 256 s + 511).
A segment's search reads each buffer word at most once per pass, two chips a
word.

Search pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Placement
   * - 0
     - search address to the SRAM
     - port logic under the chip buffers
   * - 1
     - SRAM access, read-data register
     - within 50 um of the DOUT pins
   * - 2
     - two-word read buffer and chip select, broadcast root register
     - centre, under the sample channel
   * - 3
     - lane input register (sample phase, PN tap, valid)
     - each lane
   * - 4
     - despread and accumulate
     - each lane

A chip-buffer read reaches a lane accumulator in at most five cycles. The PN
generator is delayed by the same count, so stream position m and PN chip
W + 256 s + m meet at lane 0 in every pass.

Port arbitration and stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each chip-buffer port serves, in order of priority, the sample write, the
search read and the finger read. A sample write always wins, because a sample
cannot wait. Both buffers are written in the same cycle. The arbiter decides
one cycle ahead from registered requests, and its ``stall`` output is a
register. ``stall`` is 1 in each cycle in which a write takes a port that the
searcher wanted. While it is 1, the search address counters, the chip selects,
the broadcast root register, the PN generator and windows, the lane input
registers and the accumulators all hold, for both antennas. Lane registers
hold through their clock gates, and ``stall`` is replicated with one copy for
each group of four lanes. A word that lands is always captured: each port has
a two-word read buffer ahead of the chip select, and the searcher issues a
read only when a place will be free when the word lands. A stall of any
length, in any cycle, therefore loses no chip and repeats none. Finger reads
use only cycles that neither a write nor the searcher takes, land in a
register of their own, and never stall the search.

Throughput
~~~~~~~~~~

A segment takes 512 ceil(512 / L) + L/2 - 1 cycles plus stalls: 16,391 at 16
lanes, against 24,576 cycles of air time. Only sample writes stall the search,
at most one cycle in 192, about 0.5%. A segment's cycle count runs from its
first search read to its last energy write. It is 40 cycles longer than the
stream, 14,896 cycles at 18 lanes for a segment without stalls, and every
stalled cycle adds one. A segment that runs while no instant arrives has no
stall.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cycles a segment, no stalls
     - Requirement 262,144 / L
     - Ratio
   * - 12
     - 22,021
     - 21,845
     - 1.01
   * - 16
     - 16,391
     - 16,384
     - 1.00
   * - 20
     - 13,321
     - 13,107
     - 1.02
   * - 24
     - 11,275
     - 10,923
     - 1.03

Where L does not divide 512 the last group is partly empty, which no
pass-based search avoids. The limit is 24,576 cycles and 1.05 times
262,144 / L.

Expiry
~~~~~~

The search of a segment takes at most 240 chips at 12 lanes and more, with
stalls. A segment whose span is complete at C = W + 256 s + 512 is searched
before chip W + 256 s is overwritten at C = W + 256 s + 1,024, with a guard of
64 chips. When the searcher is ready to start segment s of an attempt, it
gives the attempt an expired report instead if W + 256 s < F while the ring is
not full, or if C - (W + 256 s) > 720. The test is made at every segment's
start, because a queued attempt may wait. An expired attempt ends there: it
gives no detection report, does not update the noise mean, and frees its grid.

F is compared only until the ring is full. Being modulo 2^32, the comparison
with F would turn over once C has run 2^31 chips (about 29 minutes) past it,
and every attempt would then expire. Once the ring is full, C - F is at least
1,024, so a segment that passes the guard test has W + 256 s >= C - 720 > F,
and a segment before F still expires through the guard test.

Hand-off
~~~~~~~~

When the last segment of an attempt ends, the searcher places the attempt and
its grid in a hand-off slot, from which the peak unit takes it once the peak
unit is idle. The searcher is free at once and can start the next queued
attempt on the other grid, after the peak unit has finished reading that
grid. If that search ends while the slot is still full, the searcher keeps the
attempt and its grid and starts nothing else until the slot empties. The
queue then fills behind it, and a queued attempt that has waited too long
gets an expired report when the searcher takes it. An attempt in the slot or
held in the searcher has no detection report yet. Its report follows when
the peak unit has read its grid.

Detection
---------

At the end of a pass each lane moves its accumulators to its dump register,
and the dump registers shift west to the energy unit, which forms E and
writes or adds it into the accumulating grid by read-modify-write. The two
energy grids alternate by attempt, so the peak unit reads one while the next
attempt accumulates in the other. An attempt does not start on a grid whose
peak search is unfinished.

After the last segment the peak unit reads the 512 energies once, in offset
order, and computes:

* the window mean M = floor(sum / (4 S)), where sum is the 41-bit sum of the
  512 energies. M is the mean energy of one offset in one segment, in units
  of 1/128 (25.7 unsigned);
* the noise mean N, 32 bits in the same units: M for the first detection after
  reset, and N + ((M - N) >>> k) afterwards, with k the attempt's noise shift
  (0 to 15) and >>> an arithmetic shift of the 33-bit signed difference;
* the threshold T = (N x S x F) >> 11, 36 bits, with the attempt's factor F
  (8-bit, 4.4 unsigned);
* the four largest energies, larger first, and the earlier offset first where
  energies are equal.

The report lists the kept offsets whose energy is greater than T, in that
order, with T, N and the largest segment cycle count of the attempt. It lists
zero to four paths.

Because N is a mean for one segment, attempts with different segment counts
share it, and each attempt scales it by its own S. For example, with noise of
1,000 in every offset and segment, M and N are 128,000 for S = 8 and for
S = 1, and at F = 4.0 the threshold is 32,000 and 4,000.

Every term E is at most 2^23, because I and Q lie within -65,536 to 65,536.
A grid energy is therefore at most S x 2^24, and M is at most 2^31. N lies
between earlier window means, so it has the same bound, and T is at most
255 x 255 x 2^20, below 2^36. The peak unit forms M with a serial divider and
N x S x F with a serial multiplier, about 60 cycles after the last energy is
read.

Finger demodulation
-------------------

The finger engine demodulates the reported paths (P of them, 1 to 4) on both
antennas, as 2P fingers on one time-multiplexed engine. Nothing is
demodulated when P is 0.

The frame has the attempt's header symbols followed by its data symbols. Each
part has its own Walsh index w (8 bits), spreading factor SF = 2^e (e from 2
to 8) and symbol count, latched with the attempt. Header symbol j covers
frame chips j SFh to j SFh + SFh - 1, and data symbol j covers frame chips
nh SFh + j SFd to nh SFh + j SFd + SFd - 1, where nh is the header count.
A count may be 0. A frame with no symbols sends nothing, is tested at the take
as any frame (Busy and overrun), and sets D to C at the take when it passes.

For frame chip c, the finger of path offset t on antenna a despreads sample
h = 2(W + H0 + c) + t of antenna a with PN chip W + H0 + c from the finger code
generator. Within a symbol, with u the chip's index in the symbol (0 to
SF - 1) and Walsh chip v = 1 - 2 parity(w AND u), each finger accumulates::

    pilot PI = sum of dI        PQ = sum of dQ
    channel DI = sum of v dI    DQ = sum of v dQ

Each sum lies within -65,536 to 65,536 and fits 18 bits. The combined symbol is the real part of the conjugate
pilot times the channel, summed over the fingers::

    y = sum over fingers of (PI DI + PQ DQ)

which fits 38 bits. With the attempt's scale shift r (0 to 31) the soft
symbol is::

    z = (y + 2^(r-1)) >> r      for r > 0, floor shift
    z = y                       for r = 0
    soft = z saturated to L .. 127

Symbols leave in frame order on ``sym_data`` with ``sym_header`` on header
symbols, ``sym_first`` on the first symbol of the frame and ``sym_last`` on
the last.

The lowest symbol L is -128, or -127 with the symmetric range (below). A
symbol whose z lies outside L to 127 is saturated. The combiner sets a flag
register in the cycle after a saturated symbol enters its output queue,
header and data symbols alike, and the report formatter counts these flags for
the status report (see Reports). The card controller can then judge whether
its choice of r suits the signal levels.

Soft-symbol range
~~~~~~~~~~~~~~~~~

The channel decoder of the next card revision takes soft symbols symmetric
about zero, -127 to 127, where the present one takes -128 to 127.
Configuration address 3 bit 8 selects the range. At 0, its reset value, every
symbol leaves as before. At 1, a z of -128 or less leaves as 0x81 and is
saturated, and -127 leaves as 0x81 without being saturated. The upper end is
127 in both ranges.

The bit takes an unused bit of an existing address, because the parser
already decodes address 3 for the scale shift. The change then reads that
decode with one MUX2, and the address decode and error code 3 stay as they
are. A new address would need a seven-bit compare of its own, four or more
spare gates beside the parser, and would change error code 3 for that
address. No locked bench case sets the bit: their 28 words at address 3 all
carry bit 8 at 0, so the ten locked runs keep their expected outputs. Note
that a write of r also writes the range.

The bit is written like every other field. It enters the parser's working
copy with its word and the settings register when the packet completes, so a
cut packet, a packet lost to a flush and a packet with a bad word treat it as
they treat the other fields, and a core reset returns it to 0. No attempt
latches it. The settings register drives the combiner's saturation directly,
because the range is a setting of the decoder, which reads every symbol by
the range in force. The range therefore applies to each symbol as it enters
the output queue, and a frame under way can change range between two of its
symbols (interface specification, Where requests meet).

The direct form costs two flops, the bit of the working copy and that of the
settings register, which the spare flops of the layout can supply. Latching
the bit with each attempt would cost seven, one in every place that carries
an attempt: both queue slots, the searcher, the hand-off slot, the peak unit,
the engine's hold register and the engine.

Timing of the engine
~~~~~~~~~~~~~~~~~~~~

The engine takes attempts in the order of their detection reports. It starts
an attempt once the attempt's detection report is formed, whether or not it
has entered the report FIFO, and the previous attempt has left the engine.
It processes frame chip c only when C > W + H0 + c + 256, so every sample
that the chip needs is stored. Eight fingers need about 8 cycles a chip
against 96. Detection of the last segment
completes about 420 chips after chip W + 256 S (span 256 chips, search 156
at 18 lanes, peak search and report about 6), so the engine starts from the
ring and catches up with the write pointer.

The engine reads a buffer only in free port cycles, at most one word per path
and antenna every two chips.

Waiting attempts
~~~~~~~~~~~~~~~~

An attempt with paths that is detected while the engine is busy waits in the
engine's hold register, which keeps its paths, long-code mask, generator
states and latched configuration. While the hold register is full, the peak
unit keeps the next attempt with paths after offering its detection report,
and takes no new attempt from the hand-off slot until the hold register
empties. An attempt without paths never waits for the engine. The places are,
from the engine back:

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
     - Detection report
   * - finger engine
     - the attempt being demodulated
     - formed
   * - hold register
     - the next attempt with paths
     - formed
   * - peak unit
     - the attempt after that, with its paths
     - formed
   * - hand-off slot
     - a searched attempt and its grid
     - not yet formed
   * - searcher
     - a searched attempt and its grid, while the slot is full
     - not yet formed
   * - queue
     - two accepted attempts
     - not yet formed

At most two detected attempts therefore wait for the engine, and two more
searched attempts wait for the peak unit. Behind them the queue fills, the
parser holds the next attempt packet and ``cmd_ready`` falls. Each attempt
moves up as soon as the place ahead of it is free, so attempts reach the
engine in the order of their detection and none is dropped or overwritten.
In a status report the searcher counts as busy while it or its hand-off slot
holds an attempt, the peak unit while it holds one, and the finger engine
while it or its hold register does.

Busy and overrun
~~~~~~~~~~~~~~~~

Let D be the value of C when the engine last finished or abandoned an
attempt (0 after reset, T after a time load). A busy or overrun report at
the take leaves D as it was. D is aged once C - D has
exceeded 960, and stays aged until D next changes. When the engine takes an
attempt with P above 0, however long it has waited:

* if W + H0 < D and D is not aged, the header started before the previous
  demodulation ended: the attempt gets a busy report and no symbols;
* otherwise, if C - (W + H0) > 960, its first chip is within 64 chips of being
  overwritten: the attempt gets an overrun report and no symbols.

While running, the engine abandons the attempt with an overrun report when
C - (W + H0 + c) > 960 for the oldest frame chip c not yet processed. That
happens only when ``sym_ready`` holds the engine back. The frame then stops
without ``sym_last``, and the next frame's ``sym_first`` shows the cut.

The busy test is dropped once D is aged for the same reason as the test
against F. An attempt that passes the overrun test then has
W + H0 >= C - 960 > D, and one with its header before D gets the overrun
report instead of the busy report.

Command processing
------------------

The command parser takes packets from the command FIFO (packet formats are
in the interface specification). Bit 31 is 1 in a header word and 0 in a
payload word, in both directions. After a flush, and after a framing error,
the parser discards words up to the next header.

Each attempt latches the configuration in force when it is accepted, so a
configuration packet never changes an accepted attempt. The soft-symbol range
is the exception (see Soft-symbol range). On acceptance an attempt is checked
in this order:

#. S of 0, or H0 below 256 S: error report, code 3;
#. (W + H0) - C, as a signed 32-bit number, above 2^20 (the span from W to
   the header start ends more than 2^20 chips ahead): range report;
#. otherwise the attempt joins the queue.

Up to two attempts wait behind the one in the searcher. While the queue is
full the parser holds the next attempt packet, the command FIFO fills and
``cmd_ready`` falls.

A time load is refused with error code 5 if the value is odd, whether or not
the block is idle, and with error code 4 if the value is even and the block
is not idle: an attempt is queued, searching, in the peak unit or in the
finger engine.

An accepted time load takes effect at the next word boundary. That is at once
if no word is partly assembled, and otherwise after the word in assembly has
been written. It then sets h = 2T, C = T, F = T and D = T, and clears the
ring-full mark. No sample is dropped. The load gives a time-loaded report
with the chip time it replaced, which is the chip that the first sample of the
next word would have had without the load. The parser takes no further word
until the load has taken effect, so no attempt can be accepted against the
old time. A load waits for up to three more sample instants, so samples must
keep arriving. A fabric reset does not cancel an accepted load, which takes
effect at its word boundary as usual. If the core side is still flushed then,
the time-loaded report is discarded and counted like any other report
completed during a flush.

Reports
-------

Every accepted packet that names an attempt ends in exactly one of these
reports for it: detection, expired, range, or error. A detection report with
paths may be followed by a busy or overrun report for the same attempt. A
time-load packet ends in exactly one time-loaded or error report.
Reports of one attempt leave in that order. Between attempts, and between an
attempt's report and an error or status report, the order is free.

The formatter keeps a 15-bit count of saturated symbols, which stops at
32,767. A status report copies it into w2 and clears it in the cycle in which
the report loads into the formatter's own-report slot. A flag in that same
cycle belongs to a symbol that entered the output queue in the cycle before,
and it starts the next count at 1. A symbol that enters the queue in cycle t
is therefore in a status report loaded in cycle s exactly when t <= s - 2.
Only a status report takes the count, and a core reset clears it. A status
report that a flush then discards loses its count, and it is counted as a
discarded report.

The count of discarded reports has 16 bits and stops at 65,535. In every
cycle of a flush it adds the reports that wait at the formatter's sources,
a report whose words have only partly entered the report FIFO included.
Words already in the report FIFO are lost without a count. A core reset
clears the count.

While ``rpt_ready`` is low, the report FIFO and the register that drives
``rpt_data`` take 17 words in all. The formatter then holds the rest of its
packet, and the report keeps its source, the own-report slot for the
parser's reports, until its last word has entered the FIFO. While that slot
is full, the parser holds the last word of every packet and every header
that gives an error report.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_port0.u_sram``, ``u_port1.u_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - chip buffer of antenna 0 and 1
   * - ``u_grid0.u_sram``, ``u_grid1.u_sram``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - energy grids, one 32-bit energy per offset at address t

The BIST inputs are tied inactive, A_DLY is tied to 1, and the bit mask is all
ones. Read data is registered in the cycle after the access. The wrappers
``each_sram_512x64`` and ``each_sram_512x32`` hold the macros.

Floorplan
---------

The outline is 4:1, with the long edges north (downconverter) and south
(decoder). The ratio holds for the die, which chip integration abuts, and it
was fixed from the measured area at RTL freeze. Synthesis at 18 lanes gives
623,344 um2 of standard cells. The scan swap adds about 15 um2 to each of the
8,114 flops (121,710 um2), and the four SRAMs take 459,645 um2. A starting
utilization of 52% then needs a core of at least 2,316,700 um2.

The power ring puts the core 20.16 um (42 sites) inside the die on the short
edges and 22.68 um (6 rows) inside it on the long ones, so the die is
40.32 um wider and 45.36 um taller than the core. With a core of N rows of
3.78 um, a 4:1 die is 4 x (3.78 N + 45.36) wide, and the core width is that
less 40.32 um, rounded to the 0.48 um site. 197 rows is the smallest count
whose core holds the area:

.. list-table::
   :header-rows: 1

   * - Rows
     - Core (um)
     - Core area (um2)
     - Die (um)
     - Die area (um2)
   * - 196
     - 3,104.64 x 740.88
     - 2,300,166, too small
     - 3,144.96 x 786.24
     - 2,472,693
   * - 197
     - 3,120.00 x 744.66
     - 2,323,339
     - 3,160.32 x 790.02
     - 2,496,716

The die is then 4.0003:1, within one site of 4:1, and its area is under the
2,497,000 um2 limit. The utilization is 51.5% at the floorplan. The clock
tree, repair and port buffers raise it to about 55%.

The SRAMs form one row against the north edge in R0, pins facing south:
grids EG0 and EG1 at the west end, then chip buffer CB0, a 200 um sample
channel, and CB1. The row spans the core, with gaps of 258.7 um between EG0,
EG1 and CB0. The sample pins, ``clk_core`` and
``rst_core_n`` enter through the channel, which holds only the sample input
registers. The capture unit and the arbiters sit just south of it. The
read-data registers and write staging sit in a band under the buffers, and the
broadcast root sits under the channel. Below that band the lanes are strung
west to east, lane 0 at the west, with the dump chain running west to the
energy unit. The west column holds the link, the command unit, the peak unit,
the energy unit and the grid ports, under EG0 and EG1 and beside the link
pins. The finger engine and the symbol pins are at the south centre, and the
scan ports on the east edge. Signals cross the SRAM row only through the
channel and the gaps, because the SRAMs block Metal1 to Metal4.

Floorplan scripts
~~~~~~~~~~~~~~~~~

The floorplan and the pin places are computed in Python and applied by the
router's Tcl stages. ``flow/floorplan.py`` reads the synthesized netlist, the
LEF views, the slow-corner Liberty and the frozen settings in
``flow/settings.tcl``. It finds each SRAM of ``sram_row`` by its master and
name pattern, places the row and the channel as described above, and sizes the
lane band from the largest lane's area after the scan swap. The channel takes
every register that the sample ports reach through combinational cells, even
where case analysis holds that logic constant. ``flow/pins.py`` expands
``flow/pin_order.txt``, checks that it lists every port exactly once, and
centres the pins of each edge segment on the routing tracks. Each script
writes a plan of Tcl ``set`` commands into the build folder, and
``flow/floorplan.tcl`` and ``flow/pins.tcl`` apply it with the router's
commands. The settings are kept only in ``flow/settings.tcl``. The Python
scripts read that file without running Tcl and stop on any line that is not a
plain ``set`` command.

Power
~~~~~

Standard cells use Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal
straps, with TopMetal2 block pins. Metal5 straps over each SRAM cross its
Metal4 supply pins. Signals route on Metal1 to Metal5. The static IR drop is
at most 3% on each rail.

Clock tree
~~~~~~~~~~

The ``clk_core`` root is at the centre of the core, with a trunk east and
west along the lane band, clock gates for each group of four lanes and each
unit, and the SRAM clock pins on the same tree. Skew over every ``clk_core``
sink, SRAM clock pins included, stays within 0.6 ns, because the stall and
the broadcast span the long axis.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - SRAM read to read-data register
     - 8.477 period - 0.25 uncertainty - 6.74 access with 5% derate leaves
       about 1.5 ns for the wire and setup, so the register sits at the pins
   * - broadcast root to the farthest lane input register
     - one cycle over about 1,500 um
   * - ``stall`` to every lane clock-gate enable
     - one cycle over about 1,800 um
   * - lane despread and accumulate
     - a 9-bit add and subtract, then an 18-bit add, in one cycle
   * - samples in, soft symbols out
     - 3.8 ns and 3.4 ns outside the block
   * - command link
     - 5.0 ns outside the block, in and out

Transition limits
~~~~~~~~~~~~~~~~~

The cell library allows transitions up to 2.51 ns at the slow corner, 30% of
the core period, which leaves delays at the edge of the characterized
tables. Both modes' constraints therefore set tighter limits:

.. list-table::
   :header-rows: 1

   * - Nets
     - Limit
     - Derivation
   * - data
     - 1.0 ns
     - an eighth of the 8.477 ns core period (1.06 ns), rounded down; the
       SRAM input pins' own limit is also 1.0 ns
   * - clock
     - 0.3 ns
     - the slowest clock transition of the tree at the slow corner is
       0.22 ns, at the output of a lane clock gate, so the limit leaves
       0.08 ns of margin

The shift mode sets the same values, because it times the same nets. The
clock tree aims at 0.12 ns at the register clock pins, because it would
otherwise take the 0.3 ns limit as its aim. The flow repairs data nets to
80% of the limit after placement, after the clock tree, on the global
routes and once more on the routed layout, because detailed routing and the
slow corner's extraction add to the estimated transitions. The scan ports
are released from case analysis for these repairs, since their nets are
constant in both modes but are held to the limits all the same.

Release 1.1 ECO
---------------

Release 1.1 adds the clipped-symbol count of the status report as a
functional ECO on the routed layout of release 1.0 (``10d6c96``), so that
every cell, pin and wire that release 1.0 placed stays where it is and the
chip's floorplan and budgets remain valid. The sources of release 1.1 are
those of release 1.0 with ``eco/clip_count.patch`` applied, and ``make``
checks that the patch applied to a copy of release 1.0 gives release 1.1's
RTL, testbench, model and cases (``afe59bd``), and that the checkout's RTL is
release 1.1's. Later releases that keep this layout may change the testbench,
model and cases without a new patch. The start layout is rebuilt by release 1.0's
own files and flow, which ``make`` takes from the repository's history, so a
checkout must hold that commit.

The patch was worked out by ``eco/patch_netlist.py`` (in release 1.1's
commit; release 2.1's ECO replaced the folder) from a listing of the
start layout (``eco/listing.tcl``) and the synthesized netlist of the new RTL.
Both netlists are simulated with 65,536 random patterns, in which every
register, macro output and input port is a free input named by its instance
and pin. A register input whose value differs from the start's, and every
register that the start lacks, is patched. The patch copies the new netlist's
cells back from those inputs to the first nets whose values the start already
has, and connects them there. A value with fewer than 128 ones or zeros in
the patterns (a wide AND, say) can match an unrelated net by chance, so such
nets are never reused, and constants come only from tie cells. The following
rules keep the start's structure:

* A start buffer tree whose loads are all patched inputs of one new net is
  taken over whole, and only its root driver changes.
* A start net at the fanout limit of 8 gets a new buffer, which takes the
  start load nearest the new one (a scan input where there is one).
* New registers become scan flops. Each joins the chain of its nearest
  ``clk_core`` flop, behind that flop, with the eight chains kept within one
  flop of each other, and takes its scan enable from the nearest leaf of the
  scan-enable tree.
* New registers join the clock tree at existing leaves of their clock with
  room for a load, and a new clock gate drives its registers through one
  clock buffer for each group of eight.
* Start cells left without loads are removed, back to the first net that is
  still read.

``eco/apply.tcl`` applies the patch to the start database, places the new
cells in free sites with every start cell locked, and routes only the
touched nets again. ``eco/repair.tcl`` then repairs transitions, setup and
functional hold, and in a second session shift hold, with every start cell
and every net that no patch cell touches held, so that only the patch's own
cells and nets change. Its hold margin is 0.05 ns, not the flow's 0.1 ns,
because the start meets hold with less than 0.1 ns on paths that the patch
does not touch. The flow's finish stage adds the fill. The routed netlist is
proved equal to the RTL (``make equivalence-routed``), and the sign-off's
``frozen`` check holds the placement, pins, pin order and outline to those
of the start.

Release 2.0 power changes
-------------------------

Release 2.0 lowers the workload power of release 1.2 (18.27 mW at the typical
corner) on a new layout with the same outline, pins and pin order. Every
report, soft symbol and cycle count stays as it is, and the testbench and its
ten cases are held fixed, so they judge function and give the activity of
every power figure. Flops and the clock tree take 72% of release 1.2's power
(``runs/power_analysis.rst``). A flop costs 37.4 fJ in each cycle in which
its clock pin toggles, whether or not it changes, so the changes below stop
clocks where no register changes, and build a tree that costs less to run.
No SRAM access is wasted on the workload, so the SRAMs are left as they are.

Enables
~~~~~~~

Each enable below is high in every cycle in which one of its registers must
change. Where it is low, the registers behind it keep a value that no output
reads until they are loaded again. The estimates are release 1.2's clock-pin
energy of the registers in the cycles that the new enable closes, with the
gated clock buffers below the gate, from the analysis.

.. list-table::
   :header-rows: 1

   * - Registers
     - Release 1.2 enable
     - Release 2.0 enable
     - Reason
     - Estimate (mW)
   * - lane input register (``u_lane[k].u_input_gate``, 21 flops a lane)
     - ``!stall``
     - ``!stall && (valid || active)``
     - the sample, code and flags are read only by the accumulator and the
       dump register, both behind ``active``, which is the registered
       ``valid`` of the load before, so the register stops one load after
       ``valid`` falls, with ``active`` at 0
     - 1.23
   * - grid read data (``u_grid[g].u_grid_port.rdata``, 32 flops a grid)
     - none
     - a read in the cycle before (new flag ``read_landing``)
     - the macro output changes only on a read (A_REN is ``~write``, and the
       kit's model holds A_DOUT through a write), so the register keeps the
       same word
     - 0.31
   * - PN and pass windows (``u_search.u_window_gate``, 54 flops)
     - ``advance``
     - ``advance && (in_stream || bcast_valid != 0)``
     - ``in_stream`` is the searcher's stream flag that the same edge
       shifts into ``bcast_valid[0]``. With no stream and no valid entry the
       windows would shift zeros into ``valid``, ``first`` and ``last`` and
       stale codes that no lane loads
     - 0.23
   * - command parser state and packet fields (``u_cmd.u_parser``, 29 flops)
     - none
     - ``flush || open || advance || complete || cut``
     - the parser state changes only on these events
     - 0.14
   * - capture sample registers (``u_capture.sample0``, ``sample1``)
     - none
     - ``smp_valid``
     - the slots read them only behind ``sample_valid``, which follows
       ``smp_valid`` by one cycle
     - 0.14
   * - finger fetch path state (``u_finger.g_antenna[a].u_fetch``, 13 flops
       each)
     - none
     - ``start || load_req || granted_now || read_valid``
     - the path state changes only on these events
     - 0.11
   * - time load and its tag (``u_cmd.u_parser.time_load``, ``load_tag``)
     - none
     - ``load_accept || time_taken``
     - the load changes only on these events
     - 0.04

Every new gate is the scan clock gate of the other units, open while
``scan_mode`` is 1, so every flop still shifts in scan mode. The sample
registers are port registers, and the sign-off's clock check holds their
clock arrival within its bound of the mean. The ``stall`` and lane-valid
enables keep their one-cycle budget over the lane band.

A mutant that holds one of these enables at 1 gives back release 1.2's
logic, so no run can catch it. Such survivors, and any other survivor in the
new logic, get a proof in ``make check-mutants`` that the registers keep
every value that an output reads, or a new case where a run can show them.
The mutant check runs on each RTL change before its layout, and the draws
with ``--seed 2``, ``3`` and ``4`` run again on the final RTL.

Clock tree
~~~~~~~~~~

The release 1.2 tree aimed at a 0.12 ns transition at the register pins and
started each gated branch with ``sg13g2_buf_16``, so 155 buffers above every
gate took 2.22 mW and 1,438 below them another 2.19 mW. Release 2.0 builds
the tree under the trunk from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8``, starts each branch with ``sg13g2_buf_8``, keeps at most
eight sinks a leaf (the cells' fanout limit), and aims at 0.2 ns at the slow
corner, two thirds of the 0.3 ns clock limit. The sign-off's clock check
bounds the clock pins at 150 ps at the typical corner as well. The mean
insertion delay of ``clk_core`` and ``clk_fab`` must stay within 0.1 ns of
release 1.2's at each corner (``clock_insertion.rst``), because the chip
balances its neighbouring registers against it. The aim sets the insertion
delay as well as the power, and 0.2 ns gives both. Delay buffers at the
``clk_fab`` port balance it against ``clk_core``, and stop before its mean
passes that of ``clk_core`` at the placement estimate, because routing
shortens the spread ``clk_core`` tree more than the lumped delay at the port.
The power of every buffer is in the figures. The skew limit of 0.6 ns is
unchanged.

Spare cells
~~~~~~~~~~~

The new layout places spare cells for metal-only changes after the release
(``flow/spares.tcl``, list in ``doc/integration.rst``). Each of 44 clusters
holds an inverter, a NAND2, a NOR2, a MUX2 and a scan flop, with a tie-low
cell on the gate inputs and a tie-high cell on the flop's reset. Each spare
flop holds its own output and takes its clock from the branch of the
nearest lane dump, capture slot or finger bank gate, which are open in 4% of
the workload's cycles or less, so it costs almost no clock power and still
shifts in scan mode. A gate with its enable tied low would stop the flops
altogether, but the timer reads its output as a constant in scan mode too
and leaves the scan input behind each flop untimed. There are 24 clusters in
the lane band, 4 at the mouth of the sample channel (outside its exclusive
region) and 16 over the finger engine. The spare flops join the eight
chains, which stay within one flop of each other. A metal-only change cuts
a spare gate's inputs from the tie net, or a spare flop from its hold loop,
and connects it to the nets of the change.

Measurement
~~~~~~~~~~~

Each change is measured by the sign-off's power check on a layout with the
same floorplan and settings that lacks only that change, or in a group whose
members are estimated apart. The enables are measured as one group against
the release 1.2 RTL on the same flow, because each is smaller than the
0.18 mW that two layouts of the same RTL can differ by. The tree is measured
against the release 1.2 tree on the same RTL. The spare cells are counted
in the figures and against the cell ceiling.

What stays
~~~~~~~~~~

The period of 8.477 ns at the slow corner with 5% OCV and 0.25 ns
uncertainty, 18 lanes and every unit and memory at full size, full scan in
eight balanced chains, the resets, the outline, the pins and pin order, and
the mutant bars of the default draw. The hand-off LEF keeps release 1.2's
outline, pins and obstructions, and only the pins' antenna figures, which
follow the wiring behind each pin, change with the new layout.

Release 2.1 metal-only ECO
--------------------------

Release 2.1 adds the soft-symbol range (Soft-symbol range) to the release
2.0 layout by connecting its spare cells, because the chip is built with
release 2.0's base layers. Only Metal1 to Metal5 and their vias change. No
cell is added, removed, moved, resized or renamed, fill, tap and decap cells
included, and the pins and the power grid on TopMetal1 and TopMetal2 stay as
they are. Up to ``85d4be1``, ``make`` took release 2.0 (``f9fb761``) from the
repository's history, rebuilt its routed database with its own flow, and
checked that ``eco/symmetric_range.patch`` applied to a copy of its sources
gave the checkout's RTL, testbench, model, cases and ``design.json``. The
ECO's scripts stay in ``eco/`` and run at that commit. Release 4.0 replaces
the layout (Release 4.0 and 4.1 layouts).

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

``eco/spare_eco.py`` reads a listing of the start layout
(``eco/listing.tcl``) and the synthesized netlist of the new RTL. The change
is written in it as 17 gates of the spare kinds:

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
     - Spare cells
   * - working copy of the bit
     - ``open ? setting : next``, clocked by the branch of the working
       copy's clock gate
     - flop, MUX2
   * - setting
     - ``next = address3 ? word[8] : copy``, clocked by the branch of the
       settings gate, which opens at the packet's commit
     - flop, MUX2
   * - range at the combiner
     - the setting, repeated by two inverters over about 1,000 um
     - two inverters
   * - lower bound
     - ``symbol[7:1] == 7'b1000000`` and the range
     - three NOR2 and two NAND2, then a NOR2 and a NAND2
   * - symbol bit 0
     - ``symbol[0] | (range & bound)``, in front of the buffer that drives
       the four queue entries
     - MUX2 with the cluster's tie-high
   * - saturation flag
     - ``flag | (push & range & bound & !symbol[0])``
     - NOR2, NAND2, MUX2 with the cluster's tie-high

The script finds the nets it reads in the start layout by their values. Both
netlists are simulated with 16,384 random patterns, in which every register,
macro output and input port is a free input named by its register or port.
The parser's select of address 3 and its header signal ``open`` are the
nets whose values equal the change of a scale bit's inputs when the other
copy of that bit flips, ``word[8]`` the input of the attempt window's bit 8,
and the symbol bits the inputs of the last queue entry. A net at the fanout
limit is not used, and a select found only inverted swaps the MUX2's data
inputs. Each gate is then placed on a spare of its kind. The symbol's gates
lie on the path into the queue, which had 2.35 ns of slack in release 2.0 by
the flow's timing and has the least after the change, so they are kept
within 320 um of the symbol's drivers and placed by an estimate of that
path's delay. The others are placed by wire length, the two flops near a branch of their gate with room for a
load. The placement is annealed with fixed seeds, so it repeats.

The patched netlist is compared with the new synthesis at every register
input and output port, on the random patterns and on 16,384 patterns whose
scaled symbol lies at -129, -128 or -127, because random register values
almost never give a symbol of exactly -128. A patch whose flag misses -128
passes the random patterns and fails the second set, and ``make`` runs it to
show that. The two spare flops are compared as the registers that they
become. The script writes only connections.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop leaves its hold loop and its lane-dump clock, and moves to
the nearest leaf of the clock gate that loads its register, with at most
eight loads on the leaf. Its reset moves from the tie-high cell to the
nearest leaf of the core reset net with room for a load, behind the reset's
scan bypass, so that both flops start at 0 after a core reset and in the
gate-level runs from every start state. Each flop stays on its scan chain at
its place, so the chains, their order and the scan listing are release
2.0's, but the patterns of release 2.0 no longer hold for the flops and the
registers behind the new logic.

Layout stage
~~~~~~~~~~~~

``eco/apply.tcl`` makes the connections on the start database, checks that
every cell keeps its master, place and orientation, removes the wires of the
touched nets and routes them again with the router's incremental global and
detailed routing, with antenna rules met by the routing alone. The sign-off
reads the start's final DEF in its ``[frozen]`` table, which holds the base
layers, pins, pin order and outline, and lists the power grid's TopVia1,
TopMetal1, TopVia2 and TopMetal2 as layers that must not change. The routed
netlist is proved equal to the RTL (``make equivalence-routed``).

Spare plan for the next layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative implements this plan (Compact derivative, Spare
cells). Release 4.0's layout of the block keeps the plan of release 2.0
(``flow/settings.tcl``).
The change found a spare of every kind within reach, but the plan of release
2.0 was short in three places:

* The lower bound reads a constant of seven symbol bits and took five NOR2
  within 320 um of the symbol's drivers, where the four finger clusters there
  hold four. The fifth came from lane cluster 6, 255 um away. Clusters over
  the finger engine get two NAND2 and two NOR2 each, and one cluster sits
  beside the combiner's output queue.
* The working copy's clock leaf took its eighth load, the fanout limit. The
  clock gates of the configuration registers keep one free load on every
  leaf, so that a new field joins the gate that loads it.
* The command link and the report formatter in the west column lie about
  550 to 1,150 um from the nearest cluster. This change did not need a
  spare there, because the parser's registers lie along the south edge
  beside finger clusters 28 and 32, but a change to the link or the reports
  would. Two clusters go in the west column, one by the report formatter and
  one by the link.

Compact derivative
------------------

The compact derivative ``revelstoke_each_compact`` (release 3.0) is the
block of release 2.1 laid out anew for the next modem ASIC. That chip gives
the block a slot of at most 2,000,000 um2 at 4:1, between the downconverter
on the north long edge and the decoder on the south long edge, with the
command link on the west short edge. Release 2.1 takes 2,496,716 um2 and
stays the hand-off of the current ASIC, and ``make signoff`` still builds
it as before.

The derivative's RTL is release 2.1's, unchanged, and its synthesized
netlist is byte for byte the synthesis of release 2.1's RTL, with the same
script and settings. The function, clocks, resets, modes, constraints
(``constraints/period.sdc``, ``func.sdc`` and ``shift.sdc``), port budgets, full scan in
eight balanced chains, clock gating, the 18 lanes and the four SRAMs are
therefore those of the sections above, and the module and its Liberty cell
keep the name ``revelstoke_each``. Only the layout differs: a smaller
outline, a narrower sample channel, a denser core and the spare plan of
Release 2.1 metal-only ECO (Spare plan for the next layout).

The derivative is a second configuration of the same flow. Its settings are
``flow/settings_compact.tcl``, which the stages read through
``FLOW_SETTINGS`` in place of ``flow/settings.tcl``. Its sign-off
configuration ``signoff/revelstoke_each_compact.toml`` includes the locked
``signoff/revelstoke_each_compact.limits.toml`` and adds the goals below.
``CONFIG_NAME=revelstoke_each_compact``, or a make target with the suffix
``-compact`` (``make signoff-compact``, ``make handoff-compact``), builds it
in ``build/compact`` and signs it off in
``build/signoff/revelstoke_each_compact``.

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
   * - ``die_area_um2``
     - 2,000,000 or less
   * - ``die_width_um / die_height_um``
     - 3.98 to 4.02
   * - ``power_mw`` on the workload, typical corner
     - 15.5 or less

Outline
~~~~~~~

The outline follows the derivation of the Floorplan section. With the ring
margins, a 4:1 die on a core of N rows is 4 x (3.78 N + 45.36) um wide, and
the core is 40.32 um narrower, rounded down to the 0.48 um site. 175 rows is
the largest count whose die fits the slot. The utilization is that of
release 2.1's 822,584 um2 of cells and 459,645 um2 of SRAMs in each core
(``runs/area_budget.rst``).

.. list-table::
   :header-rows: 1

   * - Rows
     - Core (um)
     - Core area (um2)
     - Die (um)
     - Die area (um2)
     - Utilization
   * - 174
     - 2,772.00 x 657.72
     - 1,823,200
     - 2,812.32 x 703.08
     - 1,977,286
     - 70.3%
   * - 175
     - 2,786.88 x 661.50
     - 1,843,521
     - 2,827.20 x 706.86
     - 1,998,435
     - 69.6%
   * - 176
     - 2,802.24 x 665.28
     - 1,864,274
     - 2,842.56 x 710.64
     - 2,020,037, over the slot
     - 68.8%

The die is 3.9997:1, within one site of 4:1. The core runs from
(20.16, 22.68) to (2,807.04, 684.18) um.

Area budget
~~~~~~~~~~~

``runs/area_budget.rst`` splits release 2.1's routed cell area by kind and by
region and carries each region into the derivative's floorplan. Every
standard cell but the fill counts:

.. list-table::
   :header-rows: 1

   * - Kind
     - Area (um2)
   * - logic from synthesis
     - 206,330
   * - registers at their synthesized size
     - 398,206
   * - registers, scan swap growth
     - 117,965
   * - registers, resized by repair
     - 457
   * - clock gates
     - 5,521
   * - clock tree, root and trunks included
     - 20,751
   * - timing repair
     - 36,811
   * - port buffers
     - 1,277
   * - hold buffers
     - 14,051
   * - scan-enable tree
     - 11,405
   * - spare cells
     - 5,109
   * - tie cells
     - 4,638
   * - lockup latch
     - 29
   * - antenna diodes
     - 33
   * - **total**
     - **822,584**

Only the buffers that span the outline follow it: the repeaters on nets
longer than 300 um (2,746 cells of 21,517 um2 along x, 187 cells of
2,070 um2 along y) and the clock buffers above the leaves (6,557 um2). Scaled
with the core, they save an estimated 3,243 um2, 0.4% of the cell area.
Registers, logic, hold buffers, port buffers and the scan-enable tree are
set by the netlist and do not shrink, so the derivative is budgeted at
release 2.1's full cell area. Each region of the floorplan then keeps its
cell area, and the densities become:

.. list-table::
   :header-rows: 1

   * - Region
     - Release 2.1
     - Compact derivative, planned
   * - gap EG0/EG1
     - 30%
     - 68%
   * - gap EG1/CB0
     - 24%
     - 54%
   * - sample channel
     - 9%
     - 18%
   * - staging band
     - 54%
     - 60%
   * - lane band
     - 45%
     - 44%
   * - west column
     - 48%
     - 65%
   * - south
     - 46%
     - 71%
   * - core less the SRAMs
     - 44%
     - 59%

The measures below would recover area if a smaller slot needs it. Their
estimates are from the budget, and none was applied, because the first
layout at 175 rows closed at 69.2% with +1.128 ns of setup slack and passed
every sign-off check but the record, which had no row yet
(``runs/compact_layout.rst``). Together they come to
about 25,000 um2, 3% of the cell area or 1.4 points of utilization.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate (um2)
     - Cost
   * - hold margin 0.05 ns instead of 0.1 ns, about 40% of the 14,051 um2 of
       hold buffers
     - 5,600
     - hold slack at sign-off moves from about +0.08 ns toward +0.03 ns
   * - global placement without timing drive, or with a lower buffering
       effort, against the 3,411 cells (25,438 um2) that it adds with
       +1 ns of setup slack to spare
     - 12,000, half of them
     - setup margin, and a placement that follows the nets less
   * - transition repair margin 10% instead of 20%
     - 3,000
     - transitions that miss after detailed routing
   * - a larger fanout for the scan-enable tree (1,169 cells, 11,405 um2,
       ``sg13g2_buf_2`` leaves at a fanout of 8) where shift timing allows
     - 2,000
     - shift-mode transitions
   * - the shorter long axis, which the layout takes by itself (repeaters
       and clock tree)
     - 2,300 and 700
     - none

Synthesis settings for area were not tried, because the derivative's
synthesis is release 2.1's.

Floorplan
~~~~~~~~~

The arrangement is release 2.1's: the SRAM row against the north edge in R0
with grids EG0 and EG1 at the west end, then CB0, the sample channel and
CB1, the read-data and staging band under the row, the lane band below it,
the west column under EG0 and EG1, and the finger engine and the symbol
pins at the south centre. The pins keep release 2.1's edges and order
(``flow/pin_order.txt``), 136 pins on four segments. These rules differ:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 2.1
     - Compact derivative
   * - die (um)
     - 3,160.32 x 790.02, 197 rows
     - 2,827.20 x 706.86, 175 rows
   * - ``utilization``, the floorplan check's target
     - 0.52 (51.5% at the floorplan)
     - 0.65 (65.1% at the floorplan)
   * - sample channel (``channel_width``)
     - 200 um
     - 120 um (120.32 um between CB0 and CB1)
   * - openings EG0/EG1 and EG1/CB0
     - 258.7 um
     - 132.00 um
   * - lane band
     - y 380.0 to 501.0 um, slots of 111.8 um
     - y 281.76 to 417.84 um, 18 slots of about 100.4 um from x 1,000.44 um
   * - placement density (cells over rows plus 0.15)
     - 0.56
     - 0.71
   * - spare clusters
     - 44
     - 47 (Spare cells below)
   * - free loads on configuration clock leaves
     - none
     - one on every leaf of the parser's settings and working-copy gates

The SRAMs keep their 15 um halo. Their lower-left corners are at y 492.84 um,
flush with the core's north edge, and at x 20.16 um (EG0), 568.80 um (EG1),
1,117.44 um (CB0) and 2,022.24 um (CB1), so CB1 is flush east. The fence of
the sample input registers, ``sample_valid`` and their clock gate (34 cells)
runs from x 1,917.24 to 2,007.24 um, and the sample pins, ``clk_core`` and
``rst_core_n`` enter between the halos at x 1,916.92 to 2,007.24 um. The
channel is narrower than release 2.1's because only 38 nets must cross it
before placement (below). The lane band keeps the lane density of 0.45, so
its narrower slots make it taller.

Before placement only the channel has terminals in the row. Its 38 nets are
the 32 sample register outputs, ``sample_valid``, ``clk_core``,
``rst_core_n``, the synchronized core reset, ``scan_en`` and ``scan_mode``.
After placement the gaps hold grid-port and CB0 read-data cells as well. The
tracks are the vertical Metal2 and Metal4 tracks between the SRAM bodies,
less the router's layer adjustment (``scripts/row_crossings.py``,
``runs/area_budget.rst``):

.. list-table::
   :header-rows: 1

   * - Opening
     - Width (um)
     - Tracks
     - Nets before placement
     - Nets routed
     - Nets per track
     - Release 2.1, nets per track
   * - EG0/EG1
     - 132.00
     - 369
     - 0
     - 155
     - 0.42
     - 0.27
   * - EG1/CB0
     - 132.00
     - 369
     - 0
     - 157
     - 0.43
     - 0.20
   * - channel
     - 120.32
     - 337
     - 38
     - 64
     - 0.19
     - 0.10

Spare cells
~~~~~~~~~~~

The derivative carries 47 clusters of spare cells (``flow/spares.tcl``,
listing in ``doc/spares_compact.rst``, ``make spare-listing-compact``). The
three clusters that the plan adds sit at the median place of the cells they
serve.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Place
     - Cells
   * - 24
     - lane band, 12 x 2
     - inverter, NAND2, NOR2, MUX2, scan flop
   * - 4
     - mouth of the sample channel
     - inverter, NAND2, NOR2, MUX2, scan flop
   * - 16
     - over the finger engine, 4 x 4
     - inverter, two NAND2, two NOR2, MUX2, scan flop
   * - 1 (link)
     - median place of the link's cells
     - inverter, NAND2, NOR2, MUX2, scan flop
   * - 1 (report)
     - median place of the report formatter's cells
     - inverter, NAND2, NOR2, MUX2, scan flop
   * - 1 (queue)
     - median place of the combiner's output queue entries
     - inverter, two NAND2, two NOR2, MUX2, scan flop

The gate inputs of each cluster are on a tie-low cell. Each flop holds its
own output and sits on a scan chain, as in release 2.0.

Each flop takes its clock from the nearest rarely open clock gate of its
cluster's domain: the lane dump, capture slot and finger bank gates of
release 2.0 (open in 4% of the workload's cycles or less) and the link's
FIFO word gates, the combiner's queue entry gates and the report
formatter's clipped and discard gates (0.02% or less,
``runs/power_analysis.rst``). The gate must lie within 400 um
(``spare_clock_reach``), and the flow stops otherwise. The link cluster's
flop is on ``clk_fab``, on the gate of ``u_link.u_cmd_fifo.u_word[4]``
187 um away. The report cluster's is on ``u_cmd.u_report.u_discard_gate``
(87 um) and the queue cluster's on ``u_finger.u_combine.g_entry[0]``
(49 um). No flop is more than 315.5 um from its gate.

Each flop takes its domain's reset from the start, instead of a tie-high
cell. The domain's reset is the root that most of the domain's registers
share (``u_core_reset.stage2`` for ``clk_core``, and
``u_link.u_fab_link_reset.stage2``, the reset of the link's fabric side, for
the link cluster), and the flop joins the nearest leaf of that reset's tree
with room for a load. Release 2.1's ECO had to rewire the resets of both
spare flops it used by hand, from the tie-high cells to core reset leaves
(Release 2.1 metal-only ECO, Clocks, resets and scan), because a flop that a
change takes into use must start at 0 after a reset and in the gate-level
runs from every start state. With the reset in place a change connects only
D and Q. The cost is 47 loads on the reset trees, and the spare flops are
held in reset like any register.

Every leaf of the parser's settings and working-copy gates
(``u_cmd.u_parser.u_settings_gate``, ``u_shadow_gate``) keeps one free load,
so that a new field joins the gate that loads it. After the tree is built,
``flow/cts.tcl`` splits each full leaf of these gates by a copy of its buffer
on the same parent, or, where the parent is full too, moves one load to
another leaf of the gate with two free loads. In the layout six leaves were
split and one load was moved, and the final leaves of the two gates carry 4
to 7 loads. The clock power rose by 0.10 mW from the first layout to the
second, for these leaves, the flops' new branches and one more ``clk_fab``
delay buffer (``runs/compact_layout.rst``).

Layout
~~~~~~

Two layouts were made at 175 rows (``runs/compact_layout.rst``). The first
kept release 2.1's spare plan and passed every sign-off check but the
record, which had no row yet. The second
adds the spare plan above and is the derivative's layout. Its sign-off run
with ``--record`` ended ``SIGNOFF PASS`` with 29 checks passed, and the
``frozen``, ``rebuilt``, ``levels`` and ``faults`` checks do not apply. The
figures below are from that run, the skew from ``make check-skew`` as well,
and the ends-fed IR drop from ``make ir-feed``, each on the layout it names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Compact derivative
   * - utilization
     - 55.2%
     - 69.2%
   * - cell area (um2)
     - 822,584
     - 816,600
   * - wire length (um)
     - 2,533,424
     - 2,366,199
   * - setup slack, slow corner
     - +1.010 ns
     - +1.144 ns
   * - hold slack, fast corner, both modes
     - +0.081 ns
     - +0.086 ns
   * - ``clk_core`` skew by ``make check-skew``, slow and fast
     - 0.451 ns, 0.215 ns
     - 0.524 ns, 0.219 ns
   * - static IR drop, sign-off
     - 0.072%
     - 0.058%
   * - static IR drop fed at the pin ends (``make ir-feed``), VDD and VSS
     - 0.203% on VDD
     - 0.192%, 0.187%
   * - power on the workload, typical corner
     - 15.092 mW
     - 15.260 mW
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The sign-off itself measured a ``clk_core`` skew of 0.312 ns. The worst
setup path is an SRAM read, as in release 2.1
(``u_port1.u_sram.u_sram/A_DOUT[28]`` to ``u_port1.g_entry[1].value[28]``),
and the worst hold path a command input into the link's FIFO
(``cmd_data[19]`` to ``u_link.u_cmd_fifo.words[83]``). The denser core
shortens the wires, but the clock tree's insertion delay and power rise.
The sign-off's power check and ``make power-analysis-compact`` split the
power as follows (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.1
     - Compact derivative
   * - lanes
     - 6.974
     - 6.980
   * - chip-buffer ports and SRAMs
     - 3.016
     - 2.971
   * - clock tree shared above the gates
     - 1.267
     - 1.519
   * - broadcast and code generator
     - 1.141
     - 1.124
   * - link, command and resets
     - 0.783
     - 0.768
   * - searcher
     - 0.616
     - 0.642
   * - grid ports and SRAMs
     - 0.446
     - 0.435
   * - finger engine
     - 0.435
     - 0.377
   * - energy and peak search
     - 0.332
     - 0.356
   * - capture
     - 0.071
     - 0.074
   * - spare cells
     - 0.013
     - 0.015

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.1
     - Compact derivative
   * - clock tree buffers
     - 2.994
     - 3.181
   * - clock gates
     - 0.443
     - 0.454
   * - flops
     - 6.602
     - 6.620
   * - logic
     - 2.206
     - 2.156
   * - SRAMs
     - 2.847
     - 2.849

The derivative's checks beside the sign-off passed: scan shift on all eight chains and its
bad case, equivalence of the routed netlist and of the synthesized and
placed netlists with the RTL, the reset check on the netlist and the RTL,
the skew check, the floorplan check on the final layout (die area 1,998,435
um2, aspect 3.9997), the hand-off readback (141 rows agree) with its bad
case, ``make ir-feed`` and the scan listing's bad case. The checks that
read only the RTL (``check-chip-time``, ``check-clip-count``,
``check-discard-count``, ``check-link``, ``check-mutants``) are not part of
``make signoff-compact``, because the RTL is release 2.1's. The mean insertion delays and the hand-off views
are listed in ``doc/integration.rst``.

Faster grade
~~~~~~~~~~~~

The next modem ASIC serves a second card revision whose reference gives
the block 122.88 MHz, 100 times the chip rate. The compact derivative is
therefore signed off at two grades on one layout: ``revelstoke_each_compact``
at 117.96 MHz (8.477 ns, 96 core cycles a chip) and
``revelstoke_each_compact_x100`` at 122.88 MHz (8.138 ns, 100 core cycles a
chip). The function is the same at both, because the block counts chips by
its sample instants, two a chip, and not by core cycles. The workload's
slowest segment takes 14,924 cycles at both grades, the 14,896 of a segment
without stalls and its stalls. That is 155.5 chips at 96 cycles a chip and
149.2 at 100, within the 256 chips of air time (24,576 and 25,600 cycles).

The core period is set in one file for each grade,
``constraints/period.sdc`` (8.477 ns) and ``constraints/period_x100.sdc``
(8.138 ns), which the tools read ahead of ``constraints/func.sdc``. Every
figure of ``func.sdc`` that follows the core clock is derived from that
period: the bound of the crossings and reset pins, and the scan ports'
budget of a quarter period in functional mode. The port budgets in ns, the
fabric clock at 10 ns and the shift mode at 25 MHz are the same at both
grades. The faster grade's configuration reads ``design_x100.json``, which
``scripts/grade_design.py`` writes from ``design.json`` with ``clk_core`` at
8.138 ns, the bench run ``workload_x100`` added and ``inserted_chip`` left out,
because a bench has twelve runs at most and the inserted chip does not
depend on the core period. That case holds the frames of ``workload`` with a sample instant every 50 core
cycles instead of 48, so power is measured at the air rate of 122.88 MHz over
the same air time. ``CONFIG_NAME=revelstoke_each_compact_x100``, or a make target with
the suffix ``-x100``, reaches ``build/compact`` and
``flow/settings_compact.tcl`` and never builds a layout of its own. Its
sign-off run, own checks, power analysis and hand-off constraints and timing
models are its own.

The synthesis and the layout are built against the 117.96 MHz constraints,
and release 3.0's routed layout serves both grades unchanged. On it the
faster grade passes every check with a setup slack of +0.805 ns at 8.138 ns
and takes 15.409 mW on ``workload_x100``, against 15.260 mW at 117.96 MHz.
The power that rises with the clock is that of the clock tree above the
gates, the gate cells, the SRAMs' idle clocks and the registers behind no
gate, 3.280 mW at 117.96 MHz by ``make power-analysis-compact``, which
gives an estimated rise of 4.17% of it, 0.137 mW. The gated branches, the
registers behind them, the logic and the SRAM accesses spend the same energy
per unit of work at both grades, because every gate but six opens for the
same number of cycles (``runs/power_grades.rst``).

Release 4.0 and 4.1 layouts
---------------------------

Release 4.0 mends the short PN codes (PN generators) and the link flush
(Link flush), and release 4.1 adds the core side's request flop of the link
flush. The changes add logic to both code generators, the flush handshake
and both FIFOs, which no spare plan can carry, so both layouts are made anew
from the RTL. The block ``revelstoke_each`` is synthesized and laid
out by ``make`` with ``flow/settings.tcl``, on the outline, pins, pin order
and supply pins of release 2.0, and the compact derivative with
``flow/settings_compact.tcl`` on its release 3.0 outline. Both grades of the
derivative read its one layout, as before. Every layer of both GDS changes,
and so do the netlists, parasitics, timing models and scan chains.

Hand-off timing views
---------------------

Each hand-off carries a functional and a test-mode timing model at the slow,
typical and fast corners, each written with that corner alone loaded, on the
platform's copy of the cell library that the sign-off reads. The functional
models come from ``func.sdc`` and the grade's period file, the test-mode
models from ``shift.sdc`` with ``scan_en`` left free, so that they hold the
arcs of ``scan_en`` and time shift and capture at the tester rate. Neither
reads a driving cell, which would be counted into every arc.

A model holds the block's clock insertion inside its arcs, so a bound set
with ``set_max_delay -ignore_clock_latency`` cannot be carried by an arc. In
functional mode three pins of each layout have only such paths, and their
models give them no arc. Their bounds go to the chip as constraints of
their own, timed on the netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - Pin
     - What it reaches in functional mode
     - What the bound rests on
   * - ``rst_core_n``
     - the asynchronous resets of the core reset synchronizer and the link
       reset synchronizers of both domains, and the sets of the flush request
       flops in ``clk_fab`` and ``clk_core``
     - every flop it reaches samples it through a two-flop synchronizer
       (Clocks and resets, Link flush), which the sign-off's crossings check
       confirms for the pin (scheme ``reset``); ``make check-link`` releases
       both resets at random times against both clocks and checks that the
       link closes and reopens within its bounds
   * - ``rst_fab_n``
     - the fabric reset synchronizer, the link reset synchronizers and the
       flush request flops
     - as ``rst_core_n``
   * - the one scan input whose chain starts on ``clk_fab`` flops
       (``scan_in[2]`` in release 2.1, ``scan_in[1]`` in the derivative)
     - the scan data pin of that chain's first flop
     - ``scan_en`` is 0 in functional use, so the scan data never reaches a
       register. The equivalence checks prove the netlists equal to the RTL
       with ``scan_en`` held at 0, and the path is bounded only because the
       timer still checks the scan data pin against ``clk_fab``. In test mode
       the path is timed at the tester rate and has its arc.

A reset pin's bound of one core period keeps the release of every
synchronizer it reaches within one cycle, and the synchronizers absorb any
arrival within that bound. Neither pin has a hold check.

The test-mode models add a margin of 45 ps to the setup tables of
``scan_en`` (``flow/model_margins.txt``). The pin reaches its first buffer
over about 0.2 pF of wire, and for edges slower than about 0.15 ns at the
pin the model writer's tables read its setup up to 40 ps shorter than the
netlist.

References
----------

The search follows the single code generator with offsets taken from delayed
samples and the adaptive detection threshold of J.-W. Kim et al., "A
Development of DS/CDMA MODEM Architecture and Its Implementation", sections
IV.1 (initial acquisition) and IV.3 (automatic threshold setting). The
finger engine's pilot-aided coherent demodulation follows section III.4 (data
demodulation) of the same paper. The receiver partitioning follows H. M.
Chang, S. R. Ryu and M. H. Sunwoo, "Design of a DSSS MODEM Architecture for
Wireless LAN", section II.3 (receiver architecture).
