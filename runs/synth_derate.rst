Synthesis aimed at the derated timing (dropped)
===============================================

After the RTL path fixes (``runs/rtl_timing.rst``) the synthesized netlist
still showed 406 failing endpoints at 889 ps in the ideal view, which carries
the 5% late derate of the constraints, while the layout estimate that
synthesis aims at carried none. The trial gave the estimate the same 5%
derate (``set_layout_estimate`` in the synthesis script), so that synthesis
would build those paths faster instead of leaving them to repair.

Figures from ``make synth`` and ``make place`` on the RTL of commit b5d58c8,
without and with the derate. Slack is the worst setup slack at the slow corner
in ``func`` with ideal clocks, read per endpoint by
``flow/recurrence_report.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - without the derate
     - with the derate
   * - synthesized cells (macros included)
     - 48,140
     - 50,244
   * - placed instances (taps and macros included)
     - 52,592
     - 54,510
   * - placed area, um2
     - 10,154
     - 10,266
   * - worst setup slack after placement, ps
     - +45.8
     - +40.2
   * - worst stage, both runs
     - product stage 1 of the lanes
     - product stage 1 of the lanes

The derate cost 1,900 instances and gained no slack after placement, so it was
taken out again. The change was first kept on a figure of +57.2 ps read from
the wrong path of the placement report, and that reading is why the report of
the recurrence stages now exists. Placements of one netlist move by about
10 ps from run to run, so the two slacks are within that spread of each other.
