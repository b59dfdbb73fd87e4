Release 2.0: compact outline
============================

Release 2.0 is release 1.5's function in a smaller outline: a die of
137.16 um by 116.64 um (15,998.3 um2, goal at most 16,000 um2) where release
1.5 had 151.308 um by 129.6 um (19,609.5 um2). The symmetric estimate clip
is now part of the main line's RTL, model, case generator and cases, and one
layout, built by ``make gds`` at commit 9666bbc, is signed off as both
grades by ``signoff/mud.toml`` (889 ps) and ``signoff/mud_1250.toml``
(800 ps). The plan's section Release 2.0: compact outline gives the design;
this record gives the runs.

Function in the main line
-------------------------

The clip's patch was applied to the main line's RTL, model, case generator
and model tests, without its changes to the design files and bench, which
pointed at the ECO's copy. The locked bench is release 1.5's patched bench,
reading ``tests/cases/``. ``diff -r`` of the RTL that ``make eco-copy`` gives
at 6db7ed1 against ``rtl/`` of commit 47a5284 is empty: the RTL equals
release 1.5's patched RTL file for file. The regenerated cases equal the 60
files of the ECO's case folder but for their generator line, and
``estimate_clip`` and ``estimate_clip_gain`` join the main cases and
``model/gen_cases.py --check``.

Function checks at commit ba46891 (the RTL, bench, model and cases are the
same at 9666bbc):

* ``signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants``:
  12 of 12 bench runs at 889 ps, 24 cycles a subcarrier, lines 699 of 699
  and branches 335 of 335, mutants 28 of 30 (93.3%) and control mutants
  17 of 20 (85%). The five survivors are release 1.4's five, with only the
  line of the ``res_commit`` mutant moved by the clip's function above it
  (``doc/verification.rst``, Surviving mutants).
* ``signoff run signoff/mud_1250.toml --only lock,design,bench``: 12 of 12
  at 800 ps. The bench's clip check prints "estimate_clip: 128 estimate
  fields at -2047 in its two cases" at both clocks.
* ``make bench-lanes4``: 12 of 12 runs on the 4-lane block, 48 cycles a
  subcarrier. ``make sim-four-state``: 12 of 12. ``make ci-model ci-cases``:
  62 model tests and the case check pass.
* ``make -f tools/sim.mk reset-survivors``: 12 runs, none other than
  expected.

First synthesis
---------------

``make synth`` at commit 47a5284 gave 40,138 cells (release 1.5's patched
netlist, ``eco-synth``: 40,138, the same RTL; release 1.4: 40,109), of which
10,345 flip-flops, with 6,401.3 um2 of standard cells and 1,872.6 um2 of
register files. In the core of 128.52 um by 108.0 um that is a starting
utilization of 59.6% (floorplan log), against 47.9% in release 1.4's core.
The plan's reckoning of about 65% counted release 1.5's cells after scan and
repair (8,970 um2 with the register files).

Attempts
--------

Each attempt is a flow folder of its own with a file of trial settings on
top of ``flow/settings.tcl`` (``TRIAL_SETTINGS``), the same netlist and
floorplan, judged at global route by ``flow/judge_global_route.tcl`` under
each grade's constraints (SS setup, FF hold, with scan flops, clock gates,
derates and uncertainty), then routed, and its static drop read by
``signoff run signoff/mud.toml -D layout=... --only ir`` at 889 ps. Trials
b, f and h ran the placer and router on four threads, the others on eight.

.. list-table::
   :header-rows: 1

   * - trial
     - change against release 1.5's settings
     - GR usage, overflow
     - GR wire (um)
     - WNS SS 889 / 800 ps
     - hold FF 800 ps
     - drop VDD / VSS, 889 ps
   * - a
     - density 0.75
     - 19.87%, 0
     - 327,726
     - +105.0 / +17.5
     - +5.8
     - not read
   * - b
     - density 0.82
     - 19.23%, 0
     - 318,774
     - +109.0 / +20.8
     - +5.3
     - 1.72% / 1.77%
   * - c, d
     - b with M6 at 5.4 um, M8 1.6 um wide
     - grid generator stopped (PDN-0179): M8 too close to the M6 to M9 stacks
     -
     -
     -
     -
   * - e
     - b with M9 at 2.7 um, 0.8 um wide
     - 19.29%, 0
     - 319,114
     - +111.1 / +22.2
     - +5.7
     - 1.85% / 1.54%
   * - f
     - b with M6 at 5.4 um, M8 0.8 um centred
     - 19.65%, 0
     - 320,175
     - +105.9 / +19.2
     - +5.7
     - 1.67% / 1.40%
   * - h
     - b with M5 at 5.4 um
     - 19.84%, 0
     - 320,518
     - +108.2 / +19.5
     - +5.4
     - 1.72% / 1.77%
   * - g
     - f with M5 at 5.4 um (the release)
     - 20.23%, 0
     - 320,474
     - +108.2 / +18.7
     - +3.9
     - 0.79% / 1.39%

