avtp_vdec specification
=======================

avtp_vdec receives compressed camera video from the automotive Ethernet MAC as
IEEE 1722 frames, reassembles each slice line, decodes the slices of a line in
parallel slice engines and sends RGB888 lines to the CSI-2 transmitter over its
PPI. It is one flat ASAP7 block with four clock domains and nine SRAM macros.
Ports, registers and the visible behaviour at them are in the companion note
*avtp_vdec interface*. This note defines the data formats, the operating model
and the units. Where a rule is given here it binds the RTL, the reference model
in ``model/`` and the testbench alike.

Sizes
-----

We build two slice engines (``ENGINES`` = 2), one for each slice of a line.
The plan counted on about 50,000 instances. The frozen RTL
synthesizes to 81,790 standard cells and 19,677 registers beside the nine
macros, and the final layout holds 90,746 cells (see *Physical design*,
section Measured size).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - peak decode rate
     - 1,700 Mpixel/s
     - 2 engines x 850 MHz x 1 pixel a cycle
   * - sustained need
     - 722 Mpixel/s
     - 4 cameras x 1920 x 1536 x 61.2 frames/s (the workload pacing)
   * - PPI capacity
     - 841 Mpixel/s
     - 1920 pixels a line in 721 + 135 ppi_clk cycles at 375 MHz
   * - line period at the workload
     - 10.638 us
     - 1 / (61.2 x 1536)
   * - PPI time for four lines
     - 9.13 us
     - 4 x 856 cycles x 2.667 ns, inside the 10.638 us line period
   * - reassembly buffer
     - 16,384 bytes
     - 1,024 words of 16 bytes in four 256x128 banks
   * - slots at the workload
     - 16 of 960 bytes
     - 2 rows x 4 streams x 2 slices x ``SLICE_HEIGHT`` 1
   * - line buffer
     - 1,024 pixels of 26 bits an engine
     - two 256x64 macros, two pixels a word
   * - stitch memory
     - 1,024 pixels of 26 bits
     - one 256x128 macro, four pixels a word

Operating model
---------------

Each of up to four camera streams is one 1722 stream with its own stream ID.
A picture is ``2 x SLICE_WIDTH`` pixels wide and is split into two slice
columns of ``SLICE_WIDTH`` pixels (960 at 1920, at most 1,024) and into slice
rows of ``SLICE_HEIGHT`` lines (1 to 4). A frame has ``ROWS`` slice rows. A
chunk is one line of one slice, coded at the constant size ``CHUNK_BYTES``.
Every fragment carries one byte range of one chunk.

- The engines decode one slice row of one stream at a time. For each line of
  the row, engine 0 decodes slice 0 and engine 1 slice 1 side by side, so the
  output gets whole lines, and the line buffer of each engine holds the line
  above for the whole row.
- A slice row is released to the engines once all its chunks are complete and
  the stream's media clock says it is due. A row that is due but incomplete is
  dropped and sent as lines of the fill colour, so a frame keeps its line count.
- Slots of the reassembly buffer are freed as soon as the demultiplexer has
  read their chunk.
- Released and dropped rows, and the frame closes of streams that return to
  unsynchronized, wait in a queue of eight entries. A row decided while the
  queue is full holds the reassembly, which takes no fragment until the row
  has entered the queue, so the rx FIFO can overflow, and fragments of every
  stream are then counted as rx errors.
- The presentation time of a row may lie at most one line period after its last
  fragment, less the PPI time of the other streams' rows (3 x 2.28 us at the
  workload), so at most 3.7 us after the last fragment at 1920 pixels a line.
  A later presentation time lets the next row's fragments find no slot.

Fragment format
---------------

A fragment is one Ethernet frame on the AXI4-Stream. Byte ``i`` of the frame is
on byte lane ``i mod 8`` of beat ``i div 8`` (``rx_axis_tdata[8*lane+7:8*lane]``).
Fields of more than one byte are big-endian. ``h`` is 14, or 18 after one VLAN
tag (EtherType 0x8100 at bytes 12 and 13).

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - rule
   * - 0 to 11
     - destination and source MAC
     - not checked
   * - h-2, h-1
     - EtherType
     - 0x22F0, else the frame is ignored
   * - h
     - subtype
     - 0x03 (compressed video format), else ignored
   * - h+1
     - sv, version, mr, reserved, tv
     - sv (bit 7) 1, version (bits 6 to 4) 0 and tv (bit 0) 1, else ignored
   * - h+2
     - sequence_num
     - one more than the stream's last, modulo 256, else a sequence gap is counted and the fragment is still taken.
       Only good fragments are compared and recorded; the first good fragment of a stream after a configuration
       load or an rx reset counts no gap.
   * - h+3
     - reserved
     - not checked
   * - h+4 to h+11
     - stream_id
     - equal to an enabled ``STREAM_ID`` entry, whose index is the stream, else ignored; if two enabled entries
       are equal, the lower index takes the fragment
   * - h+12 to h+15
     - avtp_timestamp
     - the row's presentation time in gPTP nanoseconds
   * - h+16
     - format
     - 0x80, the slice payload of this specification, else ignored
   * - h+17 to h+19
     - format specific
     - not checked
   * - h+20, h+21
     - stream_data_length
     - bytes from h+24 to the end of the payload: 8 + payload length; a value below 8 is an empty payload
   * - h+22, h+23
     - reserved
     - not checked
   * - h+24, h+25
     - frame
     - frame number, 16 bits
   * - h+26, h+27
     - position
     - row (bits 15 to 4), line in the row (bits 3 and 2), slice (bits 1 and 0)
   * - h+28, h+29
     - offset
     - byte offset of the payload in the chunk, in units of 16 bytes (bits 9 to 0); bits 15 to 10 are ignored
   * - h+30, h+31
     - reserved
     - not checked
   * - h+32 onward
     - payload
     - ``stream_data_length - 8`` bytes

