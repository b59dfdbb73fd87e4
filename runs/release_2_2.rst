Release 2.2: ready with every buffer held, and the ring's apply check
====================================================================

Release 2.2 is release 2.1's design with two faults of its RTL mended, laid
out again by the same flow in the same outline with the same pins and
abstract. One layout, built by ``make gds`` at commit 4796acb (GDS sha256
8121e0b1…, DEF 2967272d…), is signed off as both grades by
``signoff/mud.toml`` (889 ps) and ``signoff/mud_1250.toml`` (800 ps). The
plan's section Release 2.2 gives the design; this record gives the runs.

The faults and their runs
-------------------------

Ready with every buffer held. The stager and the priors port set ready from
the buffer count alone, which counts a packet in progress from its first
beat, so ready fell right after the first beat of a sixteenth packet. A
source that sent 16 whole packets on one stream before their partners hung
the block: 15 packets were taken whole, the sixteenth stopped after one beat,
and no buffer was freed without the partners.

The ring's apply check. With one word applied and another pending, a ring
that came back to the applied word could be sampled in the very cycle in
which the drain count ended. The sequencer registered the apply from the
pending flag of that cycle, and the sample cleared the flag at the same
edge, so the apply came one cycle later with nothing pending and copied the
applied word onto itself. The RTL's assertion "configuration applied while
nothing is pending" stopped the simulation on this legal input.

The bench was extended first (commits bff78c8 and 2a1889e, *mud:
verification*, Testbench) and run on release 2.1's RTL (commit 15883f7):

.. list-table::
   :header-rows: 1

   * - run on release 2.1's RTL
     - 8 lanes
     - 4 lanes
   * - ``test=idle``, Gram batch
     - fails: ready 0 with 15 of the 16 packets and one beat taken, then
       the sixteenth packet is never taken
     - fails the same way
   * - ``test=idle`` with the priors batch alone (a copy of the bench, not
       stored)
     - fails: 15 of 16 packets and one beat taken on the priors port
     - fails the same way
   * - ``test=config``, the ring's return
     - fails on the assertion in ``rtl/mud_ring.sv``: in Verilator at
       889 ps, and in the four-state simulator (probe copy) at 889 and
       800 ps
     - fails at 889 ps (``make bench-lanes4``), and the probe copy at 800 ps
   * - ``test=backpressure``
     - fails at both stretches: a packet stopped partway with every buffer
       held (Gram beat 1, priors beat 1)
     - not run
   * - ``test=framing``, Gram batch after the discards
     - fails: 15 of 16 packets and one beat taken
     - not run

A probe copy of the bench (not stored), which printed the sequencer's drain
count and the ring's pending flag, found the sweep of ``test=config`` hitting
the race once in each direction at each lane count and period, 23 or 33 ns
after the update edge that brought the applied word back. The first version
of the sweep, centred without the four-lane drain, hit it in only two of the
four lane and period pairs, and steps that began at any third ring edge met
the ``clk`` grid unevenly; the sweep as committed starts each step at a
ring edge within 0.4 of a ``clk`` period after a ``clk`` edge.

The RTL was then mended (commit 4796acb). Ready is now low only while all
16 buffers are held and the next beat would open a packet; the ring's
assertion requires that no apply changes the applied value without a
pending change, and the apply logic is unchanged. With the RTL of 4796acb
every bench run passes in Verilator at 889 ps, in the four-state simulator
at 889 and 800 ps, and at 4 lanes (``make bench-lanes4``, 48 cycles per
subcarrier). The Gram batch takes its 16 packets in 257 cycles and the
priors batch in 65; each sweep of ``test=config`` gives 36 results under the
applied word and none under the pending one, and the probe copy saw the
apply without a pending change twice in each run with no assertion failing.

Layout
------

