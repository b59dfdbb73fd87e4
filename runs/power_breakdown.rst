Where the standard-cell power goes
==================================

Release 1.0 draws 36.7 mW in standard cells on the bench's sustained
workload, by the power check on its routed layout. The plan's section
"Release 1.1: full-load power" expects the largest saving in the residual and
estimate files, whose flip-flops the root gates clock every cycle at full load
although each entry is written one cycle in 9 or in 72. This run measures
where the standard-cell power goes before those entries get clock gates of
their own, and the section "Release 1.1" repeats it on the layout that has
them.

Method
------

``flow/power_breakdown.tcl`` reads the layout as DEF into OpenROAD with the
power check's typical (TT) libraries, the ``func`` constraints, the same
parasitics and each window's activity, and writes every cell's internal,
switching and leakage power. The clock pin's share of a register is taken from
a second pass, in which every other pin of every register has its activity set
to zero and keeps its duty, so the clock pin's state-dependent energy does not
change. The internal power left in the second pass is the clock pin's, and the
rest of the register's power belongs to its data pins and output. The second
pass fails if any cell other than a register changes. Switching power is
counted at the driver, so a clock net's load sits in the switching power of
the buffer or gate that drives it. Leaf nets are the clock nets that reach
register clock pins.

``scripts/power_breakdown.py`` traces each clock from its port through
buffers, inverters and clock gates, and classes every register by the branch
that clocks it. Registers keep their module's name, but synthesis is flat and
names no combinational cell after its module. A combinational cell therefore
takes the unit of the registers that its logic cone drives when they all lie
in one unit, and otherwise the unit of the registers that drive it. The 715
cells left over form "other". Most of their power is in repair buffers on the
broadcast's fan-out to the eight lanes' copy registers, which logic of both
the update unit and the sequencer feeds, and most of their number are the
register files' tie cells. The hold repairs name their buffers ``holdN``. A
cell counts as added by the first stage layout that holds it (floorplan, scan
swap, global placement, placement, clock tree, global route), and by the hold
repair on the routed layout otherwise. Leakage is grouped by the Vt suffix of
the cell name.

The script fails when the cells, the units or the groups differ from the
report's standard-cell total by more than 0.1%, when a pin has no activity,
when a driver with loads has no parasitics, when a register is reached from no
clock, or when an input is missing. ``make power-breakdown-case`` shows it
failing on the stored case ``tests/cases/power_breakdown_bad`` for a pin
without idle activity, a missing layout and a total 1% above its cells.

The run used the release 1.0 layout (commit a89f4ca) as saved from its build,
with the parasitics and activity files of its power check::

    make power-breakdown BREAKDOWN_DEF=/var/cache/mud-r10/flow/final.def \
        BREAKDOWN_POWER_DIR=/var/cache/mud-r10/power BREAKDOWN_DIR=build/power-breakdown-1.0

It took 9 minutes on 4 threads. The power check extracted the parasitics
from the routed wires and wrote them to ``layout.spef``, which this run reads,
so the totals are those of the check: 36.712 mW at full load and 3.527 mW
idle, 9.61%. The full-load window is 3,240 cycles and the idle window 2,000.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - full load (mW)
     - share
     - idle (mW)
   * - lane 0
     - 3,488
     - 2.450
     - 6.7%
     - 0.008
   * - lane 1
     - 3,485
     - 2.462
     - 6.7%
     - 0.008
   * - lane 2
     - 3,532
     - 2.446
     - 6.7%
     - 0.009
   * - lane 3
     - 3,572
     - 2.440
     - 6.6%
     - 0.009
   * - lane 4
     - 3,544
     - 2.456
     - 6.7%
     - 0.009
   * - lane 5
     - 3,549
     - 2.417
     - 6.6%
     - 0.008
   * - lane 6
     - 3,499
     - 2.445
     - 6.7%
     - 0.008
   * - lane 7
     - 3,528
     - 2.463
     - 6.7%
     - 0.009
   * - update unit
     - 9,883
     - 5.215
     - 14.2%
     - 0.017
   * - sequencer
     - 1,907
     - 0.975
     - 2.7%
     - 0.227
   * - stager
     - 3,046
     - 1.523
     - 4.1%
     - 0.726
   * - ring
     - 358
     - 0.013
     - 0.0%
     - 0.013
   * - priors port
     - 261
     - 0.109
     - 0.3%
     - 0.221
   * - results port
     - 1,077
     - 0.157
     - 0.4%
     - 0.028
   * - output unit
     - 2,184
     - 0.882
     - 2.4%
     - 0.004
   * - reset and synchronizers
     - 40
     - 0.009
     - 0.0%
     - 0.009
   * - clock tree
     - 1,283
     - 7.047
     - 19.2%
     - 1.468
   * - hold buffers
     - 4,918
     - 1.017
     - 2.8%
     - 0.743
   * - other
     - 715
     - 0.185
     - 0.5%
     - 0.001
   * - all standard cells
     - 53,869
     - 36.712
     - 100%
     - 3.527

