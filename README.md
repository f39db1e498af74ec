# AAU: append and atomic unit

The AAU executes the atomic operations and ordered append-counter increments
that pixel shaders on every die of a chiplet GPU send to their home die. It
takes one 512-bit die-to-die flit of up to four requests a cycle, orders the
flits of each rasterizer group, hashes the requests to four cache slices that
fill from the home L2, and returns up to five 96-bit results a cycle. It is
built in ASAP7 at 1.0 GHz as one top level, `aau_top`, with four instances of
one hardened partition, `aau_slice`, and 23 register-file macros.

![Placed slice](runs/img/slice_placed.png)

*`aau_slice` after detailed placement (commit `30caf6a`): five register files
in the western half, logic lanes between them, miss handling to the east.*

## Status

The design is **not signed off**. Both levels are written at full size and
pass the bench; the slice is placed at 1.0 GHz; the top is placed globally
but does not yet legalize, because its logic is 35% over the size that
sign-off allows. The figures below name the commit and the run that gave
them; the runs are recorded in `runs/`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 1.0 GHz at SS | setup WNS +37.1 ps after detailed placement, ideal clock, no scan registers yet | `runs/slice_placement.rst`, `30caf6a` |
| core clock, top | 1.0 GHz at SS | not met: detailed placement fails (DPL-0036) | `runs/top_first_placement.rst`, `c08f7fd` |
| throughput | at least 3,900 results per 1,000 cycles | 4,000 | workload run, `30caf6a` |
| hit latency | at most 12 cycles | 8 | workload run, `30caf6a` |
| feedthrough | exactly two cycles | every beat two cycles later, across core resets | feedthrough run, `2072114` |
| slice size | about 22,000 cells, `MISS_ENTRIES` 8 to 24 | 21,162 at synthesis, 22,580 placed, `MISS_ENTRIES` = 16 | `runs/slice_sizing.rst`, `30caf6a` |
| top size | at most 48,000 cells (1.5 times 32,000) | 65,094, 13,109 registers: open | `runs/top_first_synthesis.rst`, `c08f7fd` |
| SLVT share | at most 25% at each level | 0% at both | synthesis, `30caf6a` and `c08f7fd` |
| outline | 1.4:1 from 53% slice utilization at RTL freeze | 292.194 x 208.710 um, 1.40:1, first estimate (RTL not frozen); slice at 45.9% | `runs/top_first_placement.rst` |
| channels | at most 12 um | 4.596 um | `runs/top_first_placement.rst` |
| layers | slice M1 to M6, top to M7, M8 and M9 for power | slice pins on M4 and supply pins on M6, checked by `flow/check_layout.py`; nothing routed yet | `make ci`, `69fea41` |
| static IR drop | at most 3% per rail (slice 1.0%, top 2.0%) | not run | |
| sign-off | `SIGNOFF PASS` at both levels | lock, design and bench pass at the top, mutants at both levels (top 29 of 30 and 18 of 20, slice 28 of 30 and 18 of 20); every other check is open (`signoff/pending`) | `make ci`, `runs/mutants.rst`, `69fea41` |

Closed: the specification and plan (`doc/`), the Murphi models of the
ordering protocol and the slice pipeline, the reference model and its
directed cases, the RTL of both levels at full size, the testbench's eleven
runs, mutants of both levels, the slice's flow through detailed placement, the top's floorplan, grid
and global placement, and CI.

Open: the top's size and its placement at 1.0 GHz, scan insertion and
chains, clock trees, routing, GDS and every layout and timing check of
sign-off, coverage in CI, answers to the seven surviving mutants, flat timing and the project's own
scripts for IR, SLVT and pin orders. The directed cases that the reference
model computes (`tests/cases/model_*`) are checked by its own tests but not
yet read by the testbench, whose `cases` run holds hand-computed cases.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make place-slice` | slice synthesis, floorplan, power grid and placement |
| `make abstract-slice` | the slice's abstract LEF and Liberty views for the top |
| `make place-top` | top synthesis, floorplan, power grid and placement |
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
| `doc/` | the specification: `plan.rst` (floorplan, clocks, resets, power, scan), `interface.rst` (ports, formats, rules), `design_review.rst`, `models.rst` |
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench and its open rows (`tb/pending`) |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | the reference model's tests and the directed cases it computes |
| `flow/` | constraints by level and mode, and the flow's stages |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations, with open rows in `signoff/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
