Top: fourth pass, station clocks, link repeaters and input hold buffers
=======================================================================

This pass rebuilds both levels from an empty build folder and takes the top
again from placement with the three changes that the third pass
(:doc:`top_third_pass`) called for. The slice was built first on the flow
of ``f956ad3`` at 10 threads and gave the figures of
:doc:`slice_repair_after_routing` again to the picosecond (after its
repair stage, setup -145.3 ps at SS and hold -13.3 ps at FF on the
extracted routes, no router violation). Its sign-off run gave the same
result as before: ``SIGNOFF OPEN aau_slice``, 24 checks passing, open in
ir, slack, clocks and electrical. The top runs at 12 threads on the slice's
new views, on the flow of ``30895f7``.

Feedthrough links
-----------------

Each link between the stations now has its south inverter (``INVx4``) and
one ``BUFx4f`` repeater in a channel, and both halves are kept from repair
(``flow/top_place_detail.tcl``). At placement no link breaks the slew limit
on the placer's estimate. Where the repeaters stand decided whether the top
routes, and three placements were taken to the first global route (on tree
stages as described below):

==========================================  ========  =================  ==============
repeaters                                   overflow  setup SS / FF      hold SS / FF
==========================================  ========  =================  ==============
middle channel, under each north register   19,028    -344.2 / -116.2    -189.0 / -203.7
middle channel, 0.22 um apart over 119.5 um  6,295    -500.3 / -267.3    -29.5 / -115.3
three channels in turn, same span           32        -136.2 / +38.9     -25.4 / -71.5
==========================================  ========  =================  ==============

(ps, on the router's estimate before the stage's repairs; the third pass
had an overflow of 87 and -107.0 / -84.0 ps at SS.) With every repeater
inside the 80 um band, the first run overflowed over slices 1 and 2 next to
the middle channel::

    M3             1482548        506569           34.17%             0 /  7 / 6594
    M5             1054904        169437           16.06%             0 /  6 / 3473
    M6              773192         85949           11.12%             8 /  0 / 5778
    M7             1016170        145187           14.29%             0 /  5 / 2295
    Total          6486515       1610728           24.83%            14 / 18 / 19028

