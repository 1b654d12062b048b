Oboe-GMP specification
======================

Oboe-GMP is the client side of our mobile-backhaul OTN framer. It takes up to eight Gigabit
Ethernet lanes (1000BASE-X, 1.25 Gbaud) from their SerDes, corrects the correctionField of
PTP event messages by the time they spend inside the block, transcodes each lane to 64B/65B
in transparent GFP (GFP-T) and maps it into its own ODU0 with the generic mapping procedure
(GMP). The ODU0s leave on one 16-bit-per-lane bus to the ODU multiplexer to our east.

The block is one flat level, ``oboe_gmp``, on sky130hd at 100 MHz, with one 512x32 mapping
buffer per lane and two 256x32 timestamp macros. The lane count is the parameter ``LANES``
(range 5 to 8). It is 7, the count whose first synthesis came nearest the planned 90,000
cells. Mapping follows ITU-T G.709 (clause 17, Mapping of CBR signals
with GMP, and Annex D, Generic mapping procedure), GFP follows ITU-T G.7041 (clause 8,
Transparent mapped mode), the PCS follows IEEE 802.3 clause 36 and PTP follows IEEE 1588
(clause 13, PTP message formats, and Annex E for UDP over IPv6).

The ports and registers are defined in the interface description, and the review findings
and their tests in the design review table.

Data flow
---------

.. code-block:: text

   rx_data[i] --> lane_frontend --FIFO--> lane_ingress --> lane_parser --> map_buffer (512x32)
   (rx_clk[i])    align, SFD mark         clock monitor    8B/10B, PTP        |
                                          SFD timestamp    tags, filing -> ts_store (2 x 256x32)
                                                                              |
   odu_data <-- odu_framer <-- gmp_engine <-- transcoder <-- ptp_correction <-+
                FAS, PM, BIP   GFP, Cm, JC    64B/65B        residence, FCS

Each lane's front end runs on its own ``rx_clk``. Everything from the FIFO read side on runs
on ``core_clk``. The AHB-Lite slave runs on ``hclk``.

Clocks and modes
----------------

================  ============  ==========  ==============================================
Clock             Port          Period      Domain
================  ============  ==========  ==============================================
``core_clk``      core_clk      10.0 ns     everything but the front ends and the AHB side
``rx_clk_0..6``   rx_clk[i]     15.998 ns   lane front end up to the FIFO write side
``hclk``          hclk          20.0 ns     AHB-Lite slave and register file
``scan_clk``      scan_clk      40.0 ns     every register, in scan shift only
================  ============  ==========  ==============================================

The rx period is 62.5 MHz plus 100 ppm. All functional clocks are asynchronous to each
other. ``rx_clk`` stops on loss of lock and restarts without notice.

There are two operating modes. In ``func`` the inputs ``scan_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, each clock root's ``clock_mux`` selects ``scan_clk``, every reset
synchronizer is bypassed so ``rst_n`` drives every asynchronous reset, the SRAM chip
selects are held inactive, and every register is part of one of 16 scan chains. Clock
gates are ``sky130_fd_sc_hd__sdlclkp`` with their test enable on ``scan_en``. The capture
pulse between two shifts has ``scan_mode`` at 1 and ``scan_en`` at 0, so every register
takes its functional input on ``scan_clk``. It is timed as a third mode, ``capture``.

Every crossing between functional clocks is a two-register synchronizer, a Gray-coded
FIFO pointer, or data held stable while a synchronized toggle says that it is valid. The
constraints bound each crossing to one core period.

Resets
------

Registers are reset asynchronously and leave reset synchronously to their own clock.
Pure data registers (FIFO words, pipeline words, ToD copies) have no reset.

==============  =================================================  ===========================
Reset           Clears                                             Minimum length
==============  =================================================  ===========================
``rst_n``       every register of the core and rx domains,         100 ns (ten core cycles)
                including the clock monitors; not the AHB side
``hresetn``     the AHB slave and the register file only           two hclk cycles (40 ns)
lane reset      one lane's data path (below)                       internal, 64 core cycles
                                                                   at least
==============  =================================================  ===========================

``rst_n`` enters each domain through its own ``reset_sync``: asserted at once, released on
the second edge of that domain's clock. ``hresetn`` is released synchronously to ``hclk``
by the AMBA fabric, so it is used directly, and its recovery and removal are timed from the
port. A reset of one domain alone behaves as follows.

* ``rst_n`` alone: the core and all lanes restart as after power-up. ``odu_valid`` is 0
  while it is low. The register file keeps its contents. While the core is in reset, an
  AHB write waits (``hreadyout`` low) until the core has left reset and taken the settings,
  and after every core reset the AHB side sends all settings to the core again. Status
  registers read the last values that the core sent until the core sends new ones (within
  one microsecond). After a core reset the payload of the first ODU0 frame is mapped at the
  nominal Cm of 14407, its first data byte starts a GFP frame, and the scrambler starts from
  all zeros.
* ``hresetn`` alone: the register file returns to its defaults, the AHB side sends those
  defaults to the core, and the ODU0 output is unaffected except through the settings.
  Status registers read zero until the core's next snapshot arrives.
