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

Sign-off
--------

``signoff run signoff/aau_top.toml --record -j 12`` on the final data,
beside the project's own checks (flat timing two sessions at a time, the
scan shift of all 50 chains, the four-state check)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 128 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  bench        15 of 15 items passed, 148 s
    PASS  crossings    8 of 8 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 598 s
    OPEN  electrical   7 of 13 items passed, 599 s
    OPEN  slack        33 of 36 items passed, 606 s
    PASS  corners      11 of 11 items passed, 608 s
    PASS  macros       15 of 15 items passed, 697 s
    PASS  power        4 of 4 items passed, 802 s
    PASS  gatesim      22 of 22 items passed, 830 s
    OPEN  lvs          6 of 7 items passed, 969 s
    FAIL  ir           0 of 2 items passed, 1112 s
    PASS  rtl          6 of 6 items passed, 1874 s
    PASS  mutants      4 of 4 items passed, 2139 s
    OPEN  routing      4 of 34 items passed, 2622 s
    OPEN  drc          3 of 10 items passed, 2810 s

The run had not reached its clock, constraint and level checks when this
record was written. DRC ran on 159 of the die's 792 windows and found 69
markers in seven rules, in the column around (116, 151) um and in the
channels at x = 289 to 293 um, where the router's leftovers lie.

The IR drop broke the top's 2.0% share, which the seventh pass met with
the same slice power (49.39 mW a slice from the slice's own run). The
worst point lies over ``u_slice0`` just west of the feedthrough band.
The cause of the rise was not looked into. The grid scripts and the bump
sources are those of the seventh pass.

=============================  ======================  ======================
item                           seventh pass            ninth pass
=============================  ======================  ======================
routing items passed           not recorded            4 of 34
setup at SS                    -55.9 ps, 29 endpoints  -65.5 ps, 45 endpoints
hold at FF                     -0.5 ps, 1 endpoint     -0.1 ps, 1 endpoint
slew pins over 320 ps (SS)     128 (worst 661.6 ps)    128 (worst 798.7 ps)
LVS shorts                     20                      104
IR drop, VDD and VSS           1.74%, 1.60%            2.89%, 2.59%
=============================  ======================  ======================

The project's own checks on the final netlists and parasitics of both
levels::

    flat: func SS -134.7 ps setup (69 endpoints), hold +13.9 ps, 0 unconstrained: FAIL
    flat: func FF setup +234.1 ps, hold -14.7 ps (13 endpoints), 0 unconstrained: FAIL
    flat: shift SS PASS; shift FF FAIL on the same hold paths
    SCAN SHIFT PASS (50 chains)
    xcheck: both reset cases pass

Flat timing's worst setup and hold paths lie inside the slices
(``s2_kind[1]_reg`` and ``u_input_buffer.head_reg[3]_reg`` to
``token_active_reg``); across a slice boundary the worst setup slack is
+50.6 ps and the worst hold slack +31.9 ps at SS.

Next
----

- Route the top with fewer violations: the M6, M7 and V6 markers in the
  channels at x = 237 and 292.9 um stay put through every pass, so they
  need a change of the link guides or the channel routing there, not
  more passes.
- Find the cause of the IR rise against the seventh pass.
- Run the slice's repair after routing once more on its extracted routes:
  a trial of the stage on the ECO's database, stopped before routing,
  read +21.4 ps at SS with 52 hold buffers for the scan-in endpoints.
