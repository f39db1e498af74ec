# AAU: append and atomic unit

The AAU executes the atomic operations and ordered append-counter increments
that pixel shaders on every die of a chiplet GPU send to their home die. It
takes one 512-bit die-to-die flit of up to four requests a cycle, orders the
flits of each rasterizer group, hashes the requests to four cache slices that
fill from the home L2, and returns up to five 96-bit results a cycle. It is
built in ASAP7 at 1.0 GHz as one top level, `aau_top`, with four instances of
one hardened partition, `aau_slice`, and 23 register-file macros.

![Routed top](runs/img/top_ninth_pass_final.png)

*`aau_top` routed, ninth pass (`runs/top_ninth_pass.rst`): the column
of the top's logic and its register files on the west, the four slices
with channels between them, the feedthrough stations in the south and
north strips, and the links on M7 over the slices.*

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
(`runs/slice_writeback_eco.rst`). A new layout of the repaired slice
netlist overflowed by 9,638 at global routing, against 94 for the frozen
netlist. The bench checks all three repairs and fails on the RTL before
them. The shift SDCs of both levels now hold the scan registers' enable
pins rather than `scan_en`, so every register is timed in shift mode, and
the flat-timing verdict fails on any unconstrained endpoint
(`runs/shift_constraints.rst`, `8ecab0a`).

The slice's writeback ECO is laid out and judged
(`runs/slice_writeback_eco.rst`, `3c5fc0b`). Its stage adds the new term
with seven cells and three delay cells on the frozen slice's repaired
database and routes 20 nets again with no router violation. Sign-off's
equivalence check proves the final netlist against the synthesis of the
patched RTL, and its frozen check finds the ports, tree, pins and outline
kept. The slice's run is `SIGNOFF OPEN` with 24 checks passed. What stays
open is the frozen slice's own misses, to within 2 ps of their earlier
figures (setup -143.6 ps at SS on six endpoints, hold -13.3 ps at FF on
three scan-in endpoints, port skew, slew at four to six pins and its IR
share). An earlier routed run of the ECO missed hold by 80.9 ps at FF and
failed equivalence, because its new term was not cleared in reset; both
are repaired in the stage.

The top's ninth pass (`runs/top_ninth_pass.rst`, `55c7b3e`) is its
latest one and runs on the repaired RTL with views of the repaired slice.
Global routing gave overflow 18. Detailed routing was stopped after seven
passes with 1,008 violations (3.6 hours at 12 threads), and the repair
after routing with three more passes left 1,244 (the flow now bounds both
stages' passes). The final data read -65.5 ps at SS and +4.9 ps of hold
at FF in the flow. Its whole sign-off run is described in the record and
below. Against the seventh pass it closes hold at SS and brings hold at FF
to -0.1 ps, but leaves ten times the router violations (104 LVS shorts),
and its IR drop of 2.89% on VDD breaks the top's 2.0% share, which the
seventh pass met; the cause of that rise was not looked into.

The top's seventh pass (`runs/top_seventh_pass.rst`, flow `e16d26e`,
routing `9370748`) ran on the RTL before the repairs. It has the fourth pass's 80 um
feedthrough band, the fifth pass's M8 and M9 grid (pairs of 2 um straps
every 10 um, bumps on a 30 um grid) and its clock feed for the five
registers beside the east pins, and the north feedthrough station aimed
30 ps before the mean arrival. The global router counts only about two
free M7 tracks in each gcell over the slices, where the detailed router
finds seven, and sent 426 of the 1,086 link nets through the east margin
or the column; `flow/top_link_guides.tcl` gives those nets a straight M7
column of their own before detailed routing. Detailed routing then
converged to 114 violations in ten passes (the fifth pass 2,912), and the
repair after routing left 107. Its whole sign-off run passes 21 checks,
and its drop items meet the top's IR share (1.74% on VDD, 1.60% on VSS),
as do the east outputs' setup and clock slew. It leaves open setup
-55.9 ps at SS on 29 endpoints, hold -0.5 ps at FF on one, port skew
(81 ps at SS, 60 ps at TT, met at FF), slew on 128 pins, the router's
leftovers with 20 shorts in LVS and 10 DRC markers of M6.AUX.3 at the
slices' east edge, and levels. All are in `signoff/pending`.

