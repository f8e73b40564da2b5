Flat timing in shift (runs flat-shift-1 and flat-shift-2)
=========================================================

Run ``flat-shift-1`` is ``make flat-timing`` on the routed netlists and
SPEF of ``release-1``, once with the script of commit 4e1f1b8 and once with
that of commit 68ba8f2. Both read the same views, so every difference below
comes from the script. Run ``flat-shift-2`` repeats the second with the
script of commit 856e9c4, which removes the condition line by line.

Cause
-----

In ``release-1`` flat timing passed, but it left 4,096 endpoints
unconstrained in ``shift`` at SS and at FF, while sign-off found none at
either level with the same SDC. Each is the scan input of a register behind
one of the partitions' 512 clock gates (128 in each partition, 8 registers
on each gate)::

  unconstrained endpoints: 4096
    u_part0/g_lane[0].u_lane/u_range/g_entry[0].value[1]$_DFF_P_/SI

In shift, ``scan_mode`` is held at 1, and it drives SE of every gate. The
kit's ``ICGx1_ASAP7_75t_R`` gives CLK to GCLK three arcs. The only one
with a rising delay has no condition. The two others are falling arcs under
``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA treats the arc
without a condition as the default of the conditional ones and disables it
once one of their conditions is true, which SE at 1 makes the first one.
``report_edges`` on the gate of ``g_entry[0]`` in ``u_part0``, lane 0::

  CLK -> GCLK combinational
    Disabled by constant
    ^ -> ^ 24.80:27.76
    v -> v 24.07:26.56
  CLK -> GCLK combinational
    Disabled by constant
    Condition: !ENA*!SE
    v -> v 24.07:26.56
  CLK -> GCLK combinational
    Condition: ENA+(!ENA*SE)
    v -> v 23.81:26.26

``report_disabled_edges`` names the constant on SE for both disabled arcs,
in 1,024 lines for the 512 gates::

  u_part0/g_lane[0].u_lane/u_range/g_entry[0].u_gate/u_icg CLK GCLK constant SE=1
  u_part0/g_lane[0].u_lane/u_range/g_entry[0].u_gate/u_icg CLK GCLK when: !ENA*!SE constant SE=1

The gated clock then carries only the falling edge of ``clk_core``, and the
rising-edge scan flops behind it check nothing (``report_arrival`` at SS)::

  gate CLK    (clk_core ^) r 285.92:328.38 f ---:---
              (clk_core v) r ---:--- f 5305.56:5350.05
  gate GCLK   (clk_core v) r ---:--- f 5328.18:5377.63
  flop CLK    (clk_core v) r ---:--- f 5380.73:5437.71

The script's old comment had it that no edge passes a gate whose enable is
held at 1. In fact the falling edge passes, and the constant is on SE.

Sign-off reads a run-time copy of the kit's Liberty files in which the
condition of the falling arc is removed, for an ASAP7 block whose layout
holds ICG cells. Its copies of the partition's SEQ files differ from the
kit's in those lines alone, 10 in each file, so the partition's sign-off
times every gated register. The top's own netlist has no clock gate, and
its sign-off times the partitions by their abstracts. Flat timing read the
kit's files as they are. In ``func`` SE is 0 and ENA is free, so the
condition is never constant there.

Fix
---

Each flat timing session now reads copies of its corner's Liberty files,
written to ``liberty/slow`` or ``liberty/fast`` in its output folder, in
which the line ``when : "(ENA) + (!ENA * SE)";`` is left out wherever it
follows ``timing_type : combinational_fall;``. That is 30 arcs in the three
SEQ files of a corner. The internal power groups keep the same condition.
The falling arc then holds at all times, no condition disables the default
arc, and both edges pass the gate. A session also fails now on any
unconstrained endpoint in either mode, with a line such as ``1 endpoint
unconstrained, none allowed``.

Results
-------

Both runs passed all four sessions, each with an output folder of its own
(``FLAT_TIMING_DIR``), in about 6.5 minutes each. Before, at commit 4e1f1b8::

  PASS shift slow: setup WNS +205.3 ps, TNS 0.0 ps, 0 failing of 27702; hold WNS +19.6 ps, TNS 0.0 ps, 0 failing; 4096 unconstrained endpoints; 0 unannotated drivers with loads
  PASS shift fast: setup WNS +568.3 ps, TNS 0.0 ps, 0 failing of 27702; hold WNS +3.1 ps, TNS 0.0 ps, 0 failing; 4096 unconstrained endpoints; 0 unannotated drivers with loads