* Lane reset (from that lane's clock monitor) alone: see clock loss and restart below.
  The other lanes and the register file are unaffected.

The minimum lengths cover the longest synchronizer or handshake that each reset must
clear. For ``hresetn`` that is two edges of ``hclk`` (40 ns). For ``rst_n`` it is the settings
handshake of five hclk cycles (100 ns), which also spans the two hclk edges in which the AHB
side sees that the core is in reset.

First frame counted after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears every lane's FRAMES count, and the lanes miss the frames that arrive while
they leave reset, align and synchronize. A lane's FRAMES register reads the first frame after
``rst_n`` rises no later than the sum below, where ``L`` is the longest frame on the line in
bytes, from the destination address to the FCS, and every gap holds at least five ``/I/`` words
(the 12 characters of IEEE 802.3's minimum inter-packet gap after ``/T/`` and ``/R/``).

========================  ==================================================================
At most                   Part
========================  ==================================================================
0.772 us                  The core leaves reset (two core edges); the clock monitor, which
                          starts with the lane reset asserted, releases it after 16 good
                          four-cycle windows; the restarted rx toggle reaches it through its
                          synchronizer in time for the third window, so the release comes by
                          the end of window 18 (72 core cycles); the rx side leaves reset on
                          the second ``rx_clk`` edge after that (32 ns)
32 ns                     The front end fills its two-word window (two ``rx_clk`` cycles)
64 ns + (L + 11) x 8 ns   The rest of a gap too short to align and synchronize in (four idle
                          words), then a whole frame that passes unaligned or not yet
                          synchronized, or started before the rx side left reset: ``/S/``,
                          six preamble bytes, the SFD, ``L`` bytes, ``/T/`` and up to two
                          ``/R/``. Commas come only in gaps, so this frame term stays.
80 ns                     Five idle words: two with their comma at the new offset (lane
                          front end), then three to synchronize (code-group synchronization)
64 ns                     ``/S/``, preamble and SFD of the next frame (eight characters)
0.12 us                   SFD mark to the FRAMES count: one ``rx_clk`` cycle into the FIFO,
                          the pointer synchronizer, the read register and the parser's three
                          stages
1 us                      The status snapshot to the register file (``rst_n`` above)
========================  ==================================================================

The sum is 2.132 us + (L + 11) x 8 ns: 14.4 us (14.396) for the longest tagged frame of 1522
bytes, and 4.620 us for the 300-byte frames that are the longest of the testbench's traffic mix.
A lane whose offset needs no change synchronizes without the two moving words, and counts
sooner. With gaps shorter than five ``/I/`` words the move and the acquisition can take two gaps,
which adds one more frame term. Until it synchronizes, a lane starts no frame, so a ``/S/``
followed by 0xD5 in the stream that it misreads at its old offset is no longer counted (release
1.2, which had no synchronization state, could count such a false start before the first real
frame).

Clock loss and restart
~~~~~~~~~~~~~~~~~~~~~~

Each lane has a toggle register on its ``rx_clk``, reset by ``rst_n`` only. The core
brings it in through a two-register synchronizer and keeps a three-deep history of the
synchronized value. When the synchronized value and its history show three holds in a row
(four equal samples), the monitor asserts the lane reset register. A running ``rx_clk``
changes the synchronized toggle at least every second core cycle, so it never holds three
times. At the worst sampling phase the lane reset is asserted 7 core cycles (70.5 ns) after
the last ``rx_clk`` edge, within the required 8 cycles (80 ns).

The lane reset register clears the rx side through the asynchronous clear of the lane's rx
``reset_sync``, and the core side of the lane by a synchronous clear on the next core
edge. The synchronous clear keeps every path from the lane reset into shared logic (the
timestamp arbiters, the status snapshot) an ordinary timed path. The mapping side of the lane
takes that clear, together with the loss of code-group synchronization, from a lane hold
register of its own, which loads the next values of the lane reset and of the synchronized
flag. It equals "lane reset or not synchronized" in every cycle, and it can be placed among
the lane's loads while the monitor sits elsewhere.

The lane reset covers the front end and FIFO, the FIFO read side, the timestamp queue, the
parser, the mapping buffer pointers, the timestamp filing and read pointers of the lane,
and the egress data stages (correction, transcoder, GFP framer buffer). It does not cover
the clock monitor, the rx toggle and its reset synchronizer, the lane's setting copies, or
the GMP overhead (Cm, JC, PSI, CSF) and the ODU0 framing.

The monitor counts windows of four core cycles. It releases the lane reset after 16
consecutive windows that each saw a change of the synchronized toggle (64 cycles). The rx
side leaves reset on the second ``rx_clk`` edge after that, and the core side at once. The
lane then re-aligns, synchronizes (code-group synchronization below), refills its mapping
buffer to the set point and starts mapping.

While the lane is in reset and until it maps again, its OPU0 carries the replacement
signal: GFP idle frames at the nominal Cm of 14407, with client signal fail (CSF) set in
the PSI. The frame, FAS, MFAS, PM and JC bytes continue unbroken. Valid ODU0 returns within
three ODU0 frames (295 us) of the first ``rx_clk`` edge, while the other lanes stay exact. From
that edge, the release and the rx side's reset (at most 0.772 us, as in the first-frame sum
above), the window (32 ns), alignment and synchronization (at most 0.144 us + (L + 11) x 8 ns,
12.4 us for 1522-byte frames) and the refill to the set point (259 words at one word per 16 ns,
4.1 us, since the three look-ahead words leave the buffer before it holds 256) take at most
17.4 us, so the lane maps again inside the first ODU0 frame (98.3 us) after
its clock returns, and a whole frame later its payload is mapped at its own Cm again.

Lane front end
--------------

Bits arrive on ``rx_data[20i+19:20i]`` in time order from bit 0 (first) to bit 19. A code
group is ten bits ``abcdeifghj``, ``a`` first, so it is the 10-bit number with ``a`` in
bit 0. For example the SFD byte 0xD5 (D21.6) is ``0x195`` and the preamble byte 0x55
(D21.2) is ``0x295`` in either running disparity.

The front end registers each raw word at the pins. It forms a 40-bit window from the
previous and the current raw word (previous in bits 0 to 19) and takes the aligned word as
the 20 bits starting at the current offset ``k`` (0 to 19). Character 0 of the aligned word
is its bits 0 to 9. A comma is the 7-bit pattern ``0011111`` or ``1100000`` in bits
``abcdeif`` of a code group. For each word the front end looks for commas that start at
offsets 0 to 19 of the window, and if commas start at several offsets, the lowest counts. The
offset moves to a new value ``j`` when a comma starts at ``j`` in two words that follow each
other or have exactly one word without any comma between them. The move takes effect for the
next word. A comma at another offset (``k`` included) or two words in a row without a comma
start the search again. So a lane aligns on ``/I/``, with a comma in every word, and on the
``/C/`` ordered sets of auto-negotiation, with a comma in every second word, as IEEE 802.3
clause 36 does. After reset ``k`` is 0. In 1000BASE-X commas sit on even code groups, so this
puts every comma, and so every ``/S/``, in character 0.

A character is marked as SFD when it is ``0x195`` and the character before it is
``0x295``. The aligned word (its two code groups), its SFD mark, a moved bit and an early bit
form a 23-bit FIFO word. The moved bit is set on the first word taken at a new offset, and
only there. The early bit is set on a marked word whose SFD code group had fully arrived one
raw word earlier (its last bit was in the previous raw word), that is for a mark in character
0 at offsets 0 to 10 and for a mark in character 1 at offset 0. Each mark thus carries its own
early bit, however closely the next mark follows. The FIFO has eight entries and Gray-coded
pointers.

Code-group synchronization
--------------------------

Each lane keeps a synchronization state in the spirit of the PCS synchronization process of
IEEE 802.3 clause 36, on ``core_clk`` beside the parser's decoders (release 1.3; release 1.2 had
none). It works on the decoded characters of each FIFO word, character 0 first, and on the
word's moved bit. A code group is

