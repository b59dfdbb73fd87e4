Where the standard-cell power goes
==================================

Release 1.0 draws 36.7 mW in standard cells on the bench's sustained
workload, by the power check on its routed layout. The plan's section
"Release 1.1: full-load power" expects the largest saving in the residual and
estimate files, whose flip-flops the root gates clock every cycle at full load
although each entry is written one cycle in 9 or in 72. This run measures
where the standard-cell power goes before those entries get clock gates of
their own. The same command on the release 1.1 layout gives the figures to
compare with.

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

Not checked
-----------

Only the TT corner was computed. The activity comes from a simulation without
delays, so glitch power is not counted. The register files' power (43.3 mW at
full load in this run) is left out, and their model is typical-only. The share
of a leaf net is taken by load count, not by pin capacitance. The units of
unnamed cells follow the rule above and were not checked cell by cell.
Release 1.1 has not been measured.
