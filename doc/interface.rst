Tolosar-TRF interface
=====================

Tolosar-TRF receives four streams of 64-bit emulator bus transactions, finds those that match programmed comparators,
compresses them into variable-length records and keeps them in one circular buffer per port until a trigger freezes
every buffer. The host then reads all four buffers, one after the other, through the readout port. This note gives
what is seen at the ports and registers, fully enough to build a testbench from. The design is built with 18
comparators per port (``COMPARATORS`` in ``trf_pkg``, which may be 4 to 18).

Clocks and phases
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk_src``
     - 6.4516 ns
     - input; all core logic
   * - ``clk_div2``
     - 12.9032 ns
     - made inside from ``clk_src``, rises on every second ``clk_src`` rising edge
   * - ``clk_div4``
     - 25.8064 ns
     - made inside from ``clk_src``, rises on every fourth ``clk_src`` rising edge, always together with ``clk_div2``
   * - ``pclk``
     - 20 ns
     - input, asynchronous to ``clk_src``

The divided clocks are not outputs. Each one is shown at the boundary by a toggle register:
``probeN_phase`` changes value right after every ``clk_div2`` rising edge, and ``readout_phase`` right after every
``clk_div4`` rising edge. We call a ``clk_src`` rising edge after which ``probeN_phase`` has a new value a *half-rate
edge*, and one after which ``readout_phase`` has a new value a *quarter-rate edge*.

After ``rst_n`` rises:

- every phase output is 0 until its first change, which comes within 16 ``clk_src`` cycles;
- the four ``probeN_phase`` outputs change on the same ``clk_src`` edges, exactly every second edge from the first
  change on;
- ``readout_phase`` changes exactly every fourth edge, and each of its changes falls on an edge on which the
  ``probeN_phase`` outputs change too.

This phase holds until the next ``rst_n``. ``presetn`` does not move it. Because the reset synchronizer may release on
either of two ``clk_src`` edges, a neighbour must find the phase from these outputs after every ``rst_n``, not from its
own count.

Startup window
~~~~~~~~~~~~~~

``probeN_ready`` and ``readout_valid`` stay 0 until their phase output has changed 4 times after ``rst_n`` rises.
A neighbour uses these 4 changes to align its transfers to the half-rate or quarter-rate edges. No transfer can take
place on either interface before the window ends.

Timestamp
~~~~~~~~~

The block counts ``clk_src`` rising edges in a 48-bit timestamp. The timestamp *of an edge* is 16 at the edge on
which ``probe0_phase`` first changes after ``rst_n`` rises, and one more at each later ``clk_src`` edge. The freeze
timestamp in a drain header is the timestamp of the edge named there.

Probe ingress
-------------

Each of the four ports has its own interface on the half-rate edges. A beat is transferred at a half-rate edge when
``probeN_valid`` and ``probeN_ready`` are both 1 just before it. The receiver must hold ``probeN_valid`` and
``probeN_data`` until the beat is transferred, and may change them only right after a half-rate edge.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``probeN_valid``
     - in
     - 1
     - a beat is offered
   * - ``probeN_data``
     - in
     - 128
     - two transactions, the first in bits 63:0 and the second in bits 127:64
   * - ``probeN_ready``
     - out
     - 1
     - registered on ``clk_div2``; 1 from the end of the startup window until the next ``rst_n``
   * - ``probeN_phase``
     - out
     - 1
     - toggle register on ``clk_div2``

``probeN_ready`` never falls while ``rst_n`` is high: the port never stalls, and each port takes one transaction per
core cycle. Congestion is handled by the ranker, which drops records and counts them (see Capture).

Transaction fields
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - channel (0 to 255)
   * - 55:32
     - address
   * - 31:0
     - data

The comparators use the whole transaction and its address field. The compressor keeps one previous value per channel.

Readout
-------

One 64-bit word is offered on each quarter-rate edge while data is waiting. A word is transferred at a quarter-rate
edge when ``readout_valid`` and ``readout_ready`` are both 1 just before it. ``readout_valid`` and ``readout_data``
are registered on ``clk_div4`` and hold until the word is taken. With ``readout_ready`` held at 1 the port moves one word
on every quarter-rate edge of a drain, from its first word to its last.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``readout_valid``
     - out
     - 1
     - a word is offered
   * - ``readout_data``
     - out
     - 64
     - the word
   * - ``readout_ready``
     - in
     - 1
     - the host takes the word
   * - ``readout_phase``
     - out
     - 1
     - toggle register on ``clk_div4``