* a comma if it decodes as K28.1, K28.5 or K28.7 (0x13C, 0x1BC, 0x1FC),
* invalid if it is a code error of the decoder, that is not in the code table at the current
  running disparity,
* bad (clause 36's cgbad) if it is invalid, or a comma in character 1,
* good otherwise, and valid data if it is good and not a control character.

Character 0 is the even code group of clause 36 and character 1 the odd one, since the front end
puts every comma in character 0.

The state is one of: loss of synchronization; comma seen ``n`` (``n`` = 1 to 3, waiting for one
code group of valid data); acquiring ``n`` (``n`` = 1 or 2, after that code group); synchronized
at level 1 to 4, with a count of good code groups from 0 to 3. For each code group in turn:

=============================  ==================================================================
State                          Next state
=============================  ==================================================================
loss                           comma seen 1 on a comma pattern in character 0, valid or not;
                               otherwise loss
comma seen ``n``               on valid data: acquiring ``n``, or synchronized at level 1 for
                               ``n`` = 3; on anything else: loss
acquiring ``n``                on a bad code group: loss; on a comma in character 0: comma seen
                               ``n + 1``; otherwise unchanged
synchronized, level ``m``      on a bad code group: level ``m + 1`` with the count at 0, or loss
                               from level 4; on a good code group at level 1: unchanged; on a
                               good code group at level 2 to 4: the count plus one, and at the
                               fourth good code group in a row, level ``m - 1`` with the count
                               at 0
=============================  ==================================================================

A word whose moved bit is set puts the state to loss before its first code group, so a word
taken at a new offset starts a new acquisition. ``rst_n`` and the lane reset set the state to
loss. The lane is synchronized after a word if the state after its character 1 is a
synchronized one, and the parser takes a word into its frame following, and writes it to the
mapping buffer, only if the lane is synchronized after it.

The comma pattern is ``0011111`` or ``1100000`` in bits ``abcdeif``, as the front end finds it.
As in clause 36, the first comma after a loss counts by its pattern alone, because the parser's
running disparity may still be the one that it followed at the old offset. The comma's own
imbalance then sets the running disparity right (a code error updates it like any other code
group), so the valid data after it decodes. The state departs from clause 36 in two ways, each
for a reason:

* A comma only counts for acquisition in character 0, where the front end has put it; clause
  36 accepts the first comma at any position and takes the even position from it. A comma
  elsewhere makes the front end move the offset, which restarts the acquisition anyway.
* A move of the offset is a loss. Clause 36 leaves comma alignment to the PMA and would see
  the move only through the code errors that it causes.

Acquisition needs three commas in character 0, each followed by a code group of valid data, with
no bad code group in between. Valid code groups between them, such as a whole frame, keep the
count, so an acquisition that a gap does not finish goes on in the next gap. Each ``/I/``
(K28.5 then D5.6 or D16.2) gives one comma and its valid data, so three ``/I/`` words synchronize
a lane whose offset is right. Example after an offset move, with gaps of three ``/I/`` words:
the first two ``/I/`` words of a gap show their comma at a new offset, the offset moves, and the
third, with its moved bit, gives comma seen 1 and acquiring 1. The frame that follows passes
as valid data and is dropped. The next gap's first ``/I/`` word gives acquiring 2, and its second
synchronizes the lane and is the first word written to the mapping buffer. With gaps of five ``/I/`` words or more (the 12 characters of IEEE 802.3's minimum
inter-packet gap after ``/T/`` and ``/R/``), the move and the acquisition fit in one gap.

Example of a loss in mid-frame: the line slips by a few bits inside a 1522-byte frame. The
misread code groups are mostly code errors or fail the running disparity, and every bad one
takes the state a level down; four bad code groups without four good ones in a row between
them end synchronization, some tens of nanoseconds after the slip. The rest of the frame is
dropped. In the next gap the front end finds the commas at the new offset and moves the offset
(a loss again, if the state had not yet gone there), and the lane synchronizes as above.

While MAP_ENABLE is 0, the lane's state is held at loss. A word that would overrun the mapping
buffer (a fill of 511 words, which cannot happen while Cm follows the fill) puts the state
there for one cycle, except in scan mode, where the buffer is neither written nor read. Either
stops the lane exactly as a loss does. Setting MAP_ENABLE again starts an acquisition as after
any loss, so the first word written is the ``/I/`` word that completes it, the buffer starts in
a gap with a whole frame to follow, and the lane maps once the buffer has refilled to the set
point. The words that the line carries while MAP_ENABLE is 0 are dropped, and so are their
timestamps, so the filing order stays that of the words written.

While a lane is not synchronized, its parser starts no frame, counts nothing in FRAMES or
BAD_FCS, files no timestamp and writes nothing to the mapping buffer, and the lane's mapping
side is held as in a lane reset: the parser's frame, field and filing state, the mapping
buffer's pointers, the lane's timestamp filing and read state, the correction and transcoder
stages, and the GMP engine's mapping state. So the lane's OPU0 carries GFP idle frames at the
nominal Cm with CSF set, and mapping starts again once the buffer reaches its set point after
synchronization. Words in the mapping buffer at a loss are dropped with it, so a loss while
mapping never drains the buffer with CSF clear, and the GFP-T frame that it cuts is finished
with code errors (GFP-T frames below). Still running are the front end and FIFO, the
FIFO read side and timestamp queue, the clock monitor, the decoders and running disparity,
CODE_ERRORS, and the parser's timestamp pops: a marked word's queue entry is popped four words
later and dropped, as for a frame without a start. The other lanes are untouched.

The state has no register of its own. A lane that is not synchronized shows MAPPING 0 and CSF 1
in LANE_STATUS and MAP_STATUS, FRAMES stands still, and CODE_ERRORS counts the code errors
that caused a loss.

Timestamps
----------

``tod`` is a 64-bit time of day in units of 2^-16 ns (the scale of correctionField). The
timing block updates it for every core cycle, and the block takes the value registered at a
core edge as the time of that edge. ``tod_spine`` registers it at the pins and carries it
to the lanes and the east band through a register chain. Each tap adds 655360 (10 ns) for
each register between the pins and itself, so every tap gives the time of the current edge.

The ingress time of a frame is the ``rx_clk`` edge at which the pins' input register
captures the raw word that holds the last bit of the SFD code group. The core captures the
ToD as it reads a FIFO word with an SFD mark and files into the lane's two-entry timestamp
queue

    ``ts = tod_capture - INGRESS_LATENCY - 16 ns x early - serdes_latency``

where ``early`` is the word's early bit. ``INGRESS_LATENCY`` is the front end's register
stages in rx periods (16 ns each) plus the mean delay of the write pointer's synchronizer, as
the RTL states next to its value. ``serdes_latency`` is the lane's SERDES_LATENCY register.
The timestamp is accurate to one core cycle.

The timestamp enters the queue two core cycles after its word is read, as the word reaches
the parser's second stage, where pops are made. The parser pops exactly one entry for each
FIFO word with an SFD mark, four words after that word (or at the frame's end if that comes
first), so the entry is always there in time. If the queue is empty at the pop, the parser
empties it and the frame has no timestamp.

Parser
------

Two 8B/10B decoders, chained through the running disparity, decode each FIFO word into two
characters. A character is nine bits, a control flag and a byte. A code group that is not
in the code table for the current running disparity is a code error, decoded as the control
character ``0x100`` (flag 1, byte 0). The running disparity after a code group is positive
if it has more ones than zeros, negative if fewer, and unchanged if equal, and after a code
error it follows the same rule. Valid control characters are K28.0 to K28.7 (0x1C, 0x3C,
0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC), K23.7 (0xF7), K27.7 (0xFB), K29.7 (0xFD) and K30.7
(0xFE).

Every character that arrives while the lane is synchronized (code-group synchronization
above), idle or not, is written to the lane's mapping buffer, two to a word. The
parser also follows frames:

* A frame starts at ``/S/`` (K27.7). Its data starts after the first 0xD5 data byte within
  the next seven characters. Byte offsets below count from the destination address (0).
* The frame ends at the first control character after its start. It ends well if that is
  ``/T/`` (K29.7). Its FCS is the four bytes before ``/T/``; the frame is bad if the CRC-32
  residue over its bytes is not 0xC704DD7B.
* At offset 12 the type is read. 0x8100 and 0x88A8 are VLAN tags, and up to two are skipped
  (four bytes each).
* IPv4 (0x0800): version 4, header length IHL x 4 bytes, protocol 17, and a fragment
  offset of zero. Later fragments carry no UDP header and are never edited.
* IPv6 (0x86DD): version 6 and next header 17. Extension headers are not followed.
* UDP destination port 319 marks an event port. The PTP header follows the 8-byte UDP
  header. messageType is the low nibble of PTP byte 0, and 0 to 3 (Sync, Delay_Req,
  Pdelay_Req, Pdelay_Resp) are event messages. correctionField is PTP bytes 8 to 15, most
  significant first.

The parser tags mapping-buffer words as follows. A 16-bit field at an even frame offset
lies in one word, or across two words when the frame starts in character 1 (odd frames).

==========  ==========================================================================
Tag         Set on
==========  ==========================================================================
sof         the word that holds the frame's SFD (0xD5)
eof         the word that holds the frame's ending control character
cksum       the word that holds the first byte of the UDP checksum of every IPv4 UDP
            frame to port 319 (known two words earlier, before messageType)
cf          the word that holds correctionField byte 0 of an event message that has a
            timestamp, when PTP correction is enabled for the lane, and over IPv6 only
            when the UDP length is at least 8 + messageLength + 2 and at least 34
v6trail     the word that holds the first of the two octets that IEEE 1588 Annex E
            appends to a message over UDP and IPv6, for a frame with a cf tag; the
            octets are the last two of the UDP payload
index       on the cf word, the filing index (five bits)
badfcs      on the eof word of a frame that ended with /T/ and a bad CRC
==========  ==========================================================================

For each cf tag the parser files exactly one entry into the timestamp store at address
``{lane, index}``: the frame's ingress timestamp minus the received correctionField, as a
64-bit two's complement value. Bytes of the field that the frame did not carry (it ended
inside the field) count as zero. The index counts filings per lane, modulo 32. Filing the
difference lets the egress compute the new field before the field's first word arrives.

