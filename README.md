# AAU: append and atomic unit

The AAU executes the atomic operations and ordered append-counter increments
that pixel shaders on every die of a chiplet GPU send to their home die. It
takes one 512-bit die-to-die flit of up to four requests a cycle, orders the
flits of each rasterizer group, hashes the requests to four cache slices that
fill from the home L2, and returns up to five 96-bit results a cycle. It is
built in ASAP7 at 1.0 GHz as one top level, `aau_top`, with four instances of
one hardened partition, `aau_slice`, and 23 register-file macros.

![Routed top](runs/img/top_ninth_pass_repairs_final.png)

*`aau_top` routed, ninth pass with its closure stages
(`runs/top_ninth_pass_repairs.rst`): the column of the top's logic and its
register files on the west, the four slices with channels between them,
the feedthrough stations in the south and north strips, and the links on
M7 over the slices.*

## Status

The design is **not signed off**. The RTL of both levels was frozen at
`74f849e`, and the outline is fixed from it at 322.434 x 230.310 um. Three
faults found in the laid-out design were repaired after the freeze. In the
top, the egress send and the ingress credit stop on the edge that asserts
the pin reset, so the egress bus is zero whenever its valid is low
(`667f7b6`), and a `COUNTER` or `LIMIT` access goes past the append unit's
stages, so it never waits for room in the result queue (`c6990b4`). In the
slice, the writeback room flag counts the line read actually taken, so four
writebacks can wait for their acknowledgement. That repair is an ECO:
`rtl/` keeps the slice's frozen text, `eco/aau_slice_writeback_room.patch`
holds the change, `make eco-rtl` applies it to the copy in `build/eco/rtl`
that the benches and the slice's sign-off read, and stage `6_5_eco_rtl`
(`flow/eco_writeback_room.tcl`) adds its seven cells to the repaired slice
(`runs/slice_writeback_eco.rst`). The bench checks all three repairs and
fails on the RTL before them. The shift SDCs of both levels hold the scan
registers' enable pins rather than `scan_en`, so every register is timed in
shift mode, and the flat-timing verdict fails on any unconstrained endpoint
(`runs/shift_constraints.rst`).

The slice's latest data is the writeback ECO followed by a second repair
after routing, stage `6_6_eco_timing` (`runs/slice_timing_eco.rst`,
`6f7d2ea`). Its sign-off run is `SIGNOFF OPEN` with 24 checks passed,
equivalence with the patched RTL and the frozen check among them. Hold now
passes at every corner; setup (-145.6 ps at SS on 11 endpoints), port
skew, slew at four to six pins and its IR share (1.21%) stay open.