The readout has no framing signal. A drain is the four port drains in port order, each beginning with its header
(see Drain format), so the host finds every boundary from the word counts.

Cross-trigger
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``cross_trigger_in``
     - in
     - sampled on every ``clk_src`` edge; a level that a sequencer level can wait for
   * - ``cross_trigger_out``
     - out
     - 1 for exactly one ``clk_src`` cycle when the trigger fires, if ``TRIGGER_CONTROL.cross_out`` is 1

APB
---

The register port is APB (``pclk``, ``presetn``) with a setup phase (``apb_sel`` = 1, ``apb_enable`` = 0) and an
access phase (``apb_enable`` = 1) that lasts until ``apb_ready`` is 1. ``apb_rdata`` and ``apb_slverr`` are valid in
that cycle. Every access takes several ``pclk`` cycles, because it is carried out in the core domain through a
request and acknowledge handshake. Byte address bits 1:0 are ignored, and every register is 32 bits wide. Bits that
no field names read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - ``apb_addr[15:12]``
     - target
   * - 0
     - top registers
   * - 1 to 4
     - registers of port 0 to 3
   * - 5 to 15
     - none: the access ends with ``apb_slverr`` and has no effect

An access also ends with ``apb_slverr`` and no effect when the core is in reset when it starts, or when ``rst_n`` is
asserted while it is under way, except as given under Resets. A read of an unused address inside a target returns 0 and
a write there has no effect; both end without error.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54524601
   * - 0x004
     - ``CONTROL``
     - WO, reads 0
     - bit 0 ``arm``, bit 1 ``force``
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``triggered``, bits 5:4 ``level``, bits 11:8 ``frozen`` (one per port), bit 12 ``draining``,
       bit 13 ``drained``. ``level`` keeps the level at which the trigger fired until the arm. ``draining`` is 0 once
       ``drained`` is set, and the arm that clears the trigger clears ``drained``.
   * - 0x00C
     - ``TRIGGER_CONTROL``
     - RW
     - bits 2:0 ``levels`` (0 disables the sequencer, 1 to 4, and 5 to 7 act as 4), bit 8 ``cross_out``
   * - 0x010 + 0x10 L
     - ``LEVEL_MASK_LO`` (L = 0 to 3)
     - RW
     - bit 16 p + c: comparator c of port p, for ports 0 and 1; the bit of a comparator that is not built reads 0
   * - 0x014 + 0x10 L
     - ``LEVEL_MASK_HI``
     - RW
     - the same for ports 2 and 3 (bit 16 (p - 2) + c); the bit of a comparator that is not built reads 0
   * - 0x018 + 0x10 L
     - ``LEVEL_CONTROL``
     - RW
     - bit 0 ``cross_in``: ``cross_trigger_in`` satisfies this level
   * - 0x060
     - ``TIMESTAMP_LO``
     - RO
     - timestamp bits 31:0; a read also copies bits 47:32 into ``TIMESTAMP_HI``
   * - 0x064
     - ``TIMESTAMP_HI``
     - RO
     - bits 15:0: timestamp bits 47:32 as copied by the last ``TIMESTAMP_LO`` read
   * - 0x068
     - ``TRIGGER_TIME_LO``
     - RO
     - bits 31:0 of the timestamp at which the trigger fired
   * - 0x06C
     - ``TRIGGER_TIME_HI``
     - RO
     - bits 15:0: bits 47:32 of the same
   * - 0x080 + 0x4 L
     - ``LEVEL_MASK_EXT`` (L = 0 to 3), from release 1.3
     - RW
     - bit 2 p + c - 16: comparator c (16 or 17) of port p; bits 31:8 read 0, and so does the bit of a comparator
       that is not built

``LEVEL_MASK_LO`` and ``LEVEL_MASK_HI`` cover comparators 0 to 15 of each port, and ``LEVEL_MASK_EXT`` covers
comparators 16 and 17, so that every comparator of the four ports can take part in a trigger. Before release 1.3 the
masks covered comparators 0 to 15 alone, and 0x080 to 0x08C were unused addresses.

``ID`` reads 0x54524601 in every release. Software tells release 1.3 and later from earlier ones by writing 0xFF to
``LEVEL_MASK_EXT`` of level 0 while ``TRIGGER_CONTROL.levels`` is 0 and reading it back. Release 1.3 and later return
the bits of their built comparators 16 and 17 (0xFF with 18 comparators), and earlier releases return 0. Software then
writes the register's old value back.

A level mask write takes effect from the core cycle after the write completes, for every mask word alike:

