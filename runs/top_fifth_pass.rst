Top: fifth pass, wider band, east register clocks and a stronger grid
=====================================================================

The fourth pass (:doc:`top_fourth_pass`) reached a final database and a
whole sign-off run, and its misses came from three causes. This pass takes
the top again from its floorplan with one change for each, on the same
slice views, at 12 threads for placement and routing (5 and 10 for
placement and the tree stage, which ran beside the fourth pass's sign-off).

Changes
-------

==========================  ==============================  ==============================
item                        fourth pass                     fifth pass
==========================  ==============================  ==============================
feedthrough band            80 um, 231.44 to 311.42 um      150 um, 168.43 to 318.44 um
M8 and M9 straps            1.6 um pairs every 20 um        2.0 um pairs every 10 um
bumps                       40 um grid, 18 VDD, 17 VSS      30 um grid, 35 VDD, 35 VSS
IR source points            one per bump                    every micron under the pad
east registers' clock       tree builder's leaf             own buffer on a chosen net
==========================  ==============================  ==============================

- The band. The global router counts about 3 free M7 tracks in each
  0.54 um gcell over the band, against 7 for the detailed router, so an
  80 um band gave it about 420 tracks for 544 links. The rest went through
  the east margin on M2 to M6, where the detailed router shorted them to
  the slices' supply pins. At 150 um the band offers about 830, and it now
  ends at the slices' east edge (``flow/top_floorplan.py``, ``BAND_WIDTH``
  in ``flow/top.mk``). The stations' fences fall from 24% to 13% of their
  area at the floorplan.
- The grid. Sign-off now counts each slice's own 49.3 mW, and the fourth
  pass dropped 5.87% on VDD at the slices. 2 um is the widest strap that
  the kit allows on M8 and M9 (PDN-0107 at 4 um), so the pairs are twice as
  dense instead, and the bumps stand on a 30 um grid
  (``flow/top_grid.tcl``). Each bump is modelled as points every micron
  along its M9 strap under the 10 um pad (``flow/top_pdn.tcl``). A static
  drop analysis of the grid alone in OpenROAD, with the slices' and
  register files' power and sign-off's layer resistances, read 5.77% for
  the fourth pass's grid, 3.52% for the new straps with 40 um bumps and
  2.88% with 30 um bumps, and 1.09% with every M7 strap held at the supply.
  These are estimates for choosing the grid, not sign-off figures; the
  last one shows that about 1% lies below M7, where each slice's current
  enters at the centres of its M6 supply pins.
- The east registers. ``flow/top_cts.tcl`` chooses, for each of the five
  registers left beside the east pins, the tree net whose arrival with
  0.5 ps a micron of wire and 20 ps for a buffer comes nearest the mean,
  and ``flow/top_cts_repair.tcl`` hangs the register on its own buffer
  there and removes its old branch where it is left without a load.

Tree stage
----------

::

    cts: l2_link_up_reg/CLK to be fed from clknet_2_3_0_core_clk_regs, 200.9 um away, estimate 424.4 ps against 432.6 ps
    cts: l2_port_up\[0\]_reg/CLK to be fed from delaynet_52_core_clk, 228.6 um away, estimate 431.0 ps against 432.6 ps
    cts: south station registers at 434.2 ps, all registers at 461.7 ps
    cts: north station registers at 461.3 ps, all registers at 461.7 ps
    cts slow setup wns -66.6 ps tns -2452.8 ps hold wns -95.0 ps
    cts fast setup wns 217.0 ps tns 0.0 ps hold wns -77.7 ps
    [INFO RSZ-0032] Inserted 11589 hold buffers.
    cts_repaired slow setup wns -6.4 ps tns -6.4 ps hold wns -9.3 ps
    cts_repaired fast setup wns 216.9 ps tns 0.0 ps hold wns -24.5 ps

Read again on the tree stage's database with placement parasitics, the
five east registers are clocked at 440.1 to 500.7 ps against the mean of
461.7 ps (``l2_port_up[0]_reg`` at 474.9 ps; 764.6 ps in the fourth pass's
final data), and ``l2_s0_rd_valid`` has 118.2 ps of slack.

==================================  ============  ============
tree stage, after repair            fourth pass   fifth pass
==================================  ============  ============
setup WNS at SS (ps)                -29.4         -6.4
setup TNS at SS (ps)                -128.8        -6.4
hold WNS at SS (ps)                 -17.7         -9.3
hold WNS at FF (ps)                 -48.6         -24.5
hold buffers                        16,108        12,676
cells, utilization                  69,849, 65.5% 68,787, 65.4%
==================================  ============  ============

Global routing
--------------

The first global route of the stage, before its repairs::

    M2             1079462        351753           32.59%             0 /  0 /  0
    M3             1482548        462489           31.20%             0 /  1 /  2
    M4             1080158        272029           25.18%             1 /  0 /  4
    M5             1054904        161466           15.31%             0 /  1 /  1
    M6              773192         69112            8.94%             2 /  0 / 13
    M7             1015805        147430           14.51%             0 /  0 /  0
    Total          6486069       1464279           22.58%             3 /  2 / 20
    route_global slow setup wns -35.4 ps tns -175.8 ps hold wns -7.5 ps
    route_global fast setup wns 179.4 ps tns 0.0 ps hold wns -25.0 ps

against an overflow of 32, setup -136.2 ps and hold -25.4 and -71.5 ps in
the fourth pass.

