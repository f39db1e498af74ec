Top: ninth pass, repaired RTL on the repaired slice's views
===========================================================

The ninth pass takes the top from its floorplan on the repaired RTL
(45,340 cells at synthesis, as in the eighth pass) with the flow of the
eighth pass. Its floorplan, placement, tree and global routing ran on
views written from the repaired slice (``6_4_eco.odb``) by the flow's own
abstract scripts, since the writeback ECO stage was still routing; its
detailed routing and the stages after it read the final views of the slice
with the ECO. The two sets differ by under 1 ps in insertion delay (300.4 ps
at SS in both, 197.7 and 197.8 ps at FF), and the abstract is the same
file. The eighth pass's views came from the slice before its repair after
routing, with up to 114.7 ps of register clock slew where these have
61.1 ps.

Placement, tree and global routing
----------------------------------

=====================  ============================  ============================
stage                  eighth pass                   ninth pass
=====================  ============================  ============================
placement (ideal)      +17.1 ps, 51,545 cells, 63.2%  +13.7 ps, 51,555 cells, 63.2%
tree stage, repaired   -51.6 ps SS (TNS -1,003.6),   -90.0 ps SS (TNS -598.9),
                       hold -14.2 SS and -24.1 FF    hold -11.4 SS and -26.9 FF
hold buffers (tree)    14,819, and 1,087 at the      14,701, and 1,087 at the
                       feedthrough inputs            feedthrough inputs
global-route overflow  24                            18
global route, repaired -53.9 ps SS (TNS -183.6),     -48.3 ps SS (TNS -331.1),
                       hold +12.1 SS and +5.0 FF     hold +6.5 SS and +5.0 FF
cells at global route  70,425, 65.6%                 70,509, 65.6%
=====================  ============================  ============================

The tree stage's repair began at -92.5 ps on the west ingress registers
(``u_ingress.g_pin[6].data_reg[42]_reg``) and ended at -90.0 ps; the
global-route stage's repair took the top to -48.3 ps. Stage times at
8 threads beside the slice's ECO stage: global placement 913 s, detailed
placement 528 s, tree 86 s and its repair 1,887 s, global routing with its
repair 2,681 s.

Detailed routing
----------------

The link guides moved 434 link nets onto an M7 column of their own, 243 of
them clear of a strap::

    link_guides: 80 M7 straps kept clear
    link_guides: 434 link nets given an M7 column of their own, 243 of them moved clear of a strap, 652 left to the global router's guides

A first start of detailed routing at 6 threads beside the slice's ECO stage
reached 34 GB at 70% of its first pass, which with the slice's run would
have overrun the machine's 47 GB, and was stopped. A later start of the
flow's make went back to the floorplan, because the top's stamps hold the
slice views' content and the views had been written again; it was stopped
during global placement. A third start at 10 threads ended with its
working session in its second pass.

The run that routed started from the global route database (make told to
keep it with ``-o``) at 12 threads, with the router's pass limit unset::

    violations after each pass: 64,466  20,116  18,663  3,180  1,569  1,154  1,008
    pass times (min):             48.7    48.3    29.9   22.1   12.0    8.2    7.2
    [INFO DRT-0267] cpu time = 01:10:16, elapsed time = 00:07:14, memory = 34635.12 (MB), peak = 39855.48 (MB)

The first three passes took two to three times as long as the seventh
pass's, at the same counts (63,466 and 17,945 after its first two), and
12 threads were no faster than 10. After seven passes the count still
fell by about 10% a pass in passes of seven minutes or more, which at the
router's limit of 64 passes would have run for several hours more. The run was stopped after its seventh pass: the router
ends its pass loop on an interrupt (SIGINT), writes its routes and then
stops the script with UTL-0013, so the database was written by a
debugger call into the running Tcl interpreter (``drt::step_end``, then
``write_db``). This is the result that a pass limit of seven gives
(``ROUTE_END_ITER`` = 6, now the flow's default), though that run was not
repeated. The router's report of the 1,008 violations left::

    398 Short, 355 Lef58EolKeepOut, 96 Lef58CutSpacingTable, 86 Metal Spacing,
    67 Lef58SpacingEndOfLine, 6 Cut Short

=========================  =====
where                      count
=========================  =====
M6 over the slices         278
M7 over the slices         223
M2 to M5 in the column     352
V6 over the slices          59
others                      96
=========================  =====

The M6 markers lie in the channels between the slices (y = 63.5, 113,
171 and 220.4 um) at x = 237 and 292.9 um, where feedthrough links and
their repeater nets cross.

Repair after routing and final stage
------------------------------------

The repair stage (``flow/eco.tcl``) on the extracted routes, at
14 threads::

    eco_before   slow setup wns -87.3 ps tns -2317.5 ps hold wns 2.8 ps
    eco_before   fast setup wns 235.2 ps tns 0.0 ps hold wns -3.2 ps
    eco: 129 slew, capacitance or fanout violators, 0 register clock pins over 60 ps
    [INFO RSZ-0051] Resized 392 instances: 0 up, 0 up match, 0 down, 392 VT
    [INFO RSZ-0032] Inserted 93 hold buffers.
    eco: 0 hold buffers on feedthrough links
    eco_repaired slow setup wns -52.8 ps tns -523.7 ps hold wns 13.8 ps
    eco_repaired fast setup wns 235.2 ps tns 0.0 ps hold wns 5.0 ps
    eco: 100 new or resized cells
    eco: 199 nets to route again

Its detailed routing went 5,734, 1,418 and 1,244 violations in passes of
24.6, 25.9 and 3.7 minutes, with a peak of 44.7 GB on the 47 GB machine.
It was stopped after the third pass in the same way as the routing stage,
and the rest of the stage's script (the violation count and ``write_db``)
ran through the debugger call. The antenna check and the extraction that
follow in the stage did not finish there, because the debugger held the
router's threads; the final stage extracts the database again and checks
antennas itself. ``ECO_END_ITER`` = 2, now the flow's default, gives the
same passes. Of the 1,244 violations, the 278 on M6, 223 on M7 and 59 on
V6 over the slices are those that routing left, in the same places; the
new ones lie in the column on M2 and M3 beside the new cells.

The final stage (550 s) extracted the result and wrote the GDS::

    final slow setup wns -65.5 ps tns -1141.1 ps hold wns 13.9 ps
    final fast setup wns 235.2 ps tns 0.0 ps hold wns 4.9 ps
    router violations 1244
    antenna nets 0

=========================  =====================  =====================
final data                 seventh pass           ninth pass
=========================  =====================  =====================
setup at SS (flow)         -55.9 ps (TNS -750.7)  -65.5 ps (TNS -1,141.1)
hold at FF (flow)          -3.5 ps                +4.9 ps
router violations          107                    1,244
antenna nets               0                      0
=========================  =====================  =====================

.. figure:: img/top_ninth_pass_final.png

   The ninth pass's final data (the flow's own picture, supply nets
   hidden).

Next
----

- Run detailed routing again from ``6_2_route_global.odb`` (make with
  ``-o`` on it, since the top's floorplan stamp holds the slice views'
  content), then the repair after routing, the final stage and sign-off
  with the project's own checks (flat timing, scan shift of the top,
  four-state check of the final netlists, ``flow/check_targets.py``).
- Give the detailed router about 40 GB and the whole machine: at
  10 threads its first pass peaks at 36 GB.
