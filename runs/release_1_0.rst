Release 1.0
===========

Release 1.0 hands ``mud`` to chip integration: the routed layout that
``make gds`` builds, the hand-off views of ``make views`` and the integration
notes. It was built and signed off from commit a89f4ca. Commits after it
change only documents and run records, and no stage, constraint, RTL or bench
file.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - result
   * - seventh whole run
     - b94b527
     - ``signoff run signoff/mud.toml --record``
     - SIGNOFF PASS, 28 checks, goals 2 of 2 (``runs/signoff_seventh.rst``)
   * - own checks
     - b94b527
     - ``make own-checks``
     - every check passed
   * - release run
     - 48057d2
     - ``signoff run signoff/mud.toml --release``
     - SIGNOFF PASS, 29 checks, nothing open
   * - rebuild from a fresh clone
     - a89f4ca
     - ``make signoff`` in a new clone with no build folder, then
       ``make views``
     - SIGNOFF PASS, 29 checks, record within 2%; every view written
   * - continuous integration
     - a63a657
     - ``.ci/run`` in a new clone with an empty home folder
     - 10 passed, 0 failed, 8 minutes 4 seconds

The seventh and the release runs judged the layout that ``make gds`` built in
the working build folder at commit f10fde0. No input of a stage changed from
there to a89f4ca, so the flow's checksums held every stage. The release run
differs from the seventh in its bars: nothing may be open, and the record is
compared rather than written. Its last lines::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuild from a fresh clone
--------------------------

``make signoff`` in a clone of a89f4ca beside the working repository, with an
empty home folder and no build folder, ran synthesis, every layout stage, the
project's own checks and the whole sign-off in 33 minutes, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv`` exactly (setup +31.14 ps,
hold +9.112 ps, 102.59 mW, 46,077 and 53,869 cells, 19,610 um2), and its own
checks gave the same figures as the working build. ``make views`` then took
8 minutes. Each of its 18 files has the checksum of the working build's but
the three parasitics files, which differ only in their date line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup slack, SS / TT / FF
     - +31.1 / +136.5 / +192.2 ps
   * - hold slack, SS / TT / FF
     - +18.4 / +14.9 / +9.1 ps
   * - clock skew and slew (sign-off's), port registers from the mean arrival
     - 52.2 ps, 51.9 ps, 36.8 ps
   * - compute-domain skew, SS / TT / FF (own check)
     - 60.7 / 48.7 / 43.0 ps
   * - static drop, VDD / VSS
     - 1.64% / 1.73%
   * - power on the full-load window, idle against full load
     - 102.6 mW; 9.61% of the standard cells' 36.71 mW
   * - cells, synthesized and placed
     - 46,077 and 53,869
   * - die area (locked goal: at most 19,610 um2)
     - 19,609.5 um2
   * - mutants, control mutants, lines, branches
     - 93.3%, 90%, 100%, 100%
   * - throughput, 8 lanes / 4 lanes (``make bench-lanes4``)
     - 24 / 48 cycles per subcarrier

The known risks are measured in ``runs/known_risks.rst``, and the hand-off
parasitics and models in the integration notes.

What the verdict did not judge
------------------------------

The release run's report gave these checks as not applicable, with these reasons:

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

The release run compared the record (21 of 21 items) rather than writing it.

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

Not checked
-----------

* The drc check runs the deck on 42 of the die's 208 windows. Two more draws
  on the released layout (``signoff run signoff/mud.toml --only drc --seed 2``
  and ``--seed 3``, commit a63a657) also found no marker of the judged rules.
  Their stock-rule markers (17,659 and 17,670, against 17,490) show that they
  drew other windows, but how far the three draws overlap was not measured,
  so some windows may never have been checked.
* No antenna check was made, because ASAP7 has no antenna rules.
* The register files have only typical views and no layout. Their timing,
  power and drop are estimates, and they are black boxes in the GDS.
* ``rtl`` rests 866 of 32,262 compare points on 20,000 random cycles, and
  ``equiv`` and ``rtl`` compare with ``scan_en`` at 0.
* Sign-off plants no fault of the project's own, and compares no committed
  view with a rebuilt one, since the views are built, not committed.
* The prior variance is carried by the priors packet and not used, which the
  block's user has yet to agree to.