The fourth pass (`runs/top_fourth_pass.rst`, `f404530`) has the earlier
whole sign-off run. The fifth and sixth passes widened the band to 150 um
and did not route (`runs/top_fifth_pass.rst`, `runs/top_sixth_pass.rst`).
The figures below name the run and the commit that gave them.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 1.0 GHz at SS | routed, without repair: -57.0 ps at SS (TNS -296.9 ps); after the repair after routing and the writeback ECO (sign-off): -143.6 ps on 6 endpoints (TNS -412.1 ps) | `runs/slice_writeback_eco.rst`, `3c5fc0b` |
| core clock, top | 1.0 GHz at SS | ninth pass, final data (sign-off): setup -65.5 ps at SS on 45 endpoints (TNS -1,141 ps, `u_order.take_last_reg` to the enable of `u_order.u_last_gate`) | `runs/top_ninth_pass.rst`, `55c7b3e` |
| hold | met at SS and FF | slice: -13.3 ps at FF on 3 scan-in endpoints after the writeback ECO (sign-off, `runs/slice_writeback_eco.rst`, `3c5fc0b`); top ninth pass, final data (sign-off): met at SS, -0.1 ps at FF on one endpoint (`scan_in[46]` to `d2d_tx_flit[269]_reg/SI`) in both modes | `runs/top_ninth_pass.rst`, `55c7b3e` |
| throughput | at least 3,900 results per 1,000 cycles | 4,000 | workload run, `dc48c03` |
| hit latency | at most 12 cycles | 9 | workload run, `dc48c03` |
| feedthrough | exactly two cycles | every beat two cycles later, across core resets | feedthrough run, `dc48c03` |
| slice size | about 22,000 cells, `MISS_ENTRIES` 8 to 24 | 21,620 at synthesis, `MISS_ENTRIES` = 16 | `runs/slice_sizing.rst` |
| top size | at most 48,000 cells (1.5 times 32,000) | 45,340 at synthesis of the repaired RTL (44,893 at the freeze) | `runs/top_eighth_pass.rst`, `c6990b4` |
| scan | full scan, chains of at most 800 | slice 8 chains of 565 and 566; top 17 `core_clk` chains of 767 or 768 and one `fab_clk` chain of 98; all 50 chains shifted in simulation through the final netlists of the top's ninth pass and the slice with the writeback ECO | `sim/README.rst`, `runs/top_ninth_pass.rst` |
| SLVT share | at most 25% at each level | slice 1.1%, top 3.6% of cells (final data of the ninth pass, `flow/check_targets.py`) | `runs/top_ninth_pass.rst`, `55c7b3e` |
| outline | 1.4:1 from 53% slice utilization at RTL freeze | 322.434 x 230.310 um (74,260 um2), 1.400:1; slice placed at 53.1% | `doc/plan.rst`, `runs/frozen_back_end.rst` |
| channels | at most 12 um | 4.572 um | `runs/frozen_back_end.rst` |
| layers | slice M1 to M6, top to M7, M8 and M9 for power | slice routed on M2 to M6 with no router violation; top routed on M2 to M7, 1,244 router violations left (ninth pass; 107 in the seventh) | `runs/slice_repair_after_routing.rst`, `runs/top_ninth_pass.rst` |
| static IR drop | at most 3% per rail (slice 1.0%, top 2.0%) | slice 1.20% on VDD, 1.06% on VSS (writeback ECO, `3c5fc0b`); top ninth pass 2.89% on VDD, 2.59% on VSS with each slice's own power, worst at `u_slice0` (sign-off; seventh pass 1.74% and 1.60%); 4.09% in all on VDD | `runs/slice_writeback_eco.rst`, `runs/top_ninth_pass.rst` |
| four-state reset check | no control output unknown after reset | final netlists of the top's ninth pass and the slice with the writeback ECO pass both reset orders | `runs/top_ninth_pass.rst`, `55c7b3e` |
| coverage | at least 90% of lines and branches | top 99.74% and 99.52%, slice 100% and 99.72%, in CI | `runs/mutants.rst`, `dc48c03` |
| flat timing | both corners, no budget relaxed | ninth pass with the slice's writeback ECO: setup -134.7 ps at SS on 69 endpoints, the worst inside the slices (`token_active_reg`, the slice's own miss), +50.6 ps on the worst path across a slice boundary; hold -14.7 ps at FF on 13 endpoints, the worst inside the slices, +13.9 ps at SS; no unconstrained endpoint; shift mode passes at SS and fails at FF on the same hold paths | `runs/top_ninth_pass.rst`, `55c7b3e` |
| sign-off | `SIGNOFF PASS` at both levels | slice with the writeback ECO (`3c5fc0b`): `SIGNOFF OPEN`, 24 checks pass (equivalence with the patched RTL and the frozen check among them), misses in slack, clocks, electrical and IR (`runs/slice_writeback_eco.rst`); top ninth pass (`55c7b3e`), whole run: equivalence, gate-level bench, mutants, crossings, power and 12 more checks pass (17); IR drop fails (2.89% on VDD); routing, DRC (69 markers on the sampled windows), LVS, slack and electrical are open, each in `signoff/pending`; its clock, constraint and level checks had not ended when this table was written, and the seventh pass's figures stand for them | `runs/top_ninth_pass.rst`, `55c7b3e` |