The frame ends with ``rx_axis_tlast``. ``rx_axis_tkeep`` is all ones on every
beat but the last, where it has contiguous ones from lane 0. The MAC asserts
``rx_axis_tuser`` with the last beat of a frame whose FCS failed. Bytes after
the payload (Ethernet padding) are ignored.

A fragment is bad when its FCS failed, when the frame ends before the payload
does, when the payload is empty or longer than 4,096 bytes, or when the listener
had to drop part of it for lack of FIFO space. A bad fragment is counted and
commits nothing. The listener forwards a fragment as a header word, its payload
as 16-byte words (the last one padded with zeros) and an end word that says
good or bad, because the FCS is known only at the end.

A fragment is malformed, and is counted and dropped by the reassembly
controller, when its row is not below ``ROWS``, its line not below
``SLICE_HEIGHT``, its slice not below 2, its offset does not start one of the
chunk's fragments, or its length is not that fragment's (``FRAG_BYTES``, or the
rest of the chunk for the last one).

Reassembly
----------

Slots
~~~~~

The buffer is a pool of slots. ``slot_words = ceil(CHUNK_BYTES / 16)`` and the
slot count ``N = min(32, floor(1024 / slot_words))``. Slot ``s`` holds buffer
words ``s*slot_words`` to ``(s+1)*slot_words - 1``. Word ``w`` of the buffer is
word ``w div 4`` of bank ``w mod 4``. Byte ``i`` of a 16-byte word is bits
``8*i+7`` to ``8*i`` of the bank word.

Enable is refused unless ``N >= 2 x streams x 2 x SLICE_HEIGHT`` (streams
counts the enabled ones) and a chunk has at most 16 fragments
(``ceil(CHUNK_BYTES / FRAG_BYTES) <= 16``). The other configuration rules are
in *avtp_vdec interface*.

Each slot has a state (free, filling, complete, released), a key (stream,
frame, row, line, slice) and a 16-bit bitmap of committed fragments. A chunk
is complete when every fragment of it is committed. A released slot belongs to
the demultiplexer: it takes part in neither the lookup nor the completion
check, and only the demultiplexer frees it.

Placement and commit
~~~~~~~~~~~~~~~~~~~~

The header word is looked up against every slot's key.

- A fragment whose key matches a slot, and whose bit is set, is a duplicate.
  It is counted and writes nothing.
- A fragment whose key matches a filling slot, with its bit clear, writes its
  words into that slot at its offset.
- A fragment of a new key takes the free slot with the lowest index. With no
  free slot it is counted (no slot) and writes nothing.
- On a good end word the fragment's bit is set, and the slot becomes complete
  with its last bit. On a bad end word, or an abort from an rx reset, nothing
  is set, and a slot that this fragment took is returned to free.

So no word of a committed range is ever written again, and a fragment that
was never committed leaves only words that a later commit of the same range
writes again. Every effect of a fragment (its bit, a slot it took, the
pointer it sets at synchronization, the count of rejected fragments) takes
place at its good end word, so a bad frame changes nothing.

Release pointer and window
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a release pointer, the next row to be released, as a frame and
row. Rows compare through the position ``p = frame x ROWS + row`` taken modulo
``65536 x ROWS``, as the signed distance ``d = p(fragment) - p(pointer)``.

.. list-table::
   :header-rows: 1

   * - distance
     - outcome
   * - d < 0
     - late: counted, never takes a slot
   * - d = 0 or 1
     - accepted (the row that may be waiting, and the next one in reception)
   * - d >= 2
     - out of window: counted, never takes a slot

