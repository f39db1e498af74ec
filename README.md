# AAU: append and atomic unit

The AAU executes the atomic operations and ordered append-counter increments
that pixel shaders on every die of a chiplet GPU send to their home die. It
takes one 512-bit die-to-die flit of up to four requests a cycle, orders the
flits of each rasterizer group, hashes the requests to four cache slices that
fill from the home L2, and returns up to five 96-bit results a cycle. It is
built in ASAP7 at 1.0 GHz as one top level, `aau_top`, with four instances of
one hardened partition, `aau_slice`, and 23 register-file macros.

![Routed slice](runs/img/slice_frozen_routed.png)

*`aau_slice` routed at the frozen outline (`runs/frozen_back_end.rst`): the
five register files on the south edge of its western half, the channel
above them, and the logic of the eastern half near the L2 pins.*

## Status

The design is **not signed off**. The RTL of both levels is frozen
(`74f849e`), and the outline is fixed from it at 322.434 x 230.310 um. The
slice is routed at that outline with no router violation and has a GDS,
its abstract, Liberty views and budget. It was rebuilt from an empty build
folder with a repair stage after routing (`runs/slice_repair_after_routing.rst`,
`6b65cff`); its first run buffered a clock trunk; the second (`dcc26f7`)
leaves clock nets alone and routed clean, with hold nearly met but setup at
SS worse on six endpoints. Its full sign-off run is in the same record,
with every miss in `signoff/pending`. The top's second pass
(`runs/top_second_pass.rst`, `5bc9673`) spreads the column at the slice's
density and routes the clock on M4 to M7: it routes in detail with 5
router violations left after a bound of 10 passes (23,996 in the full pass),
and has a final database and GDS. Its extracted setup is -76.0 ps at SS and
its hold -283.4 ps at SS and -215.6 ps at FF, unrepaired. Sign-off has
run all its timing checks and most of the others on that final data: sdc,
constrained, exceptions, structure, crossings, equivalence, the RTL
comparison, the netlist simulations and power pass, and slack, clocks,
electrical, routing and IR (2.96% against the top's 2.0%) are open. The
top's third pass (`runs/top_third_pass.rst`, `91d4ffc`) widens the
feedthrough band from 54 to 80 um, because the router took 157 of the 544
links off M7, and repairs hold at the tree and global-route stages: after
the tree stage hold is -37.6 ps at SS and -49.5 ps at FF (from -103.4 and
-79.0 ps before repair). Its global-route stage passed on the third run
(setup -37.7 ps at SS, hold -39.6 ps at SS and -79.8 ps at FF, on two
feedthrough links into the late north station). Detailed routing (8 passes)
left 2,622 violations, 2,494 of them in the south station, whose rows are
80 to 82% full of the feedthrough inputs' hold buffers. On the extracted
routes setup is -77.0 ps at SS and hold -30.5 ps at SS and -65.9 ps at FF.
The new repair stage after routing brought these to -40.7 ps, +13.1 ps and
+5.0 ps on estimates, but its routing did not converge (13,543 violations
after one pass) and was stopped, so the pass has no final database. The
fourth pass (`runs/top_fourth_pass.rst`, `30895f7`), rebuilt from an
empty build folder, gives each feedthrough station a clock root fed at the
mean arrival, delays each feedthrough input by the kit's slowest hold
buffers, and repeats each feedthrough link once, dealt in turn to the
three channels. Its tree stage leaves setup at -29.4 ps at SS and hold at
-17.7 ps at SS and -48.6 ps at FF. Its global route overflows by 32 (87 in
the third pass, 19,028 with all repeaters under their registers in the
middle channel), and after the stage's repair hold is met on the router's
estimate (+7.1 ps at SS, +4.8 ps at FF) with setup at -50.1 ps at SS. Its
detailed routing leaves 44 violations after 10 passes (2,622 in the third
pass), at the slices' east edge and in the column, and none in the south
strip. On the extracted routes setup is -92.7 ps at SS and hold -43.3 ps
at SS and -20.8 ps at FF. The repair after routing then converged to 25
router violations, with hold -3.4 ps at FF and setup -96.2 ps at SS (TNS
-325.3 ps), but its database was deleted by the stage's failed check, so
the final stage and sign-off of this pass have not run. The figures below name the run and the commit that gave them.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 1.0 GHz at SS | routed, without repair: -57.0 ps at SS (TNS -296.9 ps); after the repair after routing: -145.3 ps on 6 endpoints (TNS -420.3 ps) | `runs/slice_repair_after_routing.rst`, `dcc26f7` |
| core clock, top | 1.0 GHz at SS | second pass, final data (sign-off run of the timing and layout checks, 5 router violations left): setup -76.0 ps at SS on 64 endpoints; third pass after detailed routing (extracted, `91d4ffc`, `runs/top_third_pass.rst`): -77.0 ps at SS; fourth pass after the tree stage's repair (placement parasitics, `30895f7`, `runs/top_fourth_pass.rst`): -29.4 ps at SS, after global routing and its repair: -50.1 ps at SS, after detailed routing (extracted, 44 router violations left): -92.7 ps at SS | `runs/top_second_pass.rst`, `5bc9673` |
| hold | met at SS and FF | slice routed: -46.3 ps at FF without repair, -13.3 ps on 3 endpoints after the repair after routing (`runs/slice_repair_after_routing.rst`, `dcc26f7`); top second pass, final data (sign-off run): -283.4 ps at SS and -215.6 ps at FF, not repaired; top third pass after the tree stage's repair: -37.6 ps at SS and -49.5 ps at FF, after detailed routing (extracted, 2,622 router violations left): -30.5 ps at SS and -65.9 ps at FF (`runs/top_third_pass.rst`, `91d4ffc`); top fourth pass after the tree stage's repair: -17.7 ps at SS and -48.6 ps at FF, after global routing and its repair: +7.1 ps at SS and +4.8 ps at FF on the router's estimate, after detailed routing (extracted): -43.3 ps at SS and -20.8 ps at FF (`runs/top_fourth_pass.rst`, `30895f7`) | `runs/top_second_pass.rst`, `5bc9673` |
| throughput | at least 3,900 results per 1,000 cycles | 4,000 | workload run, `9c22384` |
| hit latency | at most 12 cycles | 9 | workload run, `9c22384` |
| feedthrough | exactly two cycles | every beat two cycles later, across core resets | feedthrough run, `9c22384` |
| slice size | about 22,000 cells, `MISS_ENTRIES` 8 to 24 | 21,620 at synthesis, `MISS_ENTRIES` = 16 | `runs/slice_sizing.rst` |
| top size | at most 48,000 cells (1.5 times 32,000) | 44,893 at synthesis | `runs/frozen_back_end.rst` |
| scan | full scan, chains of at most 800 | slice 8 chains of 565 and 566; top 17 `core_clk` chains of 767 or 768 and one `fab_clk` chain of 98; all 50 chains shifted in simulation through the final netlists of the top's second pass and the routed slice | `sim/README.rst`, `runs/top_second_pass.rst` |
| SLVT share | at most 25% at each level | slice 0.9% (routed), top 2.5% (second pass, final) | `runs/frozen_back_end.rst`, `runs/top_second_pass.rst` |
| outline | 1.4:1 from 53% slice utilization at RTL freeze | 322.434 x 230.310 um (74,260 um2), 1.400:1; slice placed at 53.1% | `doc/plan.rst`, `runs/frozen_back_end.rst` |
| channels | at most 12 um | 4.572 um | `runs/frozen_back_end.rst` |
| layers | slice M1 to M6, top to M7, M8 and M9 for power | slice routed on M2 to M6 with no router violation; top routed on M2 to M7 with 5 router violations left after a bound of 10 passes (`runs/top_second_pass.rst`) | `runs/frozen_back_end.rst`, `5bc9673` |
| static IR drop | at most 3% per rail (slice 1.0%, top 2.0%) | slice 1.20% on VDD, 1.06% on VSS (sign-off, slice after the repair after routing); top 2.96% on VDD, 2.88% on VSS (sign-off, second pass); 4.16% in all | `runs/slice_repair_after_routing.rst`, `runs/top_second_pass.rst` |
| four-state reset check | no control output unknown after reset | final netlists of the top's second pass and the routed slice pass both reset orders | `runs/top_second_pass.rst`, `b6de715` |
| coverage | at least 90% of lines and branches | top 99.73% and 99.47%, slice 100% and 99.69%, in CI | `make ci` |
| flat timing | both corners, no budget relaxed | final data of the top's second pass with the routed slice: setup -76.0 ps at SS, hold -283.4 ps at SS and -215.6 ps at FF in both modes (fails) | `runs/top_second_pass.rst`, `5bc9673` |
| sign-off | `SIGNOFF PASS` at both levels | slice after the repair after routing (`dcc26f7`): `SIGNOFF OPEN`, 23 checks pass (DRC, LVS, equivalence, gate-level bench and mutants among them), misses in slack, clocks, electrical and IR, all in `signoff/pending` (`runs/slice_repair_after_routing.rst`); top: lock, design, bench, coverage and mutants pass in CI; on the second pass's final data placement, macros, grid, antenna, corners, parasitics, sdc, constrained, exceptions, structure, crossings, equiv, rtl, gatesim and power pass, and slack, clocks, electrical, routing (the 5 router violations) and IR are open (`runs/top_second_pass.rst`); size, DRC, LVS and the project group (rebuilt, levels, goals, faults, record) not run on the top | `runs/frozen_back_end.rst` |

Closed: the specification and plan (`doc/`), the Murphi models of the
ordering protocol and the slice pipeline, the reference model and its
directed cases, the RTL of both levels at full size and its freeze, the
testbench's eleven runs, mutants and coverage of both levels, the outline at
RTL freeze, the slice's flow to GDS and views at that outline, the scan
shift of every chain and the four-state check on final netlists, the flat
timing and rebuild scripts, and the top's flow to GDS with its placement,
macros, grid, antennas, corners, parasitics, constraints, exceptions,
structure, crossings, equivalence, netlist simulations and power passing
sign-off.

Open: repair of the slice after routing (setup on six endpoints, whose
cause is a detoured wire of a new hold buffer, hold on three, slew at four
to six pins, port skew) and its IR share; detailed routing, repair and
sign-off of the top's fourth pass; the top's setup on clock-gate enables
and at ``l2_s0_rd_valid``, its IR drop at the column's register files, its
DRC and LVS; flat timing, which fails on the same hold
misses; and `make signoff` from a clean build folder, which takes longer
than a working session (the slice and the top each need about four hours). The directed
cases that the reference model computes (`tests/cases/model_*`) are checked
by its own tests but not read by the testbench.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make place-slice` | slice synthesis, floorplan, scan swap, power grid, placement and chains |
| `make abstract-slice` | the slice's abstract LEF and Liberty views for the top |
| `make place-top` | top synthesis, floorplan, scan swap, power grid, placement and chains |
| `make cts-slice`, `make route-slice`, `make views-slice` | the slice's clock tree, routing, and its GDS and views |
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