The clock tree's 7.047 mW equals the report's ``Clock`` group, and the
registers' clock pins, data pins, outputs and leakage add up to its
``Sequential`` group (15.967 mW).

By group
--------

Groups (a) to (d) hold dynamic power (internal and switching), and group (e)
holds the leakage of every cell.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - full load (mW)
     - idle (mW)
   * - (a) clock pins, residual-file entries (written 1 cycle in 9)
     - 2,592
     - 3.388
     - 0.000
   * - (a) clock pins, estimate-file entries (written 1 cycle in 72)
     - 1,728
     - 2.267
     - 0.000
   * - (a) clock pins, other registers behind the root gates
     - 3,436
     - 4.519
     - 0.000
   * - (a) clock pins, ungated clock behind fine-grained gates
     - 2,155
     - 0.660
     - 0.001
   * - (a) clock pins, ungated clock without a gate
     - 354
     - 0.472
     - 0.483
   * - (a) clock pins, ``ring_clk`` registers
     - 77
     - 0.002
     - 0.002
   * - (a) registers' data pins and outputs
     - 10,342
     - 4.631
     - 0.342
   * - (b) root gates
     - 4
     - 0.012
     - 0.002
   * - (b) fine-grained gates (359 on the ungated clock, 12 on ``ring_clk``)
     - 371
     - 0.309
     - 0.151
   * - (b) buffers behind ``u_gate_lanes`` (leaf nets 1.735 mW)
     - 255
     - 3.131
     - 0.000
   * - (b) buffers behind ``u_gate_update`` (leaf nets 0.789 mW)
     - 134
     - 1.516
     - 0.000
   * - (b) buffers behind ``u_gate_output`` (leaf nets 0.130 mW)
     - 17
     - 0.226
     - 0.000
   * - (b) buffers behind ``u_gate_read`` (leaf nets 0.083 mW)
     - 11
     - 0.159
     - 0.000
   * - (b) buffers on the ungated clock (leaf nets 0.405 mW)
     - 467
     - 1.681
     - 1.300
   * - (b) buffers on ``ring_clk``
     - 24
     - 0.012
     - 0.012
   * - (c) synthesized logic
     - 35,293
     - 10.976
     - 0.247
   * - (c) repair buffers and scan output gates of global placement
     - 1,246
     - 1.569
     - 0.004
   * - (c) tie cells and buffers of placement
     - 492
     - 0.000
     - 0.000
   * - (c) port buffers of the clock tree stage
     - 293
     - 0.091
     - 0.131
   * - (c) buffers of global routing
     - 2
     - 0.000
     - 0.000
   * - (d) hold buffers of the clock tree stage
     - 3,295
     - 0.750
     - 0.653
   * - (d) hold buffers of global routing
     - 761
     - 0.137
     - 0.026
   * - (d) hold buffers of the repair on the routed layout
     - 862
     - 0.125
     - 0.056
   * - (e) leakage, LVT
     - 51,315
     - 0.061
     - 0.085
   * - (e) leakage, SLVT
     - 2,554
     - 0.018
     - 0.031
   * - (e) leakage, RVT
     - 0
     - 0.000
     - 0.000
   * - all standard cells
     - 53,869
     - 36.712
     - 3.527

The residual-file entries all hang on the branch of ``u_gate_lanes`` and the
estimate-file entries on that of ``u_gate_update``, with no gate of their own.

Entry flip-flops
----------------