The first layout to meet both grades at global route was trial a, with b
beside it from the same floorplan. Its pins, placed by the floorplan stage,
were frozen from b's global-route DEF into ``flow/pins_release_2_0.tcl``
(commit 2dfb9dd); a, b and every later trial share them.

Cause and fix of the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

With release 1.5's grid the worst points were the priors file on VDD
(``1.7193 % (at most 3), 12 mV at u_sram_prior.u_macro (68.596, 98.208)``)
and the results file on VSS (``1.7749 %, 12.4 mV at u_sram_res.u_macro``),
and standard cells just east of the results file came within 0.2 mV of the
VDD figure. Sign-off feeds both rails over their whole M9 pins, so the drop
builds up below M9: in the M6 to M9 stacks that each file's current shares,
and along the M1 and M2 rails to the nearest M5 strap.

* The mesh first: M9 at 2.7 um (trial e) doubled the stacks, and VSS fell to
  1.54%, but VDD rose to 1.85% at cells beside the matched-filter file
  (``12.9 mV at clkbuf_leaf_1__10796_ (30.456, 73.17)``). The core's VDD M5
  strap at x = 28.62 um falls inside that file's halo and is dropped, so
  the rows just east of it reach the next VDD strap at 39.42 um along M1
  and M2.
* M6 at 5.4 um (f) halved the stacks' share and the M5 runs between M6
  straps: 1.67% and 1.40%, the same cell on VDD.
* M5 at 5.4 um alone (h) cured the cells but left the files at 1.72% and
  1.77%.
* Both (g): ``0.794 % (at most 3), 5.56 mV at u_sram_res.u_macro`` and
  ``1.3876 % (at most 3), 9.71 mV at clkbuf_leaf_4_clock_free2391 (118.26,
  66.96)``.

M8, which joins only M9 and carries almost no current under this feeding,
narrowed to 0.8 um to stay between the denser M6 straps. The denser straps
cost 1% of the global router's capacity and no setup at global route.

Hold
~~~~

