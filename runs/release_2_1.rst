Release 2.1: register-file clock gating
=======================================

Release 2.1 is release 2.0's design with a clock gate in front of each
register-file port that is not used on every cycle, in the same outline with
the same pins and abstract. One layout, built by ``make gds`` at commit
3ea4a2a, is signed off as both grades by ``signoff/mud.toml`` (889 ps) and
``signoff/mud_1250.toml`` (800 ps). Full-load power falls from 95.45 to
75.16 mW at 889 ps and from 106.06 to 83.51 mW at 800 ps (goals 81.0 and
90.0 mW). The plan's section Release 2.1: register-file clock gating gives the
design; this record gives the runs.

Cause
-----

Sign-off counts the register files as their Liberty power on the workload's
activity plus the specification's fixed figures. ``make register-file-power``
on release 2.0's layout, rebuilt byte for byte from b2af92b in a worktree
(GDS sha256 5c9d2f5f…), with the power check's activity and extraction and
sign-off's power check of each grade run alone (``--only power``), gave at
889 ps:

.. code-block:: text

   file   rclk from          rclk /cycle  rclk mW  wclk from            wclk /cycle  wclk mW  ren, wen mW  leakage mW  total mW
   gram0  u_gate_read (clk)        2.000    3.026  clk                        2.000    3.026       0.0097       0.129     6.190
   gram1  u_gate_read (clk)        2.000    3.026  clk                        2.000    3.026       0.0097       0.129     6.190
   gram2  u_gate_read (clk)        2.000    3.026  clk                        2.000    3.026       0.0097       0.129     6.190
   gram3  u_gate_read (clk)        2.000    3.026  clk                        2.000    3.026       0.0097       0.129     6.190
   mf     u_gate_read (clk)        2.000    3.026  clk                        2.000    3.026       0.0176       0.129     6.198
   prior  u_gate_read (clk)        2.000    3.026  clk                        2.000    3.026       0.0103       0.129     6.191
   res    clk                      2.000    3.026  u_gate_output (clk)        2.000    3.026       0.0103       0.129     6.191
   sum                                     21.181                                    21.181       0.0770       0.902    43.342

   register files by report_power, full load               43.342
   rdata switching that report_power leaves out             0.151
   fixed figures of the limits (7 files)                   22.500
   sum                                                     65.992
   sign-off macro_power_mw                                 65.993
   sign-off power_mw                                       95.446

The 14 clock pins take 42.36 of the 43.34 mW, two edges a cycle at 1.345 pJ
each, whether their ports are used or not; the read root gate opens on every
cycle at full load and the write clocks run on ``clk``. At 800 ps the same
pins take 47.07 mW of 48.06 mW, and the sum with the fixed 25.1 mW and
0.168 mW of ``rdata`` switching is 73.331 mW against sign-off's 73.331 mW.
At idle with the stall held the six read clocks behind the read root gate
and the results file's write clock stop, and the other seven pins still take
21.18 mW (22.08 mW with leakage) at 889 ps and 23.54 mW at 800 ps.

The generated tables of both releases at both grades, full load and idle,
with every pin group's activity, are in ``runs/register_file_power.rst``.

Three things came out of the table that the plan had not said. The results
file's write clock ran on the output unit's root gate, not on ``clk``, so
seven pins, not eight, run at idle. The timer prices internal energy only on
the scalar pins of these models (``rclk``, ``wclk``, ``ren``, ``wen``), so the
1.50 mW of Liberty energy on the address, data and mask pins at full load
(0.99 mW at idle, from ``wdata`` toggling with ``wen`` low) counts neither in
the power check nor in sign-off. The power check also drops the activity of
the register files' outputs, whose switching sign-off counts (0.151 mW).

Fix
---

Ten ``mud_clock_gate`` cells (commit d4adb3e), each enabled by its port's
``ren`` or ``wen`` with ``scan_en`` as test enable: the write ports of the
four Gram files, both ports of the matched-filter and priors files (the reads
behind the read root gate) and both ports of the results file, gated from
``clk``. The Gram read ports keep ``clk_read``. The same table on release
2.1's layout (build of commit 3ea4a2a, power check of ``make own-checks`` and
the whole run of ``signoff/mud.toml``):

