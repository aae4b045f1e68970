Revelstoke-EACH interface
=========================

This is what is seen at the ports of ``revelstoke_each``, fully enough to
verify the block from outside. The function behind it is in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north, channel
     - core clock, 117.96 MHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - north, channel
     - core reset, active low
   * - ``clk_fab``
     - in
     - 1
     -
     - west
     - fabric clock, 100 MHz
   * - ``rst_fab_n``
     - in
     - 1
     - asynchronous
     - west
     - fabric reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - north, channel
     - one sample instant for both antennas
   * - ``smp_ant0_i``, ``smp_ant0_q``, ``smp_ant1_i``, ``smp_ant1_q``
     - in
     - 8 each
     - ``clk_core``
     - north, channel
     - two's complement samples
   * - ``sym_valid``
     - out
     - 1
     - ``clk_core``
     - south, centre
     - soft symbol offered
   * - ``sym_ready``
     - in
     - 1
     - ``clk_core``
     - south, centre
     - decoder takes the symbol
   * - ``sym_data``
     - out
     - 8
     - ``clk_core``
     - south, centre
     - soft symbol, two's complement
   * - ``sym_first``, ``sym_header``, ``sym_last``
     - out
     - 1 each
     - ``clk_core``
     - south, centre
     - first symbol of a frame, header symbol, last symbol of a frame
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 32
     - ``clk_fab``
     - west
     - command words
   * - ``cmd_ready``
     - out
     - 1
     - ``clk_fab``
     - west
     - command word taken
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 32
     - ``clk_fab``
     - west
     - report words
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_fab``
     - west
     - report word taken
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - tester
     - east
     - test mode, shift enable
   * - ``scan_in``
     - in
     - 8
     - tester
     - east
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - tester
     - east
     - chain outputs

Every input is driven by ``sg13g2_buf_4``. Output loads are 10 fF, and 20 fF
on the command link.

Transfers
---------

``sym_*``, ``cmd_*`` and ``rpt_*`` are valid/ready interfaces: a word moves on
a rising edge of its clock where valid and ready are both 1. A valid word and
its flags hold until taken. ``cmd_valid``, ``cmd_data`` and ``rpt_ready``
change at rising edges of ``clk_fab`` within their budgets, and a card
controller that shares ``rst_fab_n`` may also clear them at once as the pin
falls, at any phase of ``clk_fab``. ``smp_valid`` has no ready: an instant is taken on
every edge where it is 1 and the core is out of reset.

.. list-table::
   :header-rows: 1

   * - Condition
     - ``cmd_ready``
     - ``rpt_valid``
     - ``sym_valid``
     - samples
   * - ``rst_core_n`` low, or its synchronizer not yet released
     - 0, from a ``clk_fab`` edge
     - 0, from a ``clk_fab`` edge
     - 0
     - dropped
   * - ``rst_fab_n`` low, or its synchronizer not yet released
     - 0
     - 0
     - as usual
     - taken
   * - link flush not yet complete
     - 0
     - 0
     - as usual
     - taken

``cmd_ready``, ``rpt_valid`` and ``rpt_data`` change only at a rising edge of
``clk_fab`` while ``rst_fab_n`` is high, and ``sym_valid``, ``sym_data``,
``sym_first``, ``sym_header`` and ``sym_last`` only at a rising edge of
``clk_core`` while ``rst_core_n`` is high. ``cmd_ready`` and ``rpt_valid`` fall
at once with ``rst_fab_n``, which the card controller shares, and the
soft-symbol outputs change at once when ``rst_core_n`` falls, so the channel
decoder must be reset with ``rst_core_n``. A command word offered at the
``clk_fab`` edge that meets a fall of ``rst_fab_n`` never takes effect,
whether or not the controller saw ``cmd_ready`` at 1 there, and neither does
any word the controller did not offer: the flush discards it with the
command FIFO. No report word is handed out from the fall of ``rst_fab_n``
until the link has reopened. After ``rst_core_n`` falls
``cmd_ready`` and ``rpt_valid`` fall at one of the next three rising edges of
``clk_fab``. A command word taken at those edges is discarded with the rest of
its packet, and a report word handed out there belongs to a report whose
remaining words are lost.

The link reopens after a flush of both FIFOs (see the specification, Link
flush). ``cmd_ready`` is 1 again within 10 ``clk_fab`` cycles plus 8
``clk_core`` cycles after the later of the two reset pins rises, and never
before the second ``clk_fab`` edge after that. The first edge at which it is
1 takes a command word that is offered there. The core reset's synchronizer
releases at the second rising edge of ``clk_core`` after ``rst_core_n`` rises,
or at the third where its first stage resolves late. Samples presented while
``rst_core_n`` is low and at the edges up to the release are dropped, and a
sample presented at the first ``clk_core`` edge after the release is taken as
half-chip 0.

Packets
-------

