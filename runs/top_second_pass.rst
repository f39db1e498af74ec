Top: second pass, a spread column and the clock on M7
======================================================

This pass starts again from the top's placement with two changes that the
full pass (:doc:`top_full_pass`) called for, and takes the top through
detailed routing, its final stage and sign-off. The slice views are those of
the full pass (the slice's routed database before its repair after routing),
and the top's placement is now timed against them, as a clean ``make
signoff`` does. Runs use 8 threads, and detailed routing 14.

Checks on the full pass's final data
------------------------------------

Before the new pass, the project's own checks ran on the full pass's final
top netlist and parasitics, with the slice's netlist and parasitics written
from the same routed slice (``6_3_route_detail``).

*Flat timing* (``make flat-timing``, both netlists, the slice's SPEF read for
each instance) ran on final data for the first time. In shift mode it first
reported 37,663 unconstrained endpoints: the shift SDC holds ``scan_en`` at 1
on the port, and OpenSTA passes no clock edge through a clock gate whose SE
is held at 1, so every gated register was untimed. The script now holds the
scan registers' SE pins at 1 instead and gives ``scan_en`` the shift budget
of the other ports (commit ``7c4c99d``), which leaves no unconstrained
endpoint::

    mode   corner  setup_wns_ps  setup_tns_ps  setup_failing  hold_wns_ps  hold_tns_ps  hold_failing  unconstrained
    func   SS      -57.0         -1289.1       126            -149.3       -54987.2     3030          0
    func   FF      186.9         0.0           0              -120.4       -80335.6     5310          0
    shift  SS      4932.9        0.0           0              -130.7       -40273.0     2912          0
    shift  FF      5187.8        0.0           0              -120.4       -68829.8     4853          0

    corner  top_mean  slices_mean  skew_min  skew_mean  skew_max
    SS      436.8     495.2        -114.0    61.4       197.4
    FF      277.0     323.1        -98.2     52.8       174.8

Both modes fail on hold, as the top's own sign-off did. The slices'
registers are clocked 58 ps (SS) and 46 ps (FF) after the top's: the slice
pins are fed about 35 ps later than the tree stage aimed at, and the slice's
tree in place is about 24 ps slower at SS than its view states.

*Four-state reset check* (``make xcheck-final``): passes in both reset
orders. The earlier failure with the placed top and the routed slice
netlist does not occur with the final netlists.

*Scan shift* (``make scan-shift-top``): 48 of 50 chains shifted at first.
Chains 32 and 48 came out 3 and 6 cycles early (764 and 762 cycles for 767
and 768 registers). A trace of the netlist found both chains connected
register to register as listed, and every register on ``core_clk``. The
cause was the simulation: the flop outputs' delay of 1 ps, which keeps a
flop on a deeper branch of the zero-delay clock tree from taking its
neighbour's new value, rounds to zero in the kit's models, whose time
precision is 10 ps. With 100 ps every chain shifted; the delay is now
10 ps, and the model writer refuses anything below it (commit ``b6de715``).
All 50 chains then shift, and the four-state check still passes::

    scan_shift: chain 48 length 768: ok
    scan_shift: chain 49 length 98: ok
    SCAN SHIFT PASS
    XCHECK PASS
    xcheck: both reset cases pass

Where the tree clocks the stations late
---------------------------------------

The full pass's worst hold misses are the feedthrough stations' registers,
clocked up to 190 ps after the mean. Its clock paths show why::

    clkbuf_2_3_1_core_clk/Y   196.4   (181.9, 62.0), in channel 0
    max_length14756/Y         214.2   (182.7, 62.8)
    wire14755/Y               371.1   (222.2, 167.3), in channel 2
    clkbuf_leaf_18_core_clk/Y 491.0   (258.6, 225.0), north strip
    ...g_group[1].u_icg/GCLK  530.6
    ft_out_data[100]_reg/CLK  589.5

The tree runs along the channels and strips, and the wire from channel 0 to
channel 2 crosses slices 1 and 2, whose blockages close M4 to M6. The clock
was routed on M4 to M6 alone, so that wire went round through the column
(about 260 um for 145 um), and the next one round slice 3. The tree stage,
which estimates the wires as straight, had the north station's 512 data
registers at 450.4 ps against a mean of 446.5 ps; routed, they came at
590.7 ps. The clock now routes on M4 to M7 in global and detailed routing:
M7 is vertical and open over the slices.

The stations' ungated control registers (``ft_out_ctrl``,
``middle_ctrl``) were late already at the tree stage, by 92 to 145 ps: the
tree builder serves them from a leaf buffer at the end of a long wire from
the register tree's third level, which it does not balance.