``make gds`` at commit 4796acb ran every stage from synthesis to the GDS in
2 min 6 s. Synthesis gives 40,143 cells (release 2.1: 40,031), the same
10,345 flip-flops, all LVT. The floorplan, pins, grid, spare rule, clock tree
settings and hold repair are release 2.1's; the spare stage placed 51 groups
(816 cells) by its rule where release 2.1 had 50. The router's own DRC check
after the hold repair found no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (3ea4a2a)
     - release 2.2 (4796acb)
   * - synthesized cells
     - 40,031
     - 40,143
   * - placed cells, fill, taps and macros aside
     - 50,025
     - 49,697
   * - hold buffers in the final layout
     - 6,402
     - 5,903
   * - spare groups (cells)
     - 50 (800)
     - 51 (816)
   * - utilization, routed, with taps
     - 66.65%
     - 66.57%
   * - skew over every compute sink, SS/TT/FF
     - 43.9/32.3/31.3 ps
     - 33.6/26.5/25.7 ps
   * - SLVT share
     - 1.7%
     - 1.7% (812 of 48,881 cells)
   * - idle against full load, 889/800 ps
     - 8.70%/8.67%
     - 7.72%/7.68%

The hold buffers fell by 499, mostly those that the hold repair stage added
after routing (2,018 against 2,448); release 2.1's record had 316 more than
release 2.0 on scan links, and release 2.2 has 183 fewer than release 2.0.
The cause of either change was not traced.

Sign-off
--------

``make signoff`` at commit 4796acb (bench of bff78c8) exited 0 in 24 min 45 s:
the own checks passed, both whole runs gave SIGNOFF PASS with 29 checks, and
the drop stayed within the budget. In its run of ``signoff/mud_1250.toml``
the control mutant 95, ``'!beat_last' stuck at 1`` in the stager's
``next_discarding``, survived; ``test=framing`` had caught it at 889 ps
only, by the chance of its random gaps. Commit 2a1889e runs the framing case
again with no gaps and then a batch on each stream. On sign-off's mutated
model rebuilt with that bench, mutant 95 fails ``test=framing`` at 800 and
889 ps, and the model with no mutant passes at both.

The whole runs with ``--record`` at commit f435953 (bench of 2a1889e, the
same layout):

.. list-table::
   :header-rows: 1

   * - figure
     - 889 ps
     - 800 ps
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup slack SS/TT/FF
     - +124.2/+198.6/+235.3 ps
     - +35.2/+109.6/+146.3 ps
   * - hold slack SS/TT/FF
     - +26.9/+15.7/+9.34 ps
     - the same
   * - full-load power (goal)
     - 75.24 mW (81.0)
     - 83.60 mW (90.0)
   * - drop VDD/VSS (budget)
     - 0.52%/0.71% (1.64%/1.69%)
     - 0.57%/0.79% (1.83%/1.87%)
   * - coverage, lines and branches
     - 100% and 100%
     - the same
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC
     - no marker of a judged rule; 27,722 stock markers in 13 rules
     - the same draw

The survivors are 29 (the lost reset of lane 0's ``copy_valid``), 105 (the
lost reset of the output unit's ``res_commit``) and 111 (``stall_update``
stuck at 0), all three with the reasons of *mud: verification*, Surviving
mutants.

Worst paths. Setup at SS in both grades: ``u_update.input_recip[11]`` to
``u_update.scale_high_q[21]``, +124.2 and +35.2 ps; the priors port's
``prior_tvalid`` to ``u_prior_in.held[4]`` follows at +125.9 ps at 889 ps and
is the worst path at TT and FF. Hold at FF: a scan link in lane 6's residual
file, +9.34 ps (release 2.1: +8.965 ps, goal +8 ps).

