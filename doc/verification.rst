mud: verification
=================

The RTL is checked against the bit-exact reference model in ``model/`` by a
self-checking testbench, which the sign-off command runs on the RTL and on the
netlists with line and branch coverage and mutants. The project's own checks
measure the targets that sign-off does not, and each of them has a stored bad
case on which it must fail.

Testbench
---------

The bench (``tb/mud_tb.sv``) was written from the specification alone. It
drives the ports, reads the stored cases of the reference model
(``tests/cases/``), and checks every result bit for bit together with the
stream protocol. A run is chosen by its plusarg (``test=NAME``).

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - full rate on both inputs with the ring offering continuously, all nine
       slots busy, throughput figure and the full-load and idle windows for
       power
   * - ``test=gaps`` (seeds 1 and 2)
     - random valid and ready gaps
   * - ``test=backpressure``
     - long stretches of ``res_tready`` low, full buffers with every packet
       whole, and a burst that ends with ``res_tready`` low
   * - ``test=framing``
     - early, missing and late TLAST, a dropped priors packet, tag mismatch,
       the case again with no gaps, then 16 whole packets on each stream
   * - ``test=limits``
     - the estimate clip's cases, every format at its limits, non-positive
       diagonals, exact rounding ties, two configurations, then result
       variances within a few units of their rounding edges
   * - ``test=reset_compute``
     - compute reset alone in mid-traffic, both streams driven in the first
       cycle after it, the ring holding the value applied before it
   * - ``test=reset_ring``
     - ring reset alone in mid-traffic, the ring output's default from the
       third edge, ring accesses at the first two edges after it lost
   * - ``test=reset_both``
     - both resets in mid-traffic and off the clock edges, the ring released
       200 ps before an edge and shifted from the fourth edge
   * - ``test=reset_minimum``
     - each reset alone for exactly three edges of its own clock in
       mid-traffic: the compute reset with a result held and both inputs half
       taken, then again while a new ring word crosses, each followed by beats
       taken at the fifth edge, and the ring reset followed by a shift at the
       fourth edge, the defaults and then a new word reaching the results
   * - ``test=config``
     - a configuration change through the ring in mid-traffic, then the ring
       coming back to the applied word while another waits, swept across the
       end of a drain
   * - ``test=idle``
     - a long idle with the pipeline stalled, then a restart, then 16 whole
       packets on one stream before their partners, on each stream

Every run checks that the stream handshake outputs fall within 1 ps of
``rst_n`` and are first taken at the fifth edge after it rises.

Since release 1.2 the bench also checks the variance floor. In
``test=limits`` every unflagged layer at a noise variance of 1/4096 must read
1 and every flagged one 255. In ``test=config`` a second case switches from a
high to a low noise variance in mid-traffic, and every layer is checked by its
kind: flagged, saturated, floored or ordinary. No single packet can hold both
a saturated and a floored layer, since the floor needs NV x Q below 2^17 and
saturation at least 2^26 - 2^17, while Q spans only 16,392 to 65,535, so the
run mixes the four kinds across its packets.

Since release 2.0 the bench of the main line checks the symmetric estimate
clip, as release 1.5's patched bench did. No estimate field of a specified
result may read 0x800 (-2048). ``test=limits`` starts with the cases
``estimate_clip`` and ``estimate_clip_gain``, which reach -2048 before the clip
on I and Q of even and odd layers, at unit gain and under a gain that
saturates the output scaling. The first result of ``estimate_clip`` has -2047
in every field and is held at the port for 300 cycles with ``res_tready`` low.

Since release 2.2 the bench checks the ready rule with batches and the ring's
return to the applied word:

* ``test=idle`` ends with a batch of 16 Gram packets sent back to back with
  no priors, then 16 priors packets with no Gram packets. Ready must stay high
  until the last beat of the sixteenth packet is taken and then stay low for
  300 cycles while a seventeenth packet is offered, while the other stream's
  ready stays high; the partners then free the buffers and every result is
  checked.
* ``test=framing`` runs its case a second time with no gaps, so that a beat
  follows each run of discarded beats at once, and then the same two batches
  on the workload case: the discarded beats must have left every buffer
  free.
* ``test=backpressure``'s full buffers must hold whole packets only, since
  ready stays high until the packet that took the last buffer is complete.
