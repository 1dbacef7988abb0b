RTL 01: register pairing in the top's rtl check
===============================================

The sign-off command's ``rtl`` check proves the top's final netlist equal to
its RTL register by register. It pairs the registers of the two designs by
name where it can and by function where it cannot, so a renamed register
costs nothing as long as the registers it reads are paired. At ``txc_top``
the check failed, and ``signoff/pending`` held a ``tool:`` row that put the
failure down to the names that the check's reading gives the flush routes'
last stage, and to a recoded ``u_ctl.state``.

We ran the check alone (``--only rtl``) on the routed top of the current RTL,
with 16 bins and the south fill stage. Its synthesized netlist equals a fresh
synthesis byte for byte. The check's ``points.txt`` held these lines, and the
same for the other three banks::

    differs registers g_route[0].u_flush_route.stage_valid[1]
    unmatched registers u_clock_ctl.bank_arrival[0]
    unmatched registers u_ctl.state[0]
    only in the final netlist: u_flush.bank_flush_valid[0]
    only in the final netlist: g_route[0].u_flush_route.stage_data[1][0]
    only in the RTL: flush_route_busy[0]
    only in the RTL: flush_line[27]
    unmatched macros u_bank0/flush_valid

The last whole run of the top (top-08, 12 bins) showed the same picture with
18 of 7,040 registers.

Cause
-----

The check reads the RTL with Yosys and its slang front end. In ``txc_route``
the stages were declared ``stage_valid [STAGES+1]`` and
``stage_data [STAGES+1]``. These are ascending arrays, whose element 0 is the
route's input and element 1 its register. The reader packs such an array into
one vector with element 0 in the top bit, and it names the bits from the
bottom, so its names run the other way from the elements. A flattened read of
the top with the same front end shows it::

    assign \g_route[0].u_flush_route.stage_valid [1] = \u_flush.bank_flush_valid [0];
    assign \g_route[0].u_flush_route.out_valid  = \g_route[0].u_flush_route.stage_valid [0];

Synthesis names each flip-flop by its element, so the netlist's
``g_route[0].u_flush_route.stage_valid[1]`` is the route register. The check
found the same name on the RTL's flush stream register
``u_flush.bank_flush_valid[0]``, paired the two, and they differ. The real
route register, which the reader calls after the top net ``flush_route_busy``,
and the netlist's ``bank_flush_valid`` were left without partners.

Everything else follows from that pair. The route's 74 data flip-flops sit
behind a clock gate whose enable is the stream register, so they could not be
matched by function either. That gives 300 registers without a partner on each
side (four valid and 296 data flip-flops), and the banks' 300 flush inputs
(28 line bits, 46 entry bits and the valid of each bank) differ. The other 17
registers read the route or stream register:

* ``u_clock_ctl.bank_arrival`` samples ``bank_in_valid``, which holds
  ``flush_valid``. It is neither renamed nor recoded.
* ``u_clock_ctl.enable_q`` of the four bank gates and the flush gate reads
  ``flush_route_busy``, ``flush_holding`` and ``flush_busy``.
* The invalidate sequence of ``u_ctl`` (``state[0]``, ``quiet_q``,
  ``done_seen``, ``bank_inval_req`` and ``rdata_q[5]``) waits on
  ``flush_idle`` and ``path_busy``. ``u_ctl.state`` is not recoded, and its
  bit 1 was proved in the same run.

Only the flush route is hit, because only its input comes straight from a
register that synthesis keeps under its own name. The response and credit
routes take their inputs from the banks' pins or from logic.

Remedies
--------

We tried two remedies that change no function. In every run the netlist was
read from a DEF, either the routed top or one written from the synthesized
netlist alone.

Synthesis can number the bits of unpacked arrays over the whole array, as the
reader does (the Tools document, under Notes). With that the top kept its
30,893 cells and 8,138 registers, and the check passed on its netlist. It
renames 1,456 of the top's register instances, however, and 937 of the bank's,
because both levels share the synthesis script, and it gives the bank 24 more
cells. Both layouts would have to be made again. A second form of the option,
which also infers memories, changed the top to 30,286 cells and was not taken
further.

Declaring the arrays with a descending range, ``stage_valid [STAGES:0]`` and
``stage_data [STAGES:0]``, keeps their elements and indexes, and the reader
then numbers the bits as the elements. The change is to names alone.
Synthesis gives a byte-identical netlist of the top, ``txc_route`` is not part
of the bank, and all 11 testbench runs pass in Verilator. The check passes on
the routed top as it stands, so we kept this remedy and took the
``txc_top:rtl`` row off ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - run
     - netlist read by the check
     - stage arrays
     - rtl check
   * - 1
     - routed top
     - ``[STAGES+1]``
     - OPEN, 21 registers and 300 bank inputs differ
   * - 2
     - synthesized, as the script stands
     - ``[STAGES+1]``
     - OPEN, the same 21 registers and 300 inputs
   * - 3
     - synthesized, array bits numbered over the whole array
     - ``[STAGES+1]``
     - PASS
   * - 4
     - routed top
     - ``[STAGES:0]``
     - PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - before (run 1)
     - after (run 4)
   * - registers' next states
     - 21 of 7,804 differ
     - 8,144 of 8,144 proved
   * - bank and SRAM inputs
     - 300 of 3,194 differ
     - 3,194 of 3,194 proved
   * - registers without a partner
     - 300 in the RTL, 300 in the netlist
     - none
   * - clocks and resets
     - 7,798 of 7,798 proved
     - 8,138 of 8,138 proved
   * - outputs
     - 236 of 236 proved
     - 236 of 236 proved
   * - verdict of the check
     - OPEN, under the ``tool:`` row
     - PASS

Not checked
-----------

Only the ``rtl`` check was run. The layout of the current RTL has had no whole
sign-off run, so the other checks of the top, equivalence and gate-level
simulation among them, have not been run on it. The equivalence of the routed
top with its RTL (``make eq-top``) was not run again either.