Mapping-buffer word
~~~~~~~~~~~~~~~~~~~

=========  ===================================================================
Bits       Contents
=========  ===================================================================
8:0        character 0 (bit 8 is the control flag)
17:9       character 1
18         sof
19         eof
20         cksum
21         cf
22         v6trail
27:23      index
28         badfcs
31:29      zero
=========  ===================================================================

The buffer's set point is 256 words. The parser writes up to one word a cycle against an
average of 0.625, so the write side has headroom.

Starts and SFDs close together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Line errors and shortened preambles put ``/S/``, 0x55 and 0xD5 where a well-formed stream has
none, and the parser handles them with the same rules. Every character still leaves on the
lane's ODU0 in its place, and only the edits above change bytes. A frame ends at the first
control character after its ``/S/``, so the ``/S/`` of the next frame or a code error ends it
too. Such a frame does not end well, so its FCS is neither counted as bad nor replaced, and the
characters after a code error belong to no frame until the next ``/S/``.

The front end marks every 0xD5 code group that follows a 0x55 code group, inside or outside a
frame. Each mark files one timestamp into the lane's two-entry queue and pops one. The queue
can be followed word by word. For each FIFO word, in order:

1. If the word carries a mark, its timestamp enters the queue. It is dropped if the queue
   already holds two.
2. Then at most one mark pops: the mark four words older than this word if there is one, else,
   when a control character in this word ends a frame, the oldest mark not yet popped. The pop
   takes the oldest timestamp. If the queue is empty, the pop finds no timestamp, and it also
   drops the timestamp of a mark in the next word.

