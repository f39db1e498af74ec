Slice: a second repair after routing, on the writeback ECO
==========================================================

The slice with the writeback ECO (:doc:`slice_writeback_eco`) kept the
frozen slice's misses: setup -143.6 ps at SS on six endpoints and hold
-13.3 ps at FF on three scan-in endpoints. Stage ``6_6_eco_timing`` runs
the repair after routing (``flow/eco.tcl``) once more, on the writeback
stage's routed database (``ECO_INPUT`` = ``6_5_eco_rtl``,
``ECO_OUTPUT`` = ``6_6_eco_timing``), and the final stage now reads its
result. ``flow/eco.tcl`` takes its input and output stage from those two
variables, and keeps the repair stage's names when they are unset.

Repair
------

At 8 threads (the first start was stopped by the machine's memory limit,
beside the top's routing, and the stage was run again alone)::

    eco_before slow setup wns -143.6 ps tns -412.1 ps hold wns 17.7 ps
    eco_before fast setup wns 205.3 ps tns 0.0 ps hold wns -13.3 ps
    eco: 7 slew, capacitance or fanout violators, 0 register clock pins over 60 ps
    eco_repaired slow setup wns 21.4 ps tns 0.0 ps hold wns 17.7 ps
    eco_repaired fast setup wns 205.3 ps tns 0.0 ps hold wns 5.0 ps
    eco: 63 new or resized cells
    eco: 122 nets to route again

The setup repair resized five cells, inserted seven buffers and swapped
one pin pair; the hold repair inserted 52 delay buffers, on the scan-in
paths among others. Detailed routing ended clean after five passes (869,
149, 113, 3 and 0 violations, 43 minutes, peak 15.1 GB).

Result
------

On the extracted routes::

    eco_after slow setup wns -145.6 ps tns -273.1 ps hold wns 17.8 ps
    eco_after typical setup wns 143.9 ps tns 0.0 ps hold wns 9.6 ps
    eco_after fast setup wns 205.4 ps tns 0.0 ps hold wns 3.1 ps

Hold is met at every corner. Setup is not: the repair read +21.4 ps with
the changed nets estimated from their placement, and the routed nets give
back the miss. The worst path, ``s2_kind[1]_reg`` to ``token_active_reg``,
keeps 184.7 ps on one OR5 whose input net from ``place1676`` carries
38.9 fF, and 89.7 ps behind a delay buffer that drives 18.3 fF: routes
that the router takes round the congested lane beside the line-store
macros, as in :doc:`slice_repair_after_routing`. Repair on estimated
parasitics cannot see them.

Sign-off
--------

``signoff run signoff/aau_slice.toml --record -j 4`` on the final data::

    SIGNOFF OPEN aau_slice (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, goals, faults, record
    fail setup/func/SS: -0.14556 ns (at least 0), s2_kind[1]_reg/QN to token_active_reg/D; 11 of 9449 endpoints miss, by 0.2731 ns in all
    fail port_skew/func/SS/core_clk: 0.12634 ns (at most 0.05), request_q[117]_reg/CLK at 0.5147, mean 0.3883; 3 of 555 port registers over
    fail slew/func/FF: 6 pins over; worst clkbuf_leaf_40_core_clk_regs/A 0.3408 ns (at most 0.32)
    fail drop/VDD: 1.2054 % (at most 1), 8.44 mV at clkbuf_macro_u_resv_ram0_u_macro_wclk (71.82, 31.86)
    fail drop/VSS: 1.0614 % (at most 1), 7.43 mV at clkbuf_macro_u_resv_ram0_u_macro_rclk (71.82, 32.13)

Hold passes in both modes at every corner (the worst +0.1 ps), where the
writeback ECO's run failed at FF by 13.3 ps. Equivalence with the patched
RTL, the frozen check, routing, LVS, DRC, the gate-level bench and the
mutants pass. Setup, port skew, slew at four to six pins and the IR share
stay open, each in ``signoff/pending``.
