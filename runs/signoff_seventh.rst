Seventh whole sign-off run, inside the locked outline
=====================================================

``signoff run signoff/mud.toml --record`` at commit b94b527, 19 minutes, on
the layout that ``make gds`` rebuilt from an empty build folder at commit
f10fde0. No stage script, constraint or RTL file has changed since that
build, so it is the layout that the flow makes at b94b527 too. The run is the
first with the outline as a locked goal (die area at most 19,610 um2) and the
first with ``test=reset_minimum`` in the bench. It left ``runs/signoff.csv``
unchanged: every recorded figure came out as in the sixth run. Excerpt of the
report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  gatesim      24 of 24 items passed, 761 s
    PASS  drc          3 of 3 items passed, 832 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  ir           2 of 2 items passed, 1138 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +31.1 / +136.5 / +192.2 ps (``prior_tvalid`` into the priors port)
   * - hold slack, SS / TT / FF
     - +18.4 / +14.9 / +9.1 ps
   * - shift mode, setup at SS
     - +535.4 ps
   * - clock skew (sign-off's, registers), latency at SS
     - 52.2 ps, 206.4 ps
   * - clock slew at registers, TT
     - 51.9 ps (limit 60 ps)
   * - port registers from the mean arrival, SS
     - 36.8 ps (limit 44.5 ps)
   * - static drop, VDD and VSS
     - 1.64% (11.5 mV) at the results register file, 1.73% (12.1 mV) at a
       clock leaf buffer by the west edge
   * - DRC
     - no marker of the judged rules in 42 of 208 windows (17,490 in 11 stock
       rules, not judged; listed in the README)
   * - power on the full-load window
     - 102.6 mW, of which 66.0 mW in the register files
   * - synthesized cells, placed cells
     - 46,077, 53,869
   * - die, core
     - 19,609.5 um2 (goal: at most 19,610), 17,257.1 um2
   * - throughput (goal: at most 24)
     - 24 cycles per subcarrier
   * - mutants, control mutants, lines, branches
     - 93.3% (28 of 30), 90% (18 of 20), 100%, 100%

The four surviving mutants are those of the sixth run. The new bench run
holds each reset for exactly the three edges that the interface requires, and
the README gives each survivor's reason.

The project's own checks (``make own-checks``, commit b94b527, on the same
layout) all passed: floorplan and scan targets, utilization 51.19% at the
floorplan and 55.35% routed with taps, compute-domain skew 60.7 / 48.7 /
43.0 ps at SS / TT / FF, scan shift through the nine chains, the four-state
reset on the RTL and the netlist, the reset paths, SLVT 4.7% of 53,869 cells,
and idle against full-load standard-cell power 9.61% (3.53 mW against
36.71 mW). The skew figures are 1.4, 0.6 and 0.3 ps above the sixth run's
because the parasitics now come from OpenROAD's extraction, which equals
sign-off's, in place of the router's. ``make risk-report`` on the same layout
and parasitics gave the tables of ``runs/known_risks.rst``.

What the verdict did not judge
------------------------------

The report gave these checks as not applicable, with these reasons:

.. list-table::
   :header-rows: 1

   * - check
     - the report's reason
   * - ``frozen``
     - the configuration freezes nothing
   * - ``antenna``
     - the kit has no antenna rules
   * - ``rebuilt``
     - no [[rebuilt]] view is listed
   * - ``levels``
     - no macro is a hardened block with a gds and no netlist
   * - ``faults``
     - no [[fault]] is listed for this run
   * - ``record``
     - 19 figures were written to runs/signoff.csv, not compared

The drc check ran the deck on 42 of the die's 208 windows and judged no
marker there. The deck's markers in the 11 stock rules that the check does
not judge, 17,490 in all:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - ``V2.M3.AUX.2``
     - 4,852
   * - ``V5.M6.AUX.2``
     - 4,291
   * - ``M1.S.2``
     - 2,753
   * - ``LIG.S.4-5``
     - 2,674
   * - ``V7.M8.AUX.2``
     - 1,368
   * - ``M4.S.5``
     - 857
   * - ``LIG.LISD.S.7``
     - 392
   * - ``V0.S.1``
     - 193
   * - ``M5.S.5``
     - 92
   * - ``M4.S.3``
     - 14
   * - ``M4.S.4``
     - 4

Not run here: the layout was not changed by the placement trial
(``runs/place_guide.rst``), so no new layout was routed.
