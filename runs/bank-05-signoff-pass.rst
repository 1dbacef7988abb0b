Bank 05: whole sign-off passes
==============================

The routed bank of run 04, unchanged, was signed off again after two test
changes. The earlier whole run had failed only ``mutants``, at 80% (24 of 30
caught) against a bar of 85%::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    survivor 2 (all): rtl/txc_bank.sv:247: '!inval_seen' inverted, in the logic of inval_done
    survivor 13 (all): rtl/txc_tag.sv:153: u_tag.lru[48] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 3)

Two of the six survivors pointed at behaviour that no test pinned down.

* A stuck bit of the pseudo-LRU tree changes which way is replaced, but the
  tests never made a set replace in an order where that shows. The idle case
  now ends with 24 steps over all 64 set indices after an invalidate, in an
  order of eight lines per set whose miss count is 22 with a working tree
  and 17 to 20 with any tree bit stuck.
* ``inval_done`` one cycle late only delays the INVALIDATE ack. The
  interface specification now fixes that ack at the eighth edge for an idle
  cache, and the bench checks it. A copy of the RTL with the late
  ``inval_done`` fails three cases on it.

A first try checked the bank ports from inside the top. The sign-off
command's design check refuses a bench that reaches inside the design, so
that check was dropped for the control-port one.

Result (``signoff run signoff/txc_bank.toml --record``)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS txc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught (all)
     - 24 of 30
     - 26 of 30
   * - setup slack, SS (ps)
     - 21.1
     - 21.1
   * - hold slack, FF (ps)
     - 10.7
     - 10.7
   * - static IR drop
     - 0.35%
     - 0.35% (2.5 mV)
   * - power at full load (mW)
     - 47.3
     - 47.3

Four mutants still survive, and the tests do not see them:

* the landing credit's bypass in ``send`` (a response waits one cycle for
  a registered credit, which the six landing credits hide),
* the room count's bit 3 stuck at 1, although a local copy of the RTL that
  kept the room count at 8 or more failed the rsp case (the cause of the
  difference is not traced),
* the resets of ``port_fill_valid`` and ``flush_credit`` (during a reset
  their inputs are low, so they clear one cycle later anyway).

The last two are out of reach at the ports while the top holds every bank
input low in reset. The first two need a test that starves the landing
credits, which the bench does not have.