* ``test=config`` ends with two sweeps of 36 steps. With 0xaaaaaa applied, each
  step runs one pair, updates the ring to 0x555555 once the pair is taken,
  and one shift with ``ring_sdi`` high and an update later offers 0xaaaaaa
  again; each step releases its pair one ``clk`` cycle later against the
  ring's edges, so the second update moves in steps of one cycle across the
  end of the drain. The second sweep runs with 0x555555 applied and 0xaaaaaa
  pending. The steps start at ``ring_clk`` edges that follow a ``clk`` edge
  by under 0.4 of a period, and the sweep is placed from the result time of
  a first pair, so that it spans the end of the drain at either lane count
  and period. A result may follow either word (the unit-gain case
  ``config_default`` gives both), and the pair after each sweep must follow
  the applied word. The RTL's assertion in the ring judges every apply.

Coverage and mutants
--------------------

The bars are 90% of lines and of branches, and sign-off's 85% of a draw of
mutants and 70% of the control mutants. Release 2.2's whole runs
(``--record`` at commit f435953) reached 100% of lines and of branches, 96.7%
of the draw (29 of 30) and 90% of the control mutants (18 of 20) in both
grades. The draw follows the RTL, so it differs from release 2.1's: three of
its survivors are among the five below, and the ``held_grow`` and
``beat_valid`` mutants were not drawn. Release 2.1's whole runs (``--record``
at commit 3ea4a2a) had reached 93.3% of the draw (28 of 30) and 85% of the
control mutants (17 of 20).

Surviving mutants
-----------------

The mutants check left five survivors in release 1.4's whole runs (commit
3a3c87a), two of the 30 mutants of the draw and three of the 20 control
mutants, the same five in release 1.5's, and the same five again in release
2.0's whole runs (commit 9666bbc, 28 of 30 and 17 of 20), where only the
line of the ``res_commit`` mutant moved, by the clip's function above it in
``rtl/mud_output.sv``, and in release 2.1's (commit 3ea4a2a). The first four survived every
whole run from the sixth to release 2.1's. Release 2.2's draw holds three of
them: the lost resets of lane 0's ``copy_valid`` and of the output unit's
``res_commit``, and ``stall_update`` stuck at 0.
A fourth survivor of the first whole run at 800 ps on release 2.2's layout,
``'!beat_last'`` stuck at 1 in the stager's ``next_discarding``, got a test:
it leaves the next packet without a buffer in the count when that packet's
first beat follows a run of discarded beats at once, and ``test=framing``,
which runs its case again with no gaps and then batches of 16 packets, now
fails on it at both periods. Each changes the block only in a state that it
never reaches, inside a reset shorter than the three edges that the interface
requires, or in its power alone, so no port can show it. They are listed here
and not proved equivalent.

* ``held_grow[2]`` stuck at 0 in the stager's test of ``held_grow`` against
  16, which then also takes 20 for 16. That test counts only when a taken
  beat opens a packet, which ready allows only while fewer than 16 buffers
  are held, so ``held_grow`` never exceeds 16 there.
* The lost reset of lane 0's ``copy_valid``. At the first reset edge it can
  take a valid from before the reset and keep it for one cycle. The product
  stage's valid is held low at the second reset edge, so that valid goes no
  further. After a reset of one edge it would only write a residual entry
  that step 0 of the next subcarrier in that slot overwrites before reading
  it.
* The lost reset of the output unit's ``res_commit``. At the first reset edge
  it can take the commit of an entry written just before the reset. The
  results port's commit pointer is still held in reset at the second edge,
  when that commit arrives, and ``res_commit`` is low from then on. Only a
  reset of one edge lets the commit through.
* The lost reset of the stager's ``beat_valid``. The stager's own ready takes
  the compute reset two cycles late, so a beat that the source holds can
  still be taken inside the stager at the first two reset edges, although
  ``gram_tready`` is already low at the port. Without its reset,
  ``beat_valid`` carries that beat to the third reset edge, where every
  register that it steers is still held in reset or is rewritten before it is
  read. A reset of exactly three edges is therefore just long enough, and
  ``test=reset_minimum`` holds that minimum with beats offered throughout.
