Picabo-TXC specification
========================

Picabo-TXC is the texture LOD cache of one ray-tracing core. Hit shaders send
texture requests on two request lanes. Each request names a texture, a texture
coordinate and the width of the ray cone at the hit. The cache picks a mip
level from the cone width, fetches the 2x2 texels around the coordinate and
returns their bilinear weighted sum on one of two response lanes. Requests
that touch the same 4x4-texel tile are collected in bins, so that a tile is
looked up once for a whole batch of rays.

The design is built in ASAP7 at 1.2 GHz (833 ps) as a top level
(``txc_top``) with four instances of one hardened bank partition
(``txc_bank``). The ports, registers and ordering rules seen from outside are
in the interface specification. The filter keeps no more precision than its
output needs, as M. Taherzadeh-Sani and A. A. Hamoui argue for a calibration
datapath in "Power Optimization of Pipelined ADCs with High-Order Digital
Gain Calibration", section V (Design methodology for power optimization).

Data flow
---------

A request passes these units in order.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - level
     - function
   * - ``txc_req_in``
     - top
     - one per lane; input register and skid buffer
   * - ``txc_lod``
     - top
     - one per lane; reads the lane's descriptor replica, picks the mip
       level, computes texel coordinates and the 2x2 footprint
   * - ``txc_split``
     - top
     - cuts a footprint that crosses a tile edge into two or four tile
       requests and allocates a fragment tracker entry for it
   * - ``txc_bin``
     - top
     - matches both lanes' tiles against the open bins in one cycle,
       updates counts and ages, allocates and closes bins
   * - ``txc_bin_store``
     - top
     - four 1R1W 128x64 register files with a one-entry write buffer each
   * - ``txc_flush``
     - top
     - runs two flush streams, each reading one bin's entries and sending
       them with the bin's line address to the bin's bank
   * - ``txc_bank``
     - partition
     - four-way 16 KB cache bank with tag lookup, miss and replay, data
       array and bilinear filter
   * - ``txc_rsp``
     - top
     - lands the four banks' responses, puts up to two on the response
       lanes and sets ``last`` from the fragment tracker
   * - ``txc_tracker``
     - top
     - fragment counts of split requests
   * - ``txc_l2``
     - top
     - sends the banks' misses to the L2 request port and distributes fills
   * - ``txc_ctl``
     - top
     - control port, descriptor writes, settings, invalidate and counters
   * - ``txc_clock_ctl``
     - top
     - first-level clock gates with their enable registers

Texture addressing
------------------

Descriptor
~~~~~~~~~~

The descriptor table holds 256 descriptors of 64 bits, indexed by the texture
ID of a request.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [27:0]
     - ``base``
     - line address of mip level 0, tile (0, 0)
   * - [31:28]
     - ``log2_width``
     - texture width at level 0 is 2^log2_width texels, 2 to 15
   * - [35:32]
     - ``log2_height``
     - texture height at level 0 is 2^log2_height texels, 2 to 15
   * - [39:36]
     - ``max_level``
     - highest mip level present
   * - [63:40]
     - reserved
     - stored, ignored

A line address counts 64-byte lines. The byte address of line A is A x 64,
which is the 34-bit ``l2_req_addr``. A line holds one 4x4-texel tile of
RGBA8 texels. Texel (x, y) of a tile is byte 16y + 4x of the line, with red
in the lowest byte and alpha in the highest.

Mip level
~~~~~~~~~

The cone width is an FP16 number with exponent e (5 bits, bias 15) and
mantissa m (10 bits); its sign is ignored. We form a level in 4.4 fixed
point (signed, 4 fraction bits):

``lod = 16 (e - 15) + m[9:6] + 16 max(log2_width, log2_height) + bias``

where ``bias`` is the request's signed 4.4 LOD bias, sign-extended. For a
zero or subnormal width (e = 0) the level is 0, and for an infinite or NaN
width (e = 31) it is the top level below. Otherwise the level is
``floor(lod / 16)`` (an arithmetic shift) clamped to the range 0 to
``min(max_level, log2_width - 2, log2_height - 2)``. The upper clamp keeps
every level at least one tile wide and high.