A stream starts unsynchronized at enable and after a core reset. While
unsynchronized, only a fragment of row 0 is accepted, and its good end word sets
the pointer to its frame and row 0. Fragments of other rows are counted as out
of window, and so is a row 0 fragment whose presentation time ``T`` has already
passed when its good end word is taken (``ptp_time_ns - T`` zero or more as a
signed 32-bit number, with the core's registered copy of ``ptp_time_ns``). That
fragment commits nothing and does not synchronize the stream, so no row that is
already past is decided. After 16 consecutive fragments of a synchronized
stream that are late or out of window (a duplicate or a no-slot fragment ends
the run), the stream returns to unsynchronized: every filling or complete slot
of the stream is freed, an open fragment of the stream is killed, and its open
frame is closed. Released slots stay with the demultiplexer. A camera that
restarts its frame numbers is therefore decoded again from its next frame
start.

Release and eviction
~~~~~~~~~~~~~~~~~~~~

When the pointer's row is due:

- if all ``2 x SLICE_HEIGHT`` chunks of the row are complete, the row is
  released to the row scheduler. Its slots stay released until the
  demultiplexer has read each chunk, and each slot is then freed.
- if not, the row's slots are freed, the row is counted as incomplete and is
  sent as ``SLICE_HEIGHT`` fill lines. A row with no fragment at all is
  incomplete too.

Either way an open fragment that is writing into one of the row's slots is
killed. Its end word commits nothing, and a good one is counted late but leaves
the run of rejected fragments as it is. An open duplicate or no-slot fragment
of the row keeps its own count. The pointer then moves on by one row, to row 0
of the next frame after row ``ROWS - 1``. A due row that holds no slot at its
decision (no fragment of it arrived, or none found a slot and kept it) also
counts as missing, and after two consecutive missing rows the stream returns to
unsynchronized, which closes its open frame.

How close to the due time a fragment may end is set by these latencies,
counted from the RTL. The due edge is the first ``core_clk`` edge that
samples ``ptp_time_ns`` at or past the row's due time. The controller takes a
fragment's end word 3 to 5 ``rx_clk`` cycles and then 4 to 6 ``core_clk``
cycles after the ``rx_clk`` edge that took the fragment's last beat (23.9 to
39.1 ns with ``core_clk`` at 850 MHz, 23.2 to 38.0 ns in the 1 GHz grade), if
it has no other work. The end word commits one ``core_clk`` edge later. The
decision reads the slot table after the second ``core_clk`` edge after the due
edge, once the controller has finished the work in progress (up to 12
cycles: an end word taken at the edge after the due edge, its timestamp at
the media clock, and a header taken meanwhile) and the decisions of streams
due before this one (10 cycles each); a full row queue holds it. While a
stream is due, the controller takes rx words only while the media clock is
busy, with a timestamp or with the stream just decided, and none while a
full row queue holds a decision. A row 0 fragment of an unsynchronized
stream synchronizes it only if its end word is taken by the due edge. So:

- a fragment whose last beat is taken 40 ns or more before the due edge
  completes its row, or synchronizes its stream, unless other work of the
  controller delays its end word;
- one whose last beat is taken less than 22 ns before the due edge, or later,
  synchronizes nothing. It completes nothing either unless decisions of other
  streams come between the due edge and its own, since the controller takes
  rx words while the media clock advances each stream just decided: each
  stream due in the same cycle with a lower index moves this bound later by
  10 ``core_clk`` cycles (11.8 ns at 850 MHz; fewer if that stream loses
  sync, none if the row queue holds that decision until the media clock is
  done), one due n cycles earlier by 10 - n, and the work in progress moves
  it by as much as it delays the first of these decisions (up to 12 cycles).
  A full row queue moves it no later;
- in between the outcome is free.

The protocol is model-checked in Murphi (``make model``), as *Reassembly
protocol model* describes, with what the model leaves out.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A header looked up while the previous fragment's commit is still in the
  pipeline sees that commit (a bypass or a stall), so a duplicate never passes
  as new.
- A commit and the release decision of the same row in one cycle: the release
  decision sees the slot table before the commit, so the row is incomplete if
  the commit carried its last fragment. The order is not free.
- A slot freed by the demultiplexer and a fragment that needs a free slot in
  the same cycle: the fragment does not see the freed slot until the next
  cycle.
- Two streams due in the same cycle: the lower stream index is decided first,
  and the other once that decision has ended.
- Engines and the writer on one bank in one cycle: the demultiplexer's read
  wins and the write waits, which the rx FIFO absorbs.

Media clock
-----------

Each stream has a line timer that sets when its pointer's row is due. All
fragments of one row carry the same presentation time. The first fragment
accepted for a row gives the row's timestamp ``T``. Times are in nanoseconds
with 8 fraction bits, and comparisons against ``ptp_time_ns`` are modulo
2^32. The row is due once ``ptp_time_ns - floor(due)``, as a signed 32-bit
number, is zero or more.

- Synchronization, by a row 0 fragment whose presentation time has not yet
  passed (Release pointer and window): ``due = T`` of row 0,
  ``period = LINE_PERIOD``, ``lock = 0``.
- When the pointer moves on, the new row's tentative due time is
  ``pred = due + period``.