A frame is corrected with the timestamp that the mark on its SFD word popped. A frame whose
SFD word has no mark, or whose pop found no timestamp, has no timestamp. It is not corrected
and not counted in EVENTS, but its IPv4 checksum is still cleared and its FCS replaced. A frame
whose SFD follows 0x55, with no other mark in the five words before its SFD word, always gets
its own timestamp. Every frame after a gap of at least six words (twelve characters) meets
this, so the corrections after any such sequence are exact again.

Some examples, with FIFO words shown as their two characters:

================================================  =============================================
Received                                          Outcome
================================================  =============================================
``[55 D5] [55 D5] [/S/ 55] [D5 ..]``: two stray   The frame's SFD is the third mark within four
SFDs in a gap, then a frame with one preamble     words and nothing ends a frame in between, so
byte                                              its timestamp is dropped and the frame leaves
                                                  uncorrected.
``[/S/ 55] [D5 55] [D5 ..] [/S/ 55] [D5 ..]``:    The second ``/S/`` ends the short frame and
a short frame with two marks, then a frame        pops its first mark, so the queue has room
                                                  and the frame is corrected.
``[55 D5] [55 D5] [K28.0 D21.5] [55 D5] [/I/]``   The third mark finds the queue full. No frame
``[/S/ 55] [55 55] [55 55] [D5 ..]``, where       is open before the lane synchronizes, so none
the ``/I/`` word completes the                    of K28.0, ``/I/`` and ``/S/`` ends one, and each
synchronization                                   stray mark pops four words after its word. The
                                                  pop of the third one finds the queue empty
                                                  and drops the frame's timestamp, so the frame
                                                  leaves uncorrected.
``[/S/ D5]``: no preamble byte                    No mark, so the frame leaves uncorrected.
0x55 0xD5 pairs at the start of the destination   The frame's own mark is the oldest, so it is
address                                           corrected. A later pair may lose its
                                                  timestamp, which no frame uses.
================================================  =============================================

Egress
------

Residence time and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress time of a frame is the core edge at which the east output register loads the
byte that carries the frame's SFD. The residence time is the egress time minus the ingress
time, pin to pin. One cycle after the egress event the correction stage captures the ToD
of that edge (a copy delayed to match) and, with the lane's next filed entry ``F``,
computes

    ``new_cf = tod_egress - F = old_cf + residence``

The correction stage prefetches the lane's entries in filing order. At the cf word it
takes the entry and replaces the eight field bytes with ``new_cf``, most significant
first. The correctionField starts at least 50 bytes after the SFD. The SFD has left at
least three cycles before the field reaches the edit stage, which an assertion checks on
every edited frame. If an entry has not arrived when its cf word needs it, the read side
of the mapping buffer stalls.

Two SFDs can leave in one 16-bit word. In a runt without data bytes that the ``/S/`` of a
frame without a preamble byte ends (``[55 D5] [/S/ D5]``), only that ``/S/`` lies between
the two 0xD5 bytes, and 64B/65B transcoding moves it to the front of its block. Both frames
then have the egress time of that word. The correction stage counts one egress event per
SFD, and the second SFD's event comes in the next cycle without an SFD of its own. That
event captures no ToD, so a frame whose SFD leaves in the meantime keeps its own egress
time. Neither of the two frames is corrected, because the runt has no correctionField and
the SFD of the other frame has no mark.

Other edits of the same frame:

* A cksum word's two checksum bytes are cleared (IPv4 allows a zero UDP checksum).
* A v6trail word's two octets ``T`` are replaced by ``T + S_old + ~S_new`` in one's
  complement arithmetic (end-around carry), where ``S`` is the one's complement sum of the
  four 16-bit words of the field before and after the edit. The UDP checksum then stays
  valid. The formula holds when the octets start at an even offset from the UDP header.
  With an odd UDP length they start at an odd offset and straddle two 16-bit words of the
  checksum, so the adjustment is added byte-swapped: ``T + swap(S_old + ~S_new)``. For
  example, with ``S_old + ~S_new`` = 0x1234 the octets 0x9742 become 0xA976 at an even
  offset and 0xCB54 at an odd one.
* An IPv6 event message whose UDP length is shorter than 8 + messageLength + 2 has no room
  for the two octets, and IEEE 1588 Annex E requires a valid UDP checksum over IPv6. We
  leave such a message unchanged, because a correction would have to recompute the checksum
  over the whole datagram, which the checksum field precedes. Its correctionField is not
  corrected, its UDP checksum stays as received, it is not counted in EVENTS, and its
  timestamp entry is dropped as for any frame without a cf tag.
* The same holds for an IPv6 event message with a UDP length below 34, whose octets start
  less than eight bytes after correctionField or lie inside it. The adjustment is ready
  three cycles after the field's last word, and the octets must not arrive before it. Such a
  message is malformed anyway, since the PTP header alone is 34 bytes.
* A frame that had a cksum or cf tag and ends with ``/T/`` gets a new FCS: the Ethernet
  CRC-32 of its bytes as they leave, inverted in all 32 bits if the parser found the
  received FCS bad. Every other frame passes unchanged.

Only data bytes of the frame are edited. A frame that ends inside its field keeps the bytes
that were edited before the end and gets no new FCS. A frame that ends inside its UDP checksum
or its two octets has the bytes before the end edited, and its ending character leaves
unchanged. A second octet that the frame does not carry counts as zero in ``T``. When ``/T/``
comes less than four bytes after the end of the correctionField or the UDP checksum, the FCS
overlaps the edited bytes, and either the new FCS or the edited bytes may leave there. Only a
malformed PTP message ends so soon.

64B/65B transcoding
~~~~~~~~~~~~~~~~~~~

Every eight characters of the lane, in order, form one 65-bit block (G.7041, clause 8.1).
If all eight are data, the flag is 0 and the block is the eight bytes in order. Otherwise
the flag is 1, and the control characters come first in their original order, each as one
byte ``{more, position[2:0], code[3:0]}``, followed by the data bytes in their original
order. ``more`` is 1 while another control byte follows in the block and 0 on the last one
(G.7041, clause 8.1.1), ``position`` is the character's place (0 to 7) among the eight, and
the code is

