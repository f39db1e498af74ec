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
The stage's check counted the 25 router violations as a failure, so
``make`` deleted its database (``.DELETE_ON_ERROR``). The stage now keeps
its database with router leftovers at the top, as the routing stage does,
and lists them for the final stage and sign-off (``f404530``). Run again
on the same routed database at 14 threads, it gave the same figures to the
picosecond and the same 25 violations.

Final stage and sign-off
------------------------

The final stage (``make final-top``, 345 s) extracted the repaired top
and wrote its GDS (83 s)::

    final slow setup wns -96.4 ps tns -325.8 ps hold wns 8.0 ps
    final typical setup wns -5.3 ps tns -7.8 ps hold wns 6.7 ps
    final fast setup wns 46.6 ps tns 0.0 ps hold wns -3.4 ps
    router violations 25
    antenna nets 0

``signoff run signoff/aau_top.toml --record -j 12`` on this final data
(2,358 s) is the top's first whole sign-off run. It passes 21 checks: lock,
size, placement, structure, grid, bench, design, crossings, equiv,
coverage, parasitics, corners, gatesim, macros, power, rtl, mutants,
exceptions, constrained, sdc and goals. DRC finds nothing with the kit's
deck, and failed only on its stale pending row, which is removed, so the
verdict was ``SIGNOFF FAIL`` on that row alone. Open::

    fail setup/func/SS: -0.050366 ns, g_queue[0].u_queue.req_valid_reg/QN to u_order.u_last_gate.u_icg/ENA; 6 of 27655 endpoints miss
    fail output_setup/func/SS: -0.064524 ns, l2_port_up[0]_reg/QN to l2_s0_rd_valid; 2 of 1819 endpoints miss
    fail hold/func/FF: -0.003368 ns, pin_reset_n_reg/QN to l2_port_up[0]_reg/D; 2 of 27648 endpoints miss
    fail slew/func/SS: 298 pins over; worst ft_out_data[64]_reg/D 1.096 ns (at most 0.32)
    fail shorts (lvs): VDD to VSS to net13797 to net14076
    fail drop/VDD: 5.8737 % (at most 2), 41.1 mV at u_slice0 (224.478, 32.751)
    fail drop/VSS: 5.3024 % (at most 2), 37.1 mV at u_slice2 (224.478, 139.791)
    fail rules/Metal_Spacing/M2: 3, rules/Short/M6: 22, shorts: 11 (routing)
    fail port_skew/func/SS/core_clk: 0.29415 ns (at most 0.05), l2_port_up[0]_reg/CLK at 0.7173, mean 0.4231; 126 of 1968 port registers over
    fail aau_slice (levels): build/signoff/aau_slice/report.json says OPEN

Clock slew now passes (44.4 ps at TT at most, against 60 ps), and the run
wrote its figures to ``runs/signoff.csv``.

The shift mode has the same hold and slew misses. Against the second pass's
sign-off, setup improves from -76.0 ps on 64 endpoints to -50.4 ps on 6,
and hold from -283.4 ps at SS and -215.6 ps at FF on thousands of
endpoints to -3.4 ps at FF on 2.

The project's own checks on the same final data: ``make scan-shift-top``
shifts all 50 chains (``SCAN SHIFT PASS``) and ``make xcheck-final`` passes
both reset orders. ``flow/check_targets.py`` passes the outline, the slice's
utilization, the channels, the SLVT share (slice 1.1%, top 3.0% of cells),
the supply straps and the pin orders, and fails the IR split::

    check_targets: info IR drop of aau_slice VDD 1.20%, VSS 1.06%, share 1.0% judged by sign-off
    check_targets: info IR drop of aau_top VDD 5.87%, VSS 5.30%, share 2.0% judged by sign-off
    check_targets: FAIL IR drop of VDD in both levels 7.08%, limit 3.0%
    check_targets: FAIL IR drop of VSS in both levels 6.36%, limit 3.0%

