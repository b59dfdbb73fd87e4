First placement of the full block
=================================

Run ``make place recurrence-report check-floorplan`` at commit df61493, from
the synthesized netlist of the RTL of commit b5d58c8 (48,140 cells with the
seven macros, all LVT). The stages are the floorplan, the power grid, the scan
swap, timing-driven global placement with the chains stitched, and placement
with repair. Timing is at the slow corner in ``func`` with the committed
constraints: 27 ps of setup uncertainty, 5% derates (10% on the register
files) and ideal clocks, since no clock tree exists yet.

Floorplan and scan
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 145.21 um by 120.96 um, 1.20:1
   * - die
     - 153.85 um by 129.60 um
   * - starting utilization
     - 52.0%
   * - placed utilization, taps and repair included
     - 57.7%
   * - placed instances, taps and macros included
     - 52,561
   * - cell area after placement
     - 10,155 um2
   * - SLVT cells, all from repair
     - 2,681 (5.1%)
   * - scan flip-flops
     - 10,437, in chains of 1,295 or 1,296 on ``clk`` and 75 on ``ring_clk``
   * - flip-flops kept without scan
     - 6, the reset synchronizers
   * - largest fan-out of the ``scan_en`` tree
     - 67

The first check of this placement failed: repair had put a buffer on
``scan_in[8]``, and the floorplan check traced chains only from flip-flop to
flip-flop, so it found chain 8 empty. The check now follows a lone buffer in a
link, and passes. The globally placed design that CI checks has no such
buffer.

Recurrence
----------

Worst setup slack of the endpoints of each stage of the recurrence
(``build/flow/reports/recurrence_place.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registers
     - slack (ps)
   * - 1
     - lane copy
     - 240
     - +366.6
   * - 2
     - product stage 1
     - 800
     - +41.2
   * - 3
     - product stage 2
     - 608
     - +90.5
   * - 4
     - residual file and lane output
     - 2,880
     - +129.5
   * - 5
     - update input
     - 40
     - +369.8
   * - 6
     - scale stage 1
     - 106
     - +57.2
   * - 7
     - scale stage 2
     - 56
     - +110.1
   * - 8
     - update result
     - 131
     - +68.7
   * - 9
     - broadcast register
     - 26
     - +387.7

The worst path of the design is the worst of stage 2, +41.2 ps, well inside the
-44 ps that the first placement may miss by. The split of stage 8 (rounding
in stage 7, applied change in stage 9) leaves it +68.7 ps. Outside the
recurrence the next paths are the stager's division (+55.0 ps), the update's
scale multiply and the output unit (+57 ps to +58 ps).

Not checked
-----------

No clock tree, so hold, skew and the clock-to-port budgets are not measured.
The register files have a typical timing view only, so their paths are
estimates with a 10% derate. Global placement put lanes 4 to 7 and the update
unit nearer the centre and east than the plan's quadrants and column, which
the picture in the README shows. Timing met without guidance, so none was
added yet.
