Synthesis 01: cell counts of both levels and the number of bins
================================================================

We counted cells at the first synthesis of each level, with the project's
synthesis script at SS (RVT and LVT first, registers kept by name and
polarity, flip-flops held to those with scan twins), and then chose
``NUM_BINS``. The requirements estimate 24,000 cells for a bank and 18,000
for the top of its own. Counts include the SRAM macros.

.. list-table::
   :header-rows: 1

   * - level and RTL
     - cells
     - registers
     - note
   * - ``txc_bank``, first full RTL
     - 13,764
     - 2,818
     - 0.57 of the estimate
   * - ``txc_top``, first full RTL, 16 bins
     - 35,852
     - about 8,800
     - banks as black boxes; 2.0 of the estimate
   * - ``txc_top``, leaf clock gates added, 16 bins
     - 33,583
     - 8,776
     -
   * - same, 14 bins
     - 32,402
     - 8,651
     -
   * - same, 12 bins
     - 31,302
     - 8,530
     -
   * - ``txc_top``, registers trimmed, 16 bins
     - 30,235
     - 7,624
     -
   * - same, 14 bins
     - 29,115
     -
     -
   * - same, 12 bins (taken)
     - 27,956
     - 7,378
     - 1.55 of the estimate

The bank is smaller than estimated because its datapath is narrow: the
filter's sixteen 9 x 8-bit products and four 16-bit sums are the only
arithmetic, and the tags, data and LRU state of a 16 KB cache sit in SRAMs
and 448 flip-flops. The top is larger because it holds most of the design's
registers: two lane pipelines that carry the 112-bit request to the split,
four landing FIFOs of six 86-bit responses (2,064 flip-flops, which keep a
response from being lost when three banks answer at once), the 512-bit fill
port, and twelve bins with their lines, counts and ages. We neither padded
the bank nor cut function from the top.

The register trim removed what served no function: a second 512-bit copy of
the fill bus (the placer had put it beside the port register, so it never
shortened the wire), copies of the banks' miss lines and of the descriptor
write, the always-zero bits [63:46] of the bin entry in every register that
carried them, and the flush's copies of the bin lines. That took the top from
8,800 to 7,378 registers, so its own four scan chains hold about 1,844 each
against the plan's 2,000.

``NUM_BINS`` may be 12 to 24 by the requirements. With 32 slots a bin the
four 128-row register files hold at most 16 bins, so we tried 12, 14 and 16,
and took 12, the value nearest the top's estimate. Every testbench run
passes at 12, the sustained run still gives 2,000 responses per 1,000
cycles, and the latency check still measures 10 cycles. The bins test
stalls its lanes for 575 cycles at 12 bins against 42 at 16, since it opens
more lines at once than there are bins.

The sweep used a copy of the synthesis script with the parameter set on the
command line, in a scratch folder; the counts at 14 and 16 bins are not
rebuilt by make.
