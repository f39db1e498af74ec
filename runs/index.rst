Runs
====

Each row is one run of the flow. Timing is setup and hold at SS with the
functional SDC (5% derates, 10% on the register files, 30 ps setup and 10 ps
hold uncertainty), with ideal clocks up to detailed placement and
propagated clocks from the clock tree on, where FF is given for hold. DRC
counts are the detailed router's own; the kit's deck runs in sign-off, whose
results are in the records.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells, utilization
   * - :doc:`slice_placement` (first fit)
     - aau_slice
     - ``b62ba8f``
     - detailed placement
     - -13.1
     - -16.3
     - -2.5
     - not run
     - not run
     - 22,429, 45.6%
   * - :doc:`slice_placement`
     - aau_slice
     - ``30caf6a``
     - detailed placement
     - +37.1
     - 0
     - -2.1
     - not run
     - not run
     - 22,580, 45.9%
   * - :doc:`slice_sizing`
     - aau_slice
     - ``30caf6a``
     - synthesis at 8 to 24 miss entries
     - 
     - 
     - 
     - 
     - 
     - 19,495 to 24,690
   * - :doc:`top_first_synthesis`
     - aau_top
     - ``c08f7fd``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 65,094
   * - :doc:`top_first_placement`
     - aau_top
     - ``c08f7fd``, flow ``69fea41``
     - global placement; detailed placement failed (DPL-0036)
     - -28,128 (before repair)
     - 
     - -14.3
     - not run
     - not run
     - 65,094, column 72.5%

   * - :doc:`top_area_pass`
     - aau_top
     - ``1eb3ff9``
     - detailed placement, band 45 um
     - -391.7
     - -307,024
     - +3.3
     - not run
     - not run
     - 49,947, column 61.5%
   * - :doc:`top_global_route_trial`
     - aau_top
     - ``1eb3ff9``
     - global route (trial, stopped)
     - -2,275 (global route)
     - -590,403
     - 
     - 133,505
     - not run
     - 49,947
   * - :doc:`top_area_pass`
     - aau_top
     - ``4cb2ed2``, band 54 um
     - detailed placement
     - -238.8
     - -55,221
     - +3.4
     - not run
     - not run
     - 49,633, column 61.3%
   * - :doc:`top_timing`
     - aau_top
     - ``2acecdc``
     - detailed placement
     - -28.8
     - -539
     - +3.7
     - not run
     - not run
     - 48,303
   * - :doc:`slice_back_end`
     - aau_slice
     - ``b8c69d3``
     - global route; detailed route stopped in its third pass
     - -41.3 (global route); +34.5 after the tree
     - -492.4
     - -56.2 (FF, global route)
     - 7 (10% reserve), 4,269 (25%)
     - 2,876 after pass 2
     - 26,967, 54.2%
   * - :doc:`top_back_end` (run B)
     - aau_top
     - ``45c95be``
     - clock tree; hold repair stopped (RSZ-0060)
     - -543.9 after the tree
     - -276,467
     - -658.0
     - not run
     - not run
     - 50,463, column 70.3%
   * - :doc:`top_back_end` (run C)
     - aau_top
     - ``372bf22``
     - detailed placement with scan
     - -5.4
     - -5.4
     - +9.0
     - not run
     - not run
     - 50,463, column 70.3%
   * - :doc:`slice_floorplan`
     - aau_slice
     - ``0d3b562``
     - routed, extracted, GDS and views; full sign-off FAIL
     - -31.9 (routed, SS)
     - -631.6
     - -4.5 (FF)
     - 20 (25% reserve on M2 to M4)
     - 0 router violations; 10 shorts at sign-off
     - 29,397, 56.0%
   * - :doc:`frozen_back_end` (first run)
     - aau_slice
     - ``4ec9c0d``
     - global route; stopped before detailed routing
     - -151.7 (global route, SS)
     - -1,045.1
     - -34.2 (FF)
     - 2,719 after full hold repair
     - not run
     - 33,497, 64%
   * - :doc:`frozen_back_end`
     - aau_slice
     - ``74f849e``
     - routed, extracted, GDS and views; full sign-off
     - -57.0 (routed, SS)
     - -296.9
     - -46.3 (FF)
     - 296
     - 0 router violations
     - 30,636, 60.4%
   * - :doc:`frozen_back_end`
     - aau_top
     - ``74f849e``
     - global route; detailed route stopped by the out-of-memory killer
     - +7.4 (global route, SS)
     - 0
     - -276.9 (SS), not repaired
     - 615
     - 34,009 at half of pass 1
     - 53,172, 63.8%
   * - :doc:`slice_repair_after_routing`
     - aau_slice
     - ``6b65cff``
     - repair after routing, final, views, sign-off
     - -100.9 (SS)
     - -1,149.6
     - -106.9 (FF)
     - 296 (global route)
     - 0 router violations
     - 30,636 at global route, 179 cells new or resized
   * - :doc:`slice_repair_after_routing` (second repair)
     - aau_slice
     - ``dcc26f7``
     - repair after routing, final, views, sign-off
     - -145.3 (SS)
     - -420.3
     - -13.3 (FF)
     - 296 (global route)
     - 0 router violations
     - 30,636 at global route, 179 cells new or resized
   * - :doc:`slice_writeback_eco` (new layout of the repaired netlist)
     - aau_slice
     - ``5d8a6f1``
     - global route, stopped in its repair
     - -227.7 (SS, first route, before repair)
     - -5,255.2
     - +2.7 (FF, tree stage)
     - 9,638
     - not run
     - 27,508 at the tree stage, 57.7%
   * - :doc:`slice_writeback_eco` (frozen slice rebuilt)
     - aau_slice
     - ``19c141a``
     - detailed route; repair after routing still in its passes
     - -18.1 (SS)
     - -226.2
     - -60.1 (FF)
     - 94 (first route)
     - 0 router violations
     - 22,947 at placement, 53.1%
   * - :doc:`slice_writeback_eco` (ECO stage, first routed run)
     - aau_slice
     - ``0b43a23``
     - ECO routed, sign-off: equivalence failed on ``writeback_room_reg``
     - -145.1 (SS)
     - -421.7
     - -80.9 (FF)
     - not run
     - 0 router violations
     - 7 new cells
   * - :doc:`slice_writeback_eco` (ECO stage with reset term and delay cells)
     - aau_slice
     - ``3c5fc0b``
     - final data and views, sign-off ``SIGNOFF OPEN`` (24 passed, equivalence passes)
     - -143.6 (SS)
     - -412.1
     - -13.3 (FF)
     - not run
     - 0 router violations
     - 7 new cells and 3 delay cells, 20,523 cells at sign-off
   * - :doc:`top_full_pass` (trial: density 0.55, port branches fed early)
     - aau_top
     - ``5c0045b``
     - global route; withdrawn
     - -203.6 (global route, SS, before repair)
     - -16,655.8
     - -179.6 (SS), -202.8 (FF), not repaired
     - 3,960
     - not run
     - 53,274 at the tree, 63.8%
   * - :doc:`top_full_pass`
     - aau_top
     - ``8e1f0a7``
     - detailed route, bounded (``DROUTE_END_ITER=1``)
     - -16.9 (global route, SS)
     - -43.7
     - -192.8 (SS), -141.1 (FF), not repaired
     - 0
     - 23,996 after two passes (23,735 in the column, on M2 to M4)
     - 53,100, 63.7%
   * - :doc:`top_second_pass` (trial: repeaters every 60 um on the tree)
     - aau_top
     - ``5bc9673`` with ``repair_clock_nets -max_wire_length 60``
     - clock tree; withdrawn
     - -54.5 (tree, SS, after setup repair)
     - -5,035.9
     - -185.2 (SS), -112.1 (FF); hold repair stopped at 11,775 buffers
     - not run
     - not run
     - not recorded
   * - :doc:`top_second_pass`
     - aau_top
     - ``5bc9673``
     - detailed route, bounded (``DROUTE_END_ITER=10``), final, GDS
     - -76.0 (final, SS)
     - -1,476.9
     - -283.4 (SS), -215.6 (FF), not repaired
     - 2 (global route)
     - 5 router violations
     - 53,263 at global route, 63.8%
   * - :doc:`top_third_pass` (tree stage)
     - aau_top
     - ``91d4ffc``
     - clock tree, setup and hold repair
     - -63.3 (SS)
     - -446.5
     - -37.6 (SS), -49.5 (FF), 19,519 hold buffers
     - not run
     - not run
     - 72,722, 65.7%
   * - :doc:`top_third_pass` (global route, second run)
     - aau_top
     - ``91d4ffc`` with the station fences to the core's east edge
     - global route, repair; stopped by the placement check (two end cells in a fence)
     - -37.7 (SS)
     - -86.0
     - -23.7 (SS), -62.6 (FF)
     - 110
     - not run
     - not recorded
   * - :doc:`top_third_pass` (global route, third run)
     - aau_top
     - ``91d4ffc``
     - global route, repair
     - -37.7 (SS)
     - -85.9
     - -39.6 (SS), -79.8 (FF)
     - 111
     - not run
     - 74,180, 65.9%
   * - :doc:`top_third_pass` (detailed route)
     - aau_top
     - ``91d4ffc``
     - detailed route, 8 passes; extracted
     - -77.0 (SS)
     - -407.6
     - -30.5 (SS), -65.9 (FF)
     - none
     - 2,622
     - 74,180 and fill
   * - :doc:`top_third_pass` (repair after routing)
     - aau_top
     - ``b23f876``
     - repair and legalizing; its routing stopped after one pass
     - -40.7 (SS), estimate
     - -123.7
     - +13.1 (SS), +5.0 (FF), estimate
     - 5
     - 13,543 after one pass
     - 74,481 (301 new)
   * - :doc:`top_third_pass` (tree stage, clock wires repeated every 50 µm)
     - aau_top
     - ``b8e2c37`` with ``repair_clock_nets -max_wire_length 50``
     - clock tree, setup and hold repair
     - -105.5 (SS)
     - -1,471.6
     - -32.7 (SS), -31.3 (FF), 20,407 hold buffers
     - not run
     - not run
     - 73,667, 65.8%
   * - :doc:`top_third_pass` (tree stage, fences widened)
     - aau_top
     - ``b57333f`` before its change to ``move_off_slices``
     - clock tree, setup and hold repair
     - -63.3 (SS)
     - -446.5
     - -37.6 (SS), -49.5 (FF), 19,519 hold buffers
     - not run
     - not run
     - 72,722, 65.7%
   * - :doc:`top_fourth_pass` (repeaters under their registers)
     - aau_top
     - ``323bde7``
     - first global route
     - -344.2 (SS)
     - -4,404.9
     - -189.0 (SS), -203.7 (FF)
     - 19,028
     - not run
     - 
   * - :doc:`top_fourth_pass` (repeaters along the middle channel)
     - aau_top
     - ``323bde7`` with the repeaters spread over 119.5 µm
     - first global route
     - -500.3 (SS)
     - -1,894.1
     - -29.5 (SS), -115.3 (FF)
     - 6,295
     - not run
     - 
   * - :doc:`top_fourth_pass` (tree stage)
     - aau_top
     - ``30895f7``
     - clock tree, setup and hold repair
     - -29.4 (SS)
     - -128.8
     - -17.7 (SS), -48.6 (FF), 16,108 hold buffers
     - not run
     - not run
     - 69,849, 65.5%
   * - :doc:`top_fourth_pass` (global route)
     - aau_top
     - ``30895f7``
     - first global route, before repair
     - -136.2 (SS)
     - -969.9
     - -25.4 (SS), -71.5 (FF)
     - 32
     - not run
     - 69,849 and repairs
   * - :doc:`top_fourth_pass` (global route, repaired)
     - aau_top
     - ``30895f7``
     - global route with repair, checks pass
     - -50.1 (SS)
     - -440.6
     - +7.1 (SS), +4.8 (FF)
     - 32
     - not run
     - 70,676, 65.6%
   * - :doc:`top_fourth_pass` (detailed route)
     - aau_top
     - ``30895f7``
     - detailed route, 10 passes; extracted
     - -92.7 (SS)
     - -926.2
     - -43.3 (SS), -20.8 (FF)
     - none
     - 44
     - 70,676 and fill
   * - :doc:`top_fourth_pass` (repair after routing)
     - aau_top
     - ``30895f7``
     - repair and routing of 888 nets, 10 passes; extracted; database deleted on the failed check
     - -96.2 (SS)
     - -325.3
     - +8.0 (SS), -3.4 (FF)
     - 
     - 25
     - 70,676 and 167 hold buffers
   * - :doc:`top_fourth_pass` (final, sign-off)
     - aau_top
     - ``f404530``
     - repair run again with its database kept, final, GDS, whole sign-off run (``SIGNOFF FAIL`` on a stale pending row alone)
     - -50.4 (SS, sign-off), -64.5 at two outputs
     - -134.2 (sign-off)
     - +8.0 (SS), -3.4 (FF)
     - 
     - 25 (sign-off: 22 shorts on M6, 3 spacing on M2)
     - 71,117 without fill and taps
   * - :doc:`top_fifth_pass` (tree stage)
     - aau_top
     - ``98ac75f``
     - clock tree, setup and hold repair
     - -6.4 (SS)
     - -6.4
     - -9.3 (SS), -24.5 (FF), 12,676 hold buffers
     - not run
     - not run
     - 68,787, 65.4%
   * - :doc:`top_fifth_pass` (global route)
     - aau_top
     - ``98ac75f``
     - global route and its repair
     - +20.2 (SS)
     - 0
     - +7.7 (SS), +5.0 (FF)
     - 20
     - not run
     - 68,950, 65.4%
   * - :doc:`top_fifth_pass` (detailed route)
     - aau_top
     - ``98ac75f``
     - detailed routing, 10 passes; repair after routing stopped at 2,725 violations
     - -58.4 (SS, extracted)
     - -6,574.8
     - +4.7 (SS), -12.4 (FF)
     - 
     - 2,912
     - 68,950
   * - :doc:`top_sixth_pass` (tree stage)
     - aau_top
     - ``7c95339``
     - clock tree, setup and hold repair, with pin-edge padding
     - +13.8 (SS)
     - 0
     - -46.7 (SS), -55.3 (FF), 16,272 hold buffers
     - not run
     - not run
     - 70,546, 65.5%
   * - :doc:`top_sixth_pass` (global route)
     - aau_top
     - ``7c95339``
     - global route and its repair
     - +1.1 (SS)
     - 0
     - +20.2 (SS), +4.0 (FF)
     - 40
     - not run
     - 71,805, 65.7%
   * - :doc:`top_seventh_pass` (global route)
     - aau_top
     - ``e16d26e``
     - tree stage, global route and its repair, fourth pass's band
     - -57.4 (SS)
     - -773.3
     - +9.3 (SS), +4.0 (FF)
     - 415
     - not run
     - 72,382, 65.7%
   * - :doc:`top_seventh_pass` (detailed route)
     - aau_top
     - ``9370748``
     - detailed routing with the link guides, 10 passes
     - -72.1 (SS, extracted)
     - -3,107.9
     - -0.6 (SS), -3.2 (FF)
     - 
     - 114
     - 72,382, 65.7%
   * - :doc:`top_seventh_pass` (repair after routing)
     - aau_top
     - ``9370748``
     - repair after routing
     - -55.9 (SS, extracted)
     - -750.7
     - +6.7 (SS), +4.8 (FF)
     - 
     - 107
     - 72,618
   * - :doc:`top_eighth_pass` (global route, provisional slice views)
     - aau_top
     - ``2af7895``
     - tree stage, global route and its repair, repaired RTL
     - -53.9 (SS)
     - -183.6
     - +12.1 (SS), +5.0 (FF)
     - 24
     - not run
     - 70,425, 65.6%
   * - :doc:`top_ninth_pass` (global route, repaired slice's views)
     - aau_top
     - ``3c5fc0b``
     - global route and its repair; detailed route stopped in its second pass
     - -48.3 (SS)
     - -331.1
     - +6.5 (SS), +5.0 (FF)
     - 18
     - 64,466 after the first pass
     - 70,509, 65.6%
   * - :doc:`top_ninth_pass` (detailed route)
     - aau_top
     - ``3c5fc0b``
     - detailed routing with the link guides, stopped after 7 passes
     - -87.3 (SS, extracted)
     - -2,317.5
     - +2.8 (SS), -3.2 (FF)
     - 
     - 1,008
     - 70,509
   * - :doc:`top_ninth_pass` (repair after routing, final)
     - aau_top
     - ``3c5fc0b``
     - repair after routing (3 router passes) and final stage
     - -65.5 (SS, extracted)
     - -1,141.1
     - +13.9 (SS), +4.9 (FF)
     - 
     - 1,244
     - 70,611
   * - :doc:`slice_timing_eco`
     - aau_slice
     - ``6f7d2ea``
     - second repair after routing (5 router passes, clean) and final stage
     - -145.6 (SS, extracted)
     - -273.1
     - +17.8 (SS), +3.1 (FF)
     - 
     - 0
     - 62,077
   * - :doc:`top_ninth_pass_repairs`
     - aau_top
     - ``6f7d2ea``
     - the router's nets routed again (3 passes), third M8 and M9 straps, final stage
     - -49.6 (SS, extracted; sign-off -65.4)
     - -538.2
     - +14.5 (SS), +3.9 (FF)
     - 
     - 1,018
     - 70,611

The bench's figures are in :doc:`bench_throughput`, the scan shift in
:doc:`scan_shift`, and the shift-mode constraints in :doc:`shift_constraints`.
