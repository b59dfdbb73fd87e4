Release 1.1
===========

Release 1.1 lowers the block's full-load power on the bench's sustained
workload from 102.6 mW to 95.0 mW, against the project's goal of at most
97.0 mW (``[[goal]]`` on ``power_mw`` in ``signoff/mud.toml``). It keeps the
function and every result bit, the 889 ps clock, the outline frozen at RTL
freeze, every signal pin where release 1.0 put it, and every other target of
release 1.0. The RTL is the same as release 1.0's.

Two changes make it, both judged at global route before anything was routed
(``runs/power_trials.rst``). Synthesis puts a clock gate on each
residual-file entry of each lane (72) and on each estimate-file entry (72),
enabled by the entry's write decode and with ``scan_en`` as test enable, and
the entries' feedback multiplexers go (commit 3da3e6b). Hold repair may use
the kit's delay cells, which replace chains of buffers on scan links (commit
746786e). The power breakdown before the change showed the 4,320 entry
flip-flops, clocked on every cycle, drawing 8.06 mW of the 36.71 mW in
standard cells (run record "Where the standard-cell power goes").

A first candidate
-----------------

The first layout with both changes (commit 746786e) signed off: the eighth
whole run (``--record``, commit 2524e7b, out ``build/signoff/r11-record``)
and a release run (commit f5c9645) ended SIGNOFF PASS with 95.36 mW, and
``make signoff`` from a fresh clone of f5c9645 rebuilt it in 38 minutes with
the same figures to the last digit. The integration notes' check of its LEF
then showed that 255 of the 320 signal pins had moved along their edges,
because the floorplan placed the pins anew from the changed netlist. A block
that changes only its power must keep its pins, so that candidate was not
released. Three changes followed:

* The floorplan places every signal pin from a list frozen from release
  1.0's routed layout (``flow/pins_release_1_0.tcl``, written by
  ``scripts/freeze_pins.py``), and ``make check-pins`` compares a layout with
  that list, in CI and among the own checks (commit 30d3f75).
* With the new placement, the write clocks of Gram 2 and Gram 3 joined leaf
  nets whose nearest register lay 34 and 40 um away, and the own skew check
  read 86.5 ps at SS. A register file clock pin more than 20 um from every
  register of its net now gets a leaf buffer of its own beside it (commit
  5b05fe1): 61.7 ps.
* Hold repair put 16 inverter pairs into scan links, which the floorplan
  check's chain trace took for breaks. The trace now follows inverters and
  fails on an odd count (commit ea1c15f).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ninth whole run, ``signoff run signoff/mud.toml --record``, out
       ``build/signoff/r11c-record``
     - 5b05fe1 (recorded in 9436804)
     - SIGNOFF PASS, 28 checks passed, goals 3 of 3; not applicable: frozen,
       antenna, rebuilt, levels, faults, record
   * - release run, ``signoff run signoff/mud.toml --release``, out
       ``build/signoff/r11c-release``, same layout
     - 9436804
     - SIGNOFF PASS, 29 checks passed, goals 3 of 3, record compared (21 of
       21 items); not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``make own-checks`` on the same layout
     - 5b05fe1
     - floorplan and scan targets, pins, utilization, skew, scan shift of
       all nine chains, four-state reset of RTL and netlist, reset paths, Vt
       mix and idle power all pass
   * - ``make signoff`` from a fresh clone with an empty build folder, then
       ``make views``
     - 9436804
     - ``make signoff`` took 33 minutes (synthesis to GDS, the own checks and
       the whole sign-off run with an empty HOME) and ended SIGNOFF PASS,
       29 checks, record within 2% (21 of 21), every figure as in the ninth
       run; ``make views`` took 6 minutes, and its 18 files are byte-equal to
       the working build's but for the SPEF files' date line
   * - ``make equiv-synth`` and ``make equiv-layout``
     - 9436804
     - equivalent, exit 0
   * - ``make -f tools/sim.mk bench-lanes4``
     - 3da3e6b
     - all 12 runs pass bit for bit, ``FIGURE cycles_per_subcarrier 48.000``
   * - ``make synth-lanes4``
     - 3da3e6b
     - 29,464 cells, 9,350 flip-flops; the 4-lane block gets its entry gates
       from the same setting

The layout is the one that ``make gds`` built from the flow at commit
5b05fe1. No file that the layout reads has changed since. The clean build's
``manifest.txt`` names the eighth whole run as its sign-off run, because the
run table at 9436804 had no row of the ninth run yet; the working build's
manifest names the ninth.

Before and after
----------------