There was none over slices 0 and 3. Of it, 12,299 was vertical inside the
band, where the router counts a capacity of 3 in most cells of 0.57 um: the
band's M7 between its strap pairs holds about 420 tracks, fewer than the 543
links (the plan's count of free tracks is about twice that). In the third
pass the links spread west of the band over the slices by themselves, but
next to a channel that holds every repeater they could not. Spread along the
middle channel, the repeaters still left each link two jogs in that one
channel, which also carries an M6 strap pair, and the worst link
(``ft_out_data[133]_reg/D``) missed setup by 500 ps on its detour. The
repeaters now stand in bit order 0.22 um apart over 119.5 um that ends at
the band's east edge, dealt in turn to the three channels::

    place: 543 feedthrough links repeated in three channels from x 191.958 to 311.418 um and kept free of other repeaters

A link's repeater therefore lies 56, 110 or 164 um north of its south
register, in place of the third pass's single segment of about 220 um.

.. figure:: img/top_fourth_pass_south.png
   :width: 100%

   The south strip and slice 0 after the tree stage, from x = 185 to
   322 um: the south station under the band, dense with its registers and
   input hold buffers, and above the slice the repeaters of the links dealt
   to channel 0.

Station clocks
--------------

Each station now has a clock root of its own, a ``BUFx12f`` at the centre
of its eight clock gates, which drives the gates and the three-buffer
branch of the 32 ungated registers (``flow/top_cts.tcl``). The tree stage
then chooses the tree net that feeds each root for a wanted arrival, among
nets whose driver lies in the column or in the station's strip, and the
repair session runs a line of repeaters at most 60 um apart from it, down
the column and along the strip (``flow/top_cts_repair.tcl``). The wire was
first counted at 0.4 ps a micron, with both stations aimed at the mean
arrival less 30 ps for the south one:

===================  ===========  ============  ===========  =========
station              feed length  estimate      measured     mean
===================  ===========  ============  ===========  =========
south, first run     209.0 um     446.4 ps      477.1 ps     478.3 ps
north, first run     237.9 um     484.8 ps      502.2 ps     478.3 ps
south, second run    240.6 um     433.5 ps      453.6 ps     476.7 ps
north, second run    19.4 um      488.9 ps      482.5 ps     476.7 ps
===================  ===========  ============  ===========  =========

(SS, at the tree stage before repair, placement parasitics.) The lines of
repeaters come out 0.55 to 0.6 ps a micron, so the second run counts
0.5 ps and still leaves the south station 20 ps later than estimated. Both
stations now lie within 24 ps of the mean, against 91 ps (south, FF) and
174 ps (north after south, FF) in the third pass.

Feedthrough input hold
----------------------

The first tree run showed that the station's clock is not the main cause
of the inputs' hold buffers. A feedthrough input's budget counts from a
register clocked at the mean with no minimum delay outside, and the 5%
derates alone put that register's early arrival about 28 ps before the
station register's late arrival at FF, and about 48 ps at SS. With the
south station at the mean, ``ft_in_data[100]`` still got six ``BUFx2``::

    249.3 ^ u_order.classify_arrived[14]_reg/CLK (SDFHx1_ASAP7_75t_L)
      0.0  249.3 v input external delay
     ...   six BUFx2_ASAP7_75t_R and the port buffer
    335.3   data arrival time
    290.8 ^ u_feedthrough.middle_data[100]_reg/CLK (SDFHx1_ASAP7_75t_L)
     10.0  300.8   clock uncertainty
      4.0  304.9   library hold time
     30.4   slack (MET)

The kit's ``HB4xp67`` gives about 67 ps at SS against 24 ps for a
``BUFx2`` (the kit's Liberty, first table entry) in 1.4 times the area, so
the repair session now puts one or two of them beside each south station
register before the general hold repair (1,087 for 544 inputs). The south
strip's rows under the band, which the third pass routed with 2,494
violations at 80 to 82%, now hold:

=================  ============  =============  ================================
x (um), y 0 to 10  south at mean HB4xp67 first  largest groups, HB4xp67 first
=================  ============  =============  ================================
230 to 250         55.1%         48.1%          241 HB4xp67, 127 BUFx2, 126 INVx4
250 to 270         64.4%         53.5%          274 HB4xp67, 137 SDFHx1, 136 BUFx2
270 to 290         64.7%         54.0%          276 HB4xp67, 137 INVx4, 137 BUFx2
290 to 310         67.8%         55.4%          277 HB4xp67, 144 INVx4, 142 SDFHx1
=================  ============  =============  ================================

The tree stage of the run that routes (repeaters in three channels) gives,
with setup repaired first and then hold with a 10 ps margin::

    cts: south station registers at 452.4 ps, all registers at 475.9 ps
    cts: north station registers at 482.2 ps, all registers at 475.9 ps
    cts slow setup wns -106.7 ps tns -4086.8 ps hold wns -90.2 ps
    cts fast setup wns 155.9 ps tns 0.0 ps hold wns -83.8 ps
    cts: 1087 hold buffers on feedthrough inputs
    [INFO RSZ-0032] Inserted 15021 hold buffers.
    cts_repaired slow setup wns -29.4 ps tns -128.8 ps hold wns -17.7 ps
    cts_repaired fast setup wns 145.1 ps tns 0.0 ps hold wns -48.6 ps

against -63.3 ps setup and -37.6 and -49.5 ps hold after the third pass's
tree stage, with 16,108 hold buffers in all against 19,519. The stage has
69,849 cells at 65.5% (SLVT 2.1%), and the three channels hold 241, 266 and
250 cells (4 to 5% of their rows).

Global routing
--------------

The first global route of the stage (``flow/top_route_global.tcl``, 12
threads), before its repairs::

    M2             1079542        361156           33.45%             0 /  0 /  0
    M3             1482548        483575           32.62%             0 /  0 /  0
    M4             1080158        261056           24.17%             1 /  0 /  3
    M5             1054904        157831           14.96%             0 /  0 /  0
    M6              773192         66190            8.56%             1 /  0 / 27
    M7             1016170        154659           15.22%             0 /  1 /  2
    Total          6486514       1484467           22.89%             2 /  1 / 32
    route_global slow setup wns -136.2 ps tns -969.9 ps hold wns -25.4 ps
    route_global fast setup wns 38.9 ps tns 0.0 ps hold wns -71.5 ps

The stage then repaired slew, setup and hold on the global routes, legalized
and routed the changes again, and passed its checks (1,917 s)::

    [INFO RSZ-0032] Inserted 796 hold buffers.
    Total          6486514       1486466           22.92%             2 /  1 / 32
    route_global: 0 nets break an antenna rule
    route_global_repaired slow setup wns -50.1 ps tns -440.6 ps hold wns 7.1 ps
    route_global_repaired fast setup wns 72.8 ps tns 0.0 ps hold wns 4.8 ps

========================================  ============  ============  ============
global route                              third pass    fourth pass   fourth pass
                                          repaired      first route   repaired
========================================  ============  ============  ============
setup WNS at SS (ps)                      -37.7         -136.2        -50.1
setup TNS at SS (ps)                      -85.9         -969.9        -440.6
hold WNS at SS (ps)                       -39.6         -25.4         +7.1
hold WNS at FF (ps)                       -79.8         -71.5         +4.8
overflow                                  111           32            32
cells                                     74,180        69,849        70,676
========================================  ============  ============  ============

Hold is met at both corners on the router's estimate for the first time.
The third pass's misses at this stage were two feedthrough links into its
late north station; here the north station lies within 7 ps of the mean
arrival at the tree stage. Setup is worse than in the third pass: the repair stops at
``l2_s0_rd_valid`` (-50.1 ps), a port on the east edge, after 357 swaps
and resizes. The database has 70,676 cells at 65.6% (SLVT 2.6%).

Detailed routing
----------------

Detailed routing of the global-route database, bounded at 10 passes with 14
threads, took 3,039 s (peak 38.5 GB) and left 44 violations::

    [INFO DRT-0199]   Number of violations = 51093.
    [INFO DRT-0199]   Number of violations = 17935.
    [INFO DRT-0199]   Number of violations = 15775.
    [INFO DRT-0199]   Number of violations = 1727.
    [INFO DRT-0199]   Number of violations = 449.
    [INFO DRT-0199]   Number of violations = 162.
    [INFO DRT-0199]   Number of violations = 115.
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0199]   Number of violations = 60.
    route_detail: 44 violations left

The third pass left 2,622 after 8 passes in 9,556 s. Of the 44, 32 are
shorts; 22 are on M6. 36 lie at the slices' east edge (x = 317 to
319 um), where feedthrough links are named 12 times among their sources,
the class of the second pass's 5, and 4 in the column. The south strip, which held 2,494 of the
third pass's violations, holds none.