Packets on both links are a header word and ``length`` payload words.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [31]
     - 1
   * - [30:27]
     - opcode
   * - [26:22]
     - 0 (ignored on commands)
   * - [21:16]
     - length, payload words that follow
   * - [15:8]
     - tag, returned in the reports of the packet
   * - [7:0]
     - 0 (ignored on commands)

Payload words have bit 31 at 0 and carry 31 bits. A value wider than 24 bits
is sent as two words: bits [23:0] first, the rest from bit 24 next, in bits
[7:0] and up of the second word. Unused payload bits are 0 in reports and
ignored in commands.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Length
     - Payload
   * - 1
     - configuration
     - 1 to 16
     - one register write a word: address in [30:24], value in [23:0]
   * - 2
     - time load
     - 2
     - chip time T: w0 [23:0] = T[23:0], w1 [7:0] = T[31:24]
   * - 3
     - attempt
     - 8
     - w0 [23:0] = W[23:0]; w1 [7:0] = W[31:24]; w2 [27:20] = S,
       [19:0] = H0; w3 [20:0] = mask[20:0]; w4 [20:0] = mask[41:21];
       w5 [20:0] = long-code state[20:0]; w6 [20:0] = state[41:21];
       w7 [14:0] = short I state, [29:15] = short Q state, each any of
       the 32,768 states of its sequence (0 is the zero inserted after the
       run of 14 zeros)
   * - 4
     - status
     - 0
     -

The command parser handles framing as follows:

* a payload word where a header is expected is discarded without a report;
* a header whose opcode is not in the table gives error code 1, and the words
  up to the next header are discarded;
* a header whose length differs from the table's gives error code 2, and the
  words up to the next header are discarded;