Against release 2.1 (figures of release 2.1's record runs at 3ea4a2a):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 at 889 ps
     - 2.2 at 889 ps
     - 2.1 at 800 ps
     - 2.2 at 800 ps
   * - power_mw
     - 75.16
     - 75.24
     - 83.51
     - 83.60
   * - setup SS
     - +115.3
     - +124.2
     - +26.3
     - +35.2
   * - hold FF
     - +8.965
     - +9.34
     - +8.965
     - +9.34
   * - drop VDD/VSS
     - 0.56/0.72%
     - 0.52/0.71%
     - 0.62/0.80%
     - 0.57/0.79%
   * - cell area (um2)
     - 7,940.2
     - 7,930.9
     - the same
     - the same
   * - wire length (um)
     - 239,697
     - 239,770
     - the same
     - the same

DRC windows
-----------

The die is split into 14 by 12 windows of 9.80 um by 9.72 um, and a run of
the drc check draws 36 of them; the draw depends on the layout. Seeds 1 to
200 were each started and stopped once they had written their window clips
(``--only drc --seed N -j 1``), and ``scripts/drc_windows.py --map`` placed
every clip. Together with the whole runs' draw they reach 164 windows. The
whole runs' draw and 24 seeds that reach all 164 (27, 3, 15, 22, 25, 26, 30,
32, 34, 36, 40, 44, 55, 56, 58, 61, 70, 94, 96, 124, 134, 138, 147 and 184)
were then run in full (``--only drc --seed N -j 3``, each in its own
``build/signoff/drc22-seedN``, four or five side by side, 487 to 629 s each).
Every one passed (``drc 3 of 3 items passed``), with no marker of a judged
rule and 25,977 to 28,417 stock markers (27,722 in the whole runs' draw).

``make drc-windows`` over the 25 runs:

.. code-block:: text

   build/signoff/drc22-seed138/drc                36        1        97.5%
   build/signoff/drc22-seed147/drc                36        2        98.3%
   build/signoff/drc22-seed184/drc                36        1        98.6%
   windows drawn 164 of 168

The four windows that none of the 200 seeds drew lie over the Gram files and
the die margin beside them and hold no standard cell, by the cells' origins
in ``build/flow/final.def``: 0,0 and 0,9 on the west edge (``u_sram_gram1``
and ``u_sram_gram0``) and 13,2 and 13,9 on the east edge (``u_sram_gram3``
and ``u_sram_gram2``). The three north-edge windows with cells are drawn:
1,11 (22 cells: 18 tie cells of Gram 0's unused inputs, the clock leaf
buffers ``clkbuf_leaf_0__10803_`` and ``clkbuf_leaf_1_clock_read2451``, two
hold buffers) by seed 184, and 8,11 (seven cells, five of them the
sequencer's ``next_gram`` registers) and 12,11 (20 cells with the clock leaf
buffer ``clkbuf_leaf_3_clock_read2451``) by seed 147. Seeds 102 to 200 were
mapped for release 2.2 only; release 2.1's draws were read up to seed 101.

Release runs
------------

``signoff run signoff/mud.toml --release -j 7`` and ``signoff run
signoff/mud_1250.toml --release -j 7`` at commit 93e0c87, side by side on the
layout of 4796acb, about 18 min: SIGNOFF PASS with 29 checks each, record 21
of 21, goals 4 of 4, nothing open, the same three surviving mutants. The
report of ``signoff/mud.toml`` (times left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run of ``signoff/mud_1250.toml`` ended ``SIGNOFF PASS mud_1250: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``.

Rebuild and CI
--------------

A fresh clone of 93e0c87 in ``/work``, with an empty build folder and an
empty HOME, ran ``make signoff`` to exit 0 in 28 min 37 s, beside the CI run
below. It rebuilt the GDS (8121e0b1…) and the DEF (2967272d…) byte for byte;
the own checks passed with the same skew and idle figures, both grades gave
SIGNOFF PASS with 29 checks and record 21 of 21, every sign-off figure equal
to the whole runs', and the drop stayed within the budget.

``.ci/run`` on a fresh clone of 9ccc29b with an empty HOME: 12 steps passed,
none failed, in 5 min 17 s.

A CI run on a clean checkout of 3135181 stopped after 104 s when the disk of
the machine it ran on was full ("No space left on device" in synthesis, and
the simulator's precompiled headers could not be written); 4 steps passed and
8 failed. On a newly provisioned machine with 119 GB free, ``.ci/run`` on a
fresh clone of 3135181 with an empty HOME passed 12 steps, none failed, in
5 min 37 s; its build folder took 575 MB. ``make signoff`` at 3135181 on that
machine, in an empty build folder, exited 0 in 27 min 4 s: GDS 8121e0b1… and
DEF 2967272d… byte for byte, both grades SIGNOFF PASS with 29 checks, every
sign-off figure equal to the runs above, skew 33.6/26.5/25.7 ps, idle
7.72%; the build folder took 4.1 GB.

Not run for release 2.2: the register-file power tables (``make
register-file-power``), the power trials of release 1.1, and the reset
survivors' target (``make -f tools/sim.mk reset-survivors``).