Note that m[9:6] is a linear approximation of the fraction of log2(1 + m).
The error is below 0.15 of a level and only moves the boundaries between
levels.

Texel coordinates
~~~~~~~~~~~~~~~~~

u and v are FP32 and wrap (repeat addressing), so only their fraction is
used. We convert u to an unsigned 24-bit fraction ``U = frac(u) x 2^24``,
truncated: with the hidden bit, the 24-bit significand is shifted left by
``E - 126`` places (right where that is negative) and the low 24 bits are
kept, then negated modulo 2^24 for a negative u. Zero, subnormal, infinite
and NaN inputs give 0, as does any shift of 24 places or more.

At level L the level width is ``W = 2^(log2_width - L)``. The texel
coordinate with 8 fraction bits, moved by half a texel so that texel centres
fall on integers, is

``P = (U >> (16 - log2_width + L)) - 128``, taken modulo 256 W,

so that ``x0 = P >> 8`` and ``fx = P[7:0]``. The footprint covers the texels
``x0`` and ``x1 = (x0 + 1) mod W``. The v axis is the same with
``log2_height``, giving ``y0``, ``y1`` and ``fy``.

Tiles, lines and banks
~~~~~~~~~~~~~~~~~~~~~~

Texel (x, y) of level L lies in tile ``tx = x >> 2``, ``ty = y >> 2``. The
line address of that tile is

``line = base + offset(L) + ty x 2^(log2_width - L - 2) + tx`` (modulo 2^28)

where ``offset(L)`` sums the tile counts of the levels below L:
``offset(L) = sum over k < L of 2^(log2_width + log2_height - 4 - 2k)``.

The bank of a tile is ``bank[0] = tx[0] xor ty[1]`` and
``bank[1] = ty[0] xor tx[1]``, so two tiles that share an edge are always in
different banks, and the four tiles of a 2x2 group that starts at even tile
coordinates fall in four different banks. An unaligned group can put two of
its tiles in one bank (tiles (1, 1) and (2, 2) are both in bank 3). Inside a bank, the set is ``line[5:0]`` and
the tag is ``line[27:6]``.

Splitting
~~~~~~~~~

The footprint crosses a tile edge in x when ``x0 mod 4 = 3`` and W is more
than 4, and in y alike. A request that crosses no edge gives one tile
request, one that crosses one edge two, and one that crosses both four.
They are issued in the order of their first footprint texel: texel (x0, y0)
first, then (x1, y0), then (x0, y1), then (x1, y1). At a texture edge x1
wraps to 0, which lies in tile 0 of the row, so the split is the same.

Each tile request carries a texel mask, bit ``i + 2j`` for footprint texel
(x_i, y_j), of the footprint texels that lie in its tile, and the position
``(x0 mod 4, y0 mod 4)``. Footprint texel (i, j) lies at
``((x0 + i) mod 4, (y0 + j) mod 4)`` inside whichever tile holds it, so the
same position serves every tile request of the split.

Bilinear weights
~~~~~~~~~~~~~~~~

The axis weights are ``wx0 = 256 - fx``, ``wx1 = fx``, ``wy0 = 256 - fy``
and ``wy1 = fy``. The weight of footprint texel (i, j) is
``w_ij = (wx_i x wy_j) >> 8``, 9 bits. Because of the truncation the four
weights sum to at most 256. A tile request returns, for each channel c,

``sum_c = sum over masked (i, j) of w_ij x texel_c(i, j)``

which is at most 255 x 256 = 65,280 and fits 16 bits. The partial sums of
the tile requests of one request add up to the full bilinear sum, which the
shader divides by 256.

Bins and the bin store
----------------------

Bin entry
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - ray ID
   * - [16]
     - split: the request was cut into two or four tile requests
   * - [21:17]
     - tracker index, valid when split is 1
   * - [23:22]
     - x0 mod 4
   * - [25:24]
     - y0 mod 4
   * - [29:26]
     - texel mask
   * - [37:30]
     - fx
   * - [45:38]
     - fy
   * - [63:46]
     - zero