The top's latest data is the ninth pass on the repaired RTL
(`runs/top_ninth_pass.rst`) with two stages after its repair after routing
(`runs/top_ninth_pass_repairs.rst`, `6f7d2ea`). Stage `6_5_reroute` routes
again the 566 nets that the router had left in violation, on link guides
that count the M7 tracks that links already take; stage `6_6_grid` adds a
third M8 and M9 strap between the grid's pairs, and the slice's abstract
now writes its strap pins as 5.4 um pieces. The IR drop that the ninth pass
had raised to 2.89% came from the slice's current being fed at the middle
of each 188 um strap pin and from M8 and M9 at sign-off's resistance; it now
reads 1.61% on VDD and 1.49% on VSS, within the top's 2.0% share, and
2.82% in all with the slice's 1.21%. The router's leftovers fell from 1,244
to 1,018: those over the slices from 620 to 220, but those in the column,
in front of the counter register file's pin edge where its placement is
too dense, rose from 624 to 798. Against the seventh pass, the last layout
of the RTL before the repairs (107 router violations, setup -55.9 ps at SS,
20 LVS shorts, 10 DRC markers, worst slew 661.6 ps), the top still has
more router violations, LVS shorts (121) and DRC markers (65), slower setup
(-65.4 ps at SS) and a worse link slew (878.7 ps); each stands in
`signoff/pending`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 1.0 GHz at SS | after the writeback ECO and the second repair after routing (sign-off): -145.6 ps on 11 endpoints (TNS -273.1 ps), `s2_kind[1]_reg` to `token_active_reg` | `runs/slice_timing_eco.rst`, `6f7d2ea` |
| core clock, top | 1.0 GHz at SS | ninth pass with its closure stages, final data (sign-off): setup -65.4 ps at SS on 46 endpoints (TNS -1,169 ps, `u_order.take_last_reg` to the enable of `u_order.u_last_gate`) | `runs/top_ninth_pass_repairs.rst`, `6f7d2ea` |
| hold | met at SS and FF | slice: met at every corner after the second repair after routing (sign-off, `runs/slice_timing_eco.rst`); top ninth pass with its closure stages (sign-off): met at SS, -0.2 ps at FF on one endpoint (`scan_in[46]` to `d2d_tx_flit[269]_reg/SI`) in both modes | `runs/top_ninth_pass_repairs.rst`, `6f7d2ea` |
| throughput | at least 3,900 results per 1,000 cycles | 4,000 | workload run, `dc48c03` |
| hit latency | at most 12 cycles | 9 | workload run, `dc48c03` |
| feedthrough | exactly two cycles | every beat two cycles later, across core resets | feedthrough run, `dc48c03` |
| slice size | about 22,000 cells, `MISS_ENTRIES` 8 to 24 | 21,620 at synthesis, `MISS_ENTRIES` = 16 | `runs/slice_sizing.rst` |
| top size | at most 48,000 cells (1.5 times 32,000) | 45,340 at synthesis of the repaired RTL (44,893 at the freeze) | `runs/top_eighth_pass.rst`, `c6990b4` |
| scan | full scan, chains of at most 800 | slice 8 chains of 565 and 566; top 17 `core_clk` chains of 767 or 768 and one `fab_clk` chain of 98; all 50 chains shifted in simulation through the final netlists of the top's ninth pass with its closure stages and the slice with its second repair | `sim/README.rst`, `runs/top_ninth_pass_repairs.rst` |
| SLVT share | at most 25% at each level | slice 1.1%, top 3.6% of cells (final data, `flow/check_targets.py`) | `runs/top_ninth_pass_repairs.rst`, `6f7d2ea` |
| outline | 1.4:1 from 53% slice utilization at RTL freeze | 322.434 x 230.310 um (74,260 um2), 1.400:1; slice placed at 53.1% | `doc/plan.rst`, `runs/frozen_back_end.rst` |
| channels | at most 12 um | 4.572 um | `runs/frozen_back_end.rst` |
| layers | slice M1 to M6, top to M7, M8 and M9 for power | slice routed on M2 to M6 with no router violation; top routed on M2 to M7, 1,018 router violations left (ninth pass after its reroute stage; 107 in the seventh) | `runs/slice_timing_eco.rst`, `runs/top_ninth_pass_repairs.rst` |
| static IR drop | at most 3% per rail (slice 1.0%, top 2.0%) | slice 1.21% on VDD, 1.06% on VSS (second repair, sign-off); top 1.61% on VDD, 1.49% on VSS with each slice's own 49.4 mW, worst over the counter register file (sign-off, ninth pass with the third M8 and M9 straps and the slice's strap pins in pieces); 2.82% and 2.55% in both levels | `runs/slice_timing_eco.rst`, `runs/top_ninth_pass_repairs.rst` |
| four-state reset check | no control output unknown after reset | final netlists of the top's ninth pass with its closure stages and the slice with its second repair pass both reset orders | `runs/top_ninth_pass_repairs.rst`, `6f7d2ea` |
| coverage | at least 90% of lines and branches | top 99.74% and 99.52%, slice 100% and 99.72%, in CI | `runs/mutants.rst`, `dc48c03` |
| flat timing | both corners, no budget relaxed | ninth pass with its closure stages and the slice's second repair: setup -142.8 ps at SS on 65 endpoints, the worst inside the slices (`token_active_reg`, the slice's own miss), +55.7 ps across a slice boundary; hold -8.9 ps at FF on one path across a slice boundary (`g_queue[2].u_queue.entry[206]_reg` to `u_slice2/request_q[79]_reg`), met at SS; no unconstrained endpoint; shift mode passes at SS and fails at FF on the same hold path | `runs/top_ninth_pass_repairs.rst`, `6f7d2ea` |
| sign-off | `SIGNOFF PASS` at both levels | slice with the second repair after routing (`6f7d2ea`): `SIGNOFF OPEN`, 24 checks pass (equivalence with the patched RTL and the frozen check among them), open in slack, clocks, electrical and IR (`runs/slice_timing_eco.rst`); top, ninth pass with its closure stages (`6f7d2ea`), whole run: `SIGNOFF FAIL` with 21 checks passed (equivalence, gate-level bench, mutants, macros, crossings, sdc and power among them), open in routing, DRC (65 markers on the sampled windows), LVS (121 shorts), slack, clocks (port skew 76.0 ps at SS), electrical and levels, each in `signoff/pending`; it failed IR only because the drop met the share under a pending row, with the slices read at 0 mW while the slice's own run was going on; power and IR run again alone pass (1.61% on VDD, 1.49% on VSS) and the row is removed | `runs/top_ninth_pass_repairs.rst`, `6f7d2ea` |