.. code-block:: text

   file   rclk from                        rclk /cycle  rclk mW  wclk from                      wclk /cycle  wclk mW  total mW
   gram0  u_gate_read (clk)                      2.000    3.026  u_port_gate_gram0_write (clk)        0.664    1.004     4.169
   gram1  u_gate_read (clk)                      2.000    3.026  u_port_gate_gram1_write (clk)        0.664    1.004     4.169
   gram2  u_gate_read (clk)                      2.000    3.026  u_port_gate_gram2_write (clk)        0.665    1.005     4.170
   gram3  u_gate_read (clk)                      2.000    3.026  u_port_gate_gram3_write (clk)        0.665    1.005     4.170
   mf     u_port_gate_mf_read (u_gate_read)      1.333    2.017  u_port_gate_mf_write (clk)           0.667    1.009     3.172
   prior  u_port_gate_prior_read (u_gate_read)   0.667    1.009  u_port_gate_prior_write (clk)        0.330    0.500     1.647
   res    u_port_gate_res_read (clk)             0.333    0.504  u_port_gate_res_write (clk)          0.667    1.009     1.652
   sum                                                   15.634                                               6.536    23.149

   register files by report_power, full load               23.149
   rdata switching that report_power leaves out             0.163
   fixed figures of the limits (7 files)                   22.500
   sum                                                     45.812
   sign-off macro_power_mw                                 45.812
   sign-off power_mw                                       75.161

The measured duties are the schedule's: 176 of 336 pin-cycles, the priors
file read in 8 cycles of 24 where the first estimate had 16. The clock pins
fall from 42.36 to 22.17 mW at 889 ps. At idle no register-file clock pin
toggles, and the register files draw their leakage alone, 0.90 mW (release
2.0: 22.08 mW).

Tests
-----

At commit d4adb3e, with the RTL and bench of the release:

* ``signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants``
  (``make ci-function``): 12 of 12 bench runs at 889 ps, 24 cycles a
  subcarrier, lines and branches 100%, mutants 28 of 30 and control mutants
  17 of 20, the same five survivors as release 2.0. No mutant of the draw
  touched a port gate as a survivor: the draw's mutants at
  ``u_port_gate_gram0_write``'s enable and ``u_port_gate_prior_write``'s
  output were caught.
* ``make ci-grade``: 12 of 12 at 800 ps. ``make sim-four-state``: 12 of 12.
  ``make bench-lanes4``: 12 of 12 on the 4-lane block, 48 cycles a
  subcarrier. ``make equiv-synth``: the synthesized netlist equals the RTL.
* ``make ci-clock-edges`` (the check of R43): on the workload, 4,025 running
  cycles, 72 stalled with traffic and 2,429 stalled and quiet; on the idle
  test 2,188, 338 and 5,937. No fault. The root gates rise only while
  running; each port gate and its pin rise only with the port's enable; no
  register-file pin rises in a quiet cycle. Edges at the port gates on the
  workload (running / stalled with traffic): Gram writes 1,266 to 1,267 /
  13 to 14, matched-filter read 2,560 / 0 and write 1,271 / 9, priors read
  1,280 / 0 and write 613 / 27, results read 640 / 0 and write 1,280 / 0.
  The bad case, the read root gate's enable tied high, fails at
  ``u_gate_read`` in both runs (2,501 and 6,275 cycles with the stall held).
  At 3ea4a2a the monitor also judges each root gate against the sequencer's
  own stall, and a copy of the RTL with ``stall_update`` held at 0 (the
  power-only survivor of the mutants check) fails it.

Attempts at global route
------------------------

Each attempt rebuilt the tree and the global routes from the same placed
database and was judged by ``flow/judge_global_route.tcl`` under each grade's
constraints, the skew read of ``scripts/skew_report.tcl`` on the global-routed
database at SS, TT and FF over all 10,282 sinks of ``clk``, the power check
on the global-routed layout at both clocks, and the count of hold buffers in
its DEF. Release 2.0's global-route database (rebuilt from b2af92b) was read
the same way.