A leaf net's switching power and its driver's internal power are shared among
the net's loads by count.

.. list-table::
   :header-rows: 1

   * - entries
     - flip-flops
     - clock pins (mW)
     - per clock pin (uW)
     - leaf-net switching (mW)
     - leaf-driver internal (mW)
     - sum (mW)
   * - residual file
     - 2,592
     - 3.388
     - 1.307
     - 0.878
     - 0.537
     - 4.803
   * - estimate file
     - 1,728
     - 2.267
     - 1.312
     - 0.588
     - 0.400
     - 3.254
   * - both
     - 4,320
     - 5.655
     - 1.309
     - 1.466
     - 0.937
     - 8.057

The plan's count holds with 4,320 flip-flops. Their clock pins draw 5.66 mW
at 1.31 uW each, a little under the plan's 6 mW at about 1.5 uW. The leaf
nets that reach them draw 1.47 mW, and the leaf buffers add 0.94 mW of
internal power, so the plan's 2 mW fits the nets and their buffers together
(2.40 mW). The entries take 8.06 mW in all, 22% of the standard-cell power at
full load. If each entry's clock ran only in its write cycle, its clock pin
would draw 1/9 (residual) or 1/72 (estimate) of the figure above, 0.41 mW in
all, so the pins can give at most about 5.2 mW. What the leaf nets and buffers
give depends on how the tree is rebuilt behind the new gates, and the 144 gates
and their enable registers cost some of it back. This is arithmetic on the
measured figures, not a measurement of release 1.1.

Other causes
------------

After the entries, the largest causes at full load are:

.. list-table::
   :header-rows: 1

   * - cause
     - cells
     - full load (mW)
     - idle (mW)
   * - clock tree buffers and inverters, of which 2.40 mW serve the entries
     - 908
     - 6.724
     - 1.311
   * - clock pins of the other registers behind the root gates
     - 3,436
     - 4.519
     - 0.000
   * - repair buffers and scan output gates of global placement
     - 1,246
     - 1.569
     - 0.004
   * - hold buffers, with their leakage
     - 4,918
     - 1.017
     - 0.743
   * - leakage, LVT and SLVT
     - 53,869
     - 0.079
     - 0.116

The tree's buffers draw 3.14 mW in leaf nets and 3.58 mW elsewhere. Of the
hold buffers, 3,295 come from the repair at the clock tree stage, and at idle
most of their power sits on the input paths of the Gram and priors ports. The
bench keeps the ports' data toggling about once every two cycles while valid
is low, and the first port registers (128 ``u_stager.beat_data``, 40
``u_prior_in.beat_mean_*``) have no enable, so they and the hold buffers in
front of them switch in the idle window. Leakage is small at TT. An SLVT cell
leaks 6.9 nW on average against 1.2 nW for an LVT cell, so the 2,554 SLVT
cells leak 0.018 mW.

At idle, the ungated clock's buffers (1.300 mW), the hold buffers
(0.743 mW) and the clock pins of the 354 ungated registers without a gate
(0.483 mW) take 72% of the 3.527 mW. The new entry gates stand behind the root
gates, which are closed at idle, so they should change idle power little.

Cross-check
-----------

Sign-off's own per-instance table of the release run
(``build/signoff/release/power/instances.tsv``) sums to 36.608 mW over the
same 53,869 standard cells, 0.105 mW below this run's 36.712 mW. Switching
power agrees to within 1 uW. The whole difference is internal power, +0.196 mW
in the registers, -0.060 mW in the logic and -0.031 mW in the clock tree. The
power check and this run read the constraints as they stand, with ideal
clocks, so register clock pins take their energy at zero input slew. The cause
of the difference was not traced further.

Release 1.1
-----------

Release 1.1 gives each residual-file and estimate-file entry a clock gate of
its own from synthesis (commit 3da3e6b) and lets hold repair use the delay
cells (commit 746786e). The run used the layout that ``make gds`` built from
the flow at commit 5b05fe1, with the parasitics and activity files of the
power check that ``make own-checks`` ran on it at the same commit, and the
breakdown's scripts as committed in b6e4013::

    make power-breakdown BREAKDOWN_DEF=build/flow/final.def \
        BREAKDOWN_POWER_DIR=build/power BREAKDOWN_DIR=build/power-breakdown-1.1