- When the pointer row's timestamp is known (at once, or on its first fragment
  before it is due), with ``err = T - pred``:

  - if ``|err| >= 4096`` ns (a timestamp step): ``due = T``, ``lock = 0``,
    the period is kept, and a lock loss is flagged.
  - else, if ``lock < 4``: ``due = T``, and ``lock`` counts up when
    ``|err| < 256`` ns and returns to 0 otherwise.
  - else (locked): ``due = pred + err/4``.
  - in both of the last two cases ``period = period + err/16``, held to 0 to
    0xFFFFFF.

  Divisions are arithmetic right shifts.
- A row whose timestamp never arrives stays due at ``pred``.

The stream is locked while ``lock = 4``, which STATUS shows. The line timers
are independent of each other. A synchronization or a return to
unsynchronized of one stream changes neither the lock count nor the due time
of another, and later fragments of a row whose timestamp is already known
change nothing.

Compressed line format
----------------------

A chunk codes one line of one slice, ``SLICE_WIDTH`` pixels, a multiple of 3,
as groups of three pixels. Pixels are YCoCg-R: Y of 8 bits (0 to 255), Co and
Cg of 9 bits in two's complement (-256 to 255).

Substreams and muxwords
~~~~~~~~~~~~~~~~~~~~~~~

Each line has three substreams, Y, Co and Cg, each a bit string written
most significant bit first. The chunk is a sequence of muxwords of 64 bits.
Muxword ``j`` is chunk bytes ``8j`` to ``8j+7``, and byte ``8j`` holds its bits
63 to 56. The first bit of a substream is bit 63 of its first muxword.

The muxwords follow the decoder's request model, which the encoder runs too.
Let ``P(k)`` be the bits pushed to substream ``k`` so far, and ``C(k, g)`` the
bits of substream ``k`` in groups 0 to ``g - 1``. Before group ``g`` is
decoded, for ``k`` = Y, Co, Cg in this order, one muxword after another goes
to substream ``k`` while ``P(k) - C(k, g - 1) < 128`` (with ``C(k, -1) = 0``).
So the model decides for group ``g`` knowing the sizes of groups up to
``g - 2``, which gives the hardware two groups of latency, and no group holds
more than 64 bits of a substream. After the last group the rest of the chunk
is zero and is not read. Muxwords that the model asks for past the end of the
chunk read as zero.

Group coding
~~~~~~~~~~~~

Every group starts with a mode bit in the Y substream: 0 for prediction, 1 for
the indexed-color history.

- History mode: three 5-bit indices follow in the Y substream, one a pixel.
  Co and Cg have no bits for the group.
- Prediction mode: each component has a size prefix and then three residuals
  of ``s`` bits in two's complement, in pixel order.

The size ``s`` of a component's group is the widest of its three quantized
residuals, where the width of 0 is 0 and the width of ``v`` is the least
``w`` with ``-2^(w-1) <= v <= 2^(w-1) - 1``. ``s`` is at most 9 for Y and 10
for Co and Cg. The predicted size ``ps`` is the component's size in the
previous prediction-mode group of the line, 0 at the line start. The prefix is
``z`` ones and a zero, with ``z = 2(s - ps)`` for ``s >= ps`` and
``z = 2(ps - s) - 1`` otherwise.

Rate control
~~~~~~~~~~~~

The quantization level ``q`` of a group follows from the bits of the groups
before it. A fullness ``F`` starts at 0 with each line. After each group,
``F = F + bits - RC_TARGET``, where ``bits`` is the group's bits in all three
substreams, and ``F`` is held to -2048 to 2047. ``q`` is 0 while ``F < 0``,
else ``min(7, F div 64)``. Group 0 has ``q = 0``. Decoding the bits does not
depend on ``q``, only dequantization does.

Reconstruction
~~~~~~~~~~~~~~

For each component of pixel ``x`` of a line, ``a`` is the reconstructed pixel
at ``x - 1``. When the line buffer holds the line above (the line is not the
first of its slice row), ``b`` is the pixel above and ``c`` the one above and
to the left, with ``c = b`` and ``a = b`` at ``x = 0``, and the prediction is
the median of ``a``, ``b`` and ``a + b - c`` (the median edge detector). For
the first line of a slice row the prediction is ``a``, with ``a`` = 128 for Y
and 0 for Co and Cg at ``x = 0``.

In prediction mode, the value is the prediction plus the residual shifted left
by ``q``, held to the component's range. In history mode, the value is the
history entry that the index names, all three components at once.

The history has 32 entries and is cleared to zero (all components) at each line
start. After each pixel it is updated: a pixel of prediction mode goes to the
front (entry 0) and the others move back by one, the last dropping out; a
pixel of history mode moves its entry to the front and the entries before it
back by one. So the history needs no comparator in the loop.

The reconstruction recurrence is one cycle. ``b``, ``c``, ``b - c``, the
shifted residual and the history index are prepared at least a cycle ahead,
so the loop holds the clamp to ``min(a, b)`` and ``max(a, b)`` of ``a + (b -
c)``, the residual add, the range clamp and the history select. The clamp of
``a + (b - c)`` to those bounds equals the median.