A tile request (from ``txc_split`` to ``txc_bin``) is the entry, the 28-bit
line address and the 2-bit bank.

Binning
~~~~~~~

There are ``NUM_BINS`` bins (16) of 32 entries. A bin is free, open or
flushing. In each cycle ``txc_bin`` compares both lanes' tile requests with
every open bin's line address. A request joins the open bin of its line, or
allocates the lowest free bin, and both lanes can join or allocate in the
same cycle. When both lanes carry the same line and no open bin has it, they
share one new bin. Lane 0's entry takes the lower slot. The count of a bin
goes up by the number of entries that join it in that cycle (0, 1 or 2).
A request joins the open bin of its line whatever the bank of its tile, and
that bin's bank serves it. This happens when two descriptors reach one line
from tiles of different banks.

An open bin becomes flush-ready when it holds 32 entries, when its age
reaches the timeout setting, or when a lane needs a new bin and none is
free. The age is 0 in the cycle after the first entry and saturates at
1,023, so a timeout of T closes the bin T + 1 cycles after its first entry,
and lowering the timeout closes every older bin. When a lane needs a bin
and none is free, the oldest open bin is closed, one bin per cycle, for as
long as fewer than two closed bins wait for a flush stream. A flush-ready
bin takes no more entries, and a later request for the same line opens a
new bin. A lane stalls while it needs a bin and none is
free, or while its entry's bin store write buffer is full.

When both lanes need a new bin in one cycle, for different lines, and only
one bin is free, one lane takes it and the other stalls as if no bin were
free, closing the oldest open bin as above. Lane 0 takes it unless lane 1
is preferred. Lane 1 becomes preferred at an edge at which lane 0 took the
last free bin while lane 1 needed a new bin of its own, and stays preferred
until the edge at which its tile request is accepted. Lanes that compete
for the last free bin therefore take it in turn, and neither waits for bins
while the other keeps bringing new lines.

Bin store
~~~~~~~~~

Slot k of bin b is stored in register file ``k mod 4`` at row
``8b + k / 4``, so four consecutive slots share one row. The register files
have 128 rows, so ``NUM_BINS`` can be 12 to 16. We take 16, so that the
bins use every row. At 12 a quarter of the rows is never addressed, and the
lanes stall far more often for want of a free bin. Each register file
has one write port and one read port. Both lanes can append to the same
register file in one cycle: one entry is written and the other waits in the
register file's one-entry write buffer, which is written in the next cycle
in which the port is free, ahead of any new write. If the buffer is still
full when both lanes' entries want that register file, the younger entry
waits one cycle in its lane's write register and that lane stalls. A bin
becomes flush-ready only after its buffered writes have been made.

Flush
~~~~~

``txc_flush`` runs two streams. A stream takes the flush-ready bin whose
first entry came first, among the bins whose bank is not the bank of the
other stream's current or prefetched bin, and sends its entries, one per
cycle, to that bank, together with the bin's line address. When both streams
pick in one cycle, stream 0 picks first. Slot k is
read from register file ``k mod 4`` in the cycle in which the stream needs
it. When both streams need the same register file in one cycle, the stream
that started earlier reads, and the other waits one cycle with its valid
low. The two streams are then in different phases and stay so for as long
as both run. A stream picks its next bin ahead of time, so it switches from
one bin to the next without a gap. The bin is freed after its last read.

Each bank has a credit counter for its input queue (8 entries). A stream
sends an entry only while its bank has a credit, and the bank returns one
credit for each entry that leaves its queue. While an invalidate holds the
streams, no stream picks a new bin, and the streams send the bins that they
already hold.

Flush cause counters
~~~~~~~~~~~~~~~~~~~~