.. list-table::
   :header-rows: 1

   * - attempt
     - tree
     - setup SS 889 / 800 ps
     - hold FF 889 / 800 ps
     - skew SS / TT / FF
     - hold buffers
     - power 889 / 800 ps (estimate)
   * - release 2.0
     - register-file pins on register leaves
     - +108.2 / +18.7
     - +5.3 / +3.9
     - 58.2 / – / 34.6
     - 3,100
     - 95.0 / 105.6
   * - a
     - port gates on the clock port's net; no delay buffers
     - tree only
     - tree only
     - tree 108.7 ps; write and results read pins 90 to 150 ps early
     - –
     - –
   * - b
     - as a, with 41 delay buffers beside the port gates
     - +105.8 / +18.4
     - +4.4 / +6.6
     - 40.7 / 33.7 / 30.9
     - 4,290
     - 74.8 / 83.1
   * - c
     - as b, with the matched-filter and priors read gates on the read
       root gate's own net
     - tree only
     - tree only
     - tree latency unchanged (194.6 to 303.0 ps)
     - –
     - –
   * - d
     - as c, with the eight port gates on ``clk`` behind a buffer of
       their own; 23 delay buffers
     - +106.9 / +19.2
     - +6.1 / +5.9
     - 33.4 / 29.5 / 29.2
     - 3,954
     - 74.7 / 83.0
   * - e
     - as d, with the Gram read branch delayed too
     - tree only
     - tree only
     - one BUFx2 added 52.5 ps against a 24 ps shortfall
     - –
     - –

The power estimate is the power check's standard cells and register files on
the global-routed layout plus the fixed figures. Attempt a showed the
builder's limit: a branch with a single register-file pin gets only the
buffers that its wire needs, so the pin lands ahead of the registers beside
it by the depth of their tree. Attempt b delayed each port gate's branch to
the mean arrival of the 64 registers nearest its pin, but the whole tree came
out about 55 ps later than release 2.0's, and hold repair padded 1,190 more
endpoints. The clock path of one register showed the cause: the port's own
net now drove 13 pins and 27 fF, and took 71 ps with a 170 ps slew, against
28 ps and 66 ps with the root gates alone. Moving the two read gates (c)
changed nothing there; a buffer for the eight port gates (d) brought the tree
back to 182 to 253 ps and the skew to 33.4 ps at SS. Attempt e was dropped at
the tree: the Gram read pins were within 24 ps of their registers, and the
one buffer that the loop could add overshot by 28 ps. Attempt d was routed.

Hold buffers are 854 more than release 2.0's at global route. Counted by
the pin that each chain of them drives, most of the difference is on scan
links into the lanes' residual files (963 against 554) and the update unit's
estimate file (447 against 386), flops behind the synthesized entry gates;
why the new tree gives these links less hold was not traced. The hold repair on the routed database then added 2,448 (release
2.0: 2,986), so the layout holds 6,402 hold buffers against 6,086.

The layout
----------

Congestion was read on the global router's map of attempt d, the layout
that was routed: no overflow, and the tightest tile lies over the priors
file by its pin face, as in release 2.0:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              297800         50432           16.93%             0 /  0 /  0
   M3              463255        104614           22.58%             0 /  0 /  0
   M4              359506        124035           34.50%             0 /  0 /  0
   M5              366483         43106           11.76%             0 /  0 /  0
   M6              225245         58904           26.15%             0 /  0 /  0
   M7              282226         35698           12.65%             0 /  0 /  0
   Total          1994515        416789           20.90%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (65.0, 91.2) (67.3, 93.5) um: 94% of what detailed
   routing can fill; 0.0% of the die is above 100%.

``make gds`` at commit 3ea4a2a ran from synthesis's netlist to the GDS
(synthesis: 40,031 cells, 10,345 flip-flops). Global route: no overflow,
20.90% of the capacity (release 2.0: 20.23%), 328,764 um. Detailed route:
0 violations after the ECO's rerouting. Antenna: none. The flow's own read
after the hold repair: +19.1 ps setup at 800 ps, +9.8 ps hold. GDS sha256
a8145571…, DEF f752b4ca….

Sign-off
--------

``signoff run signoff/mud.toml --record`` and ``signoff run
signoff/mud_1250.toml --record`` at commit 3ea4a2a (``-j 6`` each, side by
side, 20 min 26 s and 20 min 17 s): SIGNOFF PASS, 28 checks passed each.