It first reported both IR checks as not run, because a check whose misses
are all on the pending list has the status ``open`` in the sign-off report;
the script now reads that status as a result. ``make flat-timing`` fails::

    mode   corner  setup_wns_ps  setup_tns_ps  setup_failing  hold_wns_ps  hold_tns_ps  hold_failing
    func   SS      -136.3        -1680.1       32             8.0          0.0          0
    func   FF      93.6          0.0           0              -13.5        -111.4       14
    shift  SS      4913.4        0.0           0              8.0          0.0          0
    shift  FF      5180.4        0.0           0              -13.5        -111.4       14

    corner  top_mean  slices_mean  skew_min  skew_mean  skew_max
    SS      455.4     520.3        -114.4    47.1       219.7
    FF      285.1     331.3        -87.0     41.2       182.9

Flat setup fails inside the slices, on the slice's own path from
``s2_kind[1]_reg`` to ``token_active_reg`` (:doc:`slice_repair_after_routing`).
Flat hold fails at FF on the ``l2_*_valid`` outputs, launched by the
``l2_port_up`` registers.

Causes
------

``l2_s0_rd_valid`` and ``l2_s0_wb_valid`` are launched by
``l2_port_up[0]_reg``, one of five registers that the floorplan leaves
free beside the east pins. The tree builder put them in one cluster with
the east end of the south strip and fed that leaf from the column through
a wire of about 280 um::

    426.0 ^ clkbuf_3_5_0_core_clk_regs/Y   (110.3, 89.9)
    466.5 ^ wire15800/Y                    (196.2, 59.7)
    628.9 ^ wire15799/Y                    (273.2, 8.9)
    699.8 ^ clkbuf_leaf_74_core_clk_regs/Y (311.4, 8.6)
    764.6 ^ l2_port_up[0]_reg/CLK          through eco_clkbuf_032736 (319.7, 86.1)

The register is clocked 290 ps after the mean arrival, and the repair after
routing added a clock buffer for its slew, which added 65 ps. The same late
clock causes the hold misses at FF on its data input.

The router violations are all at the slices' east edge but one (x = 130.5
um, the west edge of ``u_slice3``). They are feedthrough links and their
repeated halves that leave M7 for the east margin. The route of
``net14149`` (repeater in channel 1 at x = 284 um to
``ft_out_data[411]_reg`` at 293 um) runs east along channel 1 on M6 to
x = 317.3 um, north on M7 over the rim of ``u_slice2`` to channel 2, and
then north through the east margin on M2 and M3 to the north strip. Its
M6 jogs at the slice's edge short to the slice's supply pins, which the LVS
check reports as VDD shorted to VSS. The global router counts about 3 free
M7 tracks in each 0.54 um of the band, where the detailed router has 7 (a
pair of straps every 8 um leaves 100 of 125 tracks), so it sees about 420
tracks for the 544 links in the 80 um band and sends the rest around.

IR drop is checked by this version of sign-off with each slice's own power
(49.32 mW from the slice's run) for the first time; the second pass read
2.96% at the column's register files without it. The worst drop now lies at
the slices. In the run's current file, the 207 vias from the top's M7
straps to ``u_slice0``'s M6 supply pins carry 71.6 mA, at most 4.06 mA
through one via against a mean of 0.35 mA, and the sum of segment currents
inside the slice's outline is largest on M8. The analysis feeds a
slice's current in at the centre of each of its supply pins, so that a
few straps near x = 224.5 um carry most of it.

.. figure:: img/top_fourth_pass_routed.png
   :width: 100%

   The fourth pass after detailed routing, without the supply nets: the
   feedthrough links on M7 over the slices, spread from the band's east
   edge to about x = 150 um.

Open
----

- Setup at ``l2_s0_rd_valid`` and hold on the ``l2_port_up`` registers:
  the five registers beside the east pins need a clock feed of their own
  at the mean arrival.
- Setup on four clock-gate enables (-50.4 ps at most) and two register
  inputs.
- The router's violations and the supply short that they make, and the
  links' slew (298 pins at SS, worst 1.096 ns): the band must offer the
  global router a track for every link.
- IR drop (5.87% on VDD against 2.0%): the top's M8 and M9 and the bump
  pattern.
- Port skew at the port registers (126 over 50 ps at SS).
- The estimate of a station's repeated clock feed, still about 20 ps low
  for the south station's 240 um.