The cache counts the bins that close, by cause, for software
that tunes TIMEOUT. The register map and the rules of reading and clearing
are in the interface specification (section Control port). ``txc_bin``
keeps two flags for each bin on its own clock, ``was_open`` (the bin was
open before the last edge) and ``timed_out`` (its age had reached TIMEOUT
before that edge). A bin that was open and is now closed stopped taking
entries at the last edge, and becomes flush-ready once its buffered writes
are made. It closed full if it now holds 32 entries, since only a bin that
fills reaches 32, else by timeout if ``timed_out`` is set, else because a
lane needed a bin. ``txc_bin`` sends the counts of such bins as
``closed_full`` (0 to 2), ``closed_timeout`` (0 to 16) and ``closed_forced``
(0 or 1) to ``txc_ctl``, which registers them (``full_event``, ``timeout_event`` and
``forced_event``) and adds them to its three counters. These are built as the other four, with a low
half, a carry register and a high half, and have a read register of their
own (``cause_rdata_q``), which is 0 unless one of them was read and is ORed
into ``ctl_rdata``. A bin is thus counted at the second edge after it
closes, which meets the two-cycle rule of the counters.

The flags sit behind the bins gate, whose enable holds whenever a bin is
open or closed. A bin that closes was open in the cycle before, so the
gate passes the next edge, and ``was_open`` falls then, so each bin counts
once. The counters, their event registers and ``cause_rdata_q`` are in ``txc_ctl``
on the free clock, like the other counters. STATUS bit 5 (bins or flush
busy) is low only when every bin is free. The interface specification
gives how software uses it to read the sum of the counters as the bins
flushed.

Bank
----

A bank is a 16 KB four-way set-associative cache with 64 sets of 64-byte
lines and one miss outstanding.

.. list-table::
   :header-rows: 1

   * - memory
     - contents
     - address
   * - four ``fakeram7_64x28`` (one per way)
     - tag in bits [21:0]
     - set
   * - four ``fakeram_256x128`` (one per texel row r)
     - texel row r of every line, texel x at bits [32x+31:32x]
     - {set, way}

Valid bits (one per line) and the pseudo-LRU state (three bits per set) are
flip-flops. The three bits form a binary tree: bit 0 picks ways 0 and 1 or
ways 2 and 3, bits 1 and 2 pick the way within each pair, and a hit points
every bit on its path away from the hit way. The pipeline runs one entry per cycle at hit:

.. list-table::
   :header-rows: 1

   * - stage
     - step
   * - input
     - input register at the port, then the 8-entry input queue (bypassed
       when empty)
   * - tag read
     - the four tag SRAMs are read at the entry's set
   * - compare
     - tag compare with the valid bits, way select, LRU update, registered
   * - data read
     - the two data SRAMs of the footprint's texel rows are read at
       {set, way}, and the texel weights are formed
   * - select
     - the footprint texels are selected, registered
   * - weight
     - the sixteen products of weight and channel, registered
   * - sum
     - channel sums, output register at the port

Entries leave the input queue in order and are issued speculatively. An
entry that bypasses the queue is still written into it, so that it can be
replayed. An entry returns its credit when it passes the compare stage with
a hit, and the LRU state changes only on such a hit. On a
miss the entry and all younger issued entries are cancelled and issue stops,
the bank sends one miss request with the line address and picks a victim
way: the lowest invalid way of the set, else the pseudo-LRU way. When the
fill arrives, all four data SRAMs and the victim's tag SRAM are written in
the cycle after it reaches the bank's port, the line is made valid, and the
missed entry is issued again one cycle later, so that its tag read sees the
new tag. A fill never meets a data read, because issue has stopped. Since
every entry of a batch names the same line, a batch misses at most once.

The bank's output queue holds four responses and is bypassed when empty. A
response is sent to ``txc_rsp`` only against a credit from the bank's
landing FIFO there; the bank starts with six. An entry is issued only if the
issued entries not yet past the sum stage, the new one included, and the
output queue's entries fit into the queue's depth plus the bank's response
credits.

The bank's registered ``busy`` output is high while any of its port
registers, queues or pipeline stages holds an entry, a miss is outstanding
or a response credit has not come back. ``inval_req`` clears every valid
bit (the LRU state is kept), and ``inval_done`` pulses two cycles after
``inval_req`` reaches the pin. Every bank port is registered just inside the
bank.