The repair stage after routing (``make eco-top``, 14 threads, 10 passes
for its routing) was started on this database. Its extraction of the
routed top gives, before any repair::

    eco_before slow setup wns -92.7 ps tns -926.2 ps hold wns -43.3 ps
    eco_before typical setup wns 1.2 ps tns 0.0 ps hold wns -27.0 ps
    eco_before fast setup wns 54.5 ps tns 0.0 ps hold wns -20.8 ps
    eco: 299 slew, capacitance or fanout violators, 1 register clock pins over 60 ps

against -77.0 ps setup and -30.5 and -65.9 ps hold in the third pass. The
stage then swapped or sized 306 cells (302 threshold swaps), added 167
hold buffers and routed 888 changed nets again::

    eco_legalized slow setup wns -67.7 ps tns -220.3 ps hold wns 7.9 ps
    eco_legalized fast setup wns 73.6 ps tns 0.0 ps hold wns 5.0 ps
    [INFO DRT-0199]   Number of violations = 4936.
    [INFO DRT-0199]   Number of violations = 587.
    [INFO DRT-0199]   Number of violations = 446.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 35.
    eco: 25 routing violations left
    eco_after slow setup wns -96.2 ps tns -325.3 ps hold wns 8.0 ps
    eco_after typical setup wns -5.3 ps tns -7.8 ps hold wns 6.7 ps
    eco_after fast setup wns 46.3 ps tns 0.0 ps hold wns -3.4 ps

Its routing converged this time (the third pass's diverged at 13,543), and
on the new extraction hold is met at SS and misses by 3.4 ps at FF, while
setup TNS fell from -926.2 to -325.3 ps but WNS grew to -96.2 ps. The
slice's repair showed the same pattern, where a new cell's wire was
detoured (:doc:`slice_repair_after_routing`); whether that is the cause
here is not known.
The stage's check counts the 25 router violations as a failure, so ``make``
deleted its database (``.DELETE_ON_ERROR``), and the final stage could not
follow; its extracted parasitics (``6_4_eco.spef``) remain. The endpoints
behind these figures were not read yet.

.. figure:: img/top_fourth_pass_routed.png
   :width: 100%

   The fourth pass after detailed routing, without the supply nets: the
   feedthrough links on M7 over the slices, spread from the band's east
   edge to about x = 150 um.

Open
----

- The router violations at the slices' east edge and in the column (44
  after detailed routing, 25 after the repair), a repair stage whose
  database survives its router's leftovers, the final stage and a whole
  sign-off run of this pass.
- Setup at ``l2_s0_rd_valid`` and the clock-gate enables.
- The links' slew. On the global routes of this database (read again with
  the router's estimate), 114 of the 543 repeater inputs and 120 of the
  north registers' data pins still exceed 320 ps at SS, with means of 235
  and 224 ps; the worst, 1,204 ps and 1,155 ps, lie among bits 45 to 64.
  The router's guides of bits 60 and 64 run from their repeaters in
  channel 0 (x = 205 um) west along the channel into the column
  (x = 128 um), north through it on M2 and M3 and back east along the
  north strip, with no M7 at all, while bit 300 (repeater in channel 1 at
  258 um, inside the band) crosses the slices on M7. Why M7 west of the
  band was refused is not known yet. The third pass had 268 links over the
  limit at this stage.
- The estimate of a station's repeated clock feed, still about 20 ps low
  for the south station's 240 um.