The stage then repaired slew, setup and hold on the global routes and
passed its checks (917 s, against 1,917 s in the fourth pass)::

    [INFO RSZ-0038] Inserted 40 buffers in 29 nets.
    [INFO RSZ-0032] Inserted 123 hold buffers.
    Total          6486069       1464563           22.58%             3 /  2 / 20
    route_global: 0 nets break an antenna rule
    route_global_repaired slow setup wns 20.2 ps tns 0.0 ps hold wns 7.7 ps
    route_global_repaired fast setup wns 179.4 ps tns 0.0 ps hold wns 5.0 ps

========================================  ============  ============
global route, repaired                    fourth pass   fifth pass
========================================  ============  ============
setup WNS at SS (ps)                      -50.1         +20.2
setup TNS at SS (ps)                      -440.6        0
hold WNS at SS (ps)                       +7.1          +7.7
hold WNS at FF (ps)                       +4.8          +5.0
overflow                                  32            20
cells                                     70,676        68,950
SLVT share                                2.6%          2.1%
========================================  ============  ============

Setup and hold are met at both corners on the router's estimate, for the
first time at this stage. Of the 19 congestion markers, most still lie in
the gcells that straddle the slices' east edge (x = 316.9 to 318.1 um),
where links such as ``u_feedthrough.middle_data[371]`` and ``[408]`` step
sideways with no horizontal track left, and a few at their west edge
(x = 130.0 um). The band ends exactly at that edge, so its last links run
on the M7 tracks next to the margin's strap pair.

Detailed routing
----------------

Detailed routing of the global-route database, bounded at 10 passes with 12
threads, took 7,805 s (peak 38.6 GB) and left 2,912 violations, against 44
in the fourth pass::

    [INFO DRT-0199]   Number of violations = 58229.
    [INFO DRT-0199]   Number of violations = 24795.
    [INFO DRT-0199]   Number of violations = 22876.
    [INFO DRT-0199]   Number of violations = 6464.
    [INFO DRT-0199]   Number of violations = 4539.
    [INFO DRT-0199]   Number of violations = 3448.
    [INFO DRT-0199]   Number of violations = 3196.
    route_detail: 2912 violations left

2,859 of them lie in the column, 2,728 in a strip 6 um wide, x = 111.8 to
117.6 um and y = 84.5 to 109.8 um, just west of the pin edges of
``u_order_ram0`` and ``u_order_ram1`` (x = 120.0 um), on M2 to M5: end-of-line
keep-out (423 on M2, 342 on M3, 346 on M4) and shorts (267 on M2, 268 on
M3, 146 on M4). The fourth pass had 4 in the column. The floorplan of the
column and its macros did not change, so the cause is in this pass's
placement or tree near those pins (read below). The slices' east
edge, which held the fourth pass's violations, now holds 47 (x = 300 um
and east).

The repair stage after routing (``make eco-top``, 14 threads) started on
this database. Its extraction, before any change::

    eco_before slow setup wns -58.4 ps tns -6574.8 ps hold wns 4.7 ps
    eco_before typical setup wns 172.1 ps tns 0.0 ps hold wns -4.7 ps
    eco_before fast setup wns 209.1 ps tns 0.0 ps hold wns -12.4 ps
    eco_repaired slow setup wns 15.5 ps tns 0.0 ps hold wns 16.3 ps
    eco_repaired fast setup wns 209.1 ps tns 0.0 ps hold wns 5.0 ps

With 69 cells changed and 137 nets to route again, its routing stood at
2,725 violations after 8 passes when the run had to be stopped, so this
pass has no final database yet. The large TNS before repair is not
explained yet; the congested routes beside the register files are the
first suspect.

Cause of the congestion
-----------------------

Cell area in the column was read from the stage databases in 2 um by 4 um
bins west of the register files (own script, not committed), counting cells
by their centre. In the 5 um by 20 um area x = 112 to 117 um, y = 86 to
106 um, where the violations lie:

=====================  ============  ============
stage                  fourth pass   fifth pass
=====================  ============  ============
global placement       52.4%         51.5%
detailed placement     61.3%         77.4%
tree stage             73.5%         93.5%
=====================  ============  ============

while the 18 um by 60 um area around it held 45% and 47% after the tree
stage. Global placement left the area as in the fourth pass. Repair and
legalization after it added 131 cells there (64 tie cells of the register
files' inputs, 32 AO21 cells, wire buffers) and moved 82 in; the tree stage
added 102 hold buffers, 21 BUFx12f gated-clock buffers and clock loads.
Single bins reached 100 to 105%. The area lies in front of the register
files' M4 pin edges, where nearly every M4 track carries a pin's wire
(208 signal pins a macro over 33.6 um), so its cells' pins have to be
reached on M2 and M3 alone. The fourth pass, 74% there, left 4 violations
in the column.

A trial on this pass's tree-stage database (own script, not committed)
padded every cell whose centre lies within 10 um of a register file's
pin edge by two sites on each side and legalized again: 4,824 cells moved
(mean 3.3 um, at most 18.2 um), and no 2 um by 4 um bin in x = 112 to
118 um exceeded 87% (105% before). That padding is what the next pass
applies at every legalization.

Open
----

- The routing congestion beside the order-table register files: padding
  in front of their pin edges, in the next pass.
- The repair after routing, the final stage and a whole sign-off run of
  this pass, with the IR drop of the new grid.
- The links and the east edge's gcells, where 19 of the 20 global-route
  overflows lie; a band that stops a few micrometres short of the slices'
  east edge would keep the last links off the margin's strap pair.