The hold misses at the input ports have a second cause that the tree
cannot remove. Input delays count from the mean clock arrival through a
reference register, and with the 5% derates that register's early arrival
(358.2 ps) comes 79 ps before its late one, so an input that reaches a
register directly needs about 90 ps of delay at SS even when the register is
clocked at the mean.

A branch of their own for those registers, three buffers deep on the net
that feeds the station's clock gates, was tried on this pass's tree-stage
database with the estimated wires (commit ``c9e6f28`` puts it in the tree
stage)::

    before: mean 485.6
      ft_out_ctrl 32 min 622.8 max 626.3
      u_feedthrough.middle_ctrl 31 min 557.0 max 564.9
    after: mean 485.2
      ft_out_ctrl 32 min 446.1 max 448.3
      u_feedthrough.middle_ctrl 31 min 486.0 max 487.6

With one buffer instead of three they came at 411 and 451 ps. The change
has not been through a whole pass yet.

Changes
-------

- Placement density 0.62 instead of 0.80, the slice's own. The column holds
  30.6% of its rows in cells, and 0.80 had packed them into one clump.
- The clock routes on M4 to M7 (global and detailed routing).

Tried and withdrawn in this pass:

- Repeaters on the tree's long wires every 60 um (``repair_clock_nets
  -max_wire_length 60``). The tree stage then put the registers' mean at
  536.9 ps with a spread (standard deviation) of 30.3 ps, against 485.6 ps
  and 18.4 ps with the stock repeaters: the repeaters lengthened some
  branches after the tree builder had balanced them. Its hold repair at the
  tree stage stopped at its buffer limit (RSZ-0060, 11,775 hold buffers).
- A hold repair in the global-route stage. It was stopped after 7 minutes
  without a progress line, which the repair only prints with ``-verbose``,
  so its speed was not measured. The same repair on the tree stage's
  database, on placement parasitics, took 24 minutes at 2 threads, added
  17,844 hold buffers (2.8% of the area) and left -106.2 ps at SS and
  -84.6 ps at FF. Hold is therefore left unrepaired in this pass, as in the
  full pass, until the tree clocks the stations nearer the mean.

Results
-------

Placement (``5_place_detail``)::

    cells 50,568, utilization 63.0%, column 30.6%
    setup wns +13.6 ps, hold wns +9.4 ps (SS, ideal clock)

The tree stage (``6_1_cts``)::

    cts            slow setup wns -158.0 ps tns -5159.4 ps hold wns -177.2 ps
    cts_repaired   slow setup wns  -42.6 ps tns  -261.1 ps hold wns -204.7 ps
    cts_repaired   fast setup wns  158.4 ps tns     0.0 ps hold wns -137.8 ps
    core_clk latency 231.1 to 641.7 ps at SS

Global routing (1,497 s)::

    M6  773192  47322  6.12%  1 / 0 / 2
    Total  6486595  1404908  21.66%  1 / 0 / 2
    wirelength 956,360 um
    route_global          slow setup wns -78.4 ps tns -1915.7 ps hold wns -351.6 ps
    route_global_repaired slow setup wns -50.9 ps tns  -113.7 ps hold wns -351.3 ps
    route_global_repaired fast setup wns 137.9 ps tns     0.0 ps hold wns -271.9 ps
    cells 53,263, utilization 63.8%, SLVT 3.5%