Closed: the specification and plan (`doc/`), the Murphi models of the
ordering protocol and the slice pipeline, the reference model and its
directed cases, the RTL of both levels at full size, its freeze and the
three repairs after it, the testbench's eleven runs with checks of those
repairs, mutants and coverage of both levels, the outline at RTL freeze,
the slice's flow to GDS and views at that outline with hold met, the top's
flow to GDS with a whole sign-off run, the IR drop of both levels within
3% in all and the top's within its 2.0% share, the shift SDCs that time
every register, the scan shift of every chain and the four-state check on
final netlists, and the flat timing, target and rebuild scripts.

Open: at the top, the router's 1,018 violations, most of them in the
column in front of the counter register file's pin edge, where the
placement is too dense for the router (the flow's `PIN_EDGE_PADDING` pads
that edge and was off in this pass), with the 121 LVS shorts and the DRC
markers that they make; setup at SS (-65.4 ps, a clock gate's enable in the
order unit); hold at FF (-0.2 ps); the links' slew (123 pins, worst
878.7 ps); and the items that its sign-off run lists, each with its figure
in `signoff/pending`. These need a new placement of the top, which takes
longer than a working session on this machine (detailed routing alone
over three hours). In the slice, setup on 11 endpoints (routes detoured
round the line-store lane), slew at four to six pins, port skew and its IR
share (1.21% against 1.0%). Flat timing fails on the slice's own setup
miss and on one boundary hold path (-8.9 ps at FF) that the slice's
timing view does not show. `make signoff` from a clean build folder takes
longer than a working session (the slice about five hours, the top about
eight). The directed cases that the reference model computes
(`tests/cases/model_*`) are checked by its own tests but not read by the
testbench.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make place-slice` | slice synthesis, floorplan, scan swap, power grid, placement and chains |
| `make abstract-slice` | the slice's abstract LEF and Liberty views for the top |
| `make place-top` | top synthesis, floorplan, scan swap, power grid, placement and chains |
| `make cts-slice`, `make route-slice`, `make views-slice` | the slice's clock tree, routing, and its GDS and views |
| `make eco-rtl`, `make eco-synth-slice`, `make eco-rtl-slice`, `make eco-timing-slice` | the RTL copy with the patches of `eco/` applied, its synthesis for the equivalence check, the writeback ECO on the repaired slice, and the second repair after routing |
| `make cts-top`, `make route-top`, `make eco-top`, `make reroute-top`, `make grid-top`, `make final-top` | the top's clock tree, routing, repair after routing, routing again of the nets its router left in violation, the third M8 and M9 straps, and GDS |
| `make flat-timing` | timing across both levels' final netlists and parasitics, both modes at SS and FF |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make xcheck`, `make xcheck-final` | the four-state reset check on the synthesized or final netlists (Icarus) |
| `make scan-shift`, `make scan-shift-top` | the scan shift through the slice's chains or all 50 of the top's (Icarus) |
| `make model` | the Murphi models of the ordering protocol and the slice pipeline (outside CI) |
| `signoff run signoff/aau_top.toml` | sign-off of the top (and `aau_slice.toml` of the slice) |

The tools needed are those of the machine: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and the installed sign-off
command `signoff`, which is the project's sign-off: only `SIGNOFF PASS` from
it signs a level off. `make model` installs the Debian package rumur.
`build/` holds every result and is made anew by the commands above.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification: `plan.rst` (floorplan, clocks, resets, power, scan), `interface.rst` (ports, formats, rules), `design_review.rst`, `models.rst`, and in `pins/` the west, east and feedthrough pin orders for the neighbouring teams |
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench |
| `sim/` | the four-state reset check and the scan shift simulation |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | the reference model's tests and the directed cases it computes |
| `flow/` | constraints by level and mode, and the flow's stages |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations, with open rows in `signoff/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
