Sixth whole sign-off run, after the hold repair on the routed database
======================================================================

``signoff run signoff/mud.toml --record`` at commit d904c81 on the layout that
``make gds`` built there (the same files as the trial folder of
``runs/hold_eco.rst``), 20 minutes 27 seconds. It wrote
``runs/signoff.csv``. Excerpt of the report::

    PASS  lock, placement, size, structure, design, grid, bench, macros
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  crossings, equiv, parasitics, electrical, corners
    PASS  slack        42 of 42 items passed, 404 s
    PASS  lvs, routing, gatesim
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  power, constrained, exceptions, clocks, sdc, rtl
    PASS  ir           2 of 2 items passed, 1216 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +31.1 / +136.5 / +192.2 ps
   * - hold slack, SS / TT / FF
     - +18.4 / +14.9 / +9.1 ps
   * - clock skew (sign-off's, registers), latency at SS
     - 52.2 ps, 206.4 ps
   * - clock slew at registers, TT
     - 51.9 ps (limit 60 ps)
   * - port registers from the mean arrival, SS
     - 36.8 ps (limit 44.5 ps)
   * - static drop, VDD and VSS
     - 1.64% at u_sram_res, 1.73% at a clock leaf buffer in the west
   * - DRC
     - no marker of the judged rules (17,490 in 11 rules that stock blocks
       break, not judged)
   * - power on the full-load window
     - 102.6 mW, of which 66.0 mW in the register files
   * - synthesized cells, placed cells, utilization (sign-off's)
     - 46,077, 53,869, 60.2%
   * - die, core
     - 151.308 um by 129.6 um, 142.668 um by 120.96 um
   * - mutants, control mutants, lines, branches
     - 93.3% (28 of 30), 90% (18 of 20), 100%, 100%

The four surviving mutants are those of ``runs/signoff_fifth.rst`` less the
variance sum's, which the case ``variance_edges`` catches.

The project's own checks on the same layout (``make own-checks``, commit
d904c81) all passed: floorplan and scan targets, utilization 51.19% at the
floorplan and 55.35% routed with taps, compute-domain skew 59.3 / 48.1 /
42.7 ps at SS / TT / FF, scan shift through the nine chains, the four-state
reset on the RTL and the netlist, the reset paths, SLVT 4.7% of 53,869 cells,
and idle against full-load standard-cell power 9.61% (3.53 mW against
36.71 mW). ``make views`` wrote the hand-off views of this layout.

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 6b1bcb7, with an empty build
folder, ran synthesis, every layout stage, the project's own checks and the
whole sign-off in 30 minutes 18 seconds, and ended SIGNOFF PASS. Its record
check found the main figures within 2% of ``runs/signoff.csv``; lock was not
applicable there, since the clone stood apart from the locked limits' folder.
``make views`` then wrote every hand-off view.