Power by unit, standard cells, from ``make power-breakdown`` on each release's
routed layout with the activity of the power check (typical corner; release
1.1 at commit 5b05fe1):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 full load (mW)
     - 1.1 full load (mW)
     - 1.0 idle (mW)
     - 1.1 idle (mW)
   * - lanes 0 to 7
     - 19.579
     - 16.564
     - 0.068
     - 0.062
   * - update unit
     - 5.215
     - 3.484
     - 0.017
     - 0.014
   * - sequencer
     - 0.975
     - 0.989
     - 0.227
     - 0.237
   * - stager
     - 1.523
     - 1.424
     - 0.726
     - 0.621
   * - priors port
     - 0.109
     - 0.103
     - 0.221
     - 0.183
   * - results port
     - 0.157
     - 0.156
     - 0.028
     - 0.028
   * - output unit
     - 0.882
     - 0.861
     - 0.004
     - 0.004
   * - ring, reset and synchronizers
     - 0.022
     - 0.022
     - 0.022
     - 0.022
   * - clock tree
     - 7.047
     - 4.758
     - 1.468
     - 1.018
   * - hold buffers and delay cells
     - 1.017
     - 0.453
     - 0.743
     - 0.249
   * - other
     - 0.185
     - 0.199
     - 0.001
     - 0.002
   * - all standard cells
     - 36.712
     - 29.013
     - 3.527
     - 2.438

Power by group:

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 full load (mW)
     - 1.1 full load (mW)
     - 1.0 idle (mW)
     - 1.1 idle (mW)
   * - clock pins of the 4,320 entry flip-flops
     - 5.655
     - 0.407
     - 0.000
     - 0.000
   * - clock pins of the other registers behind the root gates
     - 4.519
     - 4.519
     - 0.000
     - 0.000
   * - clock pins on the ungated clock and ``ring_clk``
     - 1.134
     - 1.134
     - 0.486
     - 0.486
   * - registers' data pins and outputs
     - 4.631
     - 5.923
     - 0.342
     - 0.338
   * - clock tree, gates and buffers with their nets
     - 7.047
     - 4.755
     - 1.468
     - 1.011
   * - logic, with the repair and port buffers
     - 12.636
     - 11.751
     - 0.382
     - 0.252
   * - hold buffers and delay cells
     - 1.012
     - 0.452
     - 0.735
     - 0.247
   * - leakage
     - 0.079
     - 0.071
     - 0.116
     - 0.102

The run record "Where the standard-cell power goes" gives both breakdowns in
full. The entry flip-flops' data pins now see the shared write data on every
cycle without the multiplexer in front of them, which is why their group
rises by 1.29 mW while the clock pins fall by 5.25 mW.

Sign-off's figures, with the register files' typical-only model (estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release run, 48057d2)
     - release 1.1 (ninth whole run, 5b05fe1)
   * - power on the workload
     - 102.59 mW
     - 94.96 mW
   * - of it in the register files
     - 65.98 mW
     - 65.99 mW
   * - of it in standard cells
     - 36.61 mW
     - 28.97 mW
   * - setup at SS / TT / FF
     - +31.1 / +136.5 / +192.2 ps
     - +33.1 / +141.6 / +197.5 ps
   * - hold at SS / TT / FF
     - +18.4 / +14.9 / +9.1 ps
     - +20.1 / +13.5 / +7.7 ps
   * - clock skew over registers
     - 52.2 ps
     - 53.9 ps
   * - clock slew at registers (limit 60 ps)
     - 51.9 ps
     - 49.3 ps
   * - port registers from the mean arrival (limit 44.5 ps)
     - 36.8 ps
     - 29.9 ps
   * - static drop, VDD / VSS (limit 3%)
     - 1.64% / 1.73%
     - 1.64% / 1.69%
   * - synthesized cells
     - 46,077
     - 39,266
   * - placed cells
     - 53,869
     - 47,325
   * - wire length
     - 275,054 um
     - 258,360 um
   * - wire capacitance
     - 40.83 pF
     - 37.98 pF

The project's own figures on the same layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (b94b527)
     - release 1.1 (5b05fe1)
   * - skew within the compute domain, SS / TT / FF (limit 80 ps)
     - 60.7 / 48.7 / 43.0 ps
     - 61.7 / 43.8 / 35.0 ps
   * - clock gates
     - 375: 4 root gates, 371 on the ungated clock and ``ring_clk``
     - 288: 4 root gates, 144 entry gates, 140 on the ungated clock and ``ring_clk``
   * - hold repair cells
     - 4,918 buffers
     - 5,480, of them 5,441 delay cells; 182 port input buffers were also sized to delay cells
   * - signal pins
     - 320
     - 320, each where release 1.0 put it
   * - starting utilization in the frozen core
     - 51.19%
     - 47.32%
   * - routed utilization with taps
     - 55.35%
     - 50.61%
   * - SLVT share of the cells
     - 4.7%
     - 4.7%
   * - idle against full-load standard-cell power (limit 15%)
     - 9.61% (3.53 of 36.71 mW)
     - 8.40% (2.44 of 29.01 mW)

