Placement guided by the floorplan's data flow
=============================================

The plan puts the update unit, the broadcast register and the sequencer in a
column in the centre, with the stall register and the root clock gates at its
south end, and each lane pair in the quadrant between its Gram SRAM and the
centre. Global placement without guidance does not do that: it puts the update
unit in one northern quadrant and gathers the lanes around the middle of the
block, away from their Gram SRAMs. Three trials held the plan's arrangement
with fences during global placement. The guidance is not adopted, because
every trial came out slower than the present flow at global routing, with no
shorter wiring.

Guidance
--------

``flow/place_guide.tcl`` takes the place of the ``global_placement`` command of
``flow/global_place.tcl``. Flat synthesis leaves module names on registers
only, so the script finds each unit's registers by name and gives every other
cell the unit that takes the majority of its loads, traced back from the
registers. A cell whose loads are split between units, or that drives a net
of more than 64 pins, joins no unit. Each unit becomes an exclusive region
with a group of its cells for the placer's first pass. The fences are then
removed, since the buffers of later repairs and of the clock tree join no
group:

.. list-table::
   :header-rows: 1

   * - fence
     - cells
     - cell area (um2)
     - fence area (um2)
     - place
   * - lanes 0 and 1
     - 6,849
     - 1,123
     - 2,148
     - east of Gram 0, north of the middle, east of the matched-filter SRAM
   * - lanes 2 and 3
     - 6,949
     - 1,123
     - 2,055
     - east of Gram 1, south of the middle
   * - lanes 4 and 5
     - 6,956
     - 1,121
     - 2,148
     - west of Gram 2, north of the middle, west of the results SRAM
   * - lanes 6 and 7
     - 6,818
     - 1,117
     - 2,054
     - west of Gram 3, south of the middle
   * - column (update, sequencer, priors input)
     - 11,514
     - 2,014
     - 3,603
     - 31 um wide over the clock pin, from 4.3 um above the core's edge to the
       north edge, around the priors SRAM
   * - stall register
     - 1
     - 0.4
     - 9
     - the column's foot, just above the root clock gates

Channels of 2.16 um separate the fences. The stager, the output unit, the
ring and 763 logic cells of no unit stay free, with about 3,600 um2 of the
core outside the fences and the macros.

The placer keeps every cell out of a region that it does not belong to,
whatever the region's type. A region holding only the registers of lanes 0
and 1, as inclusive, suggested or exclusive, kept all but about 130 other
cells out, pushed the lanes' logic outside and raised the placer's final
half-perimeter wire length from 188,477 um to 217,074 um (216,624 um as
exclusive). Guiding
the registers alone does not pull the logic along here, so the logic is
assigned through its connectivity.

Runs
----

The baseline is ``make gds`` on commit f10fde0 with a clean tree, in
``build/flow``. Every trial ran ``make FLOW=build/h2/flow cts global-route`` on
the same netlist (``build/synth/mud.v`` of that commit) and the same stage
scripts, commit aaf2937 changing none of them, with the guidance switched on
in the working tree. A second run without guidance, with
``global_placement -random_seed 2``, shows how far two runs of the present
flow differ.

- Trial 1: fences during the whole global placement, then removed.
- Trial 2: as trial 1, then a second pass (``global_placement -incremental``)
  without fences.
- Trial 3: as trial 2, with the stall register held at the column's foot in
  the second pass. This is the version in ``flow/place_guide.tcl``.

The figures come from sessions of their own on each stage's database, and from
the stage reports. The scripts of those sessions are kept in
``scripts/placement_trial/``: ``measure.tcl`` for each stage's figures,
``classify.tcl`` for the cells' units, ``stall.tcl`` for the stall paths,
``power_prep.tcl`` for the power runs' inputs and ``collect.py`` for the table. Broadcast nets are the nets on the paths from the 26
broadcast registers to the D pins of the lanes' 208 copy registers, and Gram
read-data nets those from the Gram SRAMs' ``rdata_out`` pins to the D pins of
the lanes' 192 Gram registers, buffers and enable muxes included. Their routed
length is ``report_wire_length -global_route``. Power is ``make -f tools/power.mk
check-power`` on each global-routed layout's DEF and netlist, with the
parasitics of ``estimate_parasitics -global_routing`` as SPEF, at the typical
corner. Timing is at the slow corner in ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - second seed
     - trial 1
     - trial 2
     - trial 3
   * - global placement: half-perimeter wire length, scan chains included (um)
     - 215,929
     - 218,377
     - 230,761
     - 218,643
     - 219,308
   * - global placement: routing estimate, top 1% of the target
     - 0.845
     - 0.856
     - 4.535
     - 0.867
     - 0.861
   * - global placement: broadcast nets, half-perimeter (um)
     - 5,441
     - 6,508
     - 7,622
     - 7,457
     - 7,467
   * - global placement: Gram read-data nets, half-perimeter (um)
     - 6,418
     - 6,681
     - 3,945
     - 3,954
     - 3,986
   * - global placement: worst setup, ideal clocks (ps)
     - +67.4
     - +53.6
     - +54.4
     - +54.6
     - +45.6
   * - tree: worst setup (ps)
     - +26.0
     - +47.9
     - +34.8
     - +21.4
     - +25.4
   * - tree: clock buffers on ``clk`` and ``ring_clk``
     - 883 and 24
     - 917 and 19
     - 821 and 26
     - 854 and 21
     - 850 and 19
   * - tree: insertion delay of ``clk`` (ps)
     - 213.9 to 254.7
     - 213.5 to 258.7
     - 206.5 to 251.7
     - 220.6 to 257.9
     - 217.5 to 257.5
   * - global route: total wire length (um)
     - 379,719
     - 382,739
     - 389,806
     - 380,541
     - 382,052
   * - global route: broadcast nets (um)
     - 6,907
     - 7,251
     - 8,544
     - 8,400
     - 8,396
   * - global route: Gram read-data nets (um)
     - 7,020
     - 7,296
     - 4,448
     - 4,467
     - 4,494
   * - global route: worst setup (ps)
     - +25.5
     - +35.4
     - +22.7
     - +19.5
     - +18.1
   * - global route: worst hold, both corners (ps)
     - +6.0
     - +6.8
     - +6.5
     - +7.1
     - +7.6
   * - global route: overflow of the first routes (tracks)
     - 811
     - 783
     - 1,764
     - 969
     - 1,058
   * - global route: overflow after the extra rounds
     - 0
     - 0
     - 0
     - 0
     - 0
   * - global route: stall register to the root clock gates (ps)
     - +283.3
     - +380.6
     - +478.9
     - +425.5
     - +428.6
   * - full-load standard-cell power (mW)
     - 36.099
     - 36.145
     - 36.059
     - 36.104
     - 35.987
   * - idle standard-cell power (mW)
     - 3.347
     - 3.530
     - 3.362
     - 3.409
     - 3.461
   * - idle against full load
     - 9.27%
     - 9.77%
     - 9.32%
     - 9.44%
     - 9.62%