After, at commit 68ba8f2::

  PASS shift slow: setup WNS +205.3 ps, TNS 0.0 ps, 0 failing of 36046; hold WNS +19.6 ps, TNS 0.0 ps, 0 failing; 0 unconstrained endpoints; 0 unannotated drivers with loads
  PASS shift fast: setup WNS +568.3 ps, TNS 0.0 ps, 0 failing of 36046; hold WNS +3.1 ps, TNS 0.0 ps, 0 failing; 0 unconstrained endpoints; 0 unannotated drivers with loads
  PASS flat timing of sampler, 0 of 4 sessions failed

Run ``flat-shift-2`` (commit 856e9c4) gave the same four lines and the same
figures in every class, and its reports read "clock gates: 512 ICG cells, 30
falling arc conditions removed" at each corner.

The figures of ``func`` are the same in both runs. In ``shift`` the 4,096
registers and their inputs are now timed, and they fall in the class
``partition``, whose endpoint count now equals that of ``func``. No class
across the boundary changed, so none of the newly timed endpoints has its
worst path from outside its own partition, and the boundary hops of the
chains were timed before as well.

.. list-table:: ``shift``, hold slack in ps and endpoints
   :header-rows: 1

   * - figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - unconstrained endpoints
     - 4,096
     - 0
     - 4,096
     - 0
   * - endpoints with a setup check
     - 27,702
     - 36,046
     - 27,702
     - 36,046
   * - partition, endpoints
     - 11,898
     - 20,242
     - 11,691
     - 20,035
   * - partition, hold
     - +27.0
     - +27.0
     - +6.4
     - +6.2
   * - top to partition, hold
     - +53.4
     - +53.4
     - +7.6
     - +7.6
   * - partition to top, hold
     - +45.1
     - +45.1
     - +18.2
     - +18.2
   * - partition to partition, hold
     - +249.4
     - +249.4
     - +127.6
     - +127.6
   * - top, hold
     - +25.5
     - +25.5
     - +4.7
     - +4.7
   * - ports, hold
     - +19.6
     - +19.6
     - +3.1
     - +3.1

The one figure that moved is the partition's hold at FF. Its worst path now
ends on a newly timed register, from
``u_part1/u_phase_table/g_entry[49].value[6]`` to
``u_part1/g_lane[0].u_lane/u_range/g_entry[4].value[1]/SI``, at +6.2 ps,
against the partition's own shift hold of +5.2 ps at FF in sign-off. Setup
slack is the same in every class. The register from which the port budgets
of ``clk_core`` count has moved, since the mean clock arrival now includes
the gated registers (at FF, ``u_part0/u_phase_table/g_entry[20].value[6]``
in place of ``u_part0/u_sequencer/read_offset[0]``), and the port classes
read the same slack.

Fault
-----

The top's faults now include ``scan_in[4]`` without its input delay in
``shift``. In a copy of the project with that patch, flat timing in
``shift`` at SS fails on the first register of chain 4::

  FAIL shift slow: setup WNS +205.3 ps, TNS 0.0 ps, 0 failing of 36045; hold WNS +19.6 ps, TNS 0.0 ps, 0 failing; 1 unconstrained endpoints; 0 unannotated drivers with loads
    1 endpoint unconstrained, none allowed

  unconstrained endpoints: 1
    u_request_port/spare_data[43]$_DFFE_PP_/SI

The script of commit 4e1f1b8 passed the same copy with 4,097 unconstrained
endpoints. The script of commit 856e9c4 failed it with the same two lines.

Not checked
-----------

* The fault was run by its command in a copy of the project, and then
  planted by ``signoff run --release`` on the top (run ``signoff-top-2``),
  where it failed with "unconstrained, none allowed".
* The copy depends on the exact text of the condition in the kit's files.
  If that text changes, no copy is written, and the session then fails on
  the 4,096 unconstrained endpoints.
* Flat timing covers SS and FF only, as before.
