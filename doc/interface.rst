csidma interface
================

csidma takes the lines of four CSI-2 camera ports, unpacks them, gathers them
into 256-byte chunks per stream and writes the chunks into host memory over a
packet-fabric port. The host gives each stream a ring of descriptors, one
descriptor per frame buffer, and receives a 32-byte status record for every
frame. Clocks, floorplan and timing are in the csidma specification.

Ports
-----

All signals are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the core and control domains
   * - ``rx_clk``
     - in
     - 1
     -
     - receive clock, 312.5 MHz, asynchronous to ``core_clk``
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - reset of the receive domain
   * - ``csiN_data`` (N = 0..3)
     - in
     - 32
     - rx_clk
     - deskewed byte-lane data of port N, byte lane 0 in bits 7:0
   * - ``csiN_valid``
     - in
     - 1
     - rx_clk
     - ``csiN_data`` holds a word of a packet
   * - ``csiN_sop``
     - in
     - 1
     - rx_clk
     - first word of a packet (the word that holds its header), read only while ``csiN_valid`` is high
   * - ``fab_up``
     - out
     - 1
     - core_clk
     - link up, low while the core domain is in reset
   * - ``fab_tx_valid``
     - out
     - 1
     - core_clk
     - egress beat valid
   * - ``fab_tx_sop``
     - out
     - 1
     - core_clk
     - first beat of a request (its header)
   * - ``fab_tx_eop``
     - out
     - 1
     - core_clk
     - last beat of a request
   * - ``fab_tx_data``
     - out
     - 256
     - core_clk
     - header or payload beat
   * - ``fab_tx_ph_credit``
     - in
     - 1
     - core_clk
     - one posted-header credit returned
   * - ``fab_tx_pd_credit``
     - in
     - 5
     - core_clk
     - posted-data credits returned this cycle, 16 bytes each (0 to 31)
   * - ``fab_tx_nph_credit``
     - in
     - 1
     - core_clk
     - one non-posted-header credit returned
   * - ``fab_rx_valid``
     - in
     - 1
     - core_clk
     - completion beat valid
   * - ``fab_rx_sop``
     - in
     - 1
     - core_clk
     - completion header beat
   * - ``fab_rx_eop``
     - in
     - 1
     - core_clk
     - last beat of a completion
   * - ``fab_rx_data``
     - in
     - 128
     - core_clk
     - completion header or one descriptor
   * - ``axil_awaddr``, ``axil_araddr``
     - in
     - 12
     - ctl_clk
     - AXI4-Lite byte address (bits 1:0 ignored)
   * - ``axil_awvalid``, ``axil_wvalid``, ``axil_bready``, ``axil_arvalid``, ``axil_rready``
     - in
     - 1
     - ctl_clk
     - AXI4-Lite handshakes
   * - ``axil_wdata``
     - in
     - 32
     - ctl_clk
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ctl_clk
     - byte strobes
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``
     - out
     - 1
     - ctl_clk
     - AXI4-Lite handshakes
   * - ``axil_bresp``, ``axil_rresp``
     - out
     - 2
     - ctl_clk
     - always OKAY (0)
   * - ``axil_rdata``
     - out
     - 32
     - ctl_clk
     - read data
   * - ``irq``
     - out
     - 1
     - ctl_clk
     - interrupt, a level: any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` both set
   * - ``ctl_phase``
     - out
     - 1
     - core_clk
     - high in the ``core_clk`` cycle that ends on a ``ctl_clk`` rising edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: ``core_clk`` clocks the control domain, and the reset ports reach the logic without their synchronizers. It changes only as given under Resets. The AXI4-Lite port is not used in test mode.
   * - ``scan_in``
     - in
     - 40
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     -
     - scan chain outputs (driven low until scan insertion)

The control domain runs on ``ctl_clk``, which is ``core_clk`` divided by two
inside the block. An AXI4-Lite master on ``core_clk`` drives its inputs and
samples the block's outputs only at the ``core_clk`` edges that end a cycle
in which ``ctl_phase`` is high. ``ctl_phase`` itself toggles in every core
cycle once the core domain is out of reset, and is low in reset.

Receive ports
-------------

Each port carries CSI-2 packets as bursts of ``csiN_valid``. A burst is one
packet, and its first word holds the packet header: data identifier in byte
lane 0 (virtual channel in bits 7:6, data type in bits 5:0), word count in
lanes 1 and 2 (low byte first) and ECC in lane 3. ``csiN_sop`` is high with
that first word and low with every other word of the packet, and it is read
only while ``csiN_valid`` is high. A long packet continues with its payload,
byte ``4k+j`` in lane ``j`` of the k-th payload word, followed directly by
the two CRC bytes (low byte first), so that the CRC can share a word with the
last payload bytes. ``csiN_valid`` may drop inside a burst, and a burst ends
once the last CRC byte (or the header of a short packet) has been delivered.
The next packet's header is always in a new word, and ``csiN_valid`` is low
for at least one cycle between packets, as the lanes return to low power. At
four lanes of 2.5 Gb/s a port delivers one word every ``rx_clk`` cycle
within a packet.

A packet starts only at a word with ``csiN_sop`` high, and only such a word
is read as a header. A valid word with ``csiN_sop`` low that belongs to no
packet in progress is ignored.

The header ECC is the CSI-2 six-bit Hamming code over the 24 header bits
(bits 7:6 of lane 3 are ignored). A single-bit error is corrected and
counted. A double-bit error is counted and the packet is dropped. Because the
word count of such a header cannot be trusted, the port ignores every word up
to the next one with ``csiN_sop`` high, however often ``csiN_valid`` drops in
between and even where those words hold correct headers. The words of a
packet that is still running when ``rx_rst_n`` is released are ignored in
the same way, and no counter counts them. The payload CRC is CRC-16 with
polynomial x^16 + x^12 + x^5 + 1, seed 0xFFFF, bits processed least
significant first, no final inversion. A CRC error is counted and flagged in
the frame status, but the line is still written.

A word with ``csiN_sop`` high while a long packet still owes payload or CRC
bytes ends that packet, and the new packet is taken as usual. The cut packet
ends after its last payload word, as a packet that a receive reset cuts short
(see Resets), and because its CRC never came it counts as a CRC error. The
line is written as far as its bytes went, whole pixel groups only when
unpacked, and gets the ``CRC`` flag but not ``LENGTH``. A cut line with no
byte to write is dropped as under Unpacking, with ``CRC`` in place of
``LENGTH``. For example, a port sends the header of a RAW8 line of 100 bytes
and five payload words, holds ``csiN_valid`` low for a cycle, and then sends a
frame end with ``csiN_sop`` high. The line is written with 20 bytes,
``PORTp_CRC_ERRORS`` counts one, and the frame is closed by its frame end
with the ``CRC`` flag.

A port that raises ``csiN_sop`` directly after a word of a long packet, with
no idle cycle between them, breaks the rule that ``csiN_valid`` is low for a
cycle between packets. The block then loses that last word and ends the
packet before it. If that word was the header, the packet is lost whole, and
neither the packet nor its header's ECC correction is counted. The packets
that follow are received as usual.

Stream ``s`` is port ``s / 4`` with virtual channel ``s % 4``.

.. list-table:: Data types
   :header-rows: 1

   * - data type
     - name
     - handling
   * - 0x00
     - frame start
     - opens a frame of the stream; word count is the frame number
   * - 0x01
     - frame end
     - closes the open frame and writes its status record
   * - 0x02, 0x03
     - line start, line end
     - ignored
   * - 0x2A
     - RAW8
     - line of pixels, one byte each
   * - 0x2B
     - RAW10
     - line of pixels, four in five bytes
   * - 0x2C
     - RAW12
     - line of pixels, two in three bytes
   * - other long packets
     - 
     - dropped and counted as a line drop, and take no line number

Unpacking
---------

With ``UNPACK`` set for the stream, every pixel is written as a 16-bit
little-endian container holding the pixel value in its low bits and zeros
above. With ``UNPACK`` clear, the payload bytes are written as received. RAW8
with ``UNPACK`` set gives 2 bytes per pixel. A RAW10 word count must be a
multiple of 5 and a RAW12 word count a multiple of 3 for unpacking. Bytes of
an incomplete pixel group at the end of a line are not written, and the line
is counted as a length error. A line with no byte to write (word count 0, or
less than one pixel group when unpacked) is dropped, counted in
``LINES_DROPPED`` and in the record's lines dropped, flagged ``LENGTH``, and
takes no line number.

Example: RAW10 bytes ``0x12 0x34 0x56 0x78 0xE4`` hold pixels
``0x12<<2 | 0``, ``0x34<<2 | 1``, ``0x56<<2 | 2`` and ``0x78<<2 | 3``
(the fifth byte holds the two low bits of each pixel, pixel 0 in bits 1:0).
Unpacked, they are written as ``48 00 D1 00 5A 01 E3 01``.

The line length in memory (``line_bytes``) is the word count (packed), or 2
times the word count for RAW8, 8/5 of it for RAW10 and 4/3 of it for RAW12
when unpacked, counting whole pixel groups only. For example, a RAW10 word
count of 22 gives 32 bytes unpacked.

Descriptors and rings
---------------------

Each stream has a ring of ``2^RING_SIZE`` descriptors of 16 bytes at
``RING_BASE`` in host memory, and a status array of the same number of
32-byte records at ``STATUS_BASE``. The driver fills descriptors and then
writes the count of descriptors it has posted (modulo 65,536) to
``PROD_IDX``. The block fetches descriptors ahead into eight slots per
stream, with reads of up to four descriptors. Descriptor ``i`` lies at
``RING_BASE + 16 * (i mod 2^RING_SIZE)`` and its status record at
``STATUS_BASE + 32 * (i mod 2^RING_SIZE)``. A read never crosses the end of
the ring.

.. list-table:: Descriptor (16 bytes, little endian)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - ``buffer``
     - buffer address. Bits 4:0 are ignored and taken as zero.
   * - 95:64
     - ``length``
     - buffer length in bytes. Bits 4:0 are ignored.
   * - 127:96
     - 
     - reserved

One descriptor holds one whole frame. Line ``n`` of the frame is written at
``buffer + n * LINE_STRIDE``. A line for which ``n * LINE_STRIDE +
line_bytes`` exceeds ``length`` is not written at all and is counted as
dropped, and the frame gets the ``OVERRUN`` flag. The block never writes
outside ``[buffer, buffer + length)``.

A frame start takes the stream's next fetched descriptor. If the stream has
no fetched descriptor at that moment, the whole frame is dropped at full rate,
``FRAMES_DROPPED`` counts it, and the stream starts again at its next frame
start. The other streams of the port are not held up.

Frame status record
-------------------

After the last chunk of a frame has left on egress, the block writes a
32-byte posted write to the frame's status address, then advances
``CONS_IDX``, counts ``FRAMES_DONE``, and sets the stream's bit in
``IRQ_STATUS``.

The record is a header and one data beat, sent back to back because egress
starts a write only with all its credits in hand. The header leaves on
``fab_tx`` one core cycle before ``CONS_IDX``, ``FRAMES_DONE`` and the
``IRQ_STATUS`` bit change, and the data beat, which is the record's last,
leaves in the cycle in which they change. ``irq`` rises at a later
``ctl_clk`` edge, two to four core cycles after the header. Register reads
and ``irq`` do not pass through the packet fabric, so a driver that sees
the new ``CONS_IDX`` or the interrupt may still find the old contents in the
slot if the chip's memory path is slower than its register path. The chip
must either order the block's posted writes ahead of the interrupt and of
later register read data (integration notes, Packet fabric), or the driver
must check the record itself. Bits 255:144 of every record are zero, so a
driver that writes a nonzero value there before it posts the descriptor
knows that the record has landed once those bits read zero.

.. list-table:: Status record (32 bytes, little endian)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - frame number (from the frame start)
   * - 19:16
     - stream
   * - 23:20
     - zero
   * - 31:24
     - flags
   * - 63:32
     - lines written
   * - 95:64
     - lines dropped
   * - 127:96
     - bytes written
   * - 143:128
     - descriptor index (the count of descriptors consumed before this one, modulo 65,536)
   * - 255:144
     - zero

.. list-table:: Status flags
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``CRC``
     - a line had a payload CRC error or was cut by an early ``csiN_sop``
   * - 1
     - ``ECC``
     - a packet of the stream's port was dropped for a double-bit header error while the frame was open
   * - 2
     - ``OVERFLOW``
     - a line was cut short because the receive FIFO overflowed
   * - 3
     - ``OVERRUN``
     - a line did not fit in the buffer and was dropped
   * - 4
     - ``NO_END``
     - the frame was closed by a new frame start, not by its frame end
   * - 5
     - ``RX_RESET``
     - the frame was closed by a receive reset
   * - 6
     - ``STOPPED``
     - the frame was closed because the stream was disabled
   * - 7
     - ``LENGTH``
     - a line had an incomplete pixel group or no byte to write, or was not a pixel format

Packet fabric
-------------

Egress carries three requests, each a header beat followed by its data
beats: a posted write of chunk data (one to eight data beats of 32 bytes),
a posted write of one status record (one data beat), and a non-posted read
of one to four descriptors (header only). ``fab_tx_valid`` marks every beat
of a request, ``fab_tx_sop`` the header and ``fab_tx_eop`` the last beat. The
fabric accepts a beat in every cycle, and flow control is by credits alone.

.. list-table:: Request header (``fab_tx_data``, bits above 127 zero)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``type``
     - 0x60 memory write (posted), 0x20 memory read (non-posted)
   * - 17:8
     - ``length``
     - length in 4-byte words (1 to 64; reads 4 to 16)
   * - 25:18
     - ``tag``
     - read tag, 0 to 31; zero for writes
   * - 31:26
     - 
     - zero
   * - 95:32
     - ``address``
     - byte address; bits 4:0 are zero for writes, 3:0 for reads
   * - 127:96
     - 
     - zero

Write data beats carry bytes in address order, byte 0 in bits 7:0. The last
beat of a write of ``length`` words that is not a multiple of eight holds its
valid bytes at the bottom. A line is written in 256-byte chunks from its
start, and its last write is rounded up to whole 4-byte words with zero pad
bytes (a 101-byte line is one write of 26 words whose last three bytes are
zero). A chunk never carries more than 256 bytes and never crosses a 4 KB
address boundary. A chunk that would cross one is sent as two writes, the
second starting on the boundary.

Credits. A posted write uses one posted-header credit and
``ceil(bytes / 16)`` posted-data credits, and a read uses one
non-posted-header credit. The block's counters are zero while ``fab_up`` is
low and count the returns from then on, so the fabric returns its full
allotment after ``fab_up`` rises. A request starts only when its credits are
all present, and a chunk split at a 4 KB boundary takes all its data
credits with its first write. The allotment must be at least 1 posted header, 16 posted-data and 1
non-posted-header credit, so that a full chunk and a read can start, and at
most 255 posted-header, 4,095 posted-data and 255 non-posted-header credits,
the range of the block's counters.

Completions arrive on ``fab_rx_*`` as a header beat followed by one to four
data beats, each one descriptor. ``fab_rx_valid`` marks every beat, and may
fall for any number of cycles between the beats of one completion. The fabric
may split a read into several completions, each of whole descriptors, and
returns the completions of one tag in address order. Completions of
different tags come in any order. Each tag's completions together carry
exactly the descriptors requested.

.. list-table:: Completion header (``fab_rx_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``type``
     - 0x4A completion with data
   * - 17:8
     - ``length``
     - length in 4-byte words (4, 8, 12 or 16)
   * - 25:18
     - ``tag``
     - the read's tag
   * - 31:26
     - 
     - ignored
   * - 38:32
     - ``offset``
     - byte offset of the first descriptor within the read (0, 16, 32 or 48)
   * - 41:39
     - ``status``
     - 0 for success. With any other value the descriptors are dropped and the ring is stopped with ``FETCH_ERROR``. A frame already open goes on with its descriptor, and later frame starts find no descriptor and are dropped and counted in ``FRAMES_DROPPED``, while ``ENABLE`` stays set.
   * - 127:42
     - 
     - ignored

A completion whose tag is not outstanding is dropped and counted in
``BAD_COMPLETIONS``.

Registers
---------

The register file is 4 KB on AXI4-Lite. Reads of an unused address return
zero, writes to it are ignored, and every response is OKAY. Bits that no
table names read as zero and ignore writes. Byte strobes are honoured on
read-write registers. A read and a write accepted in the same cycle are both
carried out, the write first. A read returns the register's value when its
data is formed, which can follow a write accepted after the read while an
earlier response waits.

The status record's registers, ``irq`` and ``PORTp_OVERFLOWS`` are timed
where they are described. Every other counter and ``STATUS`` bit shows what
a packet does to a read accepted 25 or more core cycles after the ``rx_clk``
edge that takes the packet's last word, if the port's receive FIFO was empty
and no other traffic was in the block. It shows what a fabric beat does (a
completion beat, or the last beat of a status record) to a read accepted 3
or more core cycles after the beat. A register write acts in the core units
at the latest 4 core cycles after the edge that completes the later of its
address and data handshakes.

.. list-table:: Global registers
   :header-rows: 1

   * - offset
     - name
     - access
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x43534944
   * - 0x004
     - ``PACKERS``
     - RO
     - number of packers built
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - bit s: stream s wrote a status record; bit 16 + p: port p had a receive error
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - same bits
   * - 0x018
     - ``BAD_COMPLETIONS``
     - RO
     - completions with an unknown tag (16 bits, saturating)
   * - 0x020 + 16p
     - ``PORTp_ECC_CORRECTED``
     - RO
     - headers with a corrected single-bit error (16 bits, saturating)
   * - 0x024 + 16p
     - ``PORTp_ECC_DROPPED``
     - RO
     - packets dropped for a double-bit header error (16 bits, saturating)
   * - 0x028 + 16p
     - ``PORTp_CRC_ERRORS``
     - RO
     - long packets with a CRC error or cut by an early ``csiN_sop`` (16 bits, saturating)
   * - 0x02C + 16p
     - ``PORTp_OVERFLOWS``
     - RO
     - packets cut short or dropped whole because the receive FIFO was full
       (16 bits, saturating). A packet dropped whole is counted at the latest
       64 ``core_clk`` cycles after the entries received before it have left
       the FIFO, also when the port sends nothing more.

The receive-error interrupt bit of a port is set by any of its four counters
counting.

.. list-table:: Stream registers at 0x100 + 64s (s = 0..15)
   :header-rows: 1

   * - offset
     - name
     - access
     - function
   * - 0x00
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``, bit 1 ``UNPACK``
   * - 0x04
     - ``STATUS``
     - RO
     - bit 0 ``IDLE``, bit 1 ``FRAME_OPEN``, bit 2 ``FETCH_ERROR``
   * - 0x08
     - ``RING_BASE_LO``
     - RW
     - ring base, bits 31:4 (bits 3:0 read as zero)
   * - 0x0C
     - ``RING_BASE_HI``
     - RW
     - ring base, bits 63:32
   * - 0x10
     - ``RING_SIZE``
     - RW
     - bits 3:0: the ring has ``2^RING_SIZE`` entries (1 to 15; 0 is taken as 1)
   * - 0x14
     - ``PROD_IDX``
     - RW
     - descriptors posted, in bits 15:0. A write is the doorbell.
   * - 0x18
     - ``CONS_IDX``
     - RO
     - bits 15:0: descriptors whose status record has been written
   * - 0x1C
     - ``LINE_STRIDE``
     - RW
     - line stride in bytes, bits 31:5 (bits 4:0 read as zero)
   * - 0x20
     - ``STATUS_BASE_LO``
     - RW
     - status array base, bits 31:5
   * - 0x24
     - ``STATUS_BASE_HI``
     - RW
     - status array base, bits 63:32
   * - 0x28
     - ``FRAMES_DONE``
     - RO
     - frames closed with a status record (16 bits, wrapping)
   * - 0x2C
     - ``FRAMES_DROPPED``
     - RO
     - frames dropped for want of a descriptor (16 bits, saturating)
   * - 0x30
     - ``LINES_DROPPED``
     - RO
     - lines not written (16 bits, saturating)

When registers take effect
--------------------------

``UNPACK``, ``LINE_STRIDE`` and ``STATUS_BASE`` are sampled at each frame
start, so a write during a frame changes only the next frame. ``RING_BASE``
and ``RING_SIZE`` are sampled once for each run of a stream, in the core cycle
that the stream starts (see "Enabling and stopping a stream"). Both the
descriptor reads and the status record slots of the run use the sampled ring
size. Writes at other times change nothing until the next start, so the
driver writes them before it sets ``ENABLE``. ``PROD_IDX`` is read
continuously. A ``PROD_IDX`` write during a fetch leaves the fetch as it is,
and the new descriptors are fetched after it. A value that would make more
than ``2^RING_SIZE`` descriptors outstanding is taken as is, and is a driver
error.

A status record always goes to the slot of its frame's descriptor in the ring
of the run that fetched the descriptor. For example, a stream running with
``RING_SIZE`` = 3 is stopped in the middle of a frame bound to descriptor 6,
and ``RING_SIZE`` = 1, ``PROD_IDX`` and ``ENABLE`` are written right after.
The stopped frame's record goes to ``STATUS_BASE`` + 0xC0, and the new run's
records go to ``STATUS_BASE`` and ``STATUS_BASE`` + 0x20 in turn.

Enabling and stopping a stream
------------------------------

A stream is enabled from idle by setting ``ENABLE``. Its fetch and consume
indices then start at zero, so the driver counts ``PROD_IDX`` from zero too,
and must write it (zero, or the descriptors already posted in the new ring)
before it sets ``ENABLE``. Otherwise the block fetches the new ring up to the
old run's ``PROD_IDX``. ``FRAMES_DONE``, ``FRAMES_DROPPED`` and
``LINES_DROPPED`` are not cleared and run on across runs.
The stream takes its first frame at the next frame start. If ``ENABLE`` is set
again while a stop is still draining, the stop goes on exactly as if
``ENABLE`` had stayed clear. Until the drain ends, ``CONS_IDX`` keeps the old
run's count, ``STATUS.IDLE`` reads 0 and no descriptor of the new run is
read. The drain ends when ``STATUS.IDLE`` would be set, and the stream then
starts in the next core cycle, with ``CONS_IDX`` and its fetch index at zero.
A frame start that arrives before that is dropped and counted in
``FRAMES_DROPPED``, since the stream has no descriptor yet.

Clearing ``ENABLE`` stops the stream. Lines that arrive afterwards are
dropped. An open frame is closed at once, after any line of it that is being
written, and gets its status record with the ``STOPPED`` flag, and with
``ECC`` as for any other close if its port dropped a header for a double-bit
error while the frame was open. This holds however soon ``ENABLE`` is set
again. A line is being written once its first 32 bytes in memory have reached
the buffer, about 16 to 20 core cycles after the port takes the payload word
that completes them (the eighth payload word of a packed line, the fourth of
an unpacked RAW8 line). A stop that lands earlier closes the frame ahead of
the line, which is then dropped and counted in ``LINES_DROPPED``. Lines of the
stopped frame that arrive after the close are dropped and counted in
``LINES_DROPPED``, and its frame end is ignored. A frame end that follows the
line at the interface's shortest spacing is ignored in the same way. A frame
start that follows finds the stream disabled, opens no frame and is not
counted in ``FRAMES_DROPPED``.

The stream stops two core cycles after its ``ENABLE`` bit clears.
Outstanding descriptor reads of the stream are waited for and their data
discarded, and fetched descriptors are forgotten. A descriptor read that
egress holds at the stop, for a non-posted credit or for its turn, is still
sent, once, and its completion is waited for and discarded like the others.
A read that has not reached egress is dropped and never sent. Egress holds
one read at a time, so at most one read of the stream leaves after the stop,
whether a cleared ``ENABLE`` or an error completion stopped it.

``STATUS.IDLE`` is set once all of this is done and the last status record
has been written. The driver must see ``IDLE`` before it reuses the buffers
or changes the ring. ``IDLE`` also reads 0 while a request of the stream, a frame start among them, waits at the address generator. ``IDLE`` also reads 0 while a line of the stream's
virtual channel passes through the block, even when the stream is disabled
and the line is dropped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Egress reads a buffer beat in the cycle that the same beat is written, or while it waits in a write stage
     - The read returns the new data (forwarding).
   * - Two or more packers write beats to the same bank in one cycle
     - One beat is written a cycle, the others wait in their write stages. A beat that has waited two cycles goes first, then one that has waited one, then the packer with the lowest number.
   * - A frame record and a packer's beat are due in the same bank in one cycle
     - The record is written and the beat waits in its write stage. A frame record is never read in the cycle in which it is written, since its chunk shows ready only after the write.
   * - A completion and a descriptor read meet on the descriptor memory
     - The completion's write goes first, the read waits.
   * - Several streams have a chunk ready
     - Round robin over streams. Status records take their turn with the chunks of their stream, and the descriptor reads of all streams share one extra turn.
   * - ``PROD_IDX`` is written while a read of the ring is outstanding
     - The read completes unchanged, and the new descriptors are read afterwards.
   * - A register is written during a frame
     - See "When registers take effect".
   * - A line starts right after the previous line of the same stream
     - The line takes the next line number. Its placement read waits for the previous line's write-back (one cycle at most).
   * - A line is an exact multiple of 256 bytes
     - It fills whole chunks. No empty chunk is opened for the next line.
   * - A frame start arrives while a frame of the stream is open
     - The open frame is closed with ``NO_END`` and its status record written, then the new frame starts on its own descriptor.
   * - A frame end arrives with no frame open
     - It is ignored.
   * - ``IRQ_STATUS`` is cleared in the cycle that a new event sets the same bit
     - The bit stays set.
   * - A descriptor read waits for a non-posted credit while chunks or status records are ready
     - The posted writes pass the read and leave as if no read were waiting, so a fabric may return non-posted credits only once its posted writes have drained. The read is sent in its turn after a non-posted credit has returned. That turn is contention for the chunks that are ready then, which go in round-robin order after it. Egress holds one read at a time, so the descriptor reads of every stream wait behind it. A chunk or status record that has won its turn and waits for posted credits holds back a read that has its credit, as PCIe ordering allows, so a fabric must return posted credits without waiting for non-posted ones.
   * - A completion with an error status stops a stream while its next descriptor read waits in egress
     - The waiting read is still sent, once. Its completion is taken as for any outstanding read and its descriptors are dropped. The stream stops three core cycles after the completion's header is on ``fab_rx_*``. A later read of the stream that egress has not yet taken is dropped inside the block and never sent, so the stream sends no further read until it is enabled again from idle, and it keeps ``FETCH_ERROR``. For example, with one non-posted credit, descriptor 1's read waiting in egress and descriptor 2's behind it, an error completion for descriptor 0 lets descriptor 1's read leave when the credit returns, and descriptor 2 is not read from that ring.
   * - A completion arrives for the tag of a descriptor read that egress still holds, for lack of a non-posted credit or while it waits for its turn
     - The read has not left, so its tag is not outstanding. The completion is dropped and counted in ``BAD_COMPLETIONS``, and the read is sent later as usual. A completion whose header arrives in the cycle in which egress takes the read is taken as the read's data, and one that arrives in any later cycle before the read leaves is dropped.
   * - ``ENABLE`` is cleared after a frame start has reached the buffer and before its descriptor is bound (on an idle port, a stop taken up to about 12.7 ns after the frame start's header, and longer while the port's requests queued before the frame start are served first). ``STATUS.IDLE`` reads 0 while the frame start waits
     - The frame is given up. It gets no status record and is not counted in ``FRAMES_DROPPED``, its lines are dropped and counted in ``LINES_DROPPED``, and its frame end is ignored. The descriptor that it had taken is forgotten with the stop, as every fetched descriptor is, so ``CONS_IDX`` does not count it, and the next enable from idle starts at descriptor 0 of the new ring. A stop that lands earlier finds the frame start with the stream disabled, with the same outcome, and one that lands later closes the frame with ``STOPPED``.
   * - ``ENABLE`` is cleared during a frame's last line, and the frame end follows the line
     - The frame is closed after the line with ``STOPPED``, and its frame end is ignored. This also holds for a stop that lands while the frame end's packet is still on its way into the block. On an idle port, a stop taken up to 6.7 ns after the frame end's header reached the port still closes the frame with ``STOPPED``, and one taken 9.1 ns or more after it finds the frame closed by its frame end, whose record then has the frame end's own flags.
   * - A frame close (frame end, ``NO_END`` or ``STOPPED``) finds both chunk slots of its stream full
     - The close waits for a slot for its status record, and every port that shares its packer waits with it. Posted credits withheld for more than about 25 core cycles then overflow the receive FIFOs of those ports that are sending (``OVERFLOW``, ``PORTp_OVERFLOWS``).
   * - Frame starts arrive on three or four channels of every port at once, followed by lines at the shortest spacing
     - Each frame start is queued at the address generator with its frame number, ahead of the requests of its own frame, and the four ports are served side by side. No receive FIFO overflows.
   * - Short packets follow each other at the packet spacing on all four ports: lines of one beat, empty frames, or frame starts and frame ends on every channel
     - Every line is written whole and every frame gets its record. No receive FIFO overflows.
   * - Frame starts arrive on one channel with no frame end between them
     - Each one closes the open frame with ``NO_END`` and starts its own frame, and each frame's record carries its own frame number. This is a camera error. Up to four such frame starts in a row on one channel of every port at the packet spacing are taken without loss, and up to seven on one port alone, at any phase of ``rx_clk`` against ``core_clk``. Longer runs can overflow the receive FIFO of the port that sends them (specification, Throughput), and the other ports are not affected.
   * - ``ENABLE`` is cleared while a frame start waits at the address generator, and set again before the start has been taken
     - ``STATUS.IDLE`` stayed 0, so the enable was not from idle. The descriptor engine offers no descriptor, and the frame is dropped and counted in ``FRAMES_DROPPED``.

Resets
------

``core_rst_n`` and ``rx_rst_n`` are active low. Each is asserted and released
through synchronizers, so both edges are taken on the domain's own clock.

``core_rst_n`` resets the core and control domains and the core side of the
four receive FIFOs. Because assertion is synchronized too, the reset takes
effect a few core cycles after ``core_rst_n`` falls: ``ctl_phase``, every
``axil_*ready``, ``axil_bvalid``, ``axil_rvalid`` and ``irq`` are low from the
fourth ``core_clk`` rising edge after the fall, and ``fab_up`` from the fifth.
They stay low until release, and all stream state, counters and registers
return to zero. The receive side of each
FIFO sees the reset and drops the packet in progress. After release,
``fab_up`` rises and the block's credit counters start from zero. The fabric,
seeing the link go down, drops any write that was cut short and discards the
completions of every outstanding tag.

``rx_rst_n`` resets the four receive front ends, and takes effect at a fixed
word. Call the first ``rx_clk`` rising edge at which ``rx_rst_n`` is sampled
low edge 0. The words that a port takes at edge -1 and earlier go into its
receive FIFO as usual, and the word at edge 0 and every later one until the
release are lost. A ``csiN_sop`` taken at edge 0 still ends a long packet
that owes bytes, with a CRC error, although its own packet is lost. A reset
that begins before the sop is taken ends the packet as a reset does, with no
CRC error. In test mode the reset reaches the logic without its
synchronizer, and the last word that goes into the FIFO is the one taken at
edge -3.

Everything in a receive FIFO when the reset takes effect is delivered in
order, however long withheld posted credits keep the FIFO full. This
includes payload, the end of a line that an overflow cut short (so the
record still gets ``OVERFLOW``), and frame ends. A packet that the reset
cuts short ends after its last word in the FIFO, as if it had ended there,
with no CRC check and no flag. A line cut before its first byte to write is
dropped as under Unpacking, but without the ``LENGTH`` flag. Every frame
still open on the four ports is then closed with ``RX_RESET`` and its status
record written. Both come before any
packet received after the reset. While a FIFO has no room for the close, the
packets that arrive at its port are dropped whole and counted in
``PORTp_OVERFLOWS``, as at any full FIFO. A receive reset that begins before the close
of the one before it has gone into the FIFO shares that close.

For example, a port takes the header of a RAW8 line at edge -4 and its first
four payload words at edges -3 to 0. The line is written with 12 bytes, and
its frame is closed with ``RX_RESET``.

Registers, descriptors and streams stay as they are, and so does a count of
packets dropped whole that has not yet reached ``PORTp_OVERFLOWS``. Only
``core_rst_n`` clears that count.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``core_rst_n``
     - 64 ns, with both ``core_clk`` and ``rx_clk`` running
   * - ``rx_rst_n``
     - 64 ns, with both ``core_clk`` and ``rx_clk`` running

After ``core_rst_n`` rises, the AXI4-Lite port accepts its first transfer at
the latest 16 ``core_clk`` cycles later. After ``core_rst_n`` or ``rx_rst_n``
rises, the receive ports take every packet whose first word (``csiN_sop``
high) arrives 8 or more ``rx_clk`` cycles later.

``test_mode`` may change only while both ``core_rst_n`` and ``rx_rst_n`` are
low, or at least 20 ``core_clk`` cycles after both have risen. In test mode
each reset port reaches its logic directly, and otherwise through its
synchronizers and the release sequence. While both resets are low, a change
only moves the reset's edges to those of the other path, a few cycles apart,
and the reset still has its full effect. Twenty cycles after release both
paths have settled at the released level, so a change starts no reset in any
domain. The 20 cycles hold with ``rx_clk`` at no less than 0.3125 times the
``core_clk`` frequency, as in function and in shift. For example, a
``test_mode`` fall 9 ns after ``core_rst_n`` rises puts the write sides of the
receive FIFOs back into reset for a few ``rx_clk`` cycles while the core runs,
and stale FIFO entries are then read as packets.

``test_mode`` also moves the control domain between ``core_clk`` and the
divided clock. A change outside reset must therefore fall while ``core_clk``
is low in a cycle in which ``ctl_phase`` is high, when the divided clock is
low too, or ``ctl_clk`` can take a short pulse.
