Top 01: logic in the west channel
=================================

The first global route of the top, on the placement and clock tree that the
flow had before this run, ended at -169 ps of setup slack and three tracks of
overflow. Every failing path ran between the spine and the channel between
``u_bank0`` and ``u_bank1``, and so did the overflow, which sat at the
channel's mouth beside the SRAM column (x = 109.4 um, y = 111 to 121 um).

The placer had filled that channel, and the port strips west of the spine,
with spine logic (route registers of ``u_bank1``, most of ``txc_ctl``). The
SRAM column closes M2 and M4 at the mouth, so every such net climbs to M6 to
cross it, and the router sent many of them round detours. The worst one
joined an AO221 in the spine to its register in the channel, 40 um apart,
with 270 um of wire::

    _38442_ AO221x1_ASAP7_75t_R (122.5, 115.8) out _13575_
    g_route[1].u_flush_route.stage_data[1][4]$_DFF_P_ (83.0, 115.8)
    Layer M5 : 86.64um   Layer M7 : 108.87um
    272.1 1107.5 ^ _38484_/Y (AO221x1_ASAP7_75t_R)      -169.0 slack (VIOLATED)

We put soft placement blockages over the west channel (all but 6 um at the
die edge, which is left for the port buffers) and over the port strips west
of the spine, in ``flow/txc_top/floorplan.tcl``. They are soft because the
taps and end caps stay in those rows. The east channel opens straight into
the spine and stays open.

.. list-table::
   :header-rows: 1

   * - global route
     - before
     - after
   * - overflow of the first route (tracks)
     - 3
     - 1
   * - WNS after repair (ps)
     - -169.0
     - -7.8
   * - TNS after repair (ps)
     - -268.0
     - -20.7
   * - M3, M5, M7 use at mid-spine (% of free tracks)
     - 39.6, 39.9, 39.2
     - 43.7, 38.1, 40.3

The spine's middle now carries more nets, because the logic of the channel
moved into the spine, and still uses under half of its free vertical tracks.
The remaining track of overflow is the subject of run 02. The run before the
change was made on the netlist of that time, so the counts of cells and
registers differ by a few hundred between the two columns.