It took 10 minutes on 4 threads. The bench is locked, so the windows are the
same 3,240 and 2,000 cycles. The totals are again those of the check: 29.013 mW
at full load and 2.438 mW idle, 8.40%. Full-load power is 7.699 mW (21.0%)
below release 1.0, and idle power 1.089 mW. Each figure below is rounded on
its own, so a sum can differ from its parts by 0.001 mW.

The same breakdown measured 29.433 mW at full load on a first, superseded
candidate layout (commit f5c9645), which was replaced because its floorplan
had moved 255 of the 320 signal pins, so the pins are now frozen at release
1.0's places (commit 30d3f75) and the two register-file clock pins that then
lay 34 and 40 um from the nearest register of their leaf nets get leaf buffers
of their own to keep skew within 80 ps (commit 5b05fe1). Both layouts compared
here therefore have the same pins.

Units before and after
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - cells 1.0
     - cells 1.1
     - full load 1.0 (mW)
     - full load 1.1 (mW)
     - change (mW)
     - idle 1.0 (mW)
     - idle 1.1 (mW)
   * - lane 0
     - 3,488
     - 3,122
     - 2.450
     - 2.075
     - -0.375
     - 0.008
     - 0.007
   * - lane 1
     - 3,485
     - 3,091
     - 2.462
     - 2.061
     - -0.401
     - 0.008
     - 0.008
   * - lane 2
     - 3,532
     - 3,113
     - 2.446
     - 2.075
     - -0.371
     - 0.009
     - 0.008
   * - lane 3
     - 3,572
     - 3,087
     - 2.440
     - 2.084
     - -0.356
     - 0.009
     - 0.009
   * - lane 4
     - 3,544
     - 3,050
     - 2.456
     - 2.071
     - -0.385
     - 0.009
     - 0.008
   * - lane 5
     - 3,549
     - 3,077
     - 2.417
     - 2.072
     - -0.345
     - 0.008
     - 0.007
   * - lane 6
     - 3,499
     - 3,086
     - 2.445
     - 2.059
     - -0.386
     - 0.008
     - 0.008
   * - lane 7
     - 3,528
     - 3,104
     - 2.463
     - 2.067
     - -0.396
     - 0.009
     - 0.007
   * - update unit
     - 9,883
     - 6,270
     - 5.215
     - 3.484
     - -1.731
     - 0.017
     - 0.014
   * - sequencer
     - 1,907
     - 1,908
     - 0.975
     - 0.989
     - +0.014
     - 0.227
     - 0.237
   * - stager
     - 3,046
     - 3,052
     - 1.523
     - 1.424
     - -0.099
     - 0.726
     - 0.621
   * - ring
     - 358
     - 362
     - 0.013
     - 0.013
     - 0.000
     - 0.013
     - 0.013
   * - priors port
     - 261
     - 265
     - 0.109
     - 0.103
     - -0.006
     - 0.221
     - 0.183
   * - results port
     - 1,077
     - 1,076
     - 0.157
     - 0.156
     - -0.001
     - 0.028
     - 0.028
   * - output unit
     - 2,184
     - 2,191
     - 0.882
     - 0.861
     - -0.021
     - 0.004
     - 0.004
   * - reset and synchronizers
     - 40
     - 43
     - 0.009
     - 0.009
     - 0.000
     - 0.009
     - 0.009
   * - clock tree
     - 1,283
     - 1,228
     - 7.047
     - 4.758
     - -2.289
     - 1.468
     - 1.018
   * - hold buffers
     - 4,918
     - 5,480
     - 1.017
     - 0.453
     - -0.564
     - 0.743
     - 0.249
   * - other
     - 715
     - 720
     - 0.185
     - 0.199
     - +0.014
     - 0.001
     - 0.002
   * - all standard cells
     - 53,869
     - 47,325
     - 36.712
     - 29.013
     - -7.699
     - 3.527
     - 2.438

