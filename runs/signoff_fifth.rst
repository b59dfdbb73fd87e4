Fourth and fifth whole sign-off runs, after the review changes
===============================================================

Both judged the routed layout that ``make gds`` built from the netlist of
commit 0762af0 (the netlist is unchanged through commit 0c7bd5f, since the
later RTL edits touch assertions only, and synthesis gives the same file).

Fourth run
----------

``signoff run signoff/mud.toml --record`` at commit be16f7f, 22 minutes. The
bench, its cases and the RTL assertions were changed while it ran, so its
function checks judged a mixture, and it is kept for its one failure only::

    FAIL  structure    5 of 6 items passed, 93 s
            fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": prior_tdata[20], prior_tdata[21], prior_tdata[22], prior_tdata[23], prior_tdata[24] and 19 more
    SIGNOFF FAIL mud (not signed off): 27 passed; failed: structure

Diagnosis: the priors port no longer registers the prior variances (bits 27:20
and 59:52) or the spare bits (31:28 and 63:60), which the block does not use.
Before, the spare bits were written to the priors register file and never
read. Fix: the 24 bits are listed under ``[[allow]]`` with that reason (commit
0c7bd5f).

Fifth run
---------

``signoff run signoff/mud.toml --record`` at commit 0c7bd5f, 18 minutes 26
seconds. It wrote ``runs/signoff.csv``. Excerpt of the report::

    PASS  lock, placement, size, structure, design, grid, bench, macros, coverage
    PASS  crossings    6 of 6 items passed, 217 s
    PASS  equiv, electrical, parasitics, slack, corners, lvs, gatesim, routing
    PASS  mutants      2 of 2 items passed, 802 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  power, clocks, constrained, exceptions, sdc, rtl
    PASS  ir           2 of 2 items passed, 1097 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +31.1 / +136.2 / +192.1 ps
   * - hold slack, SS / TT / FF
     - +18.5 / +10.5 / +5.8 ps
   * - clock skew (sign-off's, registers), latency at SS
     - 52.2 ps, 206.4 ps
   * - clock slew at registers, TT
     - 51.9 ps (limit 60 ps)
   * - port registers from the mean arrival, SS
     - 36.8 ps (limit 44.5 ps)
   * - static drop, VDD and VSS
     - 1.64% at u_sram_res, 1.71% at a clock leaf buffer in the west
   * - DRC
     - no marker of the judged rules (17,490 in 11 rules that stock blocks
       break, not judged)
   * - power on the full-load window
     - 102.5 mW, of which 66.0 mW in the register files
   * - synthesized cells, placed cells, utilization
     - 46,077, 53,007, 59.8%
   * - die, core
     - 151.308 um by 129.6 um, 142.668 um by 120.96 um
   * - mutants, control mutants, lines, branches
     - 90%, 90%, 100%, 100%

The mutants that survived were: a stuck bit in the variance product's sum,
which moves a result only near a rounding edge (the stored case
variance_edges now catches it, commit 1871094); a bit of the stager's buffer count that
the count never sets when it is compared with 16; the reset of lane 0's copy
valid; and, among the control mutants, the resets of the output unit's
commit and of the stager's beat valid. The last three take effect only while
the block is in reset, which lasts at least three cycles, so no port can tell
them from the design.

The project's own checks on the same layout (``make own-checks``) all passed:
floorplan and scan targets, utilization 51.19% at the floorplan and 54.93%
routed, compute-domain skew 59.2 / 48.0 / 42.7 ps at SS / TT / FF, scan shift
through the nine chains, the four-state reset on the RTL and the netlist, the
reset paths, SLVT 4.8%, and idle against full-load standard-cell power 9.47%.
The compute-domain skew check counts the register files' write clocks, which
are the latest sinks; sign-off's clock skew counts registers only.

Function checks after the variance edge case
--------------------------------------------

``signoff run signoff/mud.toml --only bench,coverage,mutants,gatesim --record``
at commit 1871094, 4 minutes 35 seconds: all four pass, lines and branches
100%, mutants 28 of 30 (93.3%, one more proved equivalent) and control
mutants 18 of 20 (90%). The variance sum's mutant is caught; the other four
survivors are those above.
