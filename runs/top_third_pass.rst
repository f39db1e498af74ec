Top: third pass, a wider feedthrough band and hold repair
=========================================================

This pass starts again from the top's floorplan with the changes that the
second pass (:doc:`top_second_pass`) called for: the tree stage's feed of
the feedthrough stations' ungated registers (``c9e6f28``), hold repair at
the tree and global-route stages, and a wider feedthrough band. The slice
views are those of the second pass. The flow is that of ``91d4ffc``. Runs
use 12 threads.

Why the band was widened
------------------------

In the second pass, 358 of the 361 slew misses at SS were the D pins of the
north station's registers, that is the feedthrough links between the
stations. A walk of the routed links' wires on the final database found:

======================================  =====
links                                   544
with less than 50 µm on M7              112
reaching the east margin (x > 318.4)    170
with at least 180 µm on M7              387
of which over the 320 ps slew limit     203
======================================  =====

The links that left M7 all start in the eastern 20 µm of the 54 µm band
(x = 280 to 300 µm): of the 187 links there, 112 had almost no M7. At
mid-height (y = 120 µm) the links that stayed on M7 were spread from
x = 150 to 320 µm, far outside the band, a sign that the band's own tracks
ran short. The band's 54 µm give about 640 M7
tracks after the straps and the router's 5% reserve, and the 544 links took
85% of them. The band is now 80 µm wide (231.44 to 311.42 µm), where they
take about 57%, and the pin order for the neighbouring teams follows it
(``doc/pins/pins_feedthrough.txt``).

The wider band will not meet the slew limit on every link by itself: 203 of
the links that did run on M7 also broke it, with a median of 422 ps at SS.
One of them (``middle_ctrl[10]``, 212 µm on M7) has 3.4 kΩ and 45 fF in
sign-off's extraction, against the 2.6 kΩ and 31 fF that the plan estimates
from the kit's layer values.

Placement and clock tree
------------------------

::

    floorplan: feedthrough band from 231.444 to 311.418 um
    floorplan: south_station fence 1096 cells, 23.8% of its area
    floorplan: north_station fence 1096 cells, 23.6% of its area

The first detailed placement stopped on a repair buffer that the legalizer
could not place (``DPL-0036`` on ``wire13957``). Buffers that the repair puts
over a slice are now moved to the nearer row beyond it before legalizing, as
the tree stage already did with its repeaters; the procedure moved to
``flow/top_regions.tcl``. The second try placed 50,538 cells at 63.0%, with
setup +20.4 ps.

At the tree stage the ungated station registers now hang on their station's
clock-gate net. Hold before repair is -103.4 ps at SS and -79.0 ps at FF,
against -204.7 and -137.8 ps in the second pass. Setup and then hold were
repaired at both corners on placement parasitics, with a hold margin of
10 ps (1,735 s for the stage)::

    [INFO RSZ-0046] Found 9837 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -131.931 | -125057.188 | d2d_tx_flit[482]_reg/SI
        final |       0 |   19519 |            0 |    +3.0% | -50.003 | -3473.296 | u_ingress.slot_select[11]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

    cts_repaired slow setup wns -63.3 ps tns -446.5 ps hold wns -37.6 ps
    cts_repaired fast setup wns 155.3 ps tns 0.0 ps hold wns -49.5 ps

The repair added 19,519 buffers, 72,722 cells and 65.7% in all. The worst
hold miss left is a scan path inside the ingress buffer, whose two
registers the tree clocks 107 ps apart at FF (227.3 and 334.5 ps). The
south station's fence held 5,100 cells at 77.9%, most of them the hold
buffers of the feedthrough inputs.

Global routing
--------------

The first global-route run stopped in legalizing after its repairs::

    [ERROR DPL-0017] cannot place instance u_feedthrough.middle_data\[361\]_reg.

The south station's fence was full. From global routing on, each station's
fence spans its strip over the slices (130.52 to 318.44 µm). The second run
then legalized, but the check of the placement failed on two end cells of
the east margin's rows, which the widened fence covered (``DPL-0033``);
``make`` deleted its database. Its figures, from the log:

========================================  ============  ============
global route                              before repair after repair
========================================  ============  ============
setup WNS at SS (ps)                      -107.0        -37.7
setup TNS at SS (ps)                      -1,768.6      -86.0
hold WNS at SS (ps)                       -84.0         -23.7
hold WNS at FF (ps)                       -106.6        -62.6
overflow                                  87            110
wirelength (µm)                           988,734       1,008,383
========================================  ============  ============

The hold repair found 949 endpoints and added 1,414 buffers, after which the
router's estimate showed +5.0 ps. Legalizing into the wider fences then
moved the new buffers and their neighbours, and hold at FF fell back to
-62.6 ps. The fences now end at the slices' east edge. The third run of the
stage (4,264 s) passed its checks and wrote its database::

    route_global_repaired slow setup wns -37.7 ps tns -85.9 ps hold wns -39.6 ps
    route_global_repaired fast setup wns 94.5 ps tns 0.0 ps hold wns -79.8 ps