Hold on the global routes is worse than the tree stage's estimate
(-351.3 ps against -204.7 ps at SS); the worst endpoint is the scan input of
``ft_out_ctrl[0]_reg``, an ungated register of the north station whose leaf
buffer hangs on a long wire from the register tree's third level.

Detailed routing (14 threads, at most 10 passes, ``make DROUTE_END_ITER=10``)
took 7,285 s and peaked at 36 GB. The spread column routes: the first pass
left 46,691 violations (65,943 at 0.80), the second 14,848 (28,004 at
0.80), and the later passes cleared the rest down to 5::

    pass         0       1       2       3      4    5    6    7    8    9    10
    violations   46,691  14,848  13,563  1,016  175  39   12   12   5    5    5

The five left are spacing to a slice's east edge at x = 318.438 um, on M2
(three) and M6 (two), by feedthrough nets (``middle_data[361]``,
``middle_data[393]``, ``middle_ctrl[29]``, ``middle_ctrl[31]``) that run
north through the east margin.

.. image:: img/top_second_pass_placed.png
   :width: 100%

The placement at 0.62: the column's logic covers most of its rows.

The final stage (``flow/top_finish.tcl``, 477 s) extracted the routed top
and timed it at three corners; its own checks pass, and ``flow/gds.py``
wrote the GDS (93 s)::

    final slow    setup wns -76.0 ps tns -1476.9 ps hold wns -283.4 ps
    final typical setup wns 118.1 ps tns    0.0 ps hold wns -239.5 ps
    final fast    setup wns 180.7 ps tns    0.0 ps hold wns -215.6 ps
    cells 183,873 with fill (taps and macros apart), SLVT 2.5%
    router violations 5, antenna nets 0

.. image:: img/top_second_pass_routed.png
   :width: 100%

The routed top without its supply nets.

Sign-off of the timing and layout checks
----------------------------------------

``signoff run signoff/aau_top.toml --only
placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
(14 cores) on the final data. Placement, macros, grid, antenna, corners and
parasitics pass; their rows in ``signoff/pending`` were removed, as the
command asks. The routing check (1,969 s) finds the router's five
violations and nothing else. The clocks, sdc, constrained and exceptions
checks had not reported after 50 minutes when this record was written.
Open::

    fail setup/func/SS: -0.075995 ns, u_order.classify_entry[1]_reg/QN to u_dispatch.u_pre_gate.u_icg/ENA; 64 of 27655 endpoints miss, by 1.477 ns in all
    fail hold/func/SS: -0.28341 ns, ft_out_data[407]_reg/QN to ft_out_ctrl[0]_reg/SI; 2743 of 27648 endpoints miss
    fail hold/func/FF: -0.21562 ns, ft_out_data[407]_reg/QN to ft_out_ctrl[0]_reg/SI; 4059 of 27648 endpoints miss
    fail slew/func/SS: 361 pins over; worst ft_out_data[386]_reg/D 1.364 ns (at most 0.32)
    fail rules/Metal_Spacing/M2: 3 ... inst:u_slice2 and u_feedthrough.middle_data[361] at 318.445 154.827 um
    fail rules/Metal_Spacing/M6: 1, rules/Lef58SpacingEndOfLine/M6: 1 ... u_feedthrough.middle_data[393] at 318.445 138.000 um

Setup misses are on clock-gate enables, whose gates the tree clocks early.
The worst hold miss is the shift path into the north station's ungated
control register, which the change in the tree stage (``c9e6f28``) moves
to the mean. The slew misses are the feedthrough's links between the
stations, which the flow keeps free of repeaters. The two worst are routed
out to the east margin (their wires reach x = 321.6 and 322.4 um, with both
pins near x = 284 um) instead of straight up on M7; the five router
violations also lie there.