- a write while a sequence runs changes the mask of its level, whether or not that level is the current one. A match
  that reaches the sequencer in the core cycle of the write is tested against the old or the new mask: that order is
  free;
- in the cycle in which the sequence moves up, the sequencer tests the level it is leaving; from the next cycle on, the
  new level's masks (``LO``, ``HI`` and ``EXT`` together) apply;
- every mask word reads 0 after ``rst_n``, and the first access after ``rst_n`` ends is carried out normally, as for any
  top register.

Port registers
~~~~~~~~~~~~~~

Comparator c (0 to ``COMPARATORS`` - 1) has eight words at 0x20 c.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x20 c + 0x00
     - ``VALUE_LO``
     - RW
     - value bits 31:0
   * - 0x20 c + 0x04
     - ``VALUE_HI``
     - RW
     - value bits 63:32
   * - 0x20 c + 0x08
     - ``MASK_LO``
     - RW
     - mask bits 31:0 (1 compares the bit)
   * - 0x20 c + 0x0C
     - ``MASK_HI``
     - RW
     - mask bits 63:32
   * - 0x20 c + 0x10
     - ``ADDR_LOW``
     - RW
     - bits 23:0, lowest address in range
   * - 0x20 c + 0x14
     - ``ADDR_HIGH``
     - RW
     - bits 23:0, highest address in range
   * - 0x20 c + 0x18
     - ``COMPARE_CONTROL``
     - RW
     - bit 0 ``enable``, bit 1 ``range``, bits 5:4 ``rank``
   * - 0x400
     - ``POST_COUNT``
     - RW
     - bits 15:0, half-rate cycles from the freeze to the end of capture
   * - 0x404
     - ``PORT_STATUS``
     - RO
     - bit 0 ``frozen``, bit 1 ``stopping``, bit 2 ``wrapped``, bits 20:16 word queue fill. ``stopping`` is 1 from
       the half-rate edge on which the port takes the freeze until ``frozen`` is set, and never together with
       ``frozen``.
   * - 0x408
     - ``WORDS_WRITTEN``
     - RO
     - buffer words written since the last arm (saturates at 2^32 - 1)
   * - 0x40C
     - ``MATCHES``
     - RO
     - matching transactions since the last arm
   * - 0x410
     - ``RECORDS``
     - RO
     - records passed to the compressor since the last arm
   * - 0x420 + 4 r
     - ``DROPS`` (r = 0 to 3)
     - RO
     - records of rank r dropped since the last arm

All registers reset to 0 on ``rst_n``. ``presetn`` does not touch them. The counters are 32 bits and saturate. They
are cleared when the port is armed again, and stop counting when the capture stops.

Comparator match
~~~~~~~~~~~~~~~~

Comparator c matches transaction t when all of these hold:

- ``enable`` is 1;
- ``(t XOR value) AND mask`` is 0;
- ``range`` is 0, or ``ADDR_LOW`` <= t[55:32] <= ``ADDR_HIGH`` (unsigned).

A transaction matches when any comparator matches. Its rank is the highest ``rank`` among its matching comparators.
The port's ``match`` vector (one bit per comparator) goes to the trigger sequencer for every transaction that the
port accepts into its capture, whether or not the ranker then drops its record. A transaction that arrives while the
port is stopped, or clearing after an arm, is not accepted and sends no match.

A register write takes effect for every transaction that reaches the compare stage after the write has completed
in the core domain, and never for one that reached it before. The transaction that is being compared in the cycle of
the write may see the old or the new word: that order is free. A 64-bit value or mask is written 32 bits at a time,
so software clears ``enable`` before it changes a comparator that may be matching.

Capture
-------

Every matching transaction becomes a record unless the ranker drops it. Records are packed into 128-bit buffer words,
one word at most per half-rate cycle, so capture is complete only while records average at most 64 bits per core
cycle. When more arrive the word queue (16 words) fills, and the ranker drops by rank:

.. list-table::
   :header-rows: 1

   * - word queue fill when the ranker decides
     - records dropped
   * - 0 to 3
     - none
   * - 4 to 5
     - rank 0
   * - 6 to 7
     - ranks 0 and 1
   * - 8 to 9
     - ranks 0 to 2
   * - 10 and more
     - all

The fill is that of ``PORT_STATUS`` bits 20:16 as the ranker reads it when it decides on a record, several core cycles
before that record reaches the queue. Every drop is counted in ``DROPS`` of the record's rank, and is made before the
record touches the channel table, so a dropped transaction never becomes the base of a later difference. The queue never
overflows: the levels leave room for every record already between the ranker and the queue.

