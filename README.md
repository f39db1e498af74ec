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
with every miss in `signoff/pending`. The top's full pass
(`runs/top_full_pass.rst`, `8e1f0a7`) is placed, has its clock trees and is
globally routed at the frozen outline with no overflow; its hold is not
repaired, and its detailed routing, bounded to two passes, left 23,996
violations, nearly all in the densely placed column on M2 to M4. Its
final database and first GDS exist (extracted setup -33.7 ps at SS, hold
-190.2 ps at SS and -144.1 ps at FF), but no sign-off run of the top has
been made on them, so every layout and timing check of the top is open. The figures below name the run and the commit that gave them.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 1.0 GHz at SS | routed, without repair: -57.0 ps at SS (TNS -296.9 ps); after the repair after routing: -145.3 ps on 6 endpoints (TNS -420.3 ps) | `runs/slice_repair_after_routing.rst`, `dcc26f7` |
| core clock, top | 1.0 GHz at SS | final data of the full pass (partial sign-off run, router violations left): setup -33.7 ps at SS on 19 endpoints | `runs/top_full_pass.rst`, `8e1f0a7` |
| hold | met at SS and FF | slice routed: -46.3 ps at FF without repair, -13.3 ps on 3 endpoints after the repair after routing (`runs/slice_repair_after_routing.rst`, `dcc26f7`); top final data (partial sign-off run): -179.5 ps at SS and -134.1 ps at FF, not repaired (cause in the run record) | `runs/top_full_pass.rst`, `8e1f0a7` |
| throughput | at least 3,900 results per 1,000 cycles | 4,000 | workload run, `9c22384` |
| hit latency | at most 12 cycles | 9 | workload run, `9c22384` |
| feedthrough | exactly two cycles | every beat two cycles later, across core resets | feedthrough run, `9c22384` |
| slice size | about 22,000 cells, `MISS_ENTRIES` 8 to 24 | 21,620 at synthesis, `MISS_ENTRIES` = 16 | `runs/slice_sizing.rst` |
| top size | at most 48,000 cells (1.5 times 32,000) | 44,893 at synthesis | `runs/frozen_back_end.rst` |
| scan | full scan, chains of at most 800 | slice 8 chains of 565 and 566; top 17 `core_clk` chains of 767 or 768 and one `fab_clk` chain of 98; all 50 chains shifted in simulation through the placed top and the routed slice | `sim/README.rst`, `runs/frozen_back_end.rst` |
| SLVT share | at most 25% at each level | slice 0.9% (routed), top 3.2% (global route) | `runs/frozen_back_end.rst`, `runs/top_full_pass.rst` |
| outline | 1.4:1 from 53% slice utilization at RTL freeze | 322.434 x 230.310 um (74,260 um2), 1.400:1; slice placed at 53.1% | `doc/plan.rst`, `runs/frozen_back_end.rst` |
| channels | at most 12 um | 4.572 um | `runs/frozen_back_end.rst` |
| layers | slice M1 to M6, top to M7, M8 and M9 for power | slice routed on M2 to M6 with no router violation; top globally routed on M2 to M7 with no overflow, and in detail with 23,996 violations left (`runs/top_full_pass.rst`) | `runs/frozen_back_end.rst` |
| static IR drop | at most 3% per rail (slice 1.0%, top 2.0%) | slice 1.20% on VDD, 1.06% on VSS (sign-off, slice after the repair after routing); top not run | `runs/slice_repair_after_routing.rst` |
| four-state reset check | no control output unknown after reset | synthesized netlists and placed top with placed slice pass both reset orders; placed top with the routed slice netlist fails (open) | `sim/README.rst` |
| coverage | at least 90% of lines and branches | top 99.73% and 99.47%, slice 100% and 99.69%, in CI | `make ci` |
| flat timing | both corners, no budget relaxed | not run on final data: the top has no routed database yet | `flow/flat.mk` |
| sign-off | `SIGNOFF PASS` at both levels | slice after the repair after routing (`dcc26f7`): `SIGNOFF OPEN`, 23 checks pass (DRC, LVS, equivalence, gate-level bench and mutants among them), misses in slack, clocks, electrical and IR, all in `signoff/pending` (`runs/slice_repair_after_routing.rst`); top: lock, design, bench, coverage and mutants pass in CI, the rest open | `runs/frozen_back_end.rst` |

Closed: the specification and plan (`doc/`), the Murphi models of the
ordering protocol and the slice pipeline, the reference model and its
directed cases, the RTL of both levels at full size and its freeze, the
testbench's eleven runs, mutants and coverage of both levels, the outline at
RTL freeze, the slice's flow to GDS and views at that outline, the scan
shift of both levels' chains, the flat timing and rebuild scripts, and the
top through global routing.

Open: repair of the slice after routing (setup on six endpoints, hold on three, slew at four to six pins, port skew);
the top's hold, which its clock tree misses at the input ports (feeding the
port registers' branches from earlier tree nets moved the misses to their
successors and was withdrawn), its detailed routing (23,996 violations left in the column) and its sign-off; flat timing on final data; the four-state check
with the routed slice netlist. The directed cases that the reference model
computes (`tests/cases/model_*`) are checked by its own tests but not read
by the testbench.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make place-slice` | slice synthesis, floorplan, scan swap, power grid, placement and chains |
| `make abstract-slice` | the slice's abstract LEF and Liberty views for the top |
| `make place-top` | top synthesis, floorplan, scan swap, power grid, placement and chains |
| `make cts-slice`, `make route-slice`, `make views-slice` | the slice's clock tree, routing, and its GDS and views |
| `make cts-top`, `make route-top`, `make final-top` | the top's clock tree, routing and GDS |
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