* ``stall_update`` stuck at 0 in the sequencer. The update unit's root clock
  gate then stays open while the block idles, which costs power and changes
  no output. The RTL's assertion ``stall_copies``, which holds the five stall
  copies equal, fails on it at once in simulation (a copy of the RTL with the
  register held at 0 fails ``test=idle``), but the mutants check simulates a
  netlist model of the RTL without its assertions. Since release 2.1 the
  clock-edge check is its test: a copy of the RTL with the register held at 0
  and the assertion taken out fails it, on ``u_gate_update`` in both runs.

Release 2.1's port gates add mutants of the same kind, changes that only
power or nothing at all can show. None of them was in the draws of the runs
above, and they are listed here with their test or the reason why none can
exist:

* A port gate's enable stuck at 1 (the gate held open) changes power alone.
  The clock-edge check is its test. Copies of the RTL with the enable of the
  results read, Gram 0 write, matched-filter read and priors write gates tied
  high, or with Gram 0's write clock taken straight from ``clk``, each failed
  it, as did the lanes', update and output root gates held open (hand-made
  copies of the RTL of commit d4adb3e, not stored).
* A port gate's test enable stuck at 0 is equivalent. ``scan_en`` is low in
  the functional mode, and in shift the register files are in no chain, so
  an edge that the gate then withholds changes nothing that is observed.
* A macro's ``ren`` or ``wen`` pin stuck at 1 behind its own gate is
  equivalent in the functional mode. The pin sees a clock edge only in a
  cycle in which the gate's enable, the same signal, is high, and the macro
  acts only on such an edge.
* The matched-filter read gate fed from ``clk`` instead of the read root
  gate is equivalent. ``mf_ren`` is low in every cycle in which the read
  stall is held, so the gate gives the same edges.

``make -f tools/sim.mk reset-survivors`` repeats the reasons of the three
reset mutants. Each is a patch in ``tests/cases/reset_minimum/`` that takes
the register's reset away as the mutant did, and is applied to a copy of the
RTL in ``build/reset-survivors/``. A patch to a copy of the bench runs
``test=reset_minimum`` with its compute reset shortened to one, two or three
edges, and does not time the handshake's release after a reset shorter than
three edges, since the interface does not allow one. The outcomes that
``expected.txt`` there requires:

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - 1 edge
     - 2 edges
     - 3 edges
   * - unchanged
     - pass
     - pass
     - pass
   * - ``beat_valid`` without reset
     - fail
     - fail
     - pass
   * - ``res_commit`` without reset
     - fail
     - pass
     - pass
   * - ``copy_valid`` of lane 0 without reset
     - pass
     - pass
     - pass

The ``res_commit`` mutant offers a result with no packets behind it after a
reset of one edge, and the ``beat_valid`` mutant flags the first result after
a reset of one or two edges with a Gram framing error and a non-positive
diagonal. The target fails when a patch no longer applies or an outcome
differs, as on ``tests/cases/reset_minimum/bad/``. It is not part of ``make
ci``. It passed at commit 1e88b4e, all 12 runs in 5 seconds, and on release
2.1's RTL and bench (commit 772bee5, 12 runs in 4 s). On release 2.2's RTL and
bench (commit ee8cf15) it fails on one row, a listed miss: the
``res_commit`` copy passes with a reset of one edge, with seeds 1 to 5 alike,
because the first reset of ``test=reset_minimum`` no longer lands on the last
write of a result entry. The row stays as it is, and the reason of that
mutant above rests on the reasoning alone until the stimulus reaches such a
write. The ``held_grow`` mutant changes no reset and has no run there.

Four lanes (as of release 1.5)
------------------------------

``make bench-lanes4`` runs every bench run on the block with ``LANES`` at 4,
which the configuration in ``tb/mud_tb_lanes4.sv`` sets for this target alone.
The runs get ``+lanes=4``, which doubles the bench's bounds that follow from
the schedule (throughput, latency from idle, the backpressure stretches),
as the interface gives them for four lanes (Interface, Throughput and order).
Every stored case must match bit for bit and the workload must print ``FIGURE
cycles_per_subcarrier 48``, or the target fails. It is not part of ``make
ci``. It last passed on release 1.3's RTL (commit 67eddf1), all 12 runs in 12
seconds, with 48.000 cycles per subcarrier, and release 1.4's RTL is the same.
Release 1.5's patched copy of the RTL and bench also passed all 12 runs with
48 cycles per subcarrier (working tree before commit 1ed78fa, with the patch
as committed there), release 2.1's RTL passed all 12 at commit d4adb3e,
with 48 cycles per subcarrier, and release 2.2's RTL passed all 12 at commit
4796acb, with 48 cycles per subcarrier.