The lanes draw 3.02 mW less together, about 0.38 mW each, and the update unit
1.731 mW less. In the lanes the entries' clock pins give 3.012 mW and the
logic 0.762 mW, and the entries' data pins take 0.690 mW back. In the update
unit the clock pins give 2.236 mW and the entries' data pins take 0.528 mW
back (see below). The clock tree, which now holds the 144 entry gates and the
two register-file leaf buffers, draws 2.289 mW less, and the hold buffers
0.564 mW less. The lanes have 3,467 fewer cells and the update unit 3,613
fewer, since synthesis no longer builds a feedback multiplexer for each entry
flip-flop.

Groups before and after
~~~~~~~~~~~~~~~~~~~~~~~

Groups (a) to (d) hold dynamic power and group (e) the leakage of every cell,
as above. The leaf nets of each branch are given for release 1.0 and 1.1 in
that order.

.. list-table::
   :header-rows: 1

   * - group
     - cells 1.0
     - cells 1.1
     - full load 1.0 (mW)
     - full load 1.1 (mW)
     - change (mW)
     - idle 1.0 (mW)
     - idle 1.1 (mW)
   * - (a) clock pins, residual-file entries (written 1 cycle in 9)
     - 2,592
     - 2,592
     - 3.388
     - 0.376
     - -3.012
     - 0.000
     - 0.000
   * - (a) clock pins, estimate-file entries (written 1 cycle in 72)
     - 1,728
     - 1,728
     - 2.267
     - 0.031
     - -2.236
     - 0.000
     - 0.000
   * - (a) clock pins, other registers behind the root gates
     - 3,436
     - 3,436
     - 4.519
     - 4.519
     - 0.000
     - 0.000
     - 0.000
   * - (a) clock pins, ungated clock behind fine-grained gates
     - 2,155
     - 2,155
     - 0.660
     - 0.660
     - 0.000
     - 0.001
     - 0.001
   * - (a) clock pins, ungated clock without a gate
     - 354
     - 354
     - 0.472
     - 0.472
     - 0.000
     - 0.483
     - 0.483
   * - (a) clock pins, ``ring_clk`` registers
     - 77
     - 77
     - 0.002
     - 0.002
     - 0.000
     - 0.002
     - 0.002
   * - (a) registers' data pins and outputs
     - 10,342
     - 10,342
     - 4.631
     - 5.923
     - +1.292
     - 0.342
     - 0.338
   * - (b) root gates
     - 4
     - 4
     - 0.012
     - 0.010
     - -0.002
     - 0.002
     - 0.002
   * - (b) entry gates behind ``u_gate_lanes``
     - 0
     - 72
     - 0.000
     - 0.063
     - +0.063
     - 0.000
     - 0.000
   * - (b) entry gates behind ``u_gate_update``
     - 0
     - 72
     - 0.000
     - 0.034
     - +0.034
     - 0.000
     - 0.000
   * - (b) fine-grained gates on the ungated clock and ``ring_clk``
     - 371
     - 140
     - 0.309
     - 0.117
     - -0.192
     - 0.151
     - 0.058
   * - (b) buffers behind ``u_gate_lanes`` (leaf nets 1.735 / 1.007 mW)
     - 255
     - 436
     - 3.131
     - 2.036
     - -1.095
     - 0.000
     - 0.000
   * - (b) buffers behind ``u_gate_update`` (leaf nets 0.789 / 0.211 mW)
     - 134
     - 149
     - 1.516
     - 0.603
     - -0.913
     - 0.000
     - 0.000
   * - (b) buffers behind ``u_gate_output`` (leaf nets 0.130 / 0.131 mW)
     - 17
     - 18
     - 0.226
     - 0.244
     - +0.018
     - 0.000
     - 0.000
   * - (b) buffers behind ``u_gate_read`` (leaf nets 0.083 / 0.083 mW)
     - 11
     - 11
     - 0.159
     - 0.156
     - -0.003
     - 0.000
     - 0.000
   * - (b) buffers on the ungated clock (leaf nets 0.405 / 0.406 mW)
     - 467
     - 316
     - 1.681
     - 1.486
     - -0.195
     - 1.300
     - 0.947
   * - (b) buffers on ``ring_clk``
     - 24
     - 10
     - 0.012
     - 0.006
     - -0.006
     - 0.012
     - 0.006
   * - (c) synthesized logic
     - 35,293
     - 28,563
     - 10.976
     - 10.515
     - -0.461
     - 0.247
     - 0.184
   * - (c) repair buffers and scan output gates of global placement
     - 1,246
     - 929
     - 1.569
     - 1.179
     - -0.390
     - 0.004
     - 0.001
   * - (c) tie cells and buffers of placement
     - 492
     - 490
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - (c) port buffers of the clock tree stage
     - 293
     - 293
     - 0.091
     - 0.057
     - -0.034
     - 0.131
     - 0.067
   * - (c) buffers of global routing
     - 2
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - (d) hold buffers of the clock tree stage
     - 3,295
     - 3,222
     - 0.750
     - 0.329
     - -0.421
     - 0.653
     - 0.213
   * - (d) hold buffers of global routing
     - 761
     - 1,026
     - 0.137
     - 0.060
     - -0.077
     - 0.026
     - 0.023
   * - (d) hold buffers of the repair on the routed layout
     - 862
     - 1,232
     - 0.125
     - 0.063
     - -0.062
     - 0.056
     - 0.011
   * - (e) leakage, LVT
     - 51,315
     - 45,104
     - 0.061
     - 0.056
     - -0.005
     - 0.085
     - 0.074
   * - (e) leakage, SLVT
     - 2,554
     - 2,221
     - 0.018
     - 0.015
     - -0.003
     - 0.031
     - 0.028
   * - (e) leakage, RVT
     - 0
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - all standard cells
     - 53,869
     - 47,325
     - 36.712
     - 29.013
     - -7.699
     - 3.527
     - 2.438

