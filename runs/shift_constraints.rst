Shift-mode constraints
======================

Both shift SDCs held ``scan_en`` at 1 on the port. Every clock gate tests on
``scan_en``, and OpenSTA passes no rising edge through ``ICGx1_ASAP7_75t_R``
while its SE is held at 1 by case analysis, so every register behind a gate
had no clock edge in shift mode. ``check_setup`` did not name them as
unclocked. It reported only their paths as unconstrained endpoints, and the
path from ``scan_en`` to the gates was timed in no run. A gate feeding one
flop at SS with a 1 ns clock and 100 ps port delays shows it: with SE at 0 the
flop's D has +84.0 ps of hold slack and +875.3 ps of setup slack, and with SE
at 1 both reports say ``No paths found``.

Each shift SDC now holds SE at 1 on the scan registers (the kit's SDFH and
SDFL cells, found among ``all_registers``) and leaves ``scan_en`` free, with a
300 ps input budget from the mean clock arrival, the budget of the
functional ports in shift mode. Its path to the clock gates is then timed as
a clock-gating check. A netlist from before the scan swap has no scan
registers, and then nothing is held, so that no query matches nothing.
``flow/flat_timing.tcl`` had done the same in its own session and now reads
the shift SDC as it is. No flow stage reads the shift SDCs.

Slice figures
-------------

OpenSTA (in ``openroad``) on the slice's placed database with ideal clocks
and on its clock-tree database with propagated clocks, placement parasitics,
one corner loaded, shift SDC before and after the change:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - registers with a clock edge
     - 1,189 of 4,527
     - 4,527 of 4,527
   * - ``check_setup``
     - 5,080 unconstrained endpoints
     - clean
   * - constrained endpoints
     - 2,594
     - 9,781
   * - setup WNS, clock tree, SS
     - +6,727.6 ps
     - +6,744.2 ps
   * - hold WNS, clock tree, SS
     - +26.9 ps
     - +8.1 ps
   * - hold WNS, clock tree, FF
     - +5.1 ps
     - +2.7 ps
   * - hold WNS, placed (ideal), FF
     - -2.2 ps, 205 endpoints
     - -13.0 ps, 244 endpoints
   * - ``scan_en`` to a clock gate, setup, clock tree, SS
     - no path
     - +7,830.8 ps (``u_wb_gate.u_icg``)
   * - ``scan_en`` to a clock gate, hold, clock tree, FF
     - no path
     - +247.3 ps (``u_input_buffer.g_entry[4].u_gate.u_icg``)

No setup endpoint fails in any case, and with the tree no hold endpoint
fails. Setup moves because the port budgets count from the mean arrival of
all registers now. The worst hold after the change is a functional path that
shift mode also times, and it equals the flow's own functional figures after
the tree's repair (8.1 ps at SS, 2.7 ps at FF), because that repair already
frees ``scan_en``. The shift paths alone have a worst hold of +3.5 ps at FF
at the scan inputs, and 1,002 scan inputs stand within 10 ps.

The ``scan_en`` net reaches the farthest gate through 19 repair buffers::

    300.0  659.9 ^ input external delay
     18.0  ...   ^ input_scan_en3157/Y (BUFx12_ASAP7_75t_R)
      ... wire and load_slew buffers, BUFx16f and BUFx24 ...
          2251.4   data arrival time
          7830.8   slack (MET)

Sign-off
--------

``signoff run --early`` on the placed slice passes sdc, constrained and
exceptions with the new SDC, and its timed endpoints rise from 19,492 to
19,527 (the 35 clock gates). It also passes on the slice's synthesized
netlist, where the SDC holds nothing, and on a synthesis of the top. Sign-off
had timed the gated registers on its own before.

Flat verdict
------------

``flow/flat_timing.tcl`` now fails its verdict on any unconstrained endpoint
as well as on negative slack, and prints the reason. It was seen to fail on a
two-level netlist of 138 kit cells (four slice instances, each with a clock
gate and a scan register, and the ports that the top SDC names) whose top has
one output that no SDC names. Setup and hold were met, and the old verdict
passed it::

    flat: 1 unconstrained endpoints
    flat: func SS PASS, report in ...

The new verdict fails it, and ``make flat-timing`` stops::

    flat: 1 unconstrained endpoints
    flat: FAIL on 1 unconstrained endpoints
    flat: shift SS FAIL, report in ...
    flat: negative slack or unconstrained endpoints, see ...

The same netlist without that output passes in both modes at both corners.
With the old shift SDC it shows 67 unconstrained endpoints and fails.

Not run: the flat run on final data, and the top's shift SDC on a netlist
with scan registers, since neither a top database nor final netlists exist
yet.
