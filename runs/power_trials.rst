Power trials for release 1.1
============================

Release 1.0 signs off at 102.6 mW on the bench's workload, 66.0 mW of it in
the register files' typical-only model and 36.6 mW in standard cells. The
goal of release 1.1 is 97.0 mW, which takes about 5.6 mW out of the standard
cells. The run record "Where the standard-cell power goes" measures where the
36.7 mW go and finds the residual-file and estimate-file entries clocked on
every cycle the largest cause. This record gives the changes that were tried
against it and the next causes, how each was judged, and which were adopted.

Method
------

Each change was judged at global route, before any detailed routing, on the
placement of its synthesized netlist. The figures are the project's power
check on the global-routed layout (``make -f tools/power.mk check-power`` with
that stage's netlist and DEF, and ``estimate_parasitics -global_routing`` as
SPEF, typical corner), the per-cell power of the full-load window summed by
group (``scripts/power_trial/``), and the stage's timing at SS and FF with
global-route parasitics. Release 1.0's own figure at global route, from the
run record "Placement guided by the floorplan's data flow", is the baseline.
The trials of the tree and of hold repair started from the placement with the
entry gates, and ran by the steps that ``make power-trial`` now holds
(``mk/power_trials.mk``): the flow's scripts are copied, one setting is
changed in the copy, and the tree and global routes are built from the
placed database in a folder of their own.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - full load (mW)
     - idle (mW)
     - idle ratio
     - setup SS (ps)
     - hold (ps)
     - adopted
   * - release 1.0
     - none
     - 36.10
     - 3.35
     - 9.27%
     - +25.5
     - 
     - 
   * - entry gates
     - a clock gate on each residual-file and estimate-file entry, from
       synthesis (commit 3da3e6b)
     - 29.65
     - 2.94
     - 9.91%
     - +23.8
     - +7.2
     - yes
   * - leaf buffer BUFx6f
     - the tree's leaf buffer BUFx6f in place of BUFx8
     - 29.32
     - 2.82
     - 9.63%
     - +30.3
     - +7.0
     - no
   * - leaf buffer BUFx4f
     - the tree's leaf buffer BUFx4f
     - 29.50
     - 2.97
     - 10.08%
     - +23.6
     - +7.0
     - no
   * - delay cells everywhere
     - the HB delay cells free from the tree on
     - 28.74
     - 2.28
     - 7.92%
     - +27.3
     - +7.1
     - no
   * - delay cells for hold
     - the HB delay cells free for hold repair alone
     - 29.10
     - 2.41
     - 8.26%
     - +23.8
     - +7.2
     - yes

Setup and hold are the stage's worst slack in ``func`` at SS, and at both
corners for hold, with the flow's margins already taken.

The trials ran by hand, by the same steps, before the target was written,
each on a copy of the flow at commit 3da3e6b. The entry-gate row is that flow
unchanged, the leaf-buffer rows change ``clock_leaf_buffer`` in the copy's
settings, and the delay-cell row adds ``unset_dont_use [get_lib_cells
HB*xp67_ASAP7_75t_*]`` after each ``set_dont_use $dont_use_cells`` in the
copy's ``corners.tcl``, ``cts.tcl``, ``global_route.tcl`` and
``hold_eco.tcl``. ``make power-trial TRIAL_NAME=adopted`` on the adopted flow
then gave the last row again to the microwatt (29.101 mW, setup +23.8 ps,
hold +7.2 ps).

Entry gates
-----------

Synthesis turns the entries' write enables into clock gates, one gate per
entry: 72 in the lanes, each with 36 bits, and 72 in the update unit, each
with 24 bits (``tools/README.rst``, Synthesis). The entries' feedback
multiplexers go with it, so the synthesized netlist falls from 46,077 to
39,266 cells, and the worst slack of synthesis's own estimate improves from
-88.9 to -64.5 ps. The RTL is unchanged, and equivalence of the synthesized
netlist to the RTL holds (``make equiv-synth``). At global route the full-load
power falls by 6.45 mW, of which the entries' flip-flops and their clock
leaves make most (run record "Where the standard-cell power goes", release
1.1 column). Routed, with hold repair on the routed database, sign-off gave
95.94 mW with setup +38.8 ps and hold +7.3 ps (``signoff run signoff/mud.toml
--only power,slack,electrical``, out ``build/signoff/t1``), which meets the
goal by 1.1 mW.

Clock tree
----------

After the gates, the tree is the largest group outside the flip-flops: 1,100
buffers take 4.21 mW at full load, 663 of them the BUFx8 leaf buffers that
the builder puts over each cluster of 20 um, with 2.90 mW. Smaller leaf
buffers draw less, but the largest slew at a register in the builder's
estimate rose from 48.9 ps to 58.1 ps with BUFx6f and to 82.3 ps with BUFx4f,
against the builder's aim of 50 ps and sign-off's limit of 60 ps, which the
extracted wires of release 1.0 already approached (the fine-grained gates'
leaves came out at 60.4 ps before the aim was lowered). BUFx6f saved 0.33 mW
and BUFx4f 0.15 mW, because the builder then needs more leaves. Neither was
adopted: the saving does not pay for the slew margin.

Hold buffers
------------

Hold repair had added 5,326 buffers by global route on the entry-gated
layout. 3,143 of them feed scan inputs alone, 714 data inputs alone and 1,469
other pins. A scan link joins two flip-flops that may hang on different
branches of the tree, so the link needs delay where the capturing clock
arrives late, and its buffers switch with the functional data, because the
link hangs on the first flip-flop's output. The
platform bars the delay cells (HB1xp67 to HB4xp67) with the other
fractional-drive cells. Freed for the whole flow, they took 40 places in the
clock tree as well, which saved 0.36 mW more but puts delay cells in the
tree; freed for the three hold repairs alone (``hold_delay_cells`` in
``flow/settings.tcl``), a delay cell replaces a chain of buffers. That change
was adopted: 0.55 mW less at full load and 0.53 mW less idle at global route.
Routed, sign-off gave 95.36 mW, setup +34.1 ps and hold +7.75 ps (out
``build/signoff/t13``). The released layout differs from this one by its
frozen pins and two leaf buffers of the register files' clocks, and gave
94.96 mW in the ninth whole run (``runs/release_1_1.rst``).

Leakage
-------

At the typical corner, which the power check and sign-off use, the standard
cells leak 0.076 mW (LVT 0.060 mW, SLVT 0.016 mW, on the entry-gated layout at
global route), 0.26% of their power. No trial was made: swapping every SLVT
cell would save about 0.015 mW and cost setup slack.

Not tried
---------

* Gates on the pipeline registers behind the root gates. Their enables are
  the stage valid bits, which are high on every cycle of the full-load
  window, so gates there would save nothing at full load.
* A smaller hold margin in the routed repair. It keeps 8 ps for timing across
  the chip's hierarchy (integration notes), which the worst hold path at FF
  already uses.