The hold repair on the routed database (``flow/hold_eco.tcl``, 10 ps at
every corner on the flow's extraction) found 1,990 endpoints under its
margin and added 2,986 hold buffers (release 1.4: 1,015 and 2,028), and the
flow's own reading after it was +9.7 ps at FF. Sign-off read +8.985 ps at FF
in both grades: 1 ps above the aim of +8 ps, 0.5 ps below release 1.5's.

The layout
----------

Congestion was read on the global router's map of each trial: no overflow
anywhere, and on the release's layout the tightest tile lies over the priors
file next to its pin face, as the plan expected near the macros' pins:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              297716         48063           16.14%             0 /  0 /  0
   M3              463255        102426           22.11%             0 /  0 /  0
   M4              359506        122692           34.13%             0 /  0 /  0
   M5              366483         41298           11.27%             0 /  0 /  0
   M6              225245         56581           25.12%             0 /  0 /  0
   M7              282226         32418           11.49%             0 /  0 /  0
   Total          1994431        403478           20.23%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (69.5, 91.2) (71.8, 93.5) um: 95% of what detailed
   routing can fill; 0.0% of the die is above 100%.

``make gds`` at commit 9666bbc ran from synthesis's netlist to the GDS in
4 min 6 s and gave the same DEF as trial g (GDS sha256 5c9d2f5f…, DEF
33a223d7…). Global route: no overflow,
20.23% of the capacity, 320,474 um; after it, +108.2 ps at 889 ps and
+18.7 ps at 800 ps at SS. Detailed route: 0 violations. Antenna: none.

Sign-off
--------

``signoff run signoff/mud.toml --record`` and ``signoff run
signoff/mud_1250.toml --record`` at commit 9666bbc (``-j 6`` each, side by
side, 32 min 25 s): SIGNOFF PASS, 28 checks passed each, not applicable
frozen, antenna, rebuilt, levels, faults and record.

.. code-block:: text

   figures: bench_cycles_per_subcarrier=24 ... synth_cells=40138 die_area_um2=15998
     core_area_um2=13880 cell_area_um2=7953.4 wire_length_um=2.3474e+05 power_mw=95.446
     period_ns=0.889 setup_slack_ns=0.11279 hold_slack_ns=0.008985 ...
   SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=106.06 period_ns=0.8 setup_slack_ns=0.023792 hold_slack_ns=0.008985 ...
   SIGNOFF PASS mud_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same two configurations with ``--release`` at commit b2af92b, the
release commit, whose layout is the same build (``-j 4`` each, 68 min beside
a fresh-clone ``make signoff`` and DRC probes): SIGNOFF PASS, 29 checks passed
each, record 21 of 21 figures equal to the recorded ones, nothing open.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mud_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks, ``make own-checks`` at commit 9666bbc (17 min 30 s): floorplan
and scan targets met, with the spare check (51 groups, 816 cells at their
places); all 320 pins as frozen; utilization 59.61% at the start and
66.76% routed with taps (project bar 70%); skew 65.2, 46.2 and 35.6 ps at
SS, TT and FF (limit 80 ps); scan shift through 9 chains of 10,343 flops;
four-state reset of the RTL and the layout netlist; reset paths; SLVT 1.2%
(603 cells, limit 35%); idle against full load 8.69% at 889 ps and 8.65% at
800 ps (limit 15%). ``make check-drop`` on the two whole runs: VDD 0.794%
and VSS 1.3876% at 889 ps (budget 1.6433% and 1.6863%), 0.883% and 1.542%
at 800 ps (budget 1.8276% and 1.8731%): pass.

Release
-------

``make signoff`` from a fresh clone of commit b2af92b in ``/work``, with an
empty build folder and an empty HOME (``env -i PATH HOME FLOW_HOME
PYTHON_EXE``), exited 0 in 88 min, beside the ``--release`` runs and seeded
DRC runs. It synthesized and built the layout again byte for byte (GDS sha256
5c9d2f5f…, DEF 33a223d7…), passed ``make own-checks`` (skew 65.2, 46.2 and
35.6 ps; SLVT 1.2%; utilization 66.76%; idle 8.69% and 8.65%), signed off
both configurations (SIGNOFF PASS, 29 checks each, record 21 of 21) and
passed ``make check-drop`` (0.794% and 1.3876%; 0.883% and 1.542%). Every
figure of both reports equals the whole runs' and the README's but the RTL
simulation time (0.525 s against 0.574 s at 889 ps). The local tag
``release-2.0`` stands on b2af92b.

Against release 1.5
-------------------

Release 1.5's figures are those of its whole runs (``signoff/mud_clip.toml``
and ``signoff/mud_clip_1250.toml`` with ``--record``, commit 42bfa3f) and of
``make eco-own-checks`` at the same commit; release 2.0's those above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 2.0
   * - die
     - 151.308 x 129.6 um, 19,609.5 um2
     - 137.16 x 116.64 um, 15,998.3 um2 (-18.4%)
   * - core
     - 142.668 x 120.96 um, 17,257.1 um2
     - 128.52 x 108.0 um, 13,880.2 um2
   * - starting utilization (synthesized netlist)
     - 47.9% (release 1.4's floorplan log)
     - 59.6%
   * - routed utilization (cells and taps over the core less the macros)
     - 52.62%
     - 66.76%
   * - cells (synthesized / placed)
     - 40,138 / 50,245
     - 40,138 / 50,032
   * - wire length (sign-off)
     - 259,737 um
     - 234,741 um (-9.6%)
   * - setup SS / TT / FF, 889 ps
     - +117.7 / +195.6 / +232.2 ps
     - +112.8 / +187.9 / +227.8 ps
   * - setup SS / TT / FF, 800 ps
     - +28.7 / +106.6 / +143.2 ps
     - +23.8 / +98.9 / +138.8 ps
   * - hold SS / TT / FF (both grades)
     - +23.9 / +15.8 / +9.5 ps
     - +22.1 / +15.2 / +9.0 ps
   * - power, 889 / 800 ps (goals 97.0 / 107.8 mW)
     - 96.07 / 106.74 mW
     - 95.45 / 106.06 mW
   * - drop VDD / VSS, 889 ps
     - 1.64% / 1.69%
     - 0.79% / 1.39%
   * - drop VDD / VSS, 800 ps
     - 1.83% / 1.87%
     - 0.88% / 1.54%
   * - skew SS / TT / FF (own check)
     - 67.9 / 50.6 / 41.2 ps
     - 65.2 / 46.2 / 35.6 ps
   * - clock skew, slew (sign-off)
     - 52.1 ps, 43.0 ps
     - 45.1 ps, 49.2 ps
   * - spare groups
     - 69 (1,104 cells)
     - 51 (816 cells)
   * - DRC stock markers in the whole run's draw
     - 18,203 of 42 windows
     - 27,354 of 36 windows

What failed or went unchecked
-----------------------------

* Hold at FF is +9.0 ps, 1 ps over the aim and 0.5 ps under release 1.5's.
* Trial a's flow folder was rebuilt by a check run with the default
  settings before its layout was routed, so its drop was not read.
* The spare stage's loop that adds groups for the sizing count reused the
  tile size's name and failed as soon as a group had to be added (first met
  at a density of 0.65); it was mended in commit b21fb66.