The entry gates hang on the branches of ``u_gate_lanes`` and
``u_gate_update``. The registers, their classes and the other registers'
clock pins are the same in both releases (10,342 registers).

Entry flip-flops in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf nets and leaf drivers are split among their loads by count, as for
release 1.0. The gates' power is given in a column apart.

.. list-table::
   :header-rows: 1

   * - entries
     - flip-flops
     - clock pins (mW)
     - per clock pin (uW)
     - leaf-net switching (mW)
     - leaf-driver internal (mW)
     - entry gates (mW)
     - sum (mW)
   * - residual file
     - 2,592
     - 0.376
     - 0.145
     - 0.121
     - 0.119
     - 0.063
     - 0.679
   * - estimate file
     - 1,728
     - 0.031
     - 0.018
     - 0.009
     - 0.006
     - 0.034
     - 0.081
   * - both
     - 4,320
     - 0.408
     - 0.094
     - 0.130
     - 0.125
     - 0.098
     - 0.760

The entries and their gates draw 0.760 mW at full load against 8.057 mW in
release 1.0, their data pins left aside. Each residual-file clock pin draws
0.145 uW and each estimate-file clock pin 0.018 uW, which are 1/9 and 1/72 of
the release 1.0 figures, so each entry's clock now runs only in its write
cycle. The 144 gates draw 0.098 mW, 0.088 mW of it internal power, because
their clock inputs follow their root gate on every cycle. At idle the entries,
the gates and their branches draw nothing, since the root gates are closed.

Where the saving comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cause
     - full-load change (mW)
   * - clock pins of the entries
     - -5.248
   * - buffers behind ``u_gate_lanes`` and ``u_gate_update``
     - -2.008
   * - the 144 entry gates
     - +0.097
   * - data pins and outputs of the entries
     - +1.218
   * - synthesized logic without the feedback multiplexers
     - -0.461
   * - repair buffers of global placement
     - -0.390
   * - hold buffers, now mostly delay cells
     - -0.560
   * - fine-grained gates and buffers on the ungated clock and ``ring_clk``
     - -0.393
   * - the rest (other registers' data pins, the output and read branches,
       root gates, port buffers, leakage)
     - +0.046
   * - all standard cells
     - -7.699

The entries' clock pins give 5.248 mW, which is the ceiling that this record
set for them (about 5.2 mW). Behind ``u_gate_lanes`` and ``u_gate_update`` the
tree has 585 buffers against 389, and they draw 2.639 mW against 4.647 mW.
The entries' share of the leaf nets and leaf drivers falls from 2.40 to
0.25 mW, while the rest of the two branches, which now carries the clock to
the 144 gates, draws 0.14 mW more.