.. code-block:: text

   figures: ... synth_cells=40031 die_area_um2=15998 core_area_um2=13880 cell_area_um2=7940.2
     wire_length_um=2.397e+05 power_mw=75.161 period_ns=0.889 setup_slack_ns=0.11532
     hold_slack_ns=0.008965 ...
   SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=83.513 period_ns=0.8 setup_slack_ns=0.026318 hold_slack_ns=0.008965 ...
   SIGNOFF PASS mud_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same two configurations with ``--release`` at commit 772bee5, the
release commit, whose flow and RTL are those of 3ea4a2a and whose layout is
the same build (``-j 6`` each, side by side, beside seeded DRC runs, 25 min):
SIGNOFF PASS, 29 checks passed each, record 21 of 21 figures equal to the
recorded ones, goals 4 of 4, nothing open.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` from a fresh clone of commit 772bee5 in ``/work``, with an
empty build folder and an empty HOME (``env -i PATH HOME FLOW_HOME
PYTHON_EXE``), exited 0 in 35 min 36 s, beside seeded DRC runs. It
synthesized and built the layout again byte for byte (GDS sha256 a8145571…,
DEF f752b4ca…), passed ``make own-checks`` (skew 43.9, 32.3 and 31.3 ps;
SLVT 1.7%; idle 8.70% and 8.67%), signed off both configurations (SIGNOFF
PASS, 29 checks each, record 21 of 21) and passed ``make check-drop``. Every
figure of both reports equals the whole runs' but the RTL simulation time
(0.497 s against 0.432 s at 889 ps). The local tag ``release-2.1`` stands on
772bee5.

Own checks, ``make own-checks`` at commit 3ea4a2a (11 min 8 s): floorplan and
scan targets met, with the spare check (50 groups, 800 cells, by release
2.0's rule, which gave 51) and the root and port
gates by the clock pin; all 320 pins as frozen; utilization 59.56% at the
start and 66.65% routed with taps; skew 43.9, 32.3 and 31.3 ps at SS, TT and
FF over all 10,282 sinks, the 14 register-file pins included (limit 80 ps);
scan shift through 9 chains; four-state reset; reset paths; SLVT 1.7% (820
cells); idle against full load 8.70% at 889 ps and 8.67% at 800 ps (limit
15%). ``make check-drop`` on the two whole runs: VDD 0.561% and VSS 0.717% at
889 ps (budget 1.6433% and 1.6863%), 0.623% and 0.796% at 800 ps (budget
1.8276% and 1.8731%): pass.

Enables at the gates
--------------------

The enables travel from their units to the gates at the south end of the
centre column. A one-off read of the routed database in the router's timer,
with the views' slow and fast parasitics and the 800 ps grade's constraints,
gave the gating checks at each gate's ``ENA`` pin (setup at SS, hold at FF,
in ps):

.. code-block:: text

   u_port_gate_gram0_write  +298.0 / +168.7    u_port_gate_mf_write     +379.2 / +150.7
   u_port_gate_gram1_write  +298.0 / +168.8    u_port_gate_prior_read   +374.6 / +154.4
   u_port_gate_gram2_write  +315.8 / +180.1    u_port_gate_prior_write  +367.6 / +150.2
   u_port_gate_gram3_write  +315.9 / +180.1    u_port_gate_res_read     +140.6 / +187.8
   u_port_gate_mf_read      +219.9 / +159.2    u_port_gate_res_write    +210.8 / +211.7
   u_gate_lanes +338.9 / +179.8, u_gate_output +345.6 / +175.9, u_gate_read +332.1 / +182.5,
   u_gate_update +351.1 / +172.3

The results read's enable, a 5-bit pointer compare from the east side, has
the least, 140.6 ps at 800 ps. No enable needs to be decoded a cycle ahead.

Worst paths
-----------

``python3 scripts/worst_paths.py`` on the two whole runs:

.. code-block:: text

   setup at SS, 889 ps
     clk   +115.3  prior_tvalid (in)                     u_prior_in.held[4]$_SDFF_PP0_/D              priors port input
     clk   +116.1  g_lane[2].u_lane.gram_q[5]$_DFFE_PP_  g_lane[2].u_lane.product_qi[24]$_DFFE_PP_/D  into stage 2 (product stage 1) from lane 2 Gram operand
   setup at SS, 800 ps
     clk   +26.3   prior_tvalid (in)                     u_prior_in.held[4]$_SDFF_PP0_/D              priors port input
     clk   +27.1   g_lane[2].u_lane.gram_q[5]$_DFFE_PP_  g_lane[2].u_lane.product_qi[24]$_DFFE_PP_/D  into stage 2 (product stage 1) from lane 2 Gram operand
   hold at FF, both grades
     clk   +9.0    u_update.estimate_file[1][21]$_DFFE_PP_   u_update.estimate_file[0][21]$_DFFE_PP_/SI  scan link in update unit
     clk   +9.1    u_update.estimate_file[11][17]$_DFFE_PP_  u_update.estimate_file[8][17]$_DFFE_PP_/SI  scan link in update unit

The worst setup path of both grades is the priors port's input
``prior_tvalid`` into the buffer count's ``held`` register, a port-referenced
path of the interface; the worst register-to-register path is the lanes'
Gram operand into the first product stage of the recurrence, 0.8 ps behind
it. The worst hold path is a scan link between two entries of the update
unit's estimate file.

Against release 2.0
-------------------

Release 2.0's figures are those of its whole runs (``--record`` at commit
9666bbc), ``make own-checks`` at the same commit, its record, and the reads
of its rebuilt database above; release 2.1's those of this record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power at full load, 889 / 800 ps (goals 81.0 / 90.0 mW)
     - 95.45 / 106.06 mW
     - 75.16 / 83.51 mW (-21.3%)
   * - register files at full load, Liberty + fixed, 889 / 800 ps
     - 43.49 + 22.5 / 48.23 + 25.1 mW
     - 23.31 + 22.5 / 25.81 + 25.1 mW
   * - standard cells at full load, 889 / 800 ps
     - 29.45 / 32.73 mW
     - 29.35 / 32.61 mW
   * - standard cells at idle, 889 / 800 ps (power check)
     - 2.57 / 2.84 mW
     - 2.56 / 2.83 mW
   * - register files at idle, Liberty, 889 / 800 ps (estimate)
     - 22.08 / 24.44 mW
     - 0.90 / 0.90 mW
   * - idle against full load, standard cells
     - 8.69% / 8.65%
     - 8.70% / 8.67%
   * - setup SS / TT / FF, 889 ps
     - +112.8 / +187.9 / +227.8 ps
     - +115.3 / +190.1 / +229.8 ps
   * - setup SS / TT / FF, 800 ps
     - +23.8 / +98.9 / +138.8 ps
     - +26.3 / +101.1 / +140.8 ps
   * - hold SS / TT / FF (both grades)
     - +22.1 / +15.2 / +8.985 ps
     - +24.0 / +15.1 / +8.965 ps
   * - skew SS / TT / FF (own check, every sink)
     - 65.2 / 46.2 / 35.6 ps
     - 43.9 / 32.3 / 31.3 ps
   * - clock skew (sign-off)
     - 45.1 ps
     - 35.1 ps
   * - drop VDD / VSS, 889 ps (budget 1.64 / 1.69%)
     - 0.79% / 1.39%
     - 0.56% / 0.72%
   * - drop VDD / VSS, 800 ps (budget 1.83 / 1.87%)
     - 0.88% / 1.54%
     - 0.62% / 0.80%
   * - cells (synthesized / placed)
     - 40,138 / 50,032
     - 40,031 / 50,025
   * - clock gates (root, port, synthesis's)
     - 4, 0, 284
     - 4, 10, 284
   * - clock-tree buffers (tree, root buffers, delay buffers)
     - 1,068, 1, 0
     - 821, 3, 23
   * - hold buffers (global route / final)
     - 3,100 / 6,086
     - 3,954 / 6,402
   * - wire length (sign-off)
     - 234,741 um
     - 239,697 um (+2.1%)
   * - routed utilization
     - 66.76%
     - 66.65%
   * - SLVT
     - 1.2% (603 cells)
     - 1.7% (820 cells)
   * - spare groups (cells)
     - 51 (816)
     - 50 (800)

Synthesis gives 107 fewer cells than release 2.0 with ten more gates; the
cause was not traced. The tree has 247 fewer buffers, all above the leaves
(809 leaf buffers in both trees), and its latency at SS runs from 217 to
261 ps over every sink; why the builder made the upper levels shallower was
not traced either. The SLVT cells rose from 603 to 820 in the repairs.

Views and the gap at FF
-----------------------

``make views`` at commit fcd5e31 (clean tree) wrote the 27 files of the
hand-off set from release 2.1's database in 12 min; ``make check-lef``
passes, and the LEF is byte for byte the one that release 2.0's database
gives (``view_layout.tcl`` run in the worktree of b2af92b). ``make
view-slack`` on these views reads, in ps, with sign-off's whole runs beside
it:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF, views
     - setup SS / TT / FF, sign-off
     - hold SS / TT / FF, views
   * - ``func``, 889 ps
     - +115.28 / +189.76 / +228.97
     - +115.32 / +190.11 / +229.83
     - +24.00 / +15.08 / +8.97
   * - ``func``, 800 ps
     - +26.28 / +100.76 / +139.97
     - +26.32 / +101.11 / +140.83
     - +24.00 / +15.08 / +8.97
   * - ``shift``
     - +450.99 / +563.01 / +622.55
     - +451.02 / +563.04 / +622.58
     - +24.00 / +15.08 / +8.97

Release 2.0's record left a gap of 1.18 ps at FF untraced. On release 2.1 it
is 0.86 ps, and the worst path is the same in both timers, ``prior_tvalid``
into ``u_prior_in.held[4]``. The path was reported in full in the router's
FF session of ``flow/view_slack.tcl``, with the reference pin of the port
delays printed, and set against sign-off's ``timing/func/FF/setup.rpt``:

.. code-block:: text

   reference pin of the port delays (at_mean_arrival clk at FF)
     router:   g_lane[2].u_lane.residual_file[2][13]$_DFFE_PP_/CLK   142.56 ps
     sign-off: g_lane[5].u_lane.product_qq[24]$_DFFE_PP_/CLK         142.0 ps (141.94 in the router)
   prior_tvalid (in) to held[4]/D      router 600.76 ps   sign-off 600.5 ps
   clock at held[4]/CLK                router 1012.81 ps  sign-off 1012.8 ps
   slack                               router +228.97     sign-off +229.83

Each session picks as reference the register nearest its own mean arrival,
and the two timers' means differ by a fraction of a picosecond, so they pick
different registers 0.6 ps apart at FF; the input delay moves with the
reference. The rest, about 0.25 ps, lies in the data path, where the router's
timer prices the inputs of a gate that switch together. The capture clock and
the setup time agree. At SS the gap is 0.04 ps, and its reference pins were
not compared. Both parts are of the kind that release 2.0's
notes describe, and neither is a change in the layout.

What failed or went unchecked
-----------------------------

* Hold at FF is +8.965 ps, 0.965 ps over the goal of +8 ps and 0.02 ps under
  release 2.0's. The layout holds 316 more hold buffers than release 2.0's,
  on scan links (Attempts at global route).
* The port-gate mutants (a gate held open, its test enable tied low, a
  macro's enable tied high, the matched-filter read gate fed from ``clk``)
  were made by hand on copies of the RTL and are not stored; sign-off's draws
  of 30 and 20 mutants contained none of them as survivors.
* The timer prices no energy on the register files' address, data and mask
  pins (1.50 mW at 889 ps and 1.67 mW at 800 ps at full load, 0.99 and
  1.11 mW at idle by the Liberty). Neither the power check nor sign-off
  counts it; gating the clocks does not change it.
* Attempt a was only built to the tree, and attempts c and e were dropped at
  the tree. Only b and d were read at global route.
* Ten DRC windows, two of them with 41 standard cells, were drawn by none
  of 101 seeds and are not checked by sign-off's deck (DRC windows). The
  window count had placed clips over the register files one window off;
  release 2.0's record is wrong there.
* The results file's write clock ran on the output unit's root gate in
  release 2.0, where the plan had it on ``clk``; the plan's idle figure of
  about 24 mW was therefore 22.08 mW.
* The register files keep typical-only timing views, so every path through
  them is an estimate at SS and FF (sign-off's note).

DRC windows
-----------

The die is split into 14 by 12 windows of 9.80 um by 9.72 um, and a run of
the drc check draws 36 of them. The whole runs' draw and the 14 seeds that
covered release 2.0 (27, 7, 33, 34, 2, 74, 1, 95, 47, 26, 56, 25, 36, 58) were
run in full first (``--only drc --seed N -j 3``, each in its own
``build/signoff/drc21-seedN``). The draw depends on the layout, and these
reached 147 windows by the count of commit 6deedd8, where release 2.0 had
149. Seeds 3 to 101 were then each started and stopped once they had written
their window clips, and the count found two clips in one window for seeds 22,
30, 35, 38 and 40. The clips of windows over the register files hold lower
layers only in the rows beside the file, and the count had placed each clip at
the median of its layers' centres, which there falls in the next window. It
now places a clip in the window that holds most of its layers' area with a
3 um margin (commit cb35aa2), which puts every clip of the 101 seeds in a
window of its own. Read that way, the clips of the whole runs and seeds 1 to
101 reach 158 windows, and seeds 101, 31, 41, 22, 30, 35, 40, 55 and 70 add
windows to the first 14; these nine were run in full as well.

Every one of the 24 runs passed (``drc 3 of 3 items passed``, 664 to 894 s),
with no marker of a judged rule and 25,597 to 28,351 stock markers (27,381 in
the whole runs' draw).

``make drc-windows DRC_RUNS="build/signoff/mud/drc
build/signoff/drc21-seed*/drc"`` (script of commit cb35aa2):

.. code-block:: text

   build/signoff/drc21-seed70/drc                 36        1        96.5%
   build/signoff/drc21-seed74/drc                 36        0        96.5%
   build/signoff/drc21-seed95/drc                 36        0        96.5%
   windows drawn 158 of 168

Ten windows were drawn by none of the 101 seeds, and are not checked. Cells
were counted by their origin in ``build/flow/final.def``:

.. list-table::
   :header-rows: 1

   * - windows (column,row)
     - place (um)
     - what lies there
   * - 0,0 and 0,9
     - x 0 to 9.80; y 0 to 9.72 and 87.48 to 97.20
     - the die margin and the west Gram files (``u_sram_gram1``,
       ``u_sram_gram0``); no standard cell
   * - 13,0, 13,2, 13,3, 13,8, 13,9, 13,10
     - x 127.36 to 137.16; y 0 to 9.72, 19.44 to 38.88, 77.76 to 106.92
     - the die margin and the east Gram files (``u_sram_gram3``,
       ``u_sram_gram2``); taps and fill only
   * - 1,11
     - x 9.80 to 19.59, y 106.92 to 116.64
     - the north edge beside ``u_sram_gram0``: 16 TIELO and 2 TIEHI of its
       unused inputs, the clock leaf buffers ``clkbuf_leaf_0__10803_``
       (BUFx16f, Gram 0's write branch) and ``clkbuf_leaf_1_clock_read2439``
       (BUFx8, Gram read), one hold buffer; 21 cells
   * - 12,11
     - x 117.57 to 127.36, the same rows
     - the north edge beside ``u_sram_gram2``: 16 TIELO and 2 TIEHI, the
       clock leaf buffer ``clkbuf_leaf_3_clock_read2439`` (BUFx8), one hold
       buffer; 20 cells

The register files have no layout in the kit, so in the eight macro windows
the unchecked part is the die margin and the routing over the files. The two
north-edge windows are the real gap: 41 cells, three of them clock leaf
buffers. The router's own check (``drt::check_drc`` in the hold repair stage)
found no violation over the whole layout, which is not sign-off's deck. The
port and root gates by the clock pin lie in window 7,0 and its neighbours,
which the draws reach.

The count of commit cb35aa2 also reads release 2.0's 15 draws, kept in the
worktree of b2af92b, at 150 windows, not 149: windows 0,11, 2,6 and 13,11
over the files were drawn, and windows 1,11 and 12,11 (21 and 19 cells) were
not, so release 2.0's list of undrawn windows in its record is wrong in those
five places.
