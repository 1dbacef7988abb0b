Picabo-TXC design review
========================

The plan was reviewed against the requirements by working concrete cases
through it step by step (data flow, limits and errors, mode changes,
budgets), and so were the first full pass, the south fill stage, the flush
cause counters and their ECO, CLEAR_COUNTERS and its metal-only patch, and
the top testbench. Only faults that could be shown with a failing case are
kept. Rows R1 to R13 and S1 to S6 cover the plan, C1 to C7 the first full
pass, F1 to F3 the south fill stage, E1 to E8 the counters and their ECO,
G1 to G7 CLEAR_COUNTERS and its patch, and H1 to H9 the testbench. Pin
counts on the bank and die edges, the enable slack of the first-level clock
gates, idle leakage at the SLVT limit and the 40 to 60% split of bank port
paths were checked too and showed no fault. Row L1 is a fault of the plan
and the RTL that none of these reviews found, and the lanes test shows it
(run r21-01).

The 1.2 GHz grade changed no RTL, because every class of path met 833 ps at
the first placement of both levels (run r20-01). It has no rows, and no
re-timing review took place.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With plain 8-bit fractions the four bilinear weights sum to 65,536.
       Four texels of 255 at fx = fy = 128 then sum to 0xFF0000, and the
       16-bit red field reads 0.
     - high
     - Each texel weight is the product of its two axis weights truncated
       to 9 bits, so the weights sum to at most 256 and a channel sum to at
       most 65,280. The specification and the reference model define the
       truncation.
     - reference model unit test (all texels 255 at fx and fy of 0, 1, 128
       and 255); testbench split, phase 3 (an all-0xFF image, every pair of
       those fractions, unsplit and split)
   * - R2
     - With slot k in bin store register file k mod 4, two appends to
       different bins with counts 5 and 9 meet on one write port. Two
       batches started together read the same register file on every read,
       so the flush gives one entry per cycle instead of two.
     - high
     - Four consecutive slots share a row. A one-entry write buffer per
       register file takes the second append, a lane stalls only while the
       buffer it needs is full, and a bin is flush-ready only after its
       buffered writes are made. S1 and S5 replace this fix's four-slot
       flush read.
     - bins, sustained at 2,000 responses per 1,000 cycles
   * - R3
     - With the request stage gated off and ready high, a request completes
       at an edge that the gate blocks, because the enable flop sees valid
       only at that edge. The request is lost. A fill after a long miss is
       lost the same way.
     - high
     - The capture flops of the ports run on the free clock, wide port data
       registers are gated at the leaf by the port's own valid, and
       ``txc_l2`` stays enabled while a miss is outstanding.
     - idle
   * - R4
     - At power-up the gate enables come from scheduler state and a
       ``busy`` flop that has never been clocked, so they are 0 or X. No
       edge reaches the banks and their synchronous resets never act.
     - high
     - Every enable flop resets to 1, and every gate stays open while reset
       is asserted and for two cycles after the banks' reset is released.
     - reset on the RTL and the netlists, four-state reset simulation
   * - R5
     - A one-entry bin flushed on timeout holds the scheduler's choice of
       its bank for one cycle only. The edge that loads the bank's input
       register is gated off and the entry is lost.
     - high
     - A bank's enable also covers the stream and route registers bound for
       it. ``busy`` covers the bank's port registers, queues, pipeline and
       outstanding miss. ``ROUTE_STAGES`` is one parameter for every path.
     - timeout
   * - R6
     - Bank 2 misses line A and the cache alone is reset. Bank 2 then
       misses line B, and the late fill of A with id 2 is written under B's
       tag.
     - high
     - After every reset ``txc_l2`` sends no L2 request and drops every fill
       for 512 cycles, which covers the L2's 500-cycle limit. A fill for a
       bank with no miss outstanding is dropped and counted.
     - reset, Murphi model of the miss and fill protocol
   * - R7
     - Two fragments of one request leave two banks flushed as a pair in
       the same cycle. Both lanes read tracker count 2 and write 1, so
       ``last`` never comes and the tracker entry leaks until the split
       unit stalls.
     - high
     - ``txc_rsp`` compares the tracker indices of both lanes, takes the
       count down by the number that match, and lets only lane 1 carry
       ``last``.
     - split (exactly one ``last`` per request)
   * - R8
     - A near bank at 10 cycles and a far one at 12 overlap when a new
       stream starts to the near bank, so three responses meet two
       response lanes that have no ready.
     - medium
     - Every bank has the same number of route stages, and an output queue
       for the responses of a replay after a fill. Its ready from
       ``txc_rsp`` came too late and was replaced by credits (see S2).
     - rsp
   * - R9
     - The registered ready falls one edge after the internal reset, so a
       request is accepted and then wiped by the reset.
     - medium
     - The synchronized reset gates ``reqN_ready`` and ``ctl_ack``
       directly. The interface specification gives the cycles from
       ``rst_n`` to each port and the shortest ``rst_n`` pulse.
     - reset (both lanes and the control port hold a request while reset
       is asserted)
   * - R10
     - Coherent rays split into 1.56 tile requests per lane request on
       average, so counted in lane requests the design reaches only 1.28
       per cycle against a goal of 2.
     - medium
     - The throughput goal counts tile requests, which every stage handles
       two of per cycle and which each return their own partial sum. The
       testbench prints both figures, and the flush switches bins without a
       gap.
     - sustained (responses and lane requests per 1,000 cycles)
   * - R11
     - Over a bank the top has only vertical M7, so about 990 north-south
       nets cross the middle of a 40 um spine against about 1,000 usable M5
       and M7 tracks, which the bin store needs too.
     - high
     - The banks are made about square (120 x 120 um), the spine about
       62 um wide, and the spine SRAMs stand in one column against one side.
     - first top-level global route (overflow and mid-spine usage)
   * - R12
     - Insertion of 230 + 330 ps with 5% late derate and the port's 25 ps
       driver gives 613 ps against 595 ps. Nominal skew of 100 ps leaves
       nothing for the 33 ps of OCV on unshared branches.
     - high
     - Nominal insertion of 200 ps in the top and 300 ps in the bank (550 ps
       derated) and nominal skew of 65 ps (25 ps top, 15 ps top to bank,
       25 ps bank). The top's sinks branch off each bank trunk late.
     - flat insertion and skew script at the slow corner with OCV
   * - R13
     - The macros alone draw 1.6 W/mm2. ASAP7 tops at that density show 1.3
       to 2.7% static drop while a block's own drop is near 0.2%, so a top
       share of 1.5% fails.
     - medium
     - The drop is shared as 2.1% in the top and 0.4% in the bank. Bumps
       are at a pitch of 50 um or less, with feed points under each pad.
     - signoff ``ir`` at both levels
   * - S1
     - A timed-out bin of six entries, or a bank stall, shifts the phase of
       one flush stream, so both streams can read one bin store register
       file in the same cycle. Nothing arbitrates, and one stream receives
       the other's row.
     - high
     - Slot k is read from register file k mod 4 in the cycle in which its
       stream sends it. When both streams need one register file, the
       stream that started earlier reads and the other waits one cycle with
       valid low.
     - bins (timed-out bins of every length modulo 4, stalls on bank
       credits)
   * - S2
     - Banks 0 and 1 stream while bank 2 replays after a fill. The ready
       from ``txc_rsp`` reaches bank 2 after its port register has already
       taken the next response, so one response is lost.
     - high
     - ``txc_rsp`` has a landing FIFO of six entries per bank, bypassed when
       empty, and a bank sends a response only against a credit from it.
     - rsp, Murphi model of the bank pipeline (credits on both sides)
   * - S3
     - When texture memory is rewritten, the cache keeps returning the old
       texels and nothing can clear them.
     - medium
     - An INVALIDATE register. Its write holds new flush streams, waits for
       every bank to go idle, clears every valid bit and then acknowledges.
     - ctl
   * - S4
     - A 64-bit descriptor is written as two separate 32-bit words, so a
       request between the two writes reads half the old descriptor and
       half the new one.
     - high
     - The low word goes to a staging register, and the write of the high
       word commits all 64 bits to both replicas in one cycle.
     - ctl
   * - S5
     - The latency table left out the wait of the fourth entry of a
       four-entry flush read. With a second route stage that entry takes
       more than 13 cycles.
     - medium
     - A slot is read in the cycle in which it is sent, so every slot takes
       10 cycles, or 12 with a second route stage.
     - flush-to-response latency script, every slot and every bank
   * - S6
     - Two outstanding requests with one ray ID give responses that the core
       cannot tell apart.
     - medium
     - No change to the design. The interface requires a ray ID to be
       unique among outstanding requests and allows its reuse only after
       its response with ``last``.
     - the testbench checks the rule in every test
   * - C1
     - The one fill register at the L2 port on the north edge drives all
       four banks, and the fill bus takes 632 ps on the top side to the
       south banks against the top's 533 ps. The top's layout steps timed
       the banks by their real views, so the 75 ps that the bank side left
       over hid the miss from placement, repair and flat timing's paths.
     - high
     - A second fill register for the south banks in the spine (rows F1 to
       F3). The top's layout steps time the banks at SS by a budget view in
       which every bank port leaves the top exactly 533 ps. In release 1.0
       they also gave the port inputs 15 ps of hold margin; since release
       1.1 the tree balances the banks' registers on the top's mean clock
       arrival instead (run top-18). Sign-off reads the real views.
     - flat timing check, every port of every instance, both modes at SS
       and FF
   * - C2
     - At 12 bins rows 96 to 127 of every bin store register file are never
       addressed, and the bins run stalls its lanes 575 cycles against 42
       at 16 bins.
     - medium
     - ``NUM_BINS`` is 16, the planned value.
     - every testbench run, mutants and coverage at 16 bins
   * - C3
     - The bank's floorplan started at 48%, and repair and the clock tree
       took the routed bank to 55.5% against the 52% target, which the
       floorplan check's band of 48% to 56% let pass.
     - medium
     - The floorplan starts at 45%, and the check's band for the routed
       bank is 51% to 53%.
     - floorplan check on the routed bank, and once on the 55.5% layout,
       which must fail
   * - C4
     - The top's rtl check failed, and its pending row blamed the command.
       Its reading of the RTL numbers an ascending unpacked array from the
       other end, so it paired the flush route's register with the flush
       stream register of the same bank.
     - medium
     - The route's stage arrays count down, which changes names only and
       gives a byte-identical netlist.
     - sign-off rtl check of the top
   * - C5
     - Six mutants survived the testbench: the bank output queue's credit
       bypass and room count, the resets of two bank port registers, one
       bit of the bin's last-entry index and a first-level gate enable held
       open.
     - medium
     - New tests, listed in the testbench's description: the bank's own
       testbench for the four bank mutants and for a fill with no miss
       pending, and the timeout test's full and one-entry bins for the
       last-entry index. The gate enable held open changes power only and
       stays a listed survivor, since the bench may not look inside the
       design. The design is not changed for a mutant.
     - sign-off mutants at both levels (bank 30 of 30 and 20 of 20 with the
       bank's own testbench, top 29 of 30 and 20 of 20)
   * - C6
     - The idle ratio was reported at TT, while the targets stand at SS,
       0.63 V and 100 C, where leakage weighs more in the idle figure.
     - low
     - The ratio is reported at SS, TT and FF from the same runs, and each
       must stay under 15%.
     - idle ratio check
   * - C7
     - Files outside tools/ named the equivalence tool.
     - low
     - They say "the equivalence checker".
     - a search of every file outside tools/ for the four tool names
   * - F1
     - The south stage adds 514 flops, and the top's 8,136 scan flops no
       longer fit its four chains of 2,000 (2,034 each).
     - high
     - The top's flops are shared over all twenty chains: each bank chain
       takes 266 of them between the bank's ``scan_out`` pin and its port,
       and every chain holds about 970 flops. The added connections reach
       only scan inputs.
     - scan stage of the top's layout; scan shift check through all twenty
       chains
   * - F2
     - If the L2 unit's gate enable held only the outstanding misses and the
       south stage's valid bits, the gate would shut during the drain after
       a reset with no traffic, the drain would stop, and a fill dropped
       while the gate is shut would not be counted.
     - medium
     - No change. The L2 unit's busy term also holds the drain, as the
       specification's clock gating table says, and the drop decision and
       count come from flops on the free clock.
     - testbench reset (drain edges, a fill that nothing asked for at
       R100), ctl (fills that nothing asked for), idle
   * - F3
     - The Murphi model of the miss and fill protocol delivered a taken fill
       in the same tick, so it did not cover a fill still in the south stage
       after ``txc_l2`` has cleared its outstanding bit, nor a reset then.
     - low
     - The model lets a taken fill reach its bank one tick later, with a
       reset clearing it on the way.
     - make model (the miss and fill model passes, 14,408 states)

   * - E1
     - The interface said that the counters count bins as they become
       flush-ready and that the event is the edge at which a bin stops
       taking entries. Two bins that fill at one edge, one of whose last
       entries is still in a write buffer, become flush-ready one edge
       apart, so a read two edges after the close gives 2 by the second
       reading and 1 by the first.
     - medium
     - The counters count a bin as it closes, which is what the RTL does.
       The interface and the specification say so, and that the bin
       becomes flush-ready once its buffered writes are made.
     - the interface specification, section Control port. No test reads
       at the second edge after a close: the bench reads the counters with
       about 100 cycles of margin from any close, which tb/README.rst lists
       as a weakness.
   * - E2
     - The interface said that the three counters add up to the bins flushed
       since their last clear. A bin that closes, then three clears, then
       the bin's flush gives a sum of 0 with one bin flushed since.
     - medium
     - The interface says that the sum counts bins closed since the
       clears, and equals the bins flushed when the clears and the read are
       made while STATUS bit 5 reads 0. No sentence counts a bin across a
       reset.
     - testbench ctl phase 5 (clear with a bin open), the final clear and
       reset of every run
   * - E3
     - Each cause's event register was 5 bits wide, so FLUSH_FULL's three
       and FLUSH_FORCED's four upper bits were flip-flops that always held
       0, seven scan flops and six tie cells in the layout.
     - low
     - The event registers are 2, 5 and 1 bits wide.
     - the ECO's patch report (171 new registers); the counter mutants of
       release 1.2's own script, which release 1.3 leaves to the sign-off
       command's mutants check
   * - E4
     - The plan named a bench patch that did not exist, and the reference
       model ended at FILLS_DROPPED, so mutants of the new flags and the
       cause order would have survived every run.
     - high
     - The reference model counts the causes, and the bench checks the
       counters after every phase, against exact figures where the phase
       fixes the cause and against the model's bounds elsewhere
       (bench patch 02 of commit c8916e0, in the tree since release 2.0).
     - the ECO's sign-off bench, coverage and mutants checks; in release
       1.2 its own counter mutant script (616 of 750 mutants killed, the
       134 others listed with their reason), which release 1.3 takes out
       for the sign-off command's check and better tests
   * - E5
     - The ECO's clock rule in the plan differed from its script, and the
       top's own skew rose from 18.3 to 29.2 ps, over the plan's 25 ps.
     - medium
     - The plan gives the script's rule (nearest leaf, a copy of the
       leaf's driver for a leaf that would take more than 16). Copies of
       six or fewer registers each loaded the parent nets and gave 31.5 to
       49 ps, so the rule stands and the skew is listed as margin given
       away.
     - the ECO's clock tree check and the release 1.2 record
   * - E6
     - The spare flip-flops had their clock and data tied low. The timer
       reports an unclocked register pin for each, and they were on no
       chain, against the specification's scan rule.
     - medium
     - The spare flip-flop is a scan flop with its data tied, on a leaf of
       the free clock and on a chain, like the new registers.
     - the ECO's sign-off constrained and clocks checks; scan shift check
   * - E7
     - The ECO's sign-off configuration had no targets of its own, which
       the requirements ask of an ECO.
     - medium
     - It has goals: no start cell moved or resized, and setup at SS and
       hold at FF within 5 ps of release 1.1's sign-off.
     - the ECO's sign-off goals check
   * - E8
     - The plan disagreed with the scripts on the scan runs, the repair
       rounds and the buffers that feed the new logic from start nets, and
       repair took 240 of those buffers out again. The ECO had its own
       comparison of removed cells with the frozen exceptions, a copy of
       the frozen check. The specification still gave the chain lengths of
       release 1.1.
     - low
     - The plan follows the scripts, repair holds the feed buffers and the
       ECO has no comparison of its own. The specification gives the chains
       of the release 1.2 layout.
     - the ECO's route log (feed buffers kept); the specification, section
       Scan
   * - G1
     - Release 1.3's bench patch did not exist yet when the patch was
       reviewed. Every bench run then failed: smoke and ctl read ID
       0x54584302 where the model expected 0x54584301, and the other runs'
       clear sequence took 0x20B as an unused address, so FLUSH_FULL read 0
       after a write there where 288 was expected. The patch list took the
       missing file out without an error.
     - high
     - The bench patch (04 of commit 032fd17, in the tree since release
       2.0) gives the model
       CLEAR_COUNTERS and the new ID, moves the unused address to 0x20C and
       adds the cases of CLEAR_COUNTERS. The make rules list the four
       patches by name, so a missing one stops the build.
     - release 1.3's sign-off bench, coverage and mutants checks
   * - G2
     - The trim of the reset net of the flush cause counters stops at the
       first via to M5, so three dead ends stay on it (an M4 stub, M5 and
       an M6 wire each, 3.2 um of M6 in all), which the router's wiring
       check lists as 15 faults. The plan said that the wires went up to
       the first branch point.
     - medium
     - They stay, because their removal would change M5 and M6, and the
       plan and the run record say so. They are neither opens nor
       shorts.
     - sign-off routing and LVS checks of release 1.3; run r13-04
   * - G3
     - The new clear's OAI21 took the reset from the first inverter of the
       reset tree, the first of six equal nets in name order, which cost an
       existing reset path 8.4 ps (+74.6 to +66.2 ps at SS). The timing
       report called that path a new one.
     - low
     - Of equal nets the script takes the one whose driver is nearest the
       gate's other pins (a leaf copy of the reset). The final stage
       reports the paths through the nets that the patch made apart from
       those through the nets that it routed again.
     - run r13-04 (new paths +84.9 ps setup, +79.0 ps hold)
   * - G4
     - The run record gave the start's setup as +51.5 ps, the patched top's
       figure. Release 1.2's final stage reads +51.8 ps, and the launch
       clock of the worst path arrives 0.3 ps later after the patch, though
       no clock net changed.
     - low
     - The record gives both figures and the clock shift. Its cause (most
       likely coupling of the new wires to two leaf nets) was not traced.
     - run r13-04
   * - G5
     - The goals did not bound the nets that the patch reroutes. Run
       r13-01, which took seven nets' wires off M5 to M7, would have passed
       every goal and failed only the frozen layers.
     - medium
     - A goal holds the rerouted nets at 22.
     - release 1.3's sign-off goals check
   * - G6
     - The ID's bit 0 was tied to the tie cell of a constant register of
       the counters, which a later change could take away with its pin.
     - low
     - The pin is tied to the nearest spare tie cell.
     - the patch report; release 1.3's equivalence checks
   * - G7
     - The interface said that a read after CLEAR_COUNTERS returns the
       events from edge c + 1 on. A bin that closes at edge c is always
       counted in the flush cause counters, so the sentence read as exact
       where the rule leaves edge c open.
     - low
     - The interface says that the read counts from the clear under the
       read rule.
     - the interface specification, section Register map
   * - H1
     - The bench failed every run when a lone response came on lane 1,
       which the interface leaves free (sections Response lanes and Three
       banks answering in one cycle). A copy that puts a lone response on
       lane 1 failed all eleven tests.
     - high
     - The check is gone. The interface leaves the lane free, and the
       bench's line of port events still counts such cycles.
     - all eleven runs; the copy passes them (run r13-06)
   * - H2
     - The per-line order check needed the unsplit requests of one line
       and lane to be answered in the order of their transfers, which rests
       on the specification's oldest-first flush. Two bins can hold one
       line, and the interface lets responses of different bins come in
       any order. A copy that flushes each bank's youngest bin first failed
       five tests with order errors alone.
     - high
     - The per-line order check is gone, and the expected records no
       longer carry line keys. Responses are matched by ray ID, and
       ``last`` is checked per request.
     - all eleven runs; the copy passes them (run r13-06)
   * - H3
     - The bench took a control transfer held through a reset as sampled
       at R1, since it read the release edge before the monitor had
       written it. The interface puts the sample at R3. A copy that leaves
       out the event at a clear's own edge, which the read rule allows,
       failed the reset test.
     - medium
     - The bench counts the edges since ``rst_n`` rose itself, takes R3
       as the first edge that can sample a held transfer and fails one
       sampled at R3 whose ack is not at R5.
     - reset test; the copy passes it (run r13-06)
   * - H4
     - A copy that loses a flush cause event at the edge after a
       CLEAR_COUNTERS passed every run, because each bin's window of close
       edges reaches back past the clear, so the bin only may be counted.
     - high
     - rsp phase 6 sweeps a FLUSH_FULL read and a CLEAR_COUNTERS across
       the close of one full bin, 80 rounds in a quiet cache. The offset at
       which the read first sees the close and the last at which the clear
       keeps it must each change once and lie 1 to 3 edges apart, which
       needs no depth. The close edge found there is not used for the
       other reads of the run.
     - rsp test; the copy fails it (run r13-06)
   * - H5
     - A copy that loses a RESPONSES event at the edge after a clear passed
       every run. A clear made in traffic left the counter unchecked until
       the next reset, and the one read in traffic took up the loss in its
       free edge.
     - high
     - The four port-event counters are read after every phase and each
       read is judged by its event edges, also after a clear in traffic.
       An event lost after a clear that another clear follows before any
       read still passes.
     - smoke test; the copy fails it (run r13-06)
   * - H6
     - Reads of FLUSH_FULL and FLUSH_FORCED that leave out the pending
       carry passed every run. Only FLUSH_TIMEOUT is read at its 2^16
       crossing.
     - medium
     - Split phase 4 and miss phase 4 start from a CLEAR_COUNTERS and are
       declared, with every bin and its window. Each of their runs reads
       FLUSH_FULL or FLUSH_FORCED seven times, three edges apart, where
       release 1.3 takes the counter past 2^16 in the last run. The reads
       are aimed with release 1.3's timing. With one more lane stage the
       FLUSH_FULL reads miss the pending carry, which the bench README
       lists under Not checked.
     - split and miss tests. The FLUSH_FULL copy fails split (reads 0
       against 65,533 to 65,536) and the FLUSH_FORCED copy fails miss
       (reads 0 against 65,458 to 67,417) (run r13-08)
   * - H7
     - Smoke phase 2 never closed sixteen bins at one edge, as its case
       said, because its TIMEOUT 0 write was timed from the phase start
       and the second sixteen lines came long after it. A copy that counts
       sixteen timeouts at one edge as none passed smoke.
     - medium
     - The TIMEOUT 0 write comes 40 edges after the transfer of the last
       of the second sixteen, so all sixteen bins time out at one edge.
     - smoke and miss tests; the copy fails both (run r13-06)
   * - H8
     - A correct design with sixteen more lane stages ran the miss test
       past the 1,500,000-cycle watchdog, since phase 7 restored TIMEOUT a
       fixed 20 edges after the extra request. The reset sweep's 100 rounds
       end at a first L2 request about 100 cycles after its transfer.
     - low
     - Miss phase 7 restores TIMEOUT one edge after the extra request's
       response, a write timed from a response. The reset sweep keeps its
       100 rounds, since the case files are within 32 KB of their 2 MB
       limit, and the bench README lists that limit.
     - miss test; the copy passes all eleven runs (run r13-06)
   * - H9
     - A check added for a mutant survivor needed every lone hit in an idle
       cache to take the same cycles on every bank, which the
       specification gives and the interface does not. A copy with one
       more response route stage for banks 1 and 3 failed the rsp test.
     - high
     - The top bench has no such check. The latency check judges
       the latency against its limit of 13 cycles, and the mutant that the
       check was written for (draw 3, 18) stays under the interface's free
       response cycle.
     - rsp test; the copy passes it (run r13-06)
   * - L1
     - With both lanes bringing a new line in every cycle, the binning unit
       gave every freed bin to lane 0. In the lanes test lane 1 had 18
       requests taken while lane 0 had 180, and one request waited 3,934
       cycles at its port. The tracker gave a single free entry to lane 0
       in the same way.
     - high
     - The lanes take the last free bin and the last free tracker entry
       in turn (specification, sections Binning and Responses).
     - lanes test; release 2.0's RTL fails it (run r21-01)

A row counts as closed only when the test or run in its last column has
passed. The results are kept in runs/.