The entries cost back 1.315 mW, 0.097 mW in the gates and 1.218 mW in the
flip-flops' data pins and outputs. Each entry's data pins now take the write
data of its file directly, so every write of the file reaches the data pins of
all its entries. In release 1.0 they took the output of the entry's feedback
multiplexer, which changed only when that entry was written. The residual
file's data pins and outputs draw 0.947 mW against 0.257 mW, and the estimate
file's 0.553 mW against 0.025 mW. Synthesis takes each gate's enable from the
write decode that the entries already had, so no register was added. Net of
this cost, the entries give 5.94 mW.

Synthesis drops the feedback multiplexers, so the synthesized logic has 6,730
fewer cells and draws 0.461 mW less, 0.384 mW of it in the lanes. Global
placement adds 317 fewer repair buffers, 225 fewer in the lanes, where they
draw 0.352 mW against 0.730 mW. The cause of the smaller repair was not
traced. Hold repair now uses delay cells, which make up 5,441 of the 5,480
hold cells (HB1xp67 to HB4xp67). Although there are 562 more hold cells, they
draw 0.452 mW against 1.012 mW. Synthesis now gates every set of registers
with ICGx2 in place of ICGx1 and up to 36 bits behind a gate
(``tools/README.rst``, Synthesis), so the ports, stager, sequencer and ring
have 137 fine-grained gates on the ungated clock and 3 on ``ring_clk``,
against 359 and 12. These gates draw 0.192 mW less, and the buffers on the
ungated clock, 316 against 467, draw 0.195 mW less. The two leaf buffers of
the Gram 2 and Gram 3 write clocks are among those 316 and draw 0.037 mW
together, at full load and at idle alike.

The plan estimated a saving of about 7 mW: about 6 mW in 4,008 clock pins at
about 1.5 uW and about 2 mW in leaf nets, less about 0.7 mW for the gates, the
newly exposed data pins and the enable registers. At the measured 1.31 uW per
pin the clock pins give 5.25 mW, and the branches give 2.01 mW. The cost is
1.32 mW, nearly twice the estimate, almost all of it in the data pins. The
entries alone therefore give 5.94 mW, and the smaller logic, placement repair
and hold buffers and the wider port gates bring the saving to 7.70 mW.

Idle power falls from 3.527 to 2.438 mW, and the idle ratio from 9.61% to
8.40%. The plan expected the ratio to rise towards 11%, because the entry
gates save power only at full load. The delay cells give 0.488 mW of the idle
saving, the gates and buffers on the ungated clock and ``ring_clk`` 0.452 mW,
and the synthesized logic and the port buffers of the clock tree stage
0.127 mW.

Sign-off's figures
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - ``power_mw``
     - 102.59
     - 94.96
   * - ``macro_power_mw`` (register files)
     - 65.98
     - 65.99
   * - standard cells, the difference of the two
     - 36.61
     - 28.97
   * - standard cells, sum of ``power/instances.tsv``
     - 36.608
     - 28.972
   * - standard cells, this record
     - 36.712
     - 29.013

Release 1.0's figures come from the release run (``signoff run
signoff/mud.toml --release`` at commit 48057d2, out
``build/signoff/release``), and those of release 1.1 from the ninth whole run
(``signoff run signoff/mud.toml --record`` at commit 5b05fe1, out
``build/signoff/r11c-record``). Each run read the layout that this record
measures for its release. Sign-off's power falls by 7.63 mW to 94.96 mW,
2.04 mW inside the goal of 97.0 mW. Its standard cells fall by 7.64 mW, and
the register files draw 0.01 mW more, in the switching power at their pins.
The per-instance table of the ninth run sums to 28.972 mW over the same
47,325 standard cells, 0.041 mW below this run. As for release 1.0, switching
power agrees to within 1 uW, and the difference is internal power, +0.106 mW
in the registers, -0.060 mW in the logic and -0.006 mW in the clock tree.

Not checked
-----------

Only the TT corner was computed. The activity comes from a simulation without
delays, so glitch power is not counted. The register files' power (43.3 mW at
full load in this run) is left out, and their model is typical-only. The share
of a leaf net is taken by load count, not by pin capacitance. The units of
unnamed cells follow the rule above and were not checked cell by cell.
The release 1.1 figures carry the same limits.