* a header that arrives before the last payload word of a packet ends that
  packet with error code 2 (tagged with the cut packet's tag), and starts a
  new packet.

A packet takes effect when its last word is taken from the FIFO. An accepted
time load is the exception: it takes effect at the next chip-buffer word
boundary, and the parser takes no further word until then.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Field
     - Reset value
   * - 0
     - [7:0]
     - threshold factor F, 4.4 unsigned
     - 0x30 (3.0)
   * - 0
     - [11:8]
     - noise shift k
     - 2
   * - 1
     - [7:0]
     - header Walsh index
     - 1
   * - 1
     - [11:8]
     - header spreading factor, log2 (2 to 8)
     - 6
   * - 1
     - [23:12]
     - header symbol count
     - 4
   * - 2
     - [7:0], [11:8], [23:12]
     - data Walsh index, log2 spreading factor, symbol count
     - 2, 5, 8
   * - 3
     - [4:0]
     - scale shift r
     - 16
   * - 3
     - [8]
     - soft-symbol range: 0 for -128 to 127, 1 for -127 to 127
     - 0

Other bits of a word are ignored. A word with another address, or with a log2
spreading factor outside 2 to 8, is not applied, and the packet gives one
error report with code 3 after its other words have been applied. Writes take
effect for attempts accepted after the packet. The soft-symbol range is the
exception: no attempt latches it, and it applies to each symbol as the symbol
enters the finger engine's output queue (see Where requests meet).

Reports
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Length
     - Payload
   * - 1
     - detection
     - 6 + 3P
     - w0 [23:16] = S, [2:0] = P; w1, w2 = threshold T (36 bits);
       w3, w4 = noise mean N (32 bits, 25.7 unsigned), the mean energy of one
       offset in one segment, so that T = (N x S x F) >> 11; w5 [23:0] =
       largest segment cycle count, saturated at 2^24 - 1; then for each
       path, strongest first: offset in [8:0], energy[23:0], energy[31:24]
   * - 2
     - error
     - 1
     - [7:0] = code
   * - 3
     - expired
     - 1
     - [7:0] = segment index s
   * - 4
     - range
     - 0
     -
   * - 5
     - busy
     - 0
     -
   * - 6
     - overrun
     - 0
     -
   * - 7
     - status
     - 4
     - w0, w1 = chip time C; w2 [15:0] = reports discarded by a flush,
       saturating; w2 [30:16] = soft symbols saturated since the previous
       status report, saturating at 32,767; w3 [1:0] = attempts waiting, [2]
       searcher busy, [3] peak unit busy, [4] finger engine busy
   * - 8
     - time loaded
     - 2
     - w0 [23:0] = replaced chip time[23:0], w1 [7:0] = replaced chip
       time[31:24]

The tag of an attempt's reports is the tag of its attempt packet, and the
tag of a time-loaded report is that of its time-load packet. The replaced
chip time R is the chip that the first sample of the next word would have had
without the load. Counting samples from 0 at the previous core reset, or at
the previous time load to chip C0 (0 after a reset), sample 2 (R - C0) is the
first sample of the loaded chip T, phase 0. Error codes: 1 unknown opcode, 2 wrong length or cut packet, 3 bad field, 4 time
load while busy, 5 odd time load.

A soft symbol is saturated when its scaled value lies outside the range, so
that it leaves as 0x7f, or as 0x80 in the range -128 to 127 and 0x81 in the
range -127 to 127. A value of exactly 127, or of the lowest symbol of the
range, leaves the same way but is not saturated. Header and data symbols
count alike. A symbol is counted when it enters the finger engine's output
queue, whether or not the decoder has taken it, and by the range in force in
that cycle. The parser takes a status header from the command FIFO only while
the report formatter's own-report slot is free, because an error, range or
time-loaded report may still hold it, and loads the status report into the
slot in that cycle. The report takes the count of that cycle, and the count
starts again from there. Error, range and time-loaded reports neither take
nor clear it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - sample write and search read on one chip-buffer port
     - the write takes the cycle; ``stall`` rises for one cycle and the whole
       search pipeline holds; no chip is lost or repeated
   * - sample write or search read against a finger read
     - the finger read waits for a free cycle; the search never stalls for it
   * - energy read-modify-write and peak search
     - they use different grids; an attempt waits for a grid whose peak
       search is unfinished
   * - configuration packet against running and queued attempts
     - accepted attempts keep the configuration latched at acceptance, except
       the soft-symbol range, which no attempt latches
   * - range write that takes effect while a frame is going out
     - a symbol that enters the output queue in or before the cycle in which
       the packet's last word is taken keeps the old range, and every later
       one has the new range, so one frame can carry both. Symbols already
       in the queue leave as they entered.
   * - status report loaded around a range write
     - each symbol counts by the range in force when it entered the queue. A
       symbol of -128 that entered before a write of 1 is not in the count,
       and one that entered after it is.
   * - an even time load against any attempt in the block
     - refused with error code 4; nothing changes
   * - accepted time load against a partly assembled word
     - the load waits for the word's remaining samples and takes effect after
       its write; the next sample is half-chip 2T and no sample is dropped
   * - command packet behind an accepted time load
     - the parser holds it until the load has taken effect; ``cmd_ready``
       falls once the 8-word command FIFO is full
   * - fabric reset while an accepted time load waits
     - the load takes effect at its word boundary as usual. Its time-loaded
       report is discarded and counted if the core side is still flushed
       then, and sent otherwise.
   * - attempt packet with two attempts waiting
     - the parser holds it until a place frees; ``cmd_ready`` falls once the
       8-word command FIFO is full
   * - detection with paths while the finger engine is busy
     - the attempt waits in the engine's hold register, and the next one in
       the peak unit. The engine takes them in detection order and makes the
       busy and overrun tests as it takes each.
   * - end of a search while the peak unit holds an attempt
     - the searched attempt waits in the hand-off slot, and its detection
       report waits with it. The searcher may search one more attempt and
       then waits with it. Queued attempts may expire meanwhile.
   * - report FIFO full (16 words)
     - the formatter waits; the units that report wait with it
   * - status report loaded while saturated symbols enter the output queue
     - the report loaded in cycle s carries the count of cycle s, which holds
       the symbols that entered the queue up to cycle s - 2, and the count
       is cleared in cycle s
   * - saturated symbol flagged in the cycle in which a status report loads
     - the symbol entered the queue in cycle s - 1 and is flagged in cycle
       s. It is not in that report, and the next count starts at 1 with it.
   * - core reset against the saturated-symbol count
     - the count returns to 0. The next status report counts only symbols
       that enter the queue after the reset.
   * - core reset with the soft-symbol range at -127 to 127
     - the range returns to -128 to 127 with the rest of the configuration.
       The frame under way ends as any frame cut by a core reset, and later
       frames leave -128 and below as 0x80 until a packet sets the bit again.
   * - fabric reset after a status report has been loaded
     - a status report that the flush discards takes its saturated-symbol
       count with it, because the count was cleared when the report was
       loaded. The next status report counts only the symbols after that
       load. The discarded report is counted in w2 [15:0] like any other.
   * - reports from several units in one cycle
     - each report leaves whole, never interleaved; their order is free
   * - core reset against a transfer on any port
     - see the table under Transfers; an attempt, a frame and a packet in
       progress are dropped, with the command words taken before
       ``cmd_ready`` falls
   * - fabric reset during a report
     - the report's remaining words are lost; reports completed while the
       core side is flushed are counted and dropped
   * - reset of either domain against a packet already whole in the command
       FIFO
     - the packet takes effect if the core side takes its last word before
       the flush reaches it, and is lost otherwise. The core side closes within
       four ``clk_core`` edges of the time either pin falls, so the last words
       taken before the reset are lost too where the parser has not yet read
       them
   * - reset of either domain while the link is still flushing after
       another
     - the running flush covers it, or another flush follows; the link
       reopens within the bound under Transfers after the later reset ends
   * - first cycle after either reset
     - a sample or ``sym_ready`` is taken as usual in the first ``clk_core``
       cycle; a command word is taken at the first edge at which
       ``cmd_ready`` is 1 again