Continuous integration
----------------------

``make ci`` is the test command. ``.ci/run`` runs the same steps one at a
time, in the order that ``make ci-steps`` prints, goes on after a failed step
and reports how many passed and failed.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``ci-model``
     - unit tests of the reference model
   * - ``ci-cases``
     - regenerates the stored cases and compares them with the committed files
   * - ``ci-function``
     - sign-off checks lock, design, bench, coverage and mutants of the
       1.125 GHz grade (``signoff/mud.toml``)
   * - ``ci-grade``
     - sign-off checks lock, design and bench of the 1.25 GHz grade
       (``signoff/mud_1250.toml``), whose bench runs at 800 ps
   * - ``sim-four-state``
     - every bench run again in the four-state simulator
   * - ``ci-clock-edges``
     - the clock-edge check on the RTL and on its bad case (Clock edges
       below)
   * - ``synth``
     - synthesis of the full block
   * - ``equiv-synth``
     - equivalence of the synthesized netlist with the RTL
   * - ``ci-flow``
     - floorplan, power grid, scan swap, global placement with the chains
       stitched and the spare cells, then the flow's checks (unconstrained
       endpoints, constraints that match nothing, illegal macros,
       unconnected supplies), the floorplan and scan check with the spares
       and the pin check, each of which must also fail on a stored bad case
   * - ``equiv-layout``
     - equivalence of the globally placed netlist with the synthesized one
   * - ``ci-checks``
     - the project's own checks on the globally placed design: scan shift
       through every chain, four-state reset on the RTL and the netlist,
       reset paths, Vt mix, each also on its stored bad case, where it must
       fail, and the skew, utilization, DRC window, LEF and manifest checks on
       their bad cases
   * - ``ci-early``
     - the early sign-off on the globally placed design

Clock edges (as of release 2.1)
-------------------------------

A clock gate that stays open changes power alone, so the bench cannot see it.
``make ci-clock-edges`` runs the bench's ``test=workload`` (from reset until
the stall is held) and ``test=idle`` (the stall held while Gram packets 10 to
14 arrive with their priors held back and while priors packet 15 arrives
alone, then long stretches with nothing arriving) in the four-state
simulator, with the monitor ``tb/mud_clock_edges.sv`` bound into ``mud``. The
monitor counts the rising edges at the output of every clock gate, the four
root gates and the ten port gates, and at the 14 register-file clock pins, in
three windows: running, stalled within 32 cycles of an input beat or an
offered result, and stalled with nothing arriving. It judges them against
the stall registers and the macros' ``ren`` and ``wen`` pins, never against a
gate's own enable input, and fails on:

* an edge at a root gate's output in a cycle whose stall copy or the
  sequencer's own stall is held,
* an edge at a port gate's output, or at its register-file pin, in a cycle
  in which the port's enable at the macro is low, and an edge at a Gram,
  matched-filter or priors read pin while the read stall is held,
* any edge at a register-file clock pin while the stall is held and nothing
  arrives,
* a run that does not pass the bench, ends early, or leaves a count unread.

The enables are read at the rising edge of ``clk``, before the registers
that drive them change, which is the value that each gate's latch takes. The
stored case ``tests/cases/clock_edges_read_gate_open/`` is a patch that ties
the read root gate's enable high, and the check must fail on it at that
gate in both runs. The table of edges on release 2.1's RTL is in the release
record.

The project's own checks
------------------------

``make own-checks`` runs on the routed layout. It holds the floorplan and
scan targets and the spare cells to the plan, compares the signal pins with
the frozen set, and measures utilization, the skew within the compute domain
at each corner, the scan shift through every chain, the four-state reset,
the reset paths, the Vt mix, and idle against full-load power at each grade's
clock. The power reports and their activity are written to ``build/power/``
for 889 ps and to ``build/power-1250/`` for 800 ps. ``make signoff`` runs
these checks before the whole sign-off of both grades.