A bank response is the ray ID [15:0], the four channel sums [79:16] (red
lowest), the split bit [80] and the tracker index [85:81].

Bank ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - gated bank clock, synchronous reset (active low)
   * - ``flush_valid``, ``flush_line[27:0]``, ``flush_entry[63:0]``
     - in
     - one bin entry with its line address
   * - ``flush_credit``
     - out
     - one pulse for each entry that leaves the input queue for good
   * - ``miss_valid``, ``miss_line[27:0]``
     - out
     - one pulse for each miss
   * - ``fill_valid``, ``fill_data[511:0]``
     - in
     - the fill of this bank's miss; texel row r at bits [128r+127:128r]
   * - ``rsp_valid``, ``rsp_data[85:0]``
     - out
     - one response
   * - ``rsp_credit``
     - in
     - one pulse for each entry that leaves the bank's landing FIFO
   * - ``inval_req``, ``inval_done``
     - in, out
     - clear every valid bit; ``inval_done`` is high for one cycle when done
   * - ``busy``
     - out
     - the bank holds work
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - four scan chains

Partition budgets
~~~~~~~~~~~~~~~~~

Every bank port is registered just inside the bank, and the register at the
other end of each port path is in the top. We give the top 60% of the 833 ps
period for its side (500 ps for clock-to-output, wire and buffers up to the
bank's pin) and the bank 40% (333 ps, or 306 ps after the 27 ps setup
uncertainty, from the pin to its register). So every bank input has an input
delay of 500 ps and every bank output an output delay of 500 ps, both counted
from the mean clock arrival at the bank's registers, with a minimum of 0 for
hold. In shift mode the same split of the 10 ns period gives 6,000 ps. One
set of budgets serves all four instances, because mirroring about the
vertical axis keeps every pin's place on the spine edge. At the 1.125 GHz
grade (889 ps) the same split gave 533 ps and 356 ps.

The clock budget across the boundary is in the plan of the clock tree:
nominal insertion 220 ps in the top up to the banks' clock pins and 300 ps
in the bank, skew 30 ps among the top's registers, 15 ps from top to bank
and 25 ps inside the bank. The top's own registers are balanced on the
banks' registers, so their insertion is the arrival at a bank's clock pin
plus the bank's own, at most 520 ps by the plan, inside the limit of
595 ps.

The top's share ends at the banks' clock pins, not at the top's registers,
since the banks' registers are clocked about 150 ps after their pins and no
tree balanced on them could meet a share counted at the top's registers. The
clock enters at the middle of the west edge and reaches the east banks' pins
across the spine, some 180 um, through a first-level clock gate beside each
pin. The routed top reaches the banks' pins in 187.7 ps at most and spreads
its 8,340 registers over 17.0 ps (nominal, run r21-01), inside the shares of
220 ps and 30 ps. The total of the plan (30 + 15 + 25 ps) stays far inside
the limit of 100 ps.

Fill distribution
~~~~~~~~~~~~~~~~~

The fill port register in ``txc_l2`` stands at the L2 port on the north
edge. It drives the fill pins of the north banks (``u_bank0`` and
``u_bank2``) directly. The south banks' fill pins are about 120 um further
south, which no path from the north edge covers within the top's 500 ps.
A fill taken for bank 1 or 3 therefore passes a second register, placed in
the spine beside the south banks' fill pins, and reaches its bank one cycle
later than a fill for a north bank. The second register loads only such
fills, so it holds its data while no fill is taken for the south pair.

The decision to take or drop a fill is made at the port register, as
before. The drain after reset, the dropped fill for a bank with no miss and
the counting of dropped fills therefore keep the edges that the interface
specification gives. The L2 unit counts a south bank's miss as answered
when the fill is taken, one cycle before the fill reaches the bank, which
is safe because the bank cannot miss again before its fill. The bank keeps
its ``busy`` output high until the fill is written, so an INVALIDATE still
waits for every fill in the second register. ``txc_l2`` counts the second
register's valid bits in its own busy term, so its clock stays open while a
south fill is on its way.