It has 74,180 cells at 65.9% (SLVT 2.6%) and an overflow of 111 after its
repairs. Its hold repair again reached +5.0 ps on the router's estimate
before legalizing, and the same legalizing left -79.8 ps at FF. Detailed
routing was started on it and stopped unfinished.

Hold after global routing
-------------------------

The misses of the global-route database were read at FF with the router's
estimate. Two endpoints fail, both feedthrough links into the north
station, which are kept free of repeaters and so are skipped by the hold
repair::

    ft_out_data[238]_reg/D (SDFHx1_ASAP7_75t_L)  446.8  367.1  -79.8 (VIOLATED)
    ft_out_data[248]_reg/D (SDFHx1_ASAP7_75t_L)  447.3  446.2   -1.1 (VIOLATED)
    ft_out_data[226]_reg/D (SDFHx1_ASAP7_75t_L)  447.0  450.3    3.3 (MET)

Both misses are on nets that the repair may not change, so the +5.0 ps of
its progress table did not cover them, and legalizing is not the cause. The tree clocks the north station's
gated registers 174 ps after the south station's at FF (448.5 against
274.6 ps). Its branch to the north strip runs from the column through two
repair buffers over channels and the last slice, 71.4 and 115.7 ps of wire
at FF, with 348.6 ps of slew at the input of ``clkbuf_leaf_18_core_clk``.
Link 238 is one of the shortest, so its data comes back first.

The repair after routing (``flow/eco.tcl``, now also the top's stage
``6_4_eco``) therefore puts one ``HB4xp67`` beside the north register of
each link that still misses hold, where the long wire keeps a single load.
On the global-route database this gave::

    ft_out_data[238]_reg/D hold -79.773186 setup 804.318298
    ft_out_data[238]_reg/D after 1: hold 41.996380 setup 619.957336
    linkhold slow hold 7.6 setup -37.7
    linkhold fast hold 5.0 setup 94.5

with four buffers. The north station's late clock remains, and it is the
cause of the port skew of the stations' registers as well.

Feedthrough link slew
---------------------

On the global-route database 268 of the 543 links break 320 ps at their
north register at SS. A larger driver in place of the ``INVx4`` was timed
on the same routes:

==========  ===============  ===============  ===================
driver      links over 320   mean slew (ps)   hold WNS SS / FF
==========  ===============  ===============  ===================
INVx4       268              not measured     -39.6 / -79.8
INVx8       232              334.4            -50.5 / -84.3
INVx11      228              328.4            -46.8 / -82.0
INVx13      226              326.3            -43.8 / -80.4
==========  ===============  ===============  ===================

The wire, not the driver, sets the slew, so the drivers were not changed. A
repeater in a channel halfway along each link is the fix for the next pass.

Detailed routing
----------------

Detailed routing of the global-route database, bounded at 8 passes with 14
threads, took 9,556 s (peak 38.1 GB) and left 2,622 violations::

    [INFO DRT-0199]   Number of violations = 58860.
    [INFO DRT-0199]   Number of violations = 24133.
    [INFO DRT-0199]   Number of violations = 21511.
    [INFO DRT-0199]   Number of violations = 5419.
    [INFO DRT-0199]   Number of violations = 3402.
    [INFO DRT-0199]   Number of violations = 3084.
    [INFO DRT-0199]   Number of violations = 2918.
    route_detail: 2622 violations left

.. figure:: img/top_third_pass_routed.png
   :width: 100%

   The third pass after detailed routing, without the supply nets: the
   column on the west, the four slices, the feedthrough on M7 between the
   south and north stations, and the dense south strip under the band.

The second pass left 5. Of the 2,622, 2,494 lie in the south strip between
x = 260 and 320 µm (end-of-line keep-out 1,037, shorts 895, end-of-line
spacing 227, metal spacing 211, cut spacing 198). That is the south
station, and its rows under the band are 80 to 82% full:

=================  =====  =====================================================
x (µm), y 0 to 10  cells  largest groups
=================  =====  =====================================================
230 to 250         1,111  609 BUFx2, 221 HB4xp67, 127 INVx4, 121 SDFHx1 (61%)
250 to 270         1,520  793 BUFx2, 420 HB4xp67, 137 SDFHx1, 133 INVx4 (81%)
270 to 290         1,590  980 BUFx2, 296 HB4xp67, 139 INVx4, 136 SDFHx1 (82%)
290 to 310         1,555  1,052 BUFx2, 182 HB4xp67, 144 INVx4, 142 SDFHx1 (80%)
=================  =====  =====================================================

The north strip, with the same 544 registers, is 15% full. The difference
is the hold buffers of the ``ft_in_*`` inputs, about 3,800 BUFx2 and 1,100
HB4xp67, which the tree stage added. The input budgets count from the mean
clock arrival, with a minimum delay of 0 outside, and on the tree stage's
database the south station's registers are clocked 91 ps after that mean at
FF (``u_feedthrough.middle_data[100]_reg/CLK`` at 371.3 ps against
279.9 ps), so every input missed hold before repair::

    ft_in_data[100] to u_feedthrough.middle_data[100]_reg/D
    fast  -94.3  slack (VIOLATED)
    slow -114.3  slack (VIOLATED)
 The next pass must clock the stations