Closed: the specification and plan (`doc/`), the Murphi models of the
ordering protocol and the slice pipeline, the reference model and its
directed cases, the RTL of both levels at full size, its freeze and the
three repairs after it, the testbench's eleven runs with checks of those
repairs, mutants and coverage of both levels, the outline at RTL freeze,
the slice's flow to GDS and views at that outline, the top's flow to GDS
with a whole sign-off run, the shift SDCs that time every register, the
scan shift of every chain and the four-state check on final netlists, and
the flat timing and rebuild scripts.

Open: at the top's ninth pass, the router's 1,244 violations (M6, M7 and
V6 where feedthrough links cross the channels between the slices, and M2
and M3 in the column) with the 104 LVS shorts that they make, its IR drop
(2.89% on VDD), setup at SS (-65.5 ps), hold at FF (-0.1 ps), the links'
slew (128 pins) and the items that its sign-off run lists, each with its
figure in `signoff/pending`. The top's detailed routing takes over three
hours for seven passes on this machine, two to three times the seventh
pass's time, for reasons not yet found. In the slice, setup on six
endpoints (the detoured wires of the repair after routing), hold on
three, slew at four to six pins, port skew and its IR share. Flat timing
fails on the slice's own setup and hold misses. `make signoff` from a
clean build folder takes longer than a working session (the slice about
four hours, the top about six). The directed cases that the reference
model computes (`tests/cases/model_*`) are checked by its own tests but
not read by the testbench.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make place-slice` | slice synthesis, floorplan, scan swap, power grid, placement and chains |
| `make abstract-slice` | the slice's abstract LEF and Liberty views for the top |
| `make place-top` | top synthesis, floorplan, scan swap, power grid, placement and chains |
| `make cts-slice`, `make route-slice`, `make views-slice` | the slice's clock tree, routing, and its GDS and views |
| `make eco-rtl`, `make eco-synth-slice`, `make eco-rtl-slice` | the RTL copy with the patches of `eco/` applied, its synthesis for the equivalence check, and the writeback ECO on the repaired slice |
| `make cts-top`, `make route-top`, `make eco-top`, `make final-top` | the top's clock tree, routing, repair after routing and GDS |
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
