Synthesis aimed at the derated timing
=====================================

After the RTL path fixes (``runs/rtl_timing.rst``) the synthesized netlist
still showed 406 failing endpoints at 889 ps in the ideal view, which carries
the 5% late derate of the constraints, while the layout estimate that
synthesis aims at carried none. Synthesis therefore built many paths just fast
enough for a target without derate, and each one came out 40 to 60 ps short in
the derated view, wherever it sat in the RTL.

The fix gives the estimate the same 5% derate (``tools/synth.tcl``). Figures
from ``make synth`` and ``make place`` on commit b5d58c8, before and with the
change:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - with the derate
   * - synthesized cells (macros included)
     - 48,140
     - 50,244
   * - synthesized area, um2
     - 9,096
     - 9,220
   * - placed instances (taps and macros included)
     - 52,592
     - 54,510
   * - placed area, um2
     - 10,154
     - 10,266
   * - worst setup slack after placement, ps
     - +45.8
     - +57.2
   * - SLVT cells after placement
     - not counted
     - 751 (1.4%)

The area grows by 1.1% after placement and the slack by 11 ps, which the clock
tree and routing will need. Placements of one netlist move by about 10 ps from
run to run, so the gain in slack is about one such step. The change stays,
because the margin is spent where synthesis has the whole path in view rather
than in repair after placement.

Not checked: hold, the clock tree and routing, which no run has reached yet.