at the mean arrival, or spread their input buffers, before routing.

Repair after routing
--------------------

The new stage ``6_4_eco`` ran on the routed database. Its first run
stopped in the loop that buffers slow signal nets, which looked nets up by
their escaped names; the second run looks them up through the timer.
Extraction and the repairs gave::

    eco_before slow setup wns -77.0 ps tns -407.6 ps hold wns -30.5 ps
    eco_before fast setup wns 92.2 ps tns 0.0 ps hold wns -65.9 ps
    [INFO RSZ-0051] Resized 384 instances: 4 up, 0 up match, 0 down, 380 VT
    [INFO RSZ-0032] Inserted 298 hold buffers.
    eco: 0 hold buffers on feedthrough links
    eco_legalized slow setup wns -40.7 ps tns -123.7 ps hold wns 13.1 ps
    eco_legalized fast setup wns 92.2 ps tns 0.0 ps hold wns 5.0 ps

These are estimates on the changed nets. The worst setup endpoint left is
the port ``l2_s0_rd_valid``. No feedthrough link missed hold after
routing, so the link buffers were not needed on this database. 609 nets were
to be routed again, but twice a scan-enable pin lost its access point
(``DRT-1231``) and the stage destroyed and routed that scan-enable net again
as well. Its router's first pass then ended with 13,543 violations, against
2,622 on the routed database, and the second pass was at 10,724 after 12
minutes at 42 GB. The run was stopped there. It does not converge on a
database that the router left at 2,622 violations, and the stage is judged
again only after a clean detailed routing. The slice's buffer for a
clock pin on its west edge was moved off the slice to the channel 25 µm
north of the pin (``move_off_slices`` moves north or south only), which the
next run must avoid.

Tree stage trial for the next pass
----------------------------------

The station clocks were first to be sped up by repeating the tree's long
wires every 50 µm (``repair_clock_nets -max_wire_length 50``, against the
151 µm that the tool takes by itself), with the station fences widened over
their strips before the hold repair. The repeater step found 35 long wires
and 30 of its repeaters fell on slices and were moved to the rows beyond
them. The tree stage then gave (14 threads):

==========================  ==============  ===============
tree stage                  third pass      trial
==========================  ==============  ===============
hold before repair, SS/FF   -103.4 / -79.0  -151.8 / -97.2
setup after repair, SS      -63.3           -105.5
hold after repair, SS/FF    -37.6 / -49.5   -32.7 / -31.3
hold buffers                19,519          20,407
south station fence         77.9%           33.5%
==========================  ==============  ===============

The worst setup skew grew to 395.9 ps, with ``l2_port_up[0]_reg`` clocked
at 767.9 ps, and the south station kept its input hold buffers (5,192
cells against 5,100). The shorter repeat length was taken out again, and the tree
stage was run once more with the wider fences alone. Its figures equal the
third pass's (setup -63.3 ps at SS, hold -37.6 ps at SS and -49.5 ps at FF,
19,519 hold buffers), and the south fence is at 33.4% over its strip, but
the legalizer keeps each buffer near its input, so the band's rows still
hold 56 to 67% at this stage:

=================  =====  ======================================
x (µm), y 0 to 10  cells  largest groups
=================  =====  ======================================
230 to 250         1,037  756 BUFx2, 127 INVx4, 121 SDFHx1 (56%)
250 to 270         1,277  970 BUFx2, 137 SDFHx1, 133 INVx4 (67%)
270 to 290         1,260  945 BUFx2, 139 INVx4, 136 SDFHx1 (66%)
290 to 310         1,254  933 BUFx2, 144 INVx4, 142 SDFHx1 (67%)
=================  =====  ======================================

The wider fences stay, because they keep the legalizer from running out of
sites. The congestion needs the inputs' hold buffers gone, that is the
stations clocked at the mean arrival.

``move_off_slices`` now moves a cell to the nearest of a slice's four
edges, so that a buffer beside a slice's west pin goes into the column. On
the tree stage's database a buffer placed 1 µm inside slice 1's west edge
went to x = 129.546 µm at its own height, and one 5 µm inside its north
edge went to the row above.

Open
----

- The final stage and sign-off of this pass, which were not run: detailed
  routing left 2,622 violations in the south station, and the repair stage
  did not converge on them.
- The stations' clock: the south station 91 ps after the mean arrival at FF
  on the tree stage (its inputs' hold buffers fill its rows), the north
  station 174 ps after the south one at FF after global routing. A shorter
  repeat length on the tree's long wires made setup worse; a feed matched
  to the mean arrival, as the slices have, is next.
- The feedthrough links' slew, which needs a repeater on each link.
- Setup on clock-gate enables, and the overflow of 110 on M6 after repair.
