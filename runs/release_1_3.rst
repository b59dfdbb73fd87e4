Release 1.3: the 1.25 GHz speed grade
=====================================

Release 1.3 is one layout signed off as two speed grades of the block:
1.125 GHz (889 ps, ``signoff/mud.toml``) and 1.25 GHz (800 ps,
``signoff/mud_1250.toml``), both at SS, 0.63 V, 100 C. It keeps release 1.2's
function, outline, signal pins and register files, and its abstract is equal
to release 1.2's. The variance floor, which release 1.2 added by an ECO, is
now in the RTL, so synthesis and the layout are built afresh from it.

Cause and changes
-----------------

At 800 ps release 1.2's routed layout missed setup by 55.9 ps at SS, with
481 failing endpoints and -11.5 ns of total negative slack, most of it in the
lanes' first product stage (``runs/speed_read.rst``). The changes, in the
plan's order:

* Synthesis maps the RTL against the grade's constraints
  (``constraints/mud_func_1250.sdc``), still in LVT alone, and the layout is
  optimized against the same constraints. The 889 ps grade reads
  ``constraints/mud_func.sdc``, which differs in the period and the delay
  bounds alone. Every ``set_max_delay`` that either grade reads is at most
  800 ps in the 1.25 GHz grade, and the shared shift constraints take 800 ps
  (R23).
* SLVT is kept for the failing cones by a rule in ``flow/settings.tcl``: only
  setup repair may choose SLVT, from placement on, and only for cells of
  paths that miss the 20 ps setup margin. 511 cells (1.1%) are SLVT.
* The clock tree builder's skew bound is 25 ps. At 40 ps it spent skew on
  timing, and the project's skew check read 91.1 ps at SS.
* The registered stall is copied once per unit: ``stall_lanes``,
  ``stall_update``, ``stall_output`` and ``stall_read`` for the four root
  clock gates and ``stall`` for the sequencer's own enables, each loading the
  same next value. An assertion holds the five equal.
* The sequencer's drain count is derived from the output line after the last
  turn (1 cycle), the output unit's latency (6 cycles) and a spare of 8
  cycles, 15 cycles as before. Assertions hold the output unit's latency and
  an open output gate at each write and commit (R27).

The recurrence kept its nine stages and their work, no register was added
outside it, and the latency at the ports is unchanged, so the plan's stage
table and the interface document's latency stand as they were. The plan's
second and third remedies were not needed.

Runs
----

All on the layout of commit 67eddf1 (GDS sha256 6eb13a36…, DEF dad1eb3b…):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/mud.toml --record`` (commit 67eddf1)
     - SIGNOFF PASS, 28 checks, goals 3 of 3
   * - ``signoff run signoff/mud_1250.toml --record`` (commit 67eddf1)
     - SIGNOFF PASS, 28 checks, goals 3 of 3
   * - ``make own-checks`` (commit 67eddf1)
     - pass: floorplan and scan targets, pins, utilization, skew, scan shift
       of all nine chains, four-state reset, reset paths, Vt mix, idle
       against full load at 889 and at 800 ps
   * - ``signoff run signoff/mud.toml --release`` (commit f99ed09)
     - SIGNOFF PASS, 29 checks, goals 3 of 3, record 21 of 21, nothing open
   * - ``signoff run signoff/mud_1250.toml --release`` (commit f99ed09)
     - SIGNOFF PASS, 29 checks, goals 3 of 3, record 21 of 21, nothing open
   * - ``signoff run signoff/mud.toml --only drc --seed 1`` to ``--seed 4``
     - no marker of the judged rules in any draw
   * - ``make check-lef``, ``make views``, ``make view-slack``
     - LEF equal to release 1.2's (2,816 statement lines), views of both
       grades, slack within 0.2 ps of sign-off's
   * - ``make bench-lanes4`` on the RTL of 67eddf1
     - 12 of 12 runs pass, 48.000 cycles per subcarrier
   * - CI on a fresh clone of commit 67eddf1, empty HOME
     - 11 passed, 0 failed
   * - ``make signoff`` on a fresh clone of commit 6240b48 in the project's
       folder, empty build folder and HOME
     - 64 min beside CI; GDS and DEF byte-equal to the record's; own checks
       pass; SIGNOFF PASS for both configurations, 29 checks each, lock
       judged, record 21 of 21, every figure equal to the record
   * - ``make views`` and ``make check-lef`` on that clone
     - 26 files, byte-equal to this build's but for the SPEF date line and
       the manifest's commit; release 1.2's LEF rebuilt there from 0ec78db
       and equal
   * - CI on a fresh clone of commit 55408d7, empty HOME
     - 11 passed, 0 failed, in 13 min 53 s beside the clone's sign-off

Before and after
----------------