Responses
---------

``txc_rsp`` keeps one landing FIFO of six entries for each bank, bypassed
when empty, so that no response is lost when three banks answer in one
cycle. In each cycle it takes up to two FIFO heads in round-robin order over
the banks, starting above the last bank served, lane 0 first. The sizes
cover the credit round trip at ``ROUTE_STAGES`` of 1.

A response of a request that was not split has ``last`` set. For a split
request ``txc_tracker`` holds the number of its fragments still to come
(the entry is taken when the request's first tile request is issued, and an
unsplit request's entry carries tracker index 0),
and ``last`` is set on the response that takes it to 0. When both lanes
carry fragments of the same request in one cycle the count falls by 2, and
only lane 1 can carry ``last``. The tracker has 32 entries. ``txc_split``
stalls a lane whose request needs an entry while none is free. The tracker
offers each lane a free entry from a register. When both offers are refilled
in one cycle and only one entry is free, the lanes get it in turn, lane 0
first after reset.

Throughput and latency
----------------------

Throughput counts tile requests. With coherent requests that all hit, every
stage handles two tile requests per cycle: both lanes append, the two flush
streams send to two banks, and both response lanes carry a response. The
sustained test prints ``FIGURE sustained_rsp_per_kcycle`` (responses per
1,000 cycles over its measuring window) and the lane requests accepted per
1,000 cycles in the same window. The goal is 2,000 responses per 1,000
cycles.

Latency is counted from cycle 0, in which the bin store drives the entry, to
the cycle in which it appears on a response lane. In each row the named
register or SRAM drives its output in that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - step
   * - 0
     - spine
     - bin store read; the register file's output register is the entry
       part of the stream register
   * - 1
     - spine
     - route register toward the bank (``ROUTE_STAGES`` = 1)
   * - 2
     - bank
     - input register at the port
   * - 3
     - bank
     - tag SRAM output
   * - 4
     - bank
     - compare register
   * - 5
     - bank
     - data SRAM output
   * - 6
     - bank
     - select register
   * - 7
     - bank
     - weight register
   * - 8
     - bank
     - sum and output register at the port
   * - 9
     - spine
     - route register (``ROUTE_STAGES`` = 1), landing FIFO bypassed
   * - 10
     - spine
     - response register driving ``rspN_*``

Every slot takes these 10 cycles, since a slot is read only when its stream
sends it, and the latency check measures 10 on every slot of every bank.
Every bank has the same number of route stages. A second route stage adds
one cycle on each side, but it also lengthens the bank's response credit
loop to 11 cycles, against 10 entries of room (four in the output queue and
six landing credits). A full bin then stalls for one cycle in eleven, and
the latency check measures 12 to 14 cycles, over the limit of 13. So the
design is built with one route stage, and a second one would need a fifth
output queue entry in the bank.

Clocks and clock gating
-----------------------

There is one clock, ``clk``, for the core, the L2 port and the control port.
Scan shift runs the same clock at 100 MHz.

``txc_clock_ctl`` holds one first-level gate (an integrated clock gate whose
test enable is ``scan_en``) for each bank and for each gated top unit:

.. list-table::
   :header-rows: 1

   * - gate
     - enable, computed one cycle ahead
   * - bank b
     - a stream chose bank b, a stream register or route register holds an
       entry for bank b, bank b is busy, or an invalidate is under way
   * - lanes (``txc_lod``, ``txc_split``)
     - a request is held at a lane input or in a lane stage, or a
       descriptor write comes in the next cycle
   * - bins (``txc_bin``, ``txc_bin_store``)
     - a tile request is held in ``txc_split``, a bin is open or flushing,
       or a write is buffered
   * - flush
     - a bin is flush-ready, a stream runs, or a bank credit is still to
       come back
   * - responses (``txc_rsp``, ``txc_tracker``)
     - a bank is busy, a route register or landing FIFO holds a response,
       or a tracker entry is in use
   * - L2 (``txc_l2``)
     - a miss is pending or outstanding, a fill is at the port or in the south
       stage, or the drain
       runs

Each gate's enable comes from a flip-flop placed beside the gate, on the
free clock. The capture flops of the ports (request valid and ready, fill
valid, control request), ``txc_ctl``, ``txc_clock_ctl`` and the reset logic
run on the free clock. Wide port data registers are gated at the leaf by the
port's own valid. Every enable flip-flop resets to 1, and every gate stays
open while reset is asserted and for two cycles after the banks' reset is
released, so that every synchronous reset takes effect.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously by a
two-flop synchronizer in the top, whose output resets the top's units
synchronously. Each bank's reset passes one more register placed beside the
bank's pin, and one inside the bank at its port. The synchronized reset
gates ``reqN_ready`` and ``ctl_ack`` directly, so no port accepts a
transfer while the logic behind it is in reset.

A reset drops every request in flight: no response is given for a request
accepted before the reset. All bins, trackers, queues and valid bits are
cleared, the settings take their reset values, and the descriptor table
keeps its contents. The timing of a reset at the ports is given in the
interface specification.

A reset does not reach the L2, which will still answer the misses that it
holds. After every reset ``txc_l2`` therefore sends no request and drops
every fill for a drain time of 512 cycles, which covers the L2's longest
latency of 500 cycles. A fill for a bank with no miss outstanding is dropped
and counted at any time.

Scan
----

Full scan covers every flip-flop but the two stages of the reset
synchronizer, which have an asynchronous clear. The top has twenty chains
of at most 2,000 flip-flops. Each bank has four chains of its own (about
705 flip-flops each), which ``scan_in[15:0]`` and ``scan_out[15:0]`` reach
through the bank's pins. In the RTL the scan ports are declared, the banks'
chains are wired to their ports and the top's ``scan_out`` is tied low.

The top's own 8,136 scan flip-flops do not fit four chains of 2,000 (they
did at 12 bins, before the south fill stage added 514). The layout therefore
stitches them into all twenty chains: chains 16 to 19 hold top flip-flops
alone, and each of chains 0 to 15 takes a share of them behind its bank
chain, between the bank's ``scan_out`` pin and the top's port. The shares
are chosen so that every chain is about 971 flip-flops long, which also
halves the shift time of a pattern. The functional paths do not change,
because the added connections reach only scan inputs.