Colour conversion
~~~~~~~~~~~~~~~~~

``t = Y - (Cg >> 1)``, ``G = Cg + t``, ``B = t - (Co >> 1)``, ``R = B + Co``,
with arithmetic shifts. ``R`` is computed from ``B`` before its clamp, and then
``R``, ``G`` and ``B`` are each held to 0 to 255.

Output
------

Line order
~~~~~~~~~~

Rows go out in the order in which they are decided, fill rows included, each
row's lines in order, and each line as slice 0 then slice 1. Rows of several
streams that wait for a decision together are decided lowest stream index
first, whatever their due times. A fill line has every pixel at ``FILL_RGB``.

CSI-2 packets
~~~~~~~~~~~~~

Virtual channel ``n`` carries stream ``n``. For each frame the packetizer sends
a frame start (FS, data type 0x00) before the first line and a frame end (FE,
data type 0x01) after the last, each with the 1722 frame number as its 16-bit
data field. Each line is a long packet of data type 0x24 (RGB888) with word
count ``6 x SLICE_WIDTH`` and each pixel as the bytes B, G, R.

- The packet header is the data identifier (``VC << 6 | data type``), the
  word count or data field low byte first, and the ECC byte.
- The ECC byte is ``{2'b00, P5..P0}`` over the 24 header bits ``D0`` to
  ``D23`` (``D0`` is bit 0 of the data identifier):

  ==== =========================================================================
  P0   D0 D1 D2 D4 D5 D7 D10 D11 D13 D16 D20 D21 D22 D23
  P1   D0 D1 D3 D4 D6 D8 D10 D12 D14 D17 D20 D21 D22 D23
  P2   D0 D2 D3 D5 D6 D9 D11 D12 D15 D18 D20 D21 D22
  P3   D1 D2 D3 D7 D8 D9 D13 D14 D15 D19 D20 D21 D23
  P4   D4 D5 D6 D7 D8 D9 D16 D17 D18 D19 D20 D22 D23
  P5   D10 D11 D12 D13 D14 D15 D16 D17 D18 D19 D21 D22 D23
  ==== =========================================================================

- A long packet ends with the CRC-16 of its payload (polynomial
  x^16 + x^12 + x^5 + 1, bits taken least significant first, start value
  0xFFFF, no final inversion), low byte first. The payload
  ``FF 00 00 02 B9 DC F3 72 BB D4 B8 5A C8 75 C2 7C 81 F8 05 DF FF 00 00 01``
  gives 0x00F0.

The packetizer keeps the state of each virtual channel (frame open, frame
number, lines sent). A line that starts a frame on a channel that is still open
first closes it with an FE. After a core reset, a disable, or a stream's return
to unsynchronized, every open frame concerned is closed with an FE. A frame cut
short by a reset or a disable is expected and has fewer lines.

PPI
~~~

Every packet is one high-speed burst on the four data lanes. Packet byte ``i``
goes to lane ``i mod 4`` as that lane's byte ``i div 4``, and lane byte ``2n``
and ``2n+1`` go out in cycle ``n`` of the burst on bits 7 to 0 and 15 to 8 of
``ppi_tx_data_hs[16*lane+15:16*lane]``. ``ppi_tx_valid_hs[2*lane]`` and
``[2*lane+1]`` mark the valid bytes, so only the last cycle can have fewer.

- The block raises ``ppi_tx_request_hs`` on all four lanes with the first word,
  holds each word until a cycle in which every lane's ``ppi_tx_ready_hs`` is
  high, and then presents the next word in the next cycle. Once ready is high,
  a new word is presented in every cycle, so the valid bits never drop inside
  a packet.
- Request falls in the cycle after the last word is taken, and rises again only
  after ready has been seen low.
- ``ppi_tx_request_hs_clk`` is high whenever the ppi domain runs, so the clock
  lane stays in high-speed mode between packets and a line costs only the data
  lanes' entry and exit.
- A long packet starts only with enough of the line buffered that the PPI
  cannot run dry before its end. At two engines, slice 0 is made at 0.85
  pixel/ns and the PPI takes 1.0 pixel/ns, so the packet must start no
  earlier than ``960 x (1/0.85 - 1/1.0) = 169`` ns after slice 0's first
  pixel, when ``960 x (1 - 0.85) = 144`` pixels are buffered. The stitch
  holds the line start back until 43 words (172 pixels) of slice 0 are in
  its memory. Engines are back-pressured, never the packetizer.
- The per-line budget at four cameras is 1,017 ppi_clk cycles: 721 of data
  (5,766 bytes) and 135 of data-lane entry and exit.

The testbench's D-PHY answers ready 110 cycles after request rises (entry) and
needs request low for 25 cycles after a burst (exit) before the next entry
starts counting.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 1.1765 ns (850 MHz)
     - chip PLL, main domain
   * - ``rx_clk``
     - 6.4 ns (156.25 MHz)
     - MAC, asynchronous
   * - ``ppi_clk``
     - 2.6667 ns (375 MHz)
     - D-PHY TxByteClkHS, asynchronous
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - asynchronous

Modes are ``func`` and ``shift``. In ``shift`` every clock port carries a
100 MHz shift clock under its own name, with ``scan_en`` and ``scan_mode`` at 1.

Resets
~~~~~~

Each domain has an active-low reset port. Its own domain sees it asserted at
once and released through a ``reset_sync``: the domain's registers are held
in reset through the first two rising edges of its clock after the port
rises and run from the third. Other registers use a synchronous
reset, because the kit has no scan flop with an asynchronous reset. A partner
domain sees another domain's reset only through a two-stage ``sync_cell`` on
its own clock, assertion included, so no register of a running domain takes an
asynchronous edge. In ``scan_mode`` the synchronizers are bypassed and the
tester drives each reset.

Every reset must be asserted for at least 200 ns with all four clocks
running. That covers 16 cycles of the slowest clock, which clears a partner's
two-stage synchronizer and the crossing FIFO's pointer synchronizers with
margin. The effects of each reset alone are in *avtp_vdec interface*.

Disable
~~~~~~~

Disable stops the domains in data order, so it always completes:

1. rx stops at the next frame boundary.
2. core starts its drain once rx has stopped (or is in reset) and the rx FIFO
   is empty, but only after it has seen rx's stopped flag low, or rx in reset,
   since its own configuration load. The drain finishes the row in decode,
   drops waiting rows and filling slots without counting them, and closes
   every open frame, and the core then stops.
3. ppi stops once core has stopped and the tx FIFO is empty, after the last
   FE, but only after it has seen the core's stopped flag low, or the core in
   reset, since its own load.

A stopped flag left from the previous stop therefore never counts, so a
disable right after an enable also completes in data order, whatever the
crossing delays, and no fragment of one session reaches the next.

A stopped rx takes no frame and counts nothing. After an enable, rx decides
at a frame's first beat, so it ignores the rest of a frame in progress and
starts with the next frame.

Each domain's stopped acknowledgment is synchronized into STATUS. Each domain
loads its shadow copy of the configuration only when enable rises while it is
stopped.

Engine clocks
~~~~~~~~~~~~~

Each slice engine, its line buffer macros included, runs on a clock of its own
from ``core_clk`` through a clock gate. The gate's enable is
``core_clock_enable`` from the core control and the engine's own
``clock_request``. The gate samples the enable while ``core_clk`` is low, so a
request raised in a cycle lets the edge at the end of that cycle through, and
no cycle of the engine is lost.

An engine is idle when it holds no line in decode (``active`` low) and no pixel
in its output queue (``pix_valid`` low), which is its ``idle`` output. The
engine raises ``clock_request`` from these registers and inputs:

.. list-table::
   :header-rows: 1

   * - term
     - set while
   * - ``rst``
     - the core is in reset, so that every synchronous reset takes effect
   * - ``line_valid``
     - the demultiplexer offers a line
   * - ``active``
     - a line is in decode
   * - ``output_count``
     - pixels wait in the output queue
   * - ``parsing``
     - the parser works on the line's groups
   * - rate control ``delta_valid``, ``level_valid``
     - a group size is on its way to the level
   * - ``queue_count``
     - groups wait in the group queue
   * - ``request_valid``
     - a pixel waits for the reconstruction
   * - reconstruction ``prep_valid``, ``loop_valid``, ``out_valid``
     - a pixel is in the reconstruction
   * - line buffer ``reading``, ``command_enable``, ``return_valid``, ``return_bank``
     - reads of the line above, a macro command or a read return is under way

The clock of a running engine therefore stops once the last pixel of its line
has left the output queue and the line buffer's last write is done, and it
restarts in the cycle in which the next line is offered. While the core is
stopped, or the engine is idle with no line offered, the clock does not run.
In ``shift`` mode ``scan_en`` opens every gate.

In operation the other terms are set only while ``active`` or
``output_count`` is set too, which the slice engine unit test checks in every
cycle, so the clock runs exactly while the engine is not idle, a line is
offered or the core is in reset. The other terms stand in the request because
with them no register of the engine can take a new value while the request is
low, in any state that reset leads to, which the proof of the gate needs
(*Engine clock gate proofs*).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - contents
   * - listener
     - ``avtp_rx``
     - rx
     - beat capture, Ethernet, VLAN and 1722 parse, stream ID match, sequence check, payload realignment, end word
   * - rx crossing
     - ``rx_fifo``
     - rx to core
     - asynchronous FIFO of fragment words, Gray pointers
   * - core control
     - ``core_ctrl``
     - core
     - enable, shadow configuration, stop order, core counters, ``ptp_time_ns`` pin register
   * - reassembly
     - ``reasm_ctrl``, ``reasm_buffer``
     - core
     - slot table, placement, commit, release pointers, eviction; four banks
   * - media clock
     - ``media_clock``
     - core
     - per-stream line timers
   * - row scheduler
     - ``row_sched``
     - core
     - queue of released and dropped rows, line commands to the engines and the output
   * - demultiplexer
     - ``substream_demux``
     - core
     - chunk reads, muxword request model, three balance FIFOs an engine
   * - slice engine
     - ``slice_engine``
     - core
     - ``vlc_decoder`` x3, ``rate_control``, ``pixel_recon``, ``ich_history``, ``line_buffer``
   * - stitch
     - ``line_stitch``
     - core
     - puts a line's slices in order through the stitch memory, fill lines
   * - colour
     - ``ycocg_rgb``
     - core
     - YCoCg-R to RGB888, byte packing
   * - tx crossing
     - ``tx_fifo``
     - core to ppi
     - asynchronous FIFO of 64-bit byte words and line markers
   * - packetizer
     - ``csi2_tx``
     - ppi
     - short and long packets, ECC, CRC-16, lanes, PPI handshake, channel state
   * - registers
     - ``apb_regs``
     - apb
     - configuration, status, counters, interrupt
   * - crossings
     - ``status_sync``
     - any pair
     - request and acknowledge transfer of a counter block
   * - wrappers
     - ``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     -
     - kit macros and cells

Unit boundaries
~~~~~~~~~~~~~~~

These signals join units written separately. All are on ``core_clk`` unless
said otherwise, and a ``valid``/``ready`` pair transfers in a cycle where both
are high.

rx FIFO read side (``rx_fifo`` to ``reasm_ctrl``):

- ``rd_valid``, ``rd_ready``, ``rd_kind[1:0]`` (0 header, 1 payload,
  2 good end, 3 bad end), ``rd_data[127:0]``.
- ``rd_abort``, a one-cycle pulse after the write side was reset; the FIFO is
  then empty and a fragment in progress is discarded.
- Header word: stream ``[1:0]``, frame ``[17:2]``, row ``[29:18]``, line
  ``[31:30]``, slice ``[33:32]``, offset in 16-byte units ``[43:34]``, length
  in 16-byte words ``[52:44]``, remainder bytes of the last word ``[56:53]``
  (0 means 16), timestamp ``[88:57]``, other bits 0.

Demultiplexer to engine ``e`` (``substream_demux`` to ``slice_engine``), for
substream ``k`` = 0 (Y), 1 (Co), 2 (Cg):

- ``mw_valid[k]``, ``mw_ready[k]``, ``mw_data[k][63:0]``: the balance FIFO
  outputs.
- ``line_valid``, ``line_ready``, ``line_above``: start a line, with
  ``line_above`` high when the line buffer holds the line above.
- ``group_valid`` with ``group_bits_y[5:0]``, ``group_bits_co[5:0]``,
  ``group_bits_cg[5:0]``: the engine's parser reports each group's size in
  bits, in group order; ``parse_done`` pulses after the last group of a line,
  and the demultiplexer then drops what is left in the three FIFOs.

Engine to stitch (``slice_engine`` to ``line_stitch``):

- ``pix_valid``, ``pix_ready``, ``pix_data[25:0]`` as Y ``[25:18]``, Co
  ``[17:9]``, Cg ``[8:0]``, and ``pix_last`` with the line's last pixel.

Row scheduler to stitch (``row_sched`` to ``line_stitch``), one command a line
or event:

- ``cmd_valid``, ``cmd_ready``, ``cmd_kind[1:0]`` (0 decoded line, 1 fill
  line, 2 close frame), ``cmd_stream[1:0]``, ``cmd_frame[15:0]``,
  ``cmd_first`` (first line of its frame), ``cmd_last`` (last line of its
  frame).

tx FIFO (``line_stitch`` and ``ycocg_rgb`` to ``csi2_tx``), on its write side
in core_clk and its read side in ppi_clk:

- Each entry is ``{kind[1:0], payload[63:0]}``. Kind 0 is a line start with
  stream ``[1:0]``, frame ``[17:2]``, ``first [18]``, ``last [19]`` and word
  count in bytes ``[35:20]`` and ``fill [36]``. Kind 1 is eight payload bytes, byte 0 in bits
  7 to 0 (the last word of a line padded with zeros). Kind 2 closes the frame
  of stream ``[1:0]`` with frame number ``[17:2]``.

Core control (``core_ctrl`` to the other core units):

- Shadow configuration, loaded at enable: ``cfg_slice_width[10:0]``, ``cfg_rows[11:0]``, ``cfg_slice_height[2:0]``,
  ``cfg_chunk_bytes[12:0]``, ``cfg_frag_bytes[12:0]``, ``cfg_rc_target[7:0]``,
  ``cfg_line_period[23:0]``, ``cfg_fill_rgb[23:0]``, and the derived
  ``cfg_slot_words[8:0]``, ``cfg_slot_count[5:0]``, ``cfg_groups[8:0]``
  (``SLICE_WIDTH / 3``) and ``cfg_ptp_time[31:0]`` (the registered
  ``ptp_time_ns``).
- ``core_run`` is high while the core is enabled. ``core_drain`` rises once a
  disable has reached the core (rx stopped after answering the enable, rx FIFO
  empty, see Disable): ``reasm_ctrl`` frees filling and complete slots,
  ``row_sched`` drops waiting rows and issues close-frame commands, the row in
  decode finishes. Each unit then raises its ``idle``, and ``core_ctrl`` stops
  the core and lowers ``core_run``. A unit clears its state when ``core_run``
  rises.
- Event pulses counted by ``core_ctrl``: ``evt_late``, ``evt_window``,
  ``evt_duplicate``, ``evt_no_slot``, ``evt_malformed``, ``evt_incomplete``,
  ``evt_row_decoded``, ``evt_resync``, ``evt_lock_lost``; levels
  ``stream_synced[3:0]`` and ``stream_locked[3:0]``.
- ``ppi_reset_seen``, a pulse after the ppi domain was reset: the core drops
  each stream's lines up to its next frame start.

Scan and test
-------------

Flops are replaced by scan flops after the floorplan and stitched by location
after global placement into 32 chains of at most 800 flops, each within one
clock domain. Clock gates take ``scan_en`` as their test enable. No chain ends
on a synchronizer's first stage, and the reset synchronizers stay off the
chains. The scan ports stand in the RTL with ``scan_out`` tied low.

RTL freeze
----------

The RTL was frozen at commit b8c48cd. The
testbench's runs (twelve since run 14) pass on it, coverage reaches the 90%
bar, and the flow takes it to a routed layout. The core outline is frozen
with it at 216.00 x 187.92 um (die 220.32 x 192.24 um), set in the flow
settings and held by the floorplan check. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded in ``runs/``.
Tests, constraints and the flow may still change within that outline.

Release 1.1 (commit f1d28bb) carries the same RTL. Release 1.2 changes it as
listed below.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - checked by
   * - Each slice engine's clock gate closes while its engine asks for no
       clock (``clock_request`` low), and no longer only while the core is
       stopped. The request is one OR of the engine's reset, ``line_valid``
       and the registers of its stages (*avtp_vdec specification*, section
       Engine clocks). The rate control, reconstruction and line buffer report
       their stages on an ``activity`` output.
     - The power of release 1.1 at 850 MHz (run 20): the standard cells draw
       26.1 mW of the block's 66.1 mW, 96% of it in registers and the clock
       tree, and the engine gates closed only while the core was stopped.
     - ``make engine-gate`` (no engine register changes with the request low,
       and the gated engine holds the registers and outputs of f1d28bb's),
       the slice engine unit test (outputs equal to an ungated copy's in every
       cycle, the clock stopped in every cycle of its idle gaps), and the
       testbench's runs through the sign-off.

Revision 2 (release 1.4)
------------------------

Release 1.4 changes the RTL of ``apb_regs`` alone. Every write that
completes with PSLVERR sets IRQ_STATUS bit 7, IRQ_ENABLE bit 7 enables it into
``irq``, and ID reads revision 2 (*avtp_vdec interface*, section Registers).
Both new bits take the APB reset, written as a synchronous reset like every
other register of the block. Release 1.4 reached the layout of release 1.3 by
a metal-only change from its spare cells (``eco/eco1``, which runs at commit
1fd09ba). From release 1.5 the change is part of the RTL and its layouts.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - checked by
   * - IRQ_STATUS bit 7 (write refused), IRQ_ENABLE bit 7, ``irq`` over bits
       0 to 7, ID revision 2.
     - A bridge that returns a refused write as an ordinary one hides PSLVERR
       from software, and STATUS ``config_error`` shows only an enable that
       broke a configuration rule, so a configuration write while the block
       runs, or an enable while a domain is still stopping, left no trace.
     - The patched testbench's register runs on the patched RTL and in the
       gate simulation of each grade's final netlist, and the equivalence of
       each grade's changed layout with the patched RTL.

Release 1.5
-----------

Release 1.5 mends three faults of the RTL and adds no function. Both grades
are laid out again from the mended RTL. The message of commit 0d7ccba gives
each fault's effect.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - checked by
   * - ``media_clock`` sums the period update in 26 bits (section Media
       clock).
     - The 25-bit sum wrapped above 0xFFFFFF.
     - ``+test=period_wrap`` (``tests/unit/top``)
   * - ``reasm_ctrl`` takes ``cfg_ptp_time`` and does not synchronize on a
       row 0 fragment whose presentation time has passed (section Release
       pointer and window).
     - Such a fragment synchronized its stream.
     - ``+test=late_row0`` (``tests/unit/top``)
   * - ``core_ctrl`` drains and ``csi2_tx`` stops only once the domain before
       it has answered the current enable (``rx_answered``,
       ``core_answered``, input ``core_reset``) (section Disable).
     - A stopped flag left from the previous stop could start the drain or
       the stop.
     - ``tests/unit/stop_race``; the io and output unit testbenches