Total negative slack was zero for setup and hold in every run. The register
files drew 43.341 mW at full load in every run, so all layouts ran the same
workload.

Causes
------

Trial 1 packed the cells of no unit, and the buffers that the placer's own
repair added, into the channels between the fences. The routing estimate rose
to 4.5 times its target and the overflow of the first routes doubled. The
output unit was split across the channels, and the nets inside it grew from
9,678 um to 14,654 um. The second pass of trial 2 let those cells settle
beside their loads, and the units kept their quadrants::

    [INFO GPL-0047] Routing estimate: top 1% at 4.535 of the target, top 5% 3.150 horizontal, 1.965 vertical, wire 330838 um.
    [INFO GPL-1018] Final HPWL (um): 204182.18
    [INFO GPL-0047] Routing estimate: top 1% at 0.867 of the target, top 5% 0.735 horizontal, 0.513 vertical, wire 219394 um.
    [INFO GPL-1018] Final HPWL (um): 192711.12

In trials 2 and 3 the arrangement of the plan costs as much wire as it saves.
The Gram read data became 36% shorter, but the broadcast nets grew by 22%,
because the broadcast register in the column now reaches lanes in four
corners, and the nets between the lanes and the column grew too. Each lane
exchanges about a hundred signals with the column (13-bit I and Q broadcast,
the 32-bit matched filter, 36 bits of residual and the lane controls) against
24 bits of Gram read data, so the data flow pulls the lanes towards the
centre, which is where the placer puts them unguided.

The worst paths of all three trials lie in the first product stage of a lane,
as in the baseline:

.. list-table::
   :header-rows: 1

   * - run
     - worst path at global route
     - slack (ps)
   * - baseline
     - ``prior_tvalid`` to ``u_prior_in.held[4]`` (next ``g_lane[6].u_lane.gram_i[1]`` to ``product_ii[22]``, +29.9)
     - +25.5
   * - trial 2
     - ``g_lane[3].u_lane.gram_q[3]`` to ``product_qi[22]``
     - +19.5
   * - trial 3
     - ``g_lane[3].u_lane.gram_q[1]`` to ``product_qi[18]``
     - +18.1

Over the five worst lane paths of each run, the clock skew is alike (11 ps in
the second seed and in trials 2 and 3, 24 ps in the baseline), but the data
path takes 809 ps in trials 2 and 3 against 785 ps and 792 ps without
guidance. A lane pair that stretches from its Gram SRAM to the column spreads
its multipliers, whose inputs, the Gram and copy registers, drive 7 to 24
loads each. Held in a quadrant, each lane loses about 20 ps in this stage.

Decision
--------

The guidance is not adopted. The rule is to adopt only a layout whose
measured figures are better and whose timing is no worse. At global route the
trials' worst setup slack is 18.1 ps to 22.7 ps, below both runs without
guidance (25.5 ps and 35.4 ps, themselves 10 ps apart). The total wire length
is not shorter (380,541 um to 389,806 um against 379,719 um and 382,739 um),
and the broadcast nets are longer. The gains are the Gram read data, 29 to 62
fewer clock buffers on ``clk``, and more slack from the stall register to the
root clock gates, a path with over 280 ps in every run. Full-load power
(35.99 mW to 36.10 mW against 36.10 mW and 36.15 mW) and the idle ratio
(9.32% to 9.62% against 9.27% and 9.77%) lie within the spread of the runs
without guidance.

To repeat trial 3, replace the three lines around ``global_placement`` in
``flow/global_place.tcl`` by ``source [file join [file dirname [info script]]
place_guide.tcl]``, add ``flow/place_guide.tcl`` to ``global_place_inputs`` in
the ``Makefile``, and run ``make FLOW=DIR cts global-route``. The script
prints each fence's cells and area.

Not checked
-----------

None of the trials was routed in detail, checked for equivalence or signed
off. The power figures rest on global-route estimates and on the register
files' typical-only model. One extra seed is a small sample of the spread
between runs. A picture of trial 3 was drawn with ``scripts/picture.tcl`` but
is not committed.