* The sign-off DRC draws 36 of the die's 168 windows in a run. With 14
  seeded draws it reached 149 windows (92.8% of the core); 19 windows, three
  of them with standard cells, were drawn by none of 101 seeds and are not
  checked (below).
* Five mutants survive, as in release 1.4 (``doc/verification.rst``).
* ``make view-slack`` reads functional setup at FF 1.18 ps below sign-off;
  the cause was not traced on this layout (``doc/integration.rst``).

DRC windows
-----------

The die of 137.16 um by 116.64 um is split into 14 by 12 windows of 9.80 um
by 9.72 um, and a run of the drc check draws 36 of them. To reach the others,
seeds 1 to 101 were started with ``--only drc --seed N`` and each stopped once
it had written its window clips, which name the windows it draws (``--map`` of
``scripts/drc_windows.py``). The 14 seeds that together add every window that
any of them draws (27, 7, 33, 34, 2, 74, 1, 95, 47, 26, 56, 25, 36, 58) then
ran in full, each with ``-j 3`` in its own ``build/signoff/drc20-seedN``, on
release 2.0's layout rebuilt by ``make gds`` in a clean worktree of commit
b2af92b (GDS sha256 5c9d2f5f…, DEF 33a223d7…, byte for byte as released),
beside an unseeded ``--only drc`` run that draws the whole runs' 36 windows.
Each of the 15 runs passed (``drc 3 of 3 items passed``, 654 to 781 s), with
no marker of a judged rule and 25,745 to 27,926 stock markers (27,354 in the
unseeded draw, as in the whole runs).

``make drc-windows DRC_RUNS="build/signoff/drc20-whole/drc
build/signoff/drc20-seed*/drc"`` (script of commit 9db9ad3):

.. code-block:: text

   build/signoff/drc20-seed95/drc                 36        2        92.8%
   windows drawn 149 of 168

Nineteen windows were drawn by none of the 101 seeds, though a uniform draw
of 36 of 168 would miss a given window in 101 draws with a chance of about
3e-11; the draw evidently leaves them out. They are not checked:

.. list-table::
   :header-rows: 1

   * - windows (column,row)
     - place (um)
     - what lies there
   * - 0,0 to 0,3 and 0,8 to 0,11
     - x 0 to 9.80; y 0 to 38.88 and 77.76 to 116.64
     - the die margin and the west Gram files (``u_sram_gram1`` and
       ``u_sram_gram0``, x 4.32 to 12.68); in 0,3 four hold buffers and three
       ``u_stager`` beat-data scan flops, in 0,8 one clock leaf buffer, nine
       hold buffers and two beat-data scan flops
   * - 13,0 to 13,3 and 13,8 to 13,11
     - x 127.36 to 137.16; the same rows
     - the die margin and the east Gram files (``u_sram_gram3`` and
       ``u_sram_gram2``, x 124.48 to 132.84); taps and fill only
   * - 2,5 and 2,6
     - x 19.59 to 29.39, y 48.60 to 68.04
     - the matched-filter file ``u_sram_mf`` (x 20.54 to 28.90); no
       standard cell
   * - 7,0
     - x 68.58 to 78.38, y 0 to 9.72
     - the south die margin and rows beside the ``clk`` pin (x 68.56): the
       root buffer of the update stage's gated clock (``clkbuf_0__10795_``,
       BUFx10), the BUFx8 that drives the free-running part of ``clk``
       (``clock_free2390``), nine output BUFx2, taps and fill (1,780
       instances)

Cells were counted by their origin in ``build/flow/final.def``. The register
files have no layout in the kit, so in the 16 macro windows the unchecked part is the die margin, the routing over
the files and their pins. The three windows with standard cells (7,0; 0,3;
0,8) are the real gap: 30 logic cells, among them two clock buffers near
the ``clk`` pin.

The count above placed each clip at the median of its layers' centres, which
puts clips over the register files one window off. Read again with the count
of commit cb35aa2, these 15 draws reach 150 windows: 0,11, 2,6 and 13,11 were
drawn, and 1,11 and 12,11 (21 and 19 cells at the north edge beside the
north Gram files) were not (run record "Release 2.1: register-file clock
gating", DRC windows).