Project checks on the final data
--------------------------------

On this pass's final top netlist and parasitics, with the same routed
slice:

- ``make scan-shift-top``: all 50 chains shift (``SCAN SHIFT PASS``).
- ``make xcheck-final``: both reset orders pass.
- ``make flat-timing`` fails on the same hold misses as sign-off::

      mode   corner  setup_wns_ps  setup_tns_ps  setup_failing  hold_wns_ps  hold_tns_ps  hold_failing  unconstrained
      func   SS      -76.0         -2631.7       174            -283.4       -65826.8     2591          0
      func   FF      184.7         0.0           0              -215.6       -70498.0     4076          0
      shift  SS      4937.6        0.0           0              -283.4       -54460.4     2305          0
      shift  FF      5189.8        0.0           0              -215.6       -59865.9     3680          0

      corner  top_mean  slices_mean  skew_min  skew_mean  skew_max
      SS      464.6     514.7        -101.3    37.9       157.1
      FF      290.9     331.7        -88.4     38.4       154.0

Sign-off checks run later on the same data
------------------------------------------

The run of the clock checks above was stopped with its session. Three
later runs on the same final data, at 2 to 6 cores beside the next pass:

- ``--only sdc,constrained,exceptions,clocks,structure,crossings``: sdc,
  constrained and exceptions pass. Their audits run one corner and mode at a
  time, single-threaded, and took 7,945 s. Structure and crossings failed on
  entries that the configuration lacked (149 constant outputs, 8 unread
  inputs, 154 crossings). The entries were added (``5ec4538``), and a run of
  ``--only structure,crossings`` then passes both.
- ``--only equiv,rtl,gatesim,power,ir``: equivalence, the RTL comparison,
  the netlist simulations and power pass. IR fails.
- Clocks fails on port skew and on one clock pin's slew::

      fail port_skew/func/SS/core_clk: 0.25576 ns (at most 0.05), ft_out_ctrl[3]_reg/CLK at 0.6873, mean 0.4316; 100 of 1969 port registers over
      fail port_skew/func/FF/core_clk: 0.20419 ns (at most 0.05), ft_out_ctrl[3]_reg/CLK at 0.4759, mean 0.2717; 133 of 1969 port registers over
      fail slew/func/TT: 91.397 ps (at most 60), u_core_regs.busy_reg[2]_reg/CLK; 1 of 13150 pins over

- IR::

      fail drop/VDD: 2.9563 % (at most 2), 20.7 mV at u_counter_ram.u_macro (124.168, 149.808)
      fail drop/VSS: 2.884 % (at most 2), 20.2 mV at u_order_ram1.u_macro (124.168, 117.744)

The port skew is the stations' ungated registers, which ``c9e6f28`` moves
to the mean. The worst drop lies at the column's register files, on the
column's east side. The drop on VDD, taken per 20 um square from the
sign-off run's voltage table, rises across the column from about 0.5% at
its west edge to 2.0 to 3.0% at its east side (x = 100 to 130 um, y = 80 to
160 um), and stays under 0.6% over the slices and strips. The column's own
grid therefore sets the drop, with the register files' 2.5 mW each on top.
With the slice's 1.20%, the drop totals 4.16% against 3%.

Not run on this pass: DRC and LVS of the top, and the repair of the slice,
whose repair stage was started again and stopped at 5 router violations to
free memory for the top's detailed routing.

Open
----

- Hold: the tree change in ``c9e6f28``, then a hold repair of the input
  ports, which need about 90 ps at SS with the tree at its best.
- Setup on clock-gate enables (-76.0 ps), the gates being clocked early.
- The feedthrough links that the router sends through the east margin, with
  their slew and the five router violations there.
- A flat slice clock: the slices' registers come 50 ps after the top's at
  SS.
- IR drop at the column's register files (2.96% against the top's 2.0%).