Record format
~~~~~~~~~~~~~

Records are packed from bit 0 of a word upwards and may run on into the next word of the same segment. A record is a
13-bit header and 0 to 8 payload bytes:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``length``: payload bytes, 0 to 8; 15 is the pad code
   * - 4
     - ``kind``: 1 for a full value, 0 for a difference
   * - 12:5
     - channel
   * - 13 and up
     - payload, 8 ``length`` bits

The payload is the lowest ``length`` bytes of the difference D, the transaction XOR the previous recorded value of its
channel, or of the value itself for a full-value record. ``length`` is the index of the highest nonzero byte plus 1,
so a repeated value is a 13-bit record and a random one is 77 bits. A record is a full value when its channel has no
record yet in the current segment.

Segments
~~~~~~~~

The buffer holds 512 words in four segments of 128 words. After ``rst_n`` and after every arm that restarts the ports,
writing starts at buffer address 0. Segment k is buffer words 128 k to 128 k + 127 counted
from the arm, and each starts with a record at bit 0. The compressor counts the bits that the segment holds. Before it
encodes a record it closes the segment when more than 16,384 - 77 = 16,307 bits are in use, so the record cannot
overflow it. The record then opens the next segment, every channel starts with a full value there, and the rest of the
closed segment's last word is padding. A pad that has 4 bits or more starts with the pad code; its other bits are 0.

Each whole segment therefore decodes alone. A decoder reads records from bit 0 of a segment until it meets the pad
code, fewer than 13 bits are left in the segment, or the buffer's written words end.

Freeze and stop
~~~~~~~~~~~~~~~

The trigger sequencer sets ``freeze`` to every port in the same cycle. A port then counts ``POST_COUNT`` half-rate
cycles, whether or not it has any traffic, and stops. From the stop the ranker accepts nothing more, and transactions
are neither recorded nor counted. The records already accepted are written, the packer writes its partial word with
a pad, and the buffer then reports ``frozen``. Every record accepted before the stop is in the buffer when it is
frozen, the triggering one included, even with ``POST_COUNT`` = 0.

Trigger sequencer
-----------------

``TRIGGER_CONTROL.levels`` = n (1 to 4) sets up a sequence of n levels. At level L the sequencer waits for any
transaction whose match vector has a bit set in level L's mask, or, if ``LEVEL_CONTROL.cross_in`` is set, for
``cross_trigger_in`` = 1. It moves up at most one level per core cycle. If ``levels`` is lowered to 1 or more but below
the level reached, the level is kept, and the next hit of the current level's mask fires the trigger. ``levels`` = 0
keeps the level and lets no hit move or fire the sequence. When level n - 1 is satisfied, the trigger fires:
``STATUS.triggered`` is set, ``freeze`` goes to every port and stays until the next arm, the trigger timestamp is stored
and ``cross_trigger_out`` pulses if enabled. A write of ``CONTROL.force`` fires it at once. With ``levels`` = 0 only
``force`` fires it. A match on a transaction whose record is dropped still counts.

``TRIGGER_TIME`` holds the timestamp of the ``clk_src`` edge on which the trigger fires. That edge comes 1 core
cycle after the edge that samples ``cross_trigger_in`` = 1, and 5 core cycles after the half-rate edge that brought a
beat in for a match of its first transaction, 6 for its second. ``cross_trigger_out`` is 1 for the ``clk_src`` cycle
that this edge begins. Each port's freeze timestamp is ``TRIGGER_TIME`` + 2 or + 3, by the half-rate phase, so a
match reaches every port's freeze within 12 core cycles of its beat's half-rate edge.

When every port is frozen, the top drains them in port order through the merge buffer to the readout port
(``STATUS.draining``), and sets ``STATUS.drained`` after the last word of port 3 has been taken by the merge buffer.

A write of ``CONTROL.arm`` clears the sequence (level 0). Before the trigger has fired it does nothing else, and the
ports go on capturing. If the trigger has fired, the arm is carried out only once ``STATUS.drained`` is 1: it clears
``triggered`` and ``freeze``, and every port then clears its buffer, counters and segment state and starts a new
capture. An arm written while the trigger has fired and the drain is not done has no effect. After an arm that clears a
fired trigger, the sequencer ignores every level hit (``cross_trigger_in`` included) and ``force`` until every port has
dropped ``frozen``, which takes a few core cycles. A port sends no match while it is stopped or clearing (see Comparator
match), so the sequence moves up and fires only on transactions that the new captures accept, and the triggering record
is in its port's buffer. After ``rst_n`` every port is capturing and the sequencer is at level 0.