The flush cause counters add 171 scan flip-flops to the top, and the 21
spare flip-flops (section Floorplan) 21 more. They are stitched by location
with the rest, and every chain is 979 to 981 flip-flops long, as the scan
shift check counts them.

Floorplan
---------

The top is a rectangle 1.2 times as wide as it is high. The four banks sit
in its corners with their pins toward a central spine, which holds the top
logic and its six SRAMs. ``u_bank0`` (north) and ``u_bank1`` (south) stand
west of the spine in orientation R0, and ``u_bank2`` and ``u_bank3`` east of
it, mirrored about the vertical axis (MY), so that every bank pin keeps its
place along the spine edge and its north-to-south order. The die height is
two banks, the 10.8 um channel between them and a 5.4 um strip of 20 rows
above and below for the port logic. The spine takes the width that is left.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization
   * - ``txc_top``
     - 283.8 x 236.5
     - 281.7 x 234.4, spine 68.7 wide
     - 82% with the banks and SRAMs counted
   * - ``txc_bank``
     - 106.5 x 106.4
     - 104.3 x 104.2
     - 52.8% of the core outside the SRAMs

The figures are those of the delivered layouts (run r21-01). The bank's
core is sized for 45% at the floorplan, and the port buffers, repair and
the clock tree take it to 52.8% when routed, which the floorplan check
holds to 51% to 53%. The top's die follows from the banks, the channels and
the 1.2 aspect ratio, and its area of 67,130 um2 lies inside the outline
goal of 65,760 to 68,440 um2 that 52% partition utilization gives. The
channels between the west banks and between the east banks are 10.74 um
wide, under the 12 um limit.

