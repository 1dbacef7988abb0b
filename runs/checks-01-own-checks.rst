Checks 01: the project's own checks on the final layouts
========================================================

These checks cover the targets that the sign-off command does not measure.
They read the final layouts of runs bank-05 and top-07 and the extracted
parasitics (SPEF) of those sign-off runs. Each was also run once on its bad
input and failed there, as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad input, and what it gave
   * - flat timing (``make check-flat-timing``)
     - **fail**: paths met, one budget missed (below)
     - a 600 ps clock: ``func SS: setup slack -254.2 ps``
   * - clock tree (``make check-clock-tree``)
     - pass: insertion 402.4 ps (limit 595), skew 32.7 ps (limit 100)
     - a 60% clock derate: insertion 613.2 ps, over 595 ps
   * - scan shift (``make check-scan-shift``)
     - pass: all 20 chains, longest 1,844 flops
     - one scan flop's enable tied low: chains 1, 5, 9 and 13 break
   * - SLVT share (``make check-slvt``)
     - pass: bank 7.3%, top 3.8%, whole design 6.0% (limit 32%)
     - every bank cell swapped to SLVT: 54.5% over the whole design
   * - floorplan targets (``make check-floorplan-targets``)
     - pass: bank utilization 55.5%, channels 10.82 um, layers
     - ``u_bank0`` moved 4 um: a channel of 14.82 um
   * - idle ratio (``make check-idle-ratio``)
     - pass: 3.9% (limit 15%), after two fixes to the check (below)
     - the nine first-level clock gates held open: 66.0%, over 15%
   * - latency (``make check-latency``, also in CI)
     - pass: 10 cycles at most over 664 entries, limit 13
     - a limit of 9 cycles
   * - four-state reset (``make check-reset-x``, also in CI)
     - pass: every control output known after reset
     - ``txc_ctl`` without the reset of its ack flop
   * - equivalence of the routed top (``make eq-top``)
     - pass: EQUIVALENT, registers free, banks as black boxes
     - not run

Flat timing across both levels, with each bank's SPEF read at its instance
path, meets setup and hold in both modes::

    func  SS: setup 34.8 ps (tns 0.000, 0 failing endpoints), hold 25.5 ps
    func  FF: setup 270.3 ps, hold 6.8 ps
    shift SS: setup 729.5 ps, hold 25.5 ps
    shift FF: setup 806.4 ps, hold 7.6 ps

It fails the partition budgets at two instances::

    u_bank1 fill_data: top side 631.1 ps at fill_data[353], over 533
    u_bank3 fill_data: top side 632.3 ps at fill_data[74], over 533

The fill bus is one 512-bit register at the L2 port on the north edge,
which drives all four banks. The north banks get it within 445 ps, the
south banks only after the length of the spine. The bank side of the same
ports takes at most 254.3 ps against its 329 ps, so the path as a whole
meets the clock, but the split does not. A copy of the fill register for
each pair of banks with the top side held to its budget in the layout steps
was tried (run top-09). It brought the south banks to 487 and 547 ps but
opened hold misses at the fill port, and was not kept.

The clock tree check also compares each level with the plan of the clock
tree (nominal insertion 200 ps in the top and 300 ps in the bank). The
top's own registers sit at 361.8 ps on average, because the tree balances
them with the banks' registers, which are 175 ps past each bank's clock pin.
The bank's tree (168 ps) and the skews are within the plan.

The idle ratio check builds the routed netlists in Verilator and records
the activity of the idle and sustained runs as SAIF. Its first run stopped
on the clock's toggle count, because the recording held no net of the
design: its tracing rules, meant to leave out the bench, the package and the
bank's nets, had left out everything. With a rule for the package alone the
recording held 242,307 nets, but the power session found activity on only
116,598 of 433,802 pins, since the recording has the cells' outputs and not
their inputs. The check now gives each cell input the activity of its net,
from the netlists' connections. A build that made every signal visible to
record the inputs directly passed the check's 20-minute build limit.

::

    standard-cell power at TT (W), macros excluded
      sustained 0.043594  (sequential 0.022904, combinational 0.010627, clock 0.010066; macros 0.118488), activity on 433802 of 433802 pins
      idle      0.001704  (sequential 0.000598, combinational 0.000109, clock 0.000996; macros 0.004898), activity on 433802 of 433802 pins
    idle over full load: 3.9% (limit 15%)
    PASS idle-ratio: 3.9% of full-load standard-cell power when idle