Drain format
------------

Each port's drain is 4 header words followed by its buffer words, oldest first. Each 128-bit buffer word is two
readout words, bits 63:0 first.

.. list-table::
   :header-rows: 1

   * - header word
     - bits
     - field
   * - 0
     - 15:0
     - word count: buffer words that follow (0 to 512)
   * - 0
     - 24:16
     - buffer address of the oldest word
   * - 0
     - 38:32
     - offset, in buffer words from the first one drained, of the first word that starts a segment
   * - 0
     - 39
     - wrapped: more than 512 words were written
   * - 0
     - 41:40
     - port number
   * - 1
     - 47:0
     - freeze timestamp: the timestamp of the edge on which the port took the freeze
   * - 2
     - 31:0, 63:32
     - ``DROPS`` of ranks 0 and 1 at the stop
   * - 3
     - 31:0, 63:32
     - ``DROPS`` of ranks 2 and 3 at the stop

Other header bits are 0. A port with nothing written drains its 4 header words alone. A host decodes a wrapped buffer
from the offset in word 0, since the words before it belong to a segment whose start was overwritten.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves
     - minimum length
   * - ``rst_n``
     - all logic on ``clk_src``, ``clk_div2`` and ``clk_div4``: registers, counters, buffers' pointers, the sequencer,
       the merge buffer and the phase counter (the divided clocks stop)
     - the APB logic, the contents of the SRAMs
     - 16 ``clk_src`` cycles and 4 ``pclk`` cycles, with both clocks running
   * - ``presetn``
     - the APB logic on ``pclk``
     - every core register and the divider phase
     - 4 ``pclk`` cycles and 4 ``clk_src`` cycles, with both clocks running

Both assert asynchronously and are released through synchronizers. While ``rst_n`` is low, ``probeN_ready`` and
``readout_valid`` are 0, ``cross_trigger_out`` is 0, and every APB access that starts ends with ``apb_slverr``. While
``presetn`` is low, ``apb_ready`` is 0.

- An APB access under way when ``rst_n`` is asserted ends with ``apb_slverr`` and has no effect, unless it ends on
  one of the first 4 ``pclk`` rising edges after the assertion. Such an access may end without ``apb_slverr``. A
  read then returns the value from before the reset, and the reset clears the effect of a write. No access is
  carried out after the reset ends.
- An access that is under way when ``presetn`` is asserted is lost to the host. The core may still carry it out,
  exactly as it was requested (never with a mix of old and new address or data), and a new access waits until the core
  has finished it.
- The core leaves reset on the third ``clk_src`` edge after ``rst_n`` rises, and the APB side sees it two ``pclk``
  edges later (one edge more each when the rise or the core's release meets an edge's setup window). That is about
  60 ns at the rated clocks. An access whose setup phase comes on that edge or before it ends with ``apb_slverr``
  and has no effect.
- The first access after either reset ends (``apb_sel`` on the first ``pclk`` edge after the release) is carried out
  normally, unless the core is still in reset by the bound above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write to a comparator while it matches
     - see Comparator match: a transaction uses the old or the new word, never a mix within one word
   * - Same channel in consecutive transactions, or with one between
     - each record is encoded against the previous recorded value of its channel, whatever the spacing
   * - Transaction dropped by the ranker between two on its channel
     - the next record is encoded against the last recorded value, not the dropped one
   * - ``freeze`` during a buffer word write
     - the write completes; capture goes on for ``POST_COUNT`` half-rate cycles
   * - ``freeze`` during a drain
     - cannot happen: ``freeze`` stays set from the trigger until an arm, and an arm waits for the drain
   * - ``arm`` during a drain
     - no effect
   * - ``force`` after the trigger has fired
     - no effect
   * - ``CONTROL`` written with ``arm`` and ``force`` both 1
     - the arm followed by the force. Before the trigger the level is cleared and the trigger fires. After ``drained``
       the ports restart and the force is ignored. While the drain runs, neither acts.
   * - ``POST_COUNT`` written while the port counts after the freeze
     - the count uses the value at the freeze, and the new value applies to the next capture
   * - Counter read while it counts
     - the value before or after that cycle's increment; the order is free
   * - ``TIMESTAMP_HI`` read without a ``TIMESTAMP_LO`` read before it
     - the bits copied by the last ``TIMESTAMP_LO`` read (0 after reset)
   * - Two APB accesses back to back
     - carried out in order; the second waits for the first to complete