Release 1.2's figures come from its ECO's whole run (commit 33d8b18) and its
own checks, and at 800 ps from the timing read of its layout. Release 1.3's
come from the two whole runs and ``make own-checks`` above. Setup and hold
are sign-off's at SS, TT and FF in the functional mode, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 889 ps
     - release 1.2 at 800 ps
     - release 1.3 at 889 ps
     - release 1.3 at 800 ps
   * - setup SS / TT / FF
     - +33.1 / +141.6 / +197.5
     - -55.9 at SS
     - +119.9 / +196.6 / +235.6
     - +30.9 / +107.6 / +146.6
   * - total negative slack at SS
     - 0
     - -11,474.5
     - 0
     - 0
   * - hold SS / TT / FF
     - +20.1 / +13.5 / +7.7
     - not timed
     - +20.9 / +12.3 / +6.8
     - +20.9 / +12.3 / +6.8
   * - full-load power, goal
     - 94.96 mW, at most 97.0
     - not run
     - 96.12 mW, at most 97.0
     - 106.81 mW, at most 107.8
   * - of which register files
     - 65.99 mW
     - not run
     - 66.02 mW
     - 73.36 mW
   * - static drop VDD / VSS
     - 1.64% / 1.69%
     - not run
     - 1.64% / 1.69% (11.5 / 11.8 mV)
     - 1.83% / 1.87% (12.8 / 13.1 mV)
   * - SLVT share of the cells
     - 4.7%
     - 4.7%
     - 1.1%
     - 1.1%
   * - synthesized cells of the layout's netlist
     - 39,266 (release 1.1's, which the ECO edited)
     - 39,266
     - 40,109
     - 40,109
   * - placed cells
     - 47,329
     - 47,329
     - 48,122
     - 48,122
   * - cell area
     - 7,714.0 um2
     - 7,714.0 um2
     - 7,840.9 um2
     - 7,840.9 um2
   * - utilization, routed with taps
     - 50.61%
     - 50.61%
     - 51.44%
     - 51.44%
   * - compute-domain skew SS / TT / FF (own check)
     - 61.7 / 43.8 / 35.0 ps
     - 61.7 / 43.8 / 35.0 ps
     - 63.9 / 52.0 / 46.3 ps
     - 63.9 / 52.0 / 46.3 ps
   * - sign-off clock skew, port skew, clock slew
     - 53.9 ps, 29.9 ps, 49.3 ps
     - not run
     - 52.4 ps, 25.9 ps, 44.1 ps
     - 52.4 ps, 25.9 ps, 44.1 ps
   * - idle against full load (standard cells)
     - 8.40%
     - not run
     - 8.63% (2.61 of 30.18 mW)
     - 8.60% (2.88 of 33.53 mW)

The layout is the same for both grades, so hold, skew, area and the Vt mix
are one figure. Power and drop rise with the clock: the register files by
the specification's scaling (3.9 and 2.8 mW at 1.25 GHz for IR analysis) and
the standard cells by 11%. At 889 ps the new layout draws 1.16 mW more than
release 1.2, 0.88 mW under the goal, mostly from the larger netlist that
synthesis at 800 ps gives (40,109 cells against 39,266).

DRC windows
-----------

The whole run and four more draws cover 124 of the 208 windows of 10 um,
65.1% of the core (``make drc-windows``), against 120 and 63.2% on release
1.2's layout. None found a marker of the judged rules. The stock markers
that the deck does not judge number 17,114 to 19,012 a draw, in 11 or 12
rules.

.. code-block:: text

   run                                       windows      new  core so far
   build/signoff/mud/drc                          42       42        22.7%
   build/signoff/drc-seed1/drc                    42       31        38.9%
   build/signoff/drc-seed2/drc                    42       23        51.2%
   build/signoff/drc-seed3/drc                    42       15        58.9%
   build/signoff/drc-seed4/drc                    42       13        65.1%
   windows drawn 124 of 208

Worst paths
-----------

``scripts/worst_paths.py`` on the two whole runs:

.. code-block:: text

   setup at SS, clk     +119.9 ps (889 ps)  +30.9 ps (800 ps)
     g_lane[2].u_lane.gram_q[1] -> g_lane[2].u_lane.product_qq[24]/D
     into stage 2 (product stage 1) from lane 2 Gram operand
   crossing ring_clk to clk  +539.7 ps / +450.7 ps
     u_ring.offer[11] -> u_ring.cfg_pending/D
   hold at SS, clk      +20.9 ps
     u_update.round_recip[15] -> u_output.applied_gain[6]/SI, scan link
   hold at FF, clk      +6.8 ps
     u_sequencer.gram_raddr[5] -> u_sequencer.line_prior_address[6][4]/SI,
     scan link in the sequencer

The worst setup path at 800 ps is still the Gram operand into the lanes' first
product register. Every stage of the recurrence meets 800 ps with sign-off's SS
parasitics (``make speed-read`` on this layout):

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - release 1.2 at 800 ps
     - release 1.3 at 800 ps
   * - 1
     - lane copy
     - +181.1
     - +211.4
   * - 2
     - product stage 1
     - -55.9
     - +30.8
   * - 3
     - product stage 2
     - -39.5
     - +37.8
   * - 4
     - residual file and lane output
     - -42.1
     - +51.9
   * - 5
     - update input
     - +206.9
     - +276.1
   * - 6
     - scale stage 1
     - -29.4
     - +35.6
   * - 7
     - scale stage 2
     - -11.8
     - +48.3
   * - 8
     - update result
     - -28.2
     - +72.1
   * - 9
     - broadcast register
     - +254.8
     - +369.2

Not met or not run
------------------

* Hold at FF is +6.8 ps at sign-off, below the 8 ps that the routed hold
  repair keeps with the flow's own extraction (+8.2 ps there). Release 1.2
  had +7.7 ps. The specification asks only for positive hold; the margin is
  for timing across the chip's hierarchy (integration notes).
* The control mutant ``u_sequencer.stall_update`` stuck at 0 survives. It
  leaves the update unit's root gate open while the block idles, which no
  port shows. The RTL assertion ``stall_copies`` catches it in simulation (a
  copy of the RTL with that register held at 0 fails ``test=idle`` at
  73 ns), but the mutants check simulates a netlist model that carries no
  assertions. The check passes with 17 of 20 control mutants caught.
* The 889 ps grade is 0.88 mW under its 97.0 mW goal and the 800 ps grade
  0.99 mW under 107.8 mW.