The requirements estimate about 24,000 cells for each bank and 18,000 for
the top, about 114,000 as placed in all. Both estimates are off, at any bin
count. The bank's datapath is narrow, so it synthesizes to 13,602 cells and
holds 17,304 logic cells when routed. The top holds the landing FIFOs, the
lane pipelines, the bin store's buffers and the fill port, so it
synthesizes to 32,249 cells, and its layout adds repair, hold and clock
buffers and the 399 spares, for 41,033 logic cells. The whole design holds
110,249 (run r21-01). The bank is not padded, and the top's function is not
cut, to meet the estimates. The sign-off
configuration's ``cells`` setting (48,000 for the bank, 36,000 for the top)
is not the estimate but a ceiling for the synthesized netlist at twice it,
since synthesis settings alone move the count by about half; the sign-off
command allows 1.5 times the setting.

Inside the bank the four data SRAMs stand in a row along the north edge,
facing each other in pairs across two 12 um channels that open south toward
the filter. The four tag SRAMs stand in a block of two by two in the
south-east, next to the flush input and the pins. Every bank pin is on the
east edge (the spine edge), in one order from north to south. In the spine
one column of SRAMs stands against its west side with pins east: the two
descriptor replicas at the south, beside the request lanes, and the four
bin store register files above them.

The top carries spare cells for later metal-only fixes, 399 in all, about
1% of its logic cells, placed as release 1.2 placed them. They stand in 21
clusters over the spine's standard cells east of its SRAM column, centred
at x = 136, 152 and 168 um and y = 17, 50, 83, 116, 149, 182 and 215 um.
Each cluster has a tie cell and 18 spares: three INVx2, three BUFx2, two
NAND2x1, two NOR2x1, one AND2x2, two AOI21x1, two OAI21x1, two AO22x1 (the
kit has no two-input multiplexer, so AO22 with an inverter on the select
stands for one) and one SDFHx1. Every input but the flip-flop's clock and
scan pins is tied to the cluster's tie cell, and the cells but the
flip-flop are held by dont_touch. The spare flip-flop hangs on the free
clock and sits on a scan chain, so it is timed and shifted like every other
flop. The layout creates the spares after the first global placement,
holds them in place through the timing-driven placement and then legalizes
them with the rest. The delivered layout uses none of them, so all 378
spares and 21 tie cells are free.

Request and response ports are on the south edge within the spine, lane 0
in the west half and lane 1 in the east half. The L2 port is on the north
edge within the spine. Control, scan, ``clk`` and ``rst_n`` enter on the
west edge at the channel between the west banks, the clock and reset in the
middle of it. The bank routes M2 to M6 and the top M2 to M7. M1 carries only
the cells' own pins and the rails, and M8 and M9 carry only power.

The top's power grid has M1 and M2 rails, M5 and M6 straps every 5.4 um
where the top has cells, M5 straps every 1.35 um over the bin store
register files, M7 straps every 2.7 um over the whole core, which also join
the banks' M6 pins, M8 straps every 6.4 um and M9 straps every 12.5 um. The
bumps stand at a 50 um pitch for each rail, each on an M9 strap of its
rail. The bank has M1
and M2 rails, M5 straps every 1.35 um, M6 straps every 2.7 um (its supply
pins) and M5 straps every 0.48 um over the tag SRAMs. The static drop limit
of 2.5% per rail is shared as 2.1% in the top and 0.4% in the bank.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - level
   * - ``fakeram_256x64``
     - descriptor table, one replica per lane
     - 2
     - top
   * - ``fakeregfile_128x64``
     - bin store
     - 4
     - top
   * - ``fakeram7_64x28``
     - tags, one per way
     - 16
     - bank
   * - ``fakeram_256x128``
     - data, one texel row per SRAM
     - 16
     - bank

Each macro is used through a wrapper (``txc_sram_*``). The macros' own
behavioural models are not usable as shipped, so the project has its own
models of all four, with a read that returns the addressed word one cycle
after the access and a write that replaces it.