=====  ======  =====  ======  =====  ======  =====  ==========
Code   Char    Code   Char    Code   Char    Code   Char
=====  ======  =====  ======  =====  ======  =====  ==========
0x0    K28.0   0x4    K28.4   0x8    K23.7   0xC    code error
0x1    K28.1   0x5    K28.5   0x9    K27.7   0xD    unused
0x2    K28.2   0x6    K28.6   0xA    K29.7   0xE    unused
0x3    K28.3   0x7    K28.7   0xB    K30.7   0xF    unused
=====  ======  =====  ======  =====  ======  =====  ==========

For example, four /I/ ordered sets (K28.5 D16.2) give the block 0x85 0xA5 0xC5 0x65 0x50 0x50
0x50 0x50 with the flag 1.

Eight blocks form a superblock of 67 bytes: the eight 8-byte blocks, one byte of flags
(block 0's flag in bit 7) and a CRC-16 over those 65 bytes, most significant byte first.
The CRC-16 has the generator x^16 + x^15 + x^12 + x^10 + x^4 + x^3 + x^2 + x + 1, a zero
start, no final inversion, and bytes fed most significant bit first.

GFP-T frames
~~~~~~~~~~~~

Each superblock travels in one GFP-T frame of 75 bytes, 15/16 of the client's line rate:

=========  =========================================================================
Bytes      Contents
=========  =========================================================================
0 to 1     PLI, 0x0047 (71 bytes of payload area)
2 to 3     cHEC, the CRC-16 of the PLI (generator x^16 + x^12 + x^5 + 1, zero start)
4 to 5     payload type: 0x00 (PTI 000, PFI 0, EXI 0000) and UPI 0x06
6 to 7     tHEC, the CRC-16 of bytes 4 and 5
8 to 74    the superblock
=========  =========================================================================

The four core-header bytes are XORed with 0xB6, 0xAB, 0x31, 0xE0. The payload area (bytes
4 to 74) is scrambled with the self-synchronous x^43 + 1 scrambler, most significant bit of
each byte first, whose state runs on across frames. A GFP idle frame is the four bytes
0xB6, 0xAB, 0x31, 0xE0 (an all-zero core header after the XOR) and leaves the scrambler
alone.

The lane maps a continuous stream of GFP frames. At each frame boundary it starts a GFP-T
frame if the lane is mapping and its buffer holds at least 32 words, and an idle frame
otherwise. A lane starts mapping when its buffer first reaches the set point after its
lane reset or its code-group synchronization, and stops at its next lane reset or loss of
synchronization. Clearing MAP_ENABLE and a mapping-buffer overrun stop it in the same way
(Code-group synchronization above). A stopped lane sends idle frames and CSF.

The GFP-T frame that a stop cuts still leaves whole, at its usual length. The blocks that have
already reached the GFP framer buffer go out as they are, and each block that the frame still
lacks is sent as eight code-error characters (64B/65B code 0xC, the 10B_ERR of ITU-T G.7041
clause 8.1.1) with its flag at 1. If the superblock's flags and CRC-16 have not arrived either,
the engine sends the flags of the blocks as sent and the CRC-16 over the 64 bytes and flags that
it sent. From the next frame boundary on only idle frames leave until the lane maps again, so no
frame type chosen before the stop is used after it. A demapper therefore gets the line's
characters in order up to the stop, then at most one superblock's worth of code errors, and
never a data character that the line did not carry. For example, a loss while the lane sends
block 3 of a superblock, before block 4 has arrived, gives blocks 0 to 3 from the line, blocks 4
to 7 as code errors, and flags whose four low bits are 1.

GMP and Cm
~~~~~~~~~~

The OPU0 payload is columns 17 to 3824 of the four rows, 15232 bytes, counted ``j = 1``
to 15232 in row order. With ``Cm`` GFP bytes in a frame, byte ``j`` carries the next GFP
byte if ``(j x Cm) mod 15232 < Cm``, and is a stuff byte (0x00) otherwise (G.709 Annex D).

``Cm`` is counted in GFP bytes from the client phase and the buffer's error from its set
point. At each ODU0 frame start the engine takes the number ``W`` of characters written to
the lane's buffer during the frame that just ended and the buffer fill ``L`` in words:

* ``A = 75 x W + R``, the phase in 1/64 GFP bytes, where ``R`` (0 to 63) is the remainder
  kept from the last frame; ``P = A >> 6`` and the new ``R = A mod 64``.
* ``E = ((L - 256) x 150) >>> 6``, the fill error in GFP bytes (arithmetic shift).
* ``Cm = P + (E >>> 3)``, limited to 14390 to 14424.

Unless the lane was mapping in every cycle of the frame that just ended, ``Cm`` is 14407
instead. The fill term removes one eighth of the fill error in each frame, so while a fill
error of ``D`` words settles, Cm lies up to ``D x 150 / 512`` (rounded up) from the phase term
``P`` of its own frame. The ``Cm`` computed at the start of frame ``i`` is sent in the JC bytes of frame
``i`` and used for the payload of frame ``i + 1``. The nominal value is 14407.3 (125 M
characters a second over a 98.354 us frame is 12294.2 characters, times 75/64), and
+-100 ppm on the client with +-20 ppm on the ODU0 gives 14405.6 to 14409.0.
One frame's ``P`` strays further, since a frame holds whole words. At +100 ppm a frame of
9836 core cycles can hold 6149 words, so ``P`` reaches 14412, and a fill error of 13 words
allows Cm up to 14416. The limit of 14424 carries 12308.5 characters a frame, a client about
1160 ppm fast. A faster line fills the buffer until a word would overrun it, which stops the
lane (Code-group synchronization above).

=========================  =========================================================
OPU0 overhead byte         Contents
=========================  =========================================================
JC1 (row 1, column 16)     C1 to C8
JC2 (row 2, column 16)     C9 to C14, then II, then DI
JC3 (row 3, column 16)     CRC-8 of JC1 and JC2 (x^8 + x^3 + x^2 + 1, zero start)
JC4 to JC6 (rows 1 to 3,   zero: the lane reports no phase finer than one byte
column 15)                 (sum of CnD is zero, and so is its CRC)
PSI (row 4, column 15)     PSI[MFAS]: PSI[0] = 0x07, PSI[2] = 0x80 during CSF, else 0
row 4, column 16           zero
=========================  =========================================================

C1 to C14 encode Cm as ITU-T G.709 Annex D.3 (Table D.2) does, with C1 as the most significant bit.
When Cm is the same as in the last frame, they carry it with II and DI at 0. A step of +1 or +2
sends the last frame's Cm with the bits of the increment pattern inverted and II at 1, and a step
of -1 or -2 sends it with the bits of the decrement pattern inverted and DI at 1:

=====  ==========================================
Step   Bits of the last Cm that are inverted
=====  ==========================================
+1     C1, C3, C5, C7, C9, C11, C13 (0x2AAA)
+2     C2, C3, C6, C7, C10, C11, C14 (0x1999)
-1     C2, C4, C6, C8, C10, C12, C14 (0x1555)
-2     C1, C4, C5, C8, C9, C12, C13 (0x2666)
=====  ==========================================

Any larger step, such as the return to 14407 when a lane stops mapping, sends the new Cm with II
and DI both at 1. For example, a step from 14407 to 14408 sends 14407 XOR 0x2AAA, so JC1 and JC2
are 0x4B and 0xB6, and a step from 14407 to 14411 sends 0xE1 and 0x2F.

ODU0 frame
~~~~~~~~~~

``odu_framer`` keeps one ODU0 timing for all lanes. ``odu_valid`` is high in 486 of every
625 core cycles, in cycle ``c`` (counted 0 to 624 from reset) when
``(c x 486) mod 625 < 486``, which gives 155.52 MB/s at two bytes a cycle. All bits of
``odu_valid`` are equal. A frame is four rows of 3824 columns, 7648 valid cycles. Valid
word ``w`` (0 to 1911) of a row carries columns ``2w + 1`` (bits 15 to 8 of the lane's
slice) and ``2w + 2`` (bits 7 to 0). ``odu_fs`` is high with the first word of each frame.
The first valid cycle after a core reset starts a frame with MFAS 0.

===============================  ======================================================
Columns                          Contents
===============================  ======================================================
row 1, columns 1 to 6            FAS: 0xF6 0xF6 0xF6 0x28 0x28 0x28
row 1, column 7                  MFAS, counting frames modulo 256
row 3, column 11                 PM BIP-8: the XOR of every byte of columns 15 to 3824
                                 of this lane two frames earlier (zero after reset)
row 3, column 12                 PM status: 0x01 (STAT 001)
all other bytes of columns 1     zero
to 14
columns 15 and 16                OPU0 overhead (above)
columns 17 to 3824               OPU0 payload
===============================  ======================================================

Egress pipeline
~~~~~~~~~~~~~~~

The path from the mapping-buffer read to the east pins is 16 register stages. A 64B/65B
block cannot give its first byte before all eight characters are known, and its bytes can
straddle the eight-word overhead gap at a row start, so we read the bound as 16 register
stages from the read-address register to the east output register, plus the time that a
byte waits in the GFP framer buffer for its payload slot.

=========  =================================================================
Stages     Work
=========  =================================================================
1          read address and chip select registered into the macro
2          read data (valid half a cycle after the edge) captured beside it
3 to 6     correction: field replace, checksum, CRC-32, FCS insert
7 to 10    transcoder: four words gathered, control codes ordered, block
11 to 13   GFP framer buffer, GMP data or stuff, word with OPU overhead
14 to 16   lane output register, a register midway east, east output register
=========  =================================================================

The GMP engine works from a calendar that ``odu_framer`` sends ahead of the east output
register, so it knows the payload bytes of coming cycles and reads a block's four words
back to back just in time. The lane's LATENCY field reports the worst time, in core cycles,
from the read of an SFD word to the SFD's egress, and the testbench prints it.

Read-to-pin time
~~~~~~~~~~~~~~~~

LATENCY counts the cycles from the edge at which the read-address register loads an SFD word to
the edge at which the east output register loads the SFD's byte. The calendar names each slot 32
cycles before the east output register loads it. The engine registers the slot twice and sends a
block's read request 12 cycles after the slot of the block's first byte, so the block's four read
addresses load 16 to 19 cycles after that slot, and the first byte reaches the pins 16 cycles
after the first read address.

The correction stages keep three words of look-ahead, so a block's request reads the block's last
word and the first three words of the next block. An SFD in word ``p`` (0 to 3) of its block is
therefore read 17 + ``p`` cycles after the slot of the previous block's first byte when ``p`` is
0 to 2, and 16 cycles after the slot of its own block's first byte when ``p`` is 3. With ``D``
the calendar cycles from that first byte to the SFD byte, LATENCY is 15 - ``p`` + ``D`` for
``p`` = 0 to 2 and 16 + ``D`` for ``p`` = 3. The wait for payload slots is ``D``.

The SFD byte is byte ``q`` of its 64B/65B block, where ``q`` counts the block's control
characters and the data characters before the SFD, so ``q`` is at most 7. Between the first byte
of the previous block and the SFD byte lie the rest of that block, at a GFP-T frame boundary the
superblock's flags and CRC-16 and the next frame's eight header bytes, and the ``q`` bytes, at
most 7 + 3 + 8 + 8 = 26 GFP bytes. While a lane maps, its buffer holds far more than 32 words
at every frame boundary, so no idle frame comes between two GFP-T frames. A loss of code-group
synchronization does not break this: it clears the lane's mapping state and buffer as a lane
reset does, so the lane stops mapping at once, and the idle frames that follow belong to the
time without mapping, which starts again from an empty buffer and the set point. The worst ``D`` is

=======================================================================  ======
Part of ``D``                                                            Cycles
=======================================================================  ======
26 GFP bytes after the first, with at most two stuff bytes (Cm is at     14
least 14390, one stuff byte in 18): 28 byte positions, 14 payload slots
the eight valid words at a row start (columns 1 to 16), no payload       8
invalid cycles of the 486-in-625 pattern in 29 cycles (never two in a    7
row, at most 139 in 625)
``D``, worst                                                             29
=======================================================================  ======

so LATENCY is at most 15 + 29 = 44 cycles, for an SFD in word 0 of the first block of a
superblock that a row start splits from the block before. An SFD in word 3 gives at most 16 + 16
= 32. When the SFD is followed in its block by data only, as in any frame longer than its
preamble, ``q`` is the SFD's place in the block and the worst is 40. The testbench and the
residence margin check fail above 44. A lane that stops mapping (MAP_ENABLE cleared, a lane reset
or a loss of code-group synchronization) drops its look-ahead words and the SFDs in flight with
the rest of its mapping state, so no wait outside mapping is counted. When the lane starts again,
its three look-ahead words are read as soon as the buffer holds them, long before mapping starts.
The first of them is the ``/I/`` word that completes the acquisition, so an SFD can only be among
them behind at most two 0x55 bytes (``[/I/] [/S/ 55] [55 D5]``), in word 1 or 2 of the lane's first
block. The correction stage does not count the wait from the third look-ahead read to the first
block's read, which reads word 3 of that block. Such an SFD is therefore counted as read 3 - ``p``
cycles before word 3, and LATENCY is 19 - ``p`` + ``D`` with ``D`` taken from the first block's first
byte. At most 8 byte positions (``q`` up to 7 and one stuff byte) lie between that byte and the SFD
byte, which are 4 payload slots, and with a row start (8 cycles) and the invalid cycles among them
(at most 5) ``D`` is at most 17, so LATENCY is at most 35 for such an SFD. A frame with the full
preamble has its SFD in the fifth word.

Every SFD counts, however many are in flight. Runts of two words put up to one SFD in every
second word, which can be a dozen SFDs within 44 cycles. The correction stage therefore keeps one
bit for each cycle of age, up to 49 cycles, and marks in it the SFDs that have been read and
have not yet left. The oldest mark gives the age of the SFD that leaves. An SFD that outgrew the
49 cycles, which the bound above rules out, would set LATENCY to 255.

Area, floorplan and clocks
--------------------------

Utilization is measured on the final layout as standard-cell area (taps included, fill
and decap not) plus macro area, over the core area, and must be 55%.

The first plan gave synthesis 0.92 mm2 (R12). The first synthesis at seven lanes gave 1.12 mm2,
and after the register banks that only copied other values were removed, the frozen RTL
synthesizes to 1.07 mm2 in 91,453 cells, near the 1.0 mm2 that the requirements estimate for
this size. The area plan is therefore set from the measured figures:

=======================================  ==========  =========================================
Item                                     Area mm2    Note
=======================================  ==========  =========================================
7 mapping buffers, 683.1 x 416.5 um      1.992
2 timestamp macros, 479.8 x 397.5 um     0.381
synthesized logic                        1.07        frozen RTL, LANES = 7
scan, taps (14 um rule), trees, repair   0.36        on the final layout
final cells                              1.43        at most
final cells and macros                   3.80
core at 55%                              6.91        3.80 / 0.55
=======================================  ==========  =========================================

A core of 6.91 mm2 at 1.5 to 1 is 3219 x 2146 um. The grid has no ring and the pins need
5.5 um, so the die would be 3230 x 2157 um (6.97 mm2), under the 7 mm2 outline. We take the
largest die under 7 mm2 on the 1.5 to 1 ratio, 3240 x 2160 um (6.998 mm2), whose core of
3229.2 x 2148.8 um (6.94 mm2) holds the final cells at 54.8%, with about 0.2 points to spare
for the trial-to-trial spread of placement and repair. The fourth row of column B holds logic
instead of a mapping buffer.

The die is 1.5 wide to 1 tall and cut into vertical bands that follow the data from west
to east.

============  ==============================================================================
x (um)        Contents
============  ==============================================================================
0 to 300      front end, ingress and parser of every lane, each in the 267 um slot beside
              its pins; timestamp write arbiter
300 to 1003   column A: mapping buffers of lanes 0, 2, 4, 6 with 10 um halos
1003 to 1320  column gap: egress of lanes 0, 2, 4, 6; ToD spine; core_clk trunk
1320 to 2023  column B: mapping buffers of lanes 1, 3, 5
2023 to 3229  egress of lanes 1, 3, 5; timestamp macros (north); framer and east output
              registers (east edge); AHB slave and registers (north-east)
============  ==============================================================================

Row ``r`` of each macro column holds lanes ``2r`` and ``2r + 1`` level with their pins, at a
pitch of about 535 um. Every mapping buffer is placed R0, so its write pins face down and
left and its read pins up and right, and about 100 um channels remain between rows for the
buses that cross the other column. The power grid is met1 rails, met4 vertical and met5
horizontal straps, with met5 straps across every macro, fed from met5 supply pins on the
west and east edges, and sized for 1.5% static drop per rail against a limit of 2%.

The ``core_clk`` pin and its mux sit on the north edge above the column gap. The trunk runs
south through the gap and branches along the row channels and bands, aiming at 4.0 ns
insertion and 0.4 ns skew at the slow corner (limits 4.5 and 0.6). The SRAM clock pins are
balanced with the registers. Each ``rx_clk`` tree stays in its lane's slot (aim 2.5 ns,
limit 3.5). ``scan_clk`` enters on the south edge and is balanced at the registers in
shift, with its branches into the rx and hclk muxes delayed to match the core tree.

Timing budgets
--------------

======================  =================================================================
Interface               Budget
======================  =================================================================
rx_data (west)          input 4.5 ns min, 8.0 ns max from the ``rx_clk[i]`` pin; the SerDes
                        launches mid-period, so about 8 ns remain for the input register
tod (north)             input 5.0 ns on core_clk; the pin register leaves 5 ns
odu_* (east)            registered, output 4.5 ns, hold 0.3 ns
AHB (north)             9 ns in and 8 ns out on hclk
scan (south)            10 ns in and out on scan_clk, in shift only
crossings               one core period (10 ns), with set_max_delay -ignore_clock_latency
======================  =================================================================

Setup is met at ss_100C_1v60 with 3% uncertainty on every clock, hold at ss and ff with
50 ps, with 5% OCV and 10% on the SRAMs, whose timing rests on typical-only models.

RTL freeze
----------

The RTL was frozen at commit ``cfcde13``, after the first whole sign-off run. From then on an RTL
change needs a reason from a report, a review finding or a failing test, named in its commit.
Release 1.3's change, code-group synchronization (R18), stands as the patch ``eco/sync.patch`` and
reaches the layout as a functional ECO on release 1.2's database.