The recurrence closes in nine stages with +45.2 ps on the loop (+50.3 ps in
release 1.0), and the stall reaches the four root gates and every pipeline
enable in the next cycle through one buffer with +316.3 ps (run record
"Known risks on the routed layout", ``make risk-report`` on this layout).
None of the entry gates is among the stall's endpoints, because their enables
come from the pipeline's valid and index registers.

R17
---

The entries carry no reset, so the entry gates change neither the reset rule
nor the scan rule. On release 1.1's final netlist the reset path check
(``make check-reset-paths``) passes with 3 endpoints of ``rst_n`` and 1 of
``ring_rst_n``, as in release 1.0. The scan shift simulation (``make
check-scan``) shifts all nine chains (seven of 1,283, one of 1,282 and 77 on
``ring_clk``) with no mismatch, through the entry gates, which ``scan_en``
opens. ``test=reset_compute`` passes bit for bit against the model in the
ninth whole run's bench check. All three ran at commit 5b05fe1.

Worst paths
-----------

``scripts/worst_paths.py`` on the ninth whole run (out
``build/signoff/r11c-record``), functional mode::

    setup at SS (timing/func/SS/setup.rpt)
      group       slack    start                                 end                                          belongs to
      clk         +33.1    g_lane[5].u_lane.gram_q[1]$_DFFE_PP_  g_lane[5].u_lane.product_qi[21]$_DFFE_PP_/D  into stage 2 (product stage 1) from lane 5 Gram operand
      path delay  +525.4   u_ring.offer[19]$_DFFE_PP_            u_ring.cfg_pending$_SDFF_PP0_/D              register ring, crossing ring_clk to clk
      ring_clk    +4772.5  ring_shift (in)                       clockgate$_211/ENA                           register ring input to clock gate from synthesis

    hold at SS (timing/func/SS/hold.rpt)
      group     slack  start                                 end                                      belongs to
      clk       +20.1  u_prior_in.beat_mean_high[0]$_DFF_P_  u_prior_in.beat_mean_low[14]$_DFF_P_/SI  scan link in priors port
      ring_clk  +30.0  u_ring.ring[0]$_SDFFE_PP0P_           u_ring.configuration[1]$_SDFFE_PP0P_/SI  scan link in register ring

    hold at FF (timing/func/FF/hold.rpt)
      group     slack  start                                     end                                          belongs to
      clk       +7.7   u_update.estimate_file[56][20]$_DFFE_PP_  u_update.estimate_file[58][11]$_DFFE_PP_/SI  scan link in update unit
      ring_clk  +9.0   u_ring.ring[0]$_SDFFE_PP0P_               u_ring.configuration[1]$_SDFFE_PP0P_/SI      scan link in register ring

The worst setup path enters the lanes' first product stage from a Gram
operand register, which lies outside the recurrence loop. In release 1.0 it
was the priors port input at +31.1 ps, which now keeps more. The worst hold
path at FF is a scan link between two estimate-file entries, each behind its
own entry gate, and at +7.7 ps it keeps most of the 8 ps that the routed hold
repair aims at for timing across the chip's hierarchy.

Not checked
-----------

* The drc check runs the deck on 42 of the 208 windows. On the final layout
  the ninth whole run and two more draws (``signoff run signoff/mud.toml
  --only drc --seed 2`` and ``--seed 3``, commit 9436804, outs
  ``build/signoff/r11c-drc-seed2`` and ``-seed3``) found no marker of the
  judged rules. Together they cover 92 of the 208 windows and 49.3% of the
  core area (``make drc-windows``), so 116 windows were never checked. In
  the stock rules that the check does not judge, the deck found 18,196,
  18,049 and 18,445 markers in 11 rules.
* No antenna check was made, because ASAP7 has no antenna rules.
* The register files have only typical views and no layout. Their timing,
  power and drop are estimates, and they are black boxes in the GDS.
* ``rtl`` rests 858 of its 32,262 compare points on random cycles (866 in
  release 1.0), and ``equiv`` and ``rtl`` compare with ``scan_en`` at 0.
* The power figures are at the typical corner on a simulation without delays,
  so glitch power is not counted.
* The four surviving mutants are those of release 1.0, with their reasons in
  the README.
* The power trials were judged on the first candidate's placement, before
  the pins were frozen; they were not repeated on the final placement.
