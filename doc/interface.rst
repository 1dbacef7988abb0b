Picabo-TXC interface specification
==================================

``txc_top`` talks to three neighbours. The ray-tracing core sends texture
requests on two request lanes and takes the filtered results on two response
lanes, all on the south edge. The L2 takes line misses and returns fills on
the north edge. A control port for descriptors, settings and counters enters
on the west edge, beside the scan ports, the clock and the reset. What
happens to a request inside the cache (mip level, addressing, binning and the
bank) is described in the Picabo-TXC specification.

All ports are timed to the one clock, ``clk``. Inputs are sampled and
outputs are launched on its rising edge, and in the text below a cycle is
the time between two rising edges.

Ports
-----

The budget is the input or output delay that the logic outside the cache
takes from the 889 ps cycle, at the slow corner in functional mode. The
minimum delay is 0 for every port. For a request lane, for example, an input
arrives 355 ps after the edge, which leaves 889 - 355 - 27 = 507 ps for the
path to the first register once the setup uncertainty is taken off. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` cell and every output drives
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - port
     - direction
     - width
     - edge
     - budget
   * - ``clk``
     - in
     - 1
     - west
     - clock, 889 ps (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous, see Reset
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - south
     - 355 ps
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - south
     - 355 ps
   * - ``req0_data``, ``req1_data``
     - in
     - 112
     - south
     - 355 ps
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - south
     - 355 ps
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 81
     - south
     - 355 ps
   * - ``l2_req_valid``
     - out
     - 1
     - north
     - 445 ps
   * - ``l2_req_ready``
     - in
     - 1
     - north
     - 445 ps
   * - ``l2_req_addr``
     - out
     - 34
     - north
     - 445 ps
   * - ``l2_req_id``
     - out
     - 2
     - north
     - 445 ps
   * - ``l2_fill_valid``
     - in
     - 1
     - north
     - 445 ps
   * - ``l2_fill_id``
     - in
     - 2
     - north
     - 445 ps
   * - ``l2_fill_data``
     - in
     - 512
     - north
     - 445 ps
   * - ``ctl_req``, ``ctl_we``
     - in
     - 1
     - west
     - 400 ps
   * - ``ctl_addr``
     - in
     - 12
     - west
     - 400 ps
   * - ``ctl_wdata``
     - in
     - 32
     - west
     - 400 ps
   * - ``ctl_ack``
     - out
     - 1
     - west
     - 400 ps
   * - ``ctl_rdata``
     - out
     - 32
     - west
     - 400 ps
   * - ``scan_en``
     - in
     - 1
     - west
     - static in functional mode, 4 ns in scan shift
   * - ``scan_in``
     - in
     - 20
     - west
     - 4 ns in scan shift
   * - ``scan_out``
     - out
     - 20
     - west
     - 4 ns in scan shift

The L2 ports have the largest budget because the L2 sits on the far side of
the core. ``clk`` and ``rst_n`` enter at the mouth of the west channel
between the two western banks.

Requests and responses
----------------------

Request word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - format
   * - [15:0]
     - ray ID
     - returned unchanged in every response of the request
   * - [23:16]
     - texture ID
     - index of the descriptor
   * - [31:24]
     - LOD bias
     - signed 4.4 fixed point
   * - [63:32]
     - u
     - FP32
   * - [95:64]
     - v
     - FP32
   * - [111:96]
     - cone width
     - FP16

How the descriptor, the cone width, the bias and the coordinates turn into a
mip level, texel coordinates and tiles is given in the specification,
sections Descriptor, Mip level, Texel coordinates and Tiles, lines and banks.
A request must name a descriptor that has been written since power-up,
because the descriptor SRAMs start with unknown contents.

Request lanes
~~~~~~~~~~~~~

The two lanes (``req0_*`` and ``req1_*``) are independent and alike. A
transfer happens at a rising edge at which ``reqN_valid`` and
``reqN_ready`` are both high. Once the core raises ``reqN_valid`` it must
keep it high and keep ``reqN_data`` steady until that edge. The cache may
raise and lower ``reqN_ready`` in any cycle, and the core must not wait for
``reqN_ready`` before it raises ``reqN_valid``. Ready is low during reset.

A lane stalls (ready low) while its request needs a fragment tracker entry
or a bin and none is free for it, while the bin store write buffer that its
entry needs is still full, for the cycle in which a descriptor is written,
and for one cycle per extra tile request of a split request. Outside reset,
ready is low only for these reasons. When both lanes need the last free
tracker entry, or both need a new bin for different lines and one bin is
free, the lanes get it in turn (specification, sections Binning and
Responses). With coherent requests that all hit, both lanes can transfer in
every cycle (see the specification, section Throughput and latency).

Every request that transfers is answered, whatever the other lane sends. No
bound is given on the time from the transfer to the response with ``last``,
since it grows with the misses, TIMEOUT and the traffic of both lanes.

The ray ID must be unique among all outstanding requests of both lanes. A
request is outstanding from its transfer until the response that carries
``last`` for it, and its ray ID may be sent again from the cycle after that
response. The cache does not check this rule (see Ray ID reused while
outstanding).

Response word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - format
   * - [15:0]
     - ray ID
     - from the request
   * - [31:16]
     - red
     - unsigned partial sum, at most 65,280
   * - [47:32]
     - green
     - as red
   * - [63:48]
     - blue
     - as red
   * - [79:64]
     - alpha
     - as red
   * - [80]
     - ``last``
     - final response of the request

Response lanes
~~~~~~~~~~~~~~

A response is one cycle of ``rspN_valid`` high, and ``rspN_data`` is
meaningful only in that cycle. There is no ready, so the core must take
every response in the cycle in which it is presented. Both lanes can carry a
response in the same cycle. The response lane is not tied to the request
lane, so a request sent on lane 0 can be answered on lane 1.

A request that crosses no tile edge gets one response, one that crosses one
edge gets two and one that crosses both gets four (specification, section
Splitting). Each response carries the partial sums of the footprint texels
in one tile, as defined in the specification, section Bilinear weights. The
core adds the partial sums of all responses of a ray and divides by 256.
Exactly one response of each request has ``last`` set, and it is the last
of that request's responses to appear on either lane.

For example, a request with ray ID 0x0123 whose footprint crosses a tile
edge in x only is cut into two tile requests, which may land in different
bins and banks. Its two responses can come in either order, on either lane
or on both lanes in one cycle. The first to appear has ``last`` clear and
the second has it set. If both appear in the same cycle, the one on lane 1
carries ``last``.

L2 port
-------

Miss requests
~~~~~~~~~~~~~

Each bank keeps at most one miss outstanding, and ``txc_l2`` sends the
banks' misses to the L2 one at a time. ``l2_req_addr`` is the byte address
of the 64-byte line (the line address of the specification times 64, so
bits [5:0] are 0), and ``l2_req_id`` is the number of the bank that missed.
A transfer happens at a rising edge at which ``l2_req_valid`` and
``l2_req_ready`` are both high. Once the cache raises ``l2_req_valid`` it
keeps it high and keeps ``l2_req_addr`` and ``l2_req_id`` steady until that
edge, unless a reset withdraws the request (see Reset). The L2 may hold
``l2_req_ready`` low for as long as it needs, and a new request can follow
in the cycle after a transfer.

A request is outstanding from its transfer until its fill. Because each
bank has one miss, at most one request per id is outstanding, so at most
four in all.

Fills
~~~~~

The L2 must answer every request exactly once, with a fill that comes at
most 500 cycles after the request's transfer. Fills may come in any order.
A fill is one cycle of ``l2_fill_valid`` high, with ``l2_fill_id`` equal to
the id of the request and the 64 bytes of the line at ``l2_fill_data``
(byte o of the line at bits [8o+7:8o]). There is no ready, and the cache
takes a fill in any cycle.

A bank has a miss outstanding from the cycle in which it misses until its
fill is taken. A fill whose id names a bank with no miss outstanding is
dropped and counted in FILLS_DROPPED, and so is every fill during the drain
after a reset (see Reset). A dropped fill changes no cache line and no
response. Note that a fill is matched to a miss by its id alone, so the L2
must never send a fill before its request has transferred.

Control port
------------

Transfers
~~~~~~~~~

The control port is a request and acknowledge register port. The master
raises ``ctl_req`` together with ``ctl_we`` (1 for a write), ``ctl_addr``
(a word address) and ``ctl_wdata``, and holds all four until the first
rising edge at which ``ctl_req`` and ``ctl_ack`` are both high. That edge
completes the transfer. ``ctl_ack`` is high for one cycle per transfer, and
``ctl_rdata`` holds the read data in that cycle (0 for a write). ``ctl_ack``
is low during reset.

The port samples a request at the first rising edge at which ``ctl_req`` is
high, not counting the edge that completes the previous transfer. The
master can therefore start the next transfer in the cycle after an ack.
Only one transfer is in progress at a time. ``ctl_ack`` rises after the
edge that follows the sampling edge at the earliest, and a transfer takes
three cycles or more. Every transfer but an INVALIDATE write takes exactly
three cycles: ``ctl_ack`` is high at the third rising edge, counting the
sampling edge as the first.

The ack of an INVALIDATE write comes only when every bank is idle. While
the invalidate runs, the flush streams still send the bins that they hold,
so a bank can meet the lines of up to ten bins (eight entries in its input
queue, and the current and next bin of the stream that serves it). Each of
these can miss once, and the misses of one bank come one after another.
With an L2 that takes every request at once and answers within 500 cycles,
the ack therefore comes at most 5,200 cycles after the sampling edge, or
after R514 for a write sampled during the drain after a reset, because no
bank sends its first L2 request before the drain ends (see L2 drain after
reset). The bound is derived from these sizes and was not measured. There
is no bound while the L2 holds ``l2_req_ready`` low. In an idle cache, with
no request in flight, no outstanding miss and no response in the last 16
cycles, an INVALIDATE write takes eight cycles: ``ctl_ack`` is high at the
eighth rising edge, counting the sampling edge as the first.

Every address is acknowledged. Addresses that the map below does not name
read 0 and ignore writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 12 44

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000 to 0x1FF
     - DESC
     - W
     - kept
     - descriptor d at 2d (low word) and 2d + 1 (high word), reads 0
   * - 0x200
     - ID
     - R
     - 0x54584302
     - fixed identifier, see below
   * - 0x201
     - TIMEOUT
     - RW
     - 64
     - [9:0] bin timeout in cycles, [31:10] read 0
   * - 0x202
     - INVALIDATE
     - W
     -
     - a write of any value invalidates every cached line, reads 0
   * - 0x203
     - STATUS
     - R
     -
     - [3:0] bank b busy at bit b, [4] L2 drain running, [5] bins or flush
       busy, [6] invalidate running (reads 0, see below), [31:7] 0
   * - 0x204
     - REQUESTS
     - R, W clears
     - 0
     - lane requests accepted on both lanes
   * - 0x205
     - RESPONSES
     - R, W clears
     - 0
     - responses sent on both lanes
   * - 0x206
     - L2_REQUESTS
     - R, W clears
     - 0
     - L2 requests sent
   * - 0x207
     - FILLS_DROPPED
     - R, W clears
     - 0
     - fills dropped, during the drain or for a bank with no miss
       outstanding
   * - 0x208
     - FLUSH_FULL
     - R, W clears
     - 0
     - bins that became flush-ready by holding 32 entries, counted as
       they close
   * - 0x209
     - FLUSH_TIMEOUT
     - R, W clears
     - 0
     - bins that became flush-ready because their age reached TIMEOUT
   * - 0x20A
     - FLUSH_FORCED
     - R, W clears
     - 0
     - bins closed because a lane needed a bin and none was free
   * - 0x20B
     - CLEAR_COUNTERS
     - W
     -
     - a write of any value clears the seven counters at one edge, reads 0
   * - 0x20C to 0xFFF
     -
     -
     -
     - read 0, writes ignored

ID reads 0x54584302. Its upper three bytes are "TXC" in ASCII and its low byte
is the revision of the register map, which software reads to learn which
registers a part has. Releases 1.1 and 1.2 read revision 1 (0x54584301)
and have no CLEAR_COUNTERS, which revision 2 (release 1.3) adds.

TIMEOUT applies to open bins as soon as it is written, so a bin whose age
has already reached a new, lower value becomes flush-ready at once. With a
value of 0 a bin takes entries only in the cycle in which it is allocated
and in the next one. TIMEOUT changes when bins are flushed, never the
responses. STATUS shows the state in the cycle after the read is sampled.
Because the port takes no other transfer while an INVALIDATE write waits
for its ack, a read never finds bit 6 set.

The seven counters are 32 bits wide and wrap. A read does not clear them. REQUESTS counts
transfers on both request lanes, RESPONSES the responses on both response
lanes (so both can go up by 2 in one cycle), L2_REQUESTS the transfers on
the L2 request port and FILLS_DROPPED the fills that are dropped. The edge
of an event is the edge of its transfer, the edge at which the core takes
the response, or the edge at which the cache samples the fill. A counter
sees an event up to two cycles late. A read sampled at edge c returns the
events at edges up to c - 2, an event at c - 1 may or may not be included,
and later events are not. A write of any value clears the counter. A clear
sampled at edge c removes every event before edge c and counts every event
after it, and an event at edge c itself may or may not be counted.

The three flush cause counters FLUSH_FULL, FLUSH_TIMEOUT and FLUSH_FORCED
count bins as they close, that is, as they stop taking entries
(specification, section Binning). A closed bin becomes flush-ready once its
buffered writes are made, at most two edges later, and is flushed after
that. Each closed bin counts once, in exactly one of the three, and the
edge of the event is the edge at which the bin stops taking entries.
Several bins can close at one edge: up to 2 full (one for each lane), up to
16 by timeout (when TIMEOUT is lowered) and 1 forced. Where causes meet at
one edge, the bin counts by the first of:

1. full: the entries that joined the bin at that edge made 32, whether or
   not its age had also reached TIMEOUT;
2. timeout: its age had reached TIMEOUT before that edge, whether or not a
   lane also needed a bin;
3. forced: a lane needed a bin and none was free, and the bin was the
   oldest open one.

So a bin that fills up in the cycle in which it times out counts as full,
and the forced close of a bin that has also timed out counts as a timeout.
The rules for reads and clears are those of the other counters, with the
edge of the event as above.

A write to CLEAR_COUNTERS clears REQUESTS, RESPONSES, L2_REQUESTS,
FILLS_DROPPED, FLUSH_FULL, FLUSH_TIMEOUT and FLUSH_FORCED together, each by
the rule of its own clear. A CLEAR_COUNTERS write sampled at edge c therefore
removes from each of the seven every event before edge c and counts every
event after it, so that all seven start at the same edge and a ratio of two of
them counts the same window. An event at edge c itself may or may not be
counted, and for each counter this is decided as for a write to that
counter's own address sampled at c. Only one transfer is sampled at an edge,
so a CLEAR_COUNTERS write never meets an own clear or a read at one edge. A
read that follows it counts from that clear, under the read rule above.

The sum of the three is the number of bins closed since their last clears.
It is the number of bins flushed since then when software clears them while
STATUS bit 5 reads 0 (every bin free) and reads them once STATUS bit 5
reads 0 again, because every closed bin is flushed before its bin is free.
Both hold from one CLEAR_COUNTERS write as they hold from three own clears,
with the clear's edge c taken for all three and each bin that closes at c
counted once in the sum or not at all.
A reset clears all three with the other counters (see Reset). The bins that
the reset frees are not counted, and the first bins that count are those
opened after the top's reset is released at R2.

Descriptor writes
~~~~~~~~~~~~~~~~~

A descriptor is 64 bits, laid out as in the specification, section
Descriptor, and the port is 32 bits wide. A write to 2d puts the low word
into a staging register and changes nothing else. A write to 2d + 1 takes
``ctl_wdata`` as the high word and commits {high word, staged low word} to
descriptor d in both descriptor replicas in the same cycle. There is one
staging register for all descriptors, so software must write the low word
and then the high word of the same descriptor with no other descriptor
write in between.

For example, descriptor 5 with base line 0x0012000, a level-0 size of
256 x 256 texels (``log2_width`` = ``log2_height`` = 8) and ``max_level`` 6
is 0x00000068_80012000. Software writes 0x80012000 to address 0x00A and then
0x00000068 to address 0x00B, and the descriptor changes at the second write.
Each commit takes the descriptor SRAM port of both lanes for one cycle, so
the lanes may stall for that cycle.

Reset
-----

``rst_n`` is active low. It may be asserted and released at any time,
because a two-flop synchronizer in the top releases the internal reset at
a clock edge. Every reset inside is synchronous, so ``clk`` must run while
``rst_n`` is low. ``rst_n`` must be low at one rising edge of ``clk`` at
least.

A reset drops every request in flight. Every bin, tracker entry, queue,
miss and valid bit is cleared, TIMEOUT returns to 64 and the counters to 0.
The descriptor table and the descriptor staging register keep their
contents. No response is given for a request accepted before the reset,
except one that is already on a response lane in the cycle in which
``rst_n`` falls. The reset ends every outstanding request, so every ray ID
is free afterwards. A reset does not reach the L2, so a drain follows every
reset (see L2 drain after reset).

We count edges as follows. E1 is the first rising edge of ``clk`` at which
``rst_n`` is low. R1 is the first rising edge at which it is high again, R2
the second, and so on. The synchronizer releases the top's reset at R2, and
each bank leaves reset two cycles later, at R4, because its reset passes a
register beside its pin and another at its port. If ``rst_n`` rises close
to an edge, the synchronizer can take one more cycle, and every R below
moves by one.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - port
     - when ``rst_n`` falls
     - after ``rst_n`` rises
   * - ``reqN_ready``
     - Falls with ``rst_n``, through the synchronizer's asynchronous clear,
       so no request transfers from E1 until R3.
     - High after R2. The first transfer can complete at R3.
   * - ``ctl_ack``
     - Falls with ``rst_n``. A transfer in progress gets no ack.
     - A request is sampled at R3 at the earliest, so the first transfer
       completes at R5.
   * - ``rspN_valid``
     - A response presented in the cycle in which ``rst_n`` falls is valid
       and is taken at E1. Low after E1.
     - Low until a request accepted after the reset is answered.
   * - ``l2_req_valid``
     - Can stay high until E1, and a transfer at E1 counts. A request not
       transferred by E1 is withdrawn.
     - Low during the drain. It can rise after R515 at the earliest.
   * - ``l2_fill_valid``
     - Fills are ignored from E1 on.
     - Fills at R1 and R2 are ignored. Fills at R3 to R513 are dropped and
       counted. From R514 a fill is taken if its bank has a miss
       outstanding.

The drain thus lasts the 512 cycles from R2 to R514, and STATUS bit 4 is
high during it. The last request that the L2 can have taken before the
reset transferred at E1, so its fill comes by R500 at the latest, well
inside the drain.

The core may keep a request on a lane through a reset, and it is taken
from R3 on. A control transfer that gets no ack because of a reset is made
again after the reset, as long as the master keeps ``ctl_req`` high. A
write dropped this way may already have taken effect (a descriptor commit,
for example), which does no harm because it is then repeated.

Scan
----

The design has full scan with 20 chains. Chain c runs from ``scan_in[c]`` to
``scan_out[c]``. Chains 0 to 15 pass through the banks, four to a bank, so
chains 4b to 4b + 3 are bank b's chains 0 to 3. Chains 16 to 19 hold the
top's own flip-flops. No chain has more than 2,000 flip-flops. Every
flip-flop is on a chain except the two stages of the reset synchronizer,
which have an asynchronous clear.

Shift runs ``clk`` at 100 MHz (10 ns) with ``scan_en`` high. ``scan_en`` is
also the test enable of every clock gate, so every flip-flop is clocked in
shift whatever the functional enables hold. ``scan_en`` must be held low in
functional operation. The chains are stitched in the layout, and in the RTL
``scan_out`` is tied low.

Ordering and conflicts
----------------------

Requests from the two lanes, the control port and the L2 meet inside the
cache on bins, register files, banks, the tracker and the response lanes.
This section gives the outcome wherever they can meet on one address or
resource, or says that the order is free. Where it is free, a testbench must
accept every order, and it is simplest to match responses by ray ID.

Two lanes on one bin
~~~~~~~~~~~~~~~~~~~~

When both lanes carry a tile request for the same line in one cycle, both
entries join that line's open bin in the same cycle, or share one new bin if
no open bin has the line. Lane 0's entry takes the lower slot. If lane 0's
entry fills the bin (slot 31), lane 1's entry opens a new bin instead. The
entries of one bin reach the bank in slot order, and the responses of one
bin come in slot order. Responses of different bins, banks and lanes come in
any order.

Descriptor write during requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that transfers at the edge that completes the high-word write, or
later, reads the new descriptor. A request that transfers earlier may read
the old descriptor or the new one, but never a mix, because the commit
writes all 64 bits of both replicas in one cycle. The low-word write changes
nothing that a request can see. Software that needs every request of a
texture to see the old descriptor waits for their responses with ``last``
before it writes.

Fill and hit on one set
~~~~~~~~~~~~~~~~~~~~~~~

A bank has at most one miss outstanding and issues nothing after the missed
entry until its fill arrives, so a fill never meets a lookup in the same
bank. The fill writes the line first, and then the missed entry is replayed
and reads the new line. The other banks go on meanwhile. Because every entry
of a bin names one line, a bin misses at most once.

Two fragments of one request in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When both response lanes carry fragments of the same request in one cycle,
its tracker count falls by two. If that takes the count to zero, lane 1
carries ``last`` and lane 0 does not.

Fill for a bank with no miss outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill is dropped and FILLS_DROPPED goes up by one. No line is written and
no response changes. An L2 that keeps the rules sends such a fill only for a
request sent before a reset, and it then arrives during the drain.

L2 drain after reset
~~~~~~~~~~~~~~~~~~~~

A reset does not reach the L2, which still answers the requests that it
holds. For 512 cycles after every reset the cache therefore sends no L2
request and drops every fill (the exact edges are in the table under
Reset). Because the L2 answers within 500 cycles, every fill for a request
sent before the reset arrives during the drain and can never be written
under a new miss of the same bank. The lanes accept requests during the
drain. Every line is invalid after the reset, so the first entry to reach
each bank misses, and its miss waits until the drain ends. The first
response after a reset therefore comes more than 512 cycles after it.

Invalidate against requests in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An INVALIDATE write holds new flush streams, waits for every bank to go
idle (which includes any outstanding fill), clears every valid bit and then
acknowledges. Requests accepted after the ack see only data fetched after
the invalidate. Requests accepted before the ack may see old or new texels,
and their order is free. The lanes keep accepting requests while the
invalidate runs, and these wait in the bins. Software must make the new
texture memory visible to the L2 before it writes INVALIDATE, because the
cache refetches lines from the L2 as soon as the ack has been given.

Ray ID reused while outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is forbidden by the rule given under Request lanes. The cache uses the
ray ID for nothing but the response word and serves both requests as usual,
but their responses cannot be told apart. The testbench reports a reused
ray ID as an error of its own.

Binning time
~~~~~~~~~~~~

The number of edges from a lane transfer to the edge at which its tile
request is matched against the open bins is the design's own choice. It
must be the same for every request that is not split, on both lanes, except
where a request or one ahead of it on its lane waits for a bin, a tracker
entry or a write buffer, or for a descriptor write (see Request lanes), or
a split request ahead of it on its lane.
Requests therefore meet in the bins with the spacing that they had at the
ports.

We ask this because the flush causes follow from it. Which requests share a
bin, and whether a bin fills, times out or is closed for a lane, then depend
only on the request times at the ports and on TIMEOUT, so software that
tunes TIMEOUT from the flush cause counters sees the same counts on every
design of this interface. The exception is a lane that finds no free bin.
It closes the oldest open bins, one per edge, until two closed bins wait
for the flush streams, so how many bins it closes depends on when the
streams take closed bins, and so does which later requests share a bin
because of it and which lane gets the next free bin. For example, with TIMEOUT at 300 and sixteen
bins open, a request for a new line that transfers 301 cycles after the
first entry of the oldest bin reaches binning at the edge at which that bin
times out, and the bin counts as a timeout. One that transfers 300 cycles
after it closes the bin for the lane one edge earlier, and it counts as
forced. The edge at which a bin closes is still the design's, so a
testbench places it no closer than the ports allow: not before the transfer
that closes it (for a timeout, the first entry's transfer plus TIMEOUT plus
one) and before the first response of its entries.

Three banks answering in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This happens, for example, when bank 2 replays after a fill while banks 0
and 1 stream. Every bank response lands in that bank's six-entry FIFO in
``txc_rsp``, and a bank sends a response only against a credit from its
FIFO, so no response is lost. ``txc_rsp`` puts out two FIFO heads per
cycle in round-robin order over the banks, lane 0 first, and the third
waits. Which lane carries a response and in which cycle is therefore free.

Two flush streams on one register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timed-out bin whose length is not a multiple of four, or a stall on bank
credits, can bring both flush streams to the same bin store register file in
one cycle. The stream that started earlier reads, and the other waits one
cycle with its valid low. No entry is lost or mixed, and only the timing of
the later stream's responses changes.

Clock gating
~~~~~~~~~~~~

The clock gates inside the cache save power and are not seen at the ports.
A register or SRAM behind a shut gate keeps its contents, as it would on a
running clock with nothing to load, so every port behaves as if no clock
were gated. Which gates are open in which cycle is the design's own choice.
A gate that stays open in a cycle in which it could shut, or that shuts in a
cycle in which nothing behind it would change, shows only in power, which
the idle power target of the specification (section Clocks and clock
gating) judges, not the ports.
