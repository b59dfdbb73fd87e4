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

Worst paths
-----------

``scripts/worst_paths.py`` reads the path reports of sign-off's timing check
in a run folder, in the functional mode, and prints the worst path of each
path group for setup at SS and for hold at SS and FF. Each path is named by
the recurrence stage that it enters (plan, Schedule, Recurrence) or by the
interface or unit of its ends, with the register names that the known-risk
report uses for the stages. A path into a scan input (``/SI``) is a link of a
scan chain, which is timed in the functional mode although ``scan_en`` is
held low. On the release run (commit 48057d2)::

    $ python3 scripts/worst_paths.py build/signoff/release
    run build/signoff/release, functional mode, slack in ps

    setup at SS (timing/func/SS/setup.rpt)
      group       slack    start                      end                              belongs to
      clk         +31.1    prior_tvalid (in)          u_prior_in.held[4]$_SDFF_PP0_/D  priors port input
      path delay  +535.4   u_ring.offer[7]$_DFFE_PP_  u_ring.cfg_pending$_SDFF_PP0_/D  register ring, crossing ring_clk to clk
      ring_clk    +4773.0  ring_shift (in)            clockgate$_367/ENA               register ring input to clock gate from synthesis

    hold at SS (timing/func/SS/hold.rpt)
      group     slack  start                                  end                                       belongs to
      clk       +18.4  u_res_out.entry_user[13][8]$_DFFE_PP_  u_res_out.alloc_entry[0]$_SDFFE_PP0P_/SI  scan link in results port
      ring_clk  +28.1  ring_sdi (in)                          u_ring.ring[23]$_SDFFE_PP0P_/D            register ring input

    hold at FF (timing/func/FF/hold.rpt)
      group     slack  start                             end                                belongs to
      clk       +9.1   u_stager.east_data[19]$_DFFE_PP_  u_stager.beat_data[40]$_DFF_P_/SI  scan link in stager (Gram port)
      ring_clk  +10.8  u_ring.ring[8]$_SDFFE_PP0P_       u_ring.offer[20]$_DFFE_PP_/SI      scan link in register ring

The worst setup path at SS enters the priors port at ``prior_tvalid``, whose
input delay is the largest of the ports (485 ps), and ends at the port's
count of held priors buffers. No loop path of the recurrence is among the five paths a group that
the report gives. With ``--paths 5`` the next three paths of ``clk`` end in
stage 2 (product stage 1) and start at a lane's Gram operand, at +45.6 to
+46.5 ps. The loop's own worst path, also in stage 2, keeps +50.3 ps in the
known-risk record, whose parasitics equal sign-off's. Every hold path that the
report gives for ``clk``, at SS and at FF, is a scan link, and the worst at FF
(+9.1 ps) lies inside the stager.

The script fails when a report is missing, when a report has no section for
the path group of either clock, when a path lacks its endpoint, group, type or
slack, or when a line cannot be read. The stored case
``tests/cases/worst_paths_bad/`` has one row of its setup report cut short,
only the ``clk`` section in its hold report at SS, and no hold report at FF::

    $ python3 scripts/worst_paths.py tests/cases/worst_paths_bad
    FAIL tests/cases/worst_paths_bad/timing/func/SS/setup.rpt:88: cannot read the line '-0.0498   10.0315   library setup'
    FAIL tests/cases/worst_paths_bad/timing/func/SS/hold.rpt has no section for the path group ring_clk
    FAIL tests/cases/worst_paths_bad/timing/func/FF/hold.rpt is missing

It exits with status 1.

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
marker there (DRC windows below). The deck's markers in the 11 stock rules
that the check does not judge, 17,490 in all:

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

DRC windows
-----------

Three draws of the drc check judged the released layout: the release run
(seed by default, commit 48057d2) and ``signoff run signoff/mud.toml --only
drc --seed 2`` and ``--seed 3`` (commit a63a657, folders
``build/signoff/drc_seed2`` and ``build/signoff/drc_seed3``). None found a
marker of the judged rules.

Their reports (``violations.txt``, the ``.lyrdb`` files and ``report.json``)
do not name the windows. Each run keeps the clip of every window that it drew
(``drc/window0.gds`` to ``window41.gds``). A clip holds the die's outline and
top metal whole, but its lower layers only inside one window and a margin of
about 1.5 um. The windows form a grid of 16 by 13 that divides the die evenly
(9.46 um by 9.97 um). ``scripts/drc_windows.py`` places each clip in the
window that holds the median centre of its confined layers' boxes, and fails
when two clips of one run fall in one window or a clip has no confined layers
(``make drc-windows-case``). Clips placed in the same window by two draws have
the same size to the byte, and clips placed in different windows never do.
Of the markers in each ``violations.txt``, 99.6% to 99.8% lie in the windows
so placed and the rest within 0.01 um of one. The table comes from::

    $ make drc-windows DRC_RUNS="build/signoff/release/drc build/signoff/drc_seed2/drc build/signoff/drc_seed3/drc"

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not in an earlier draw
     - windows so far
     - core area so far
   * - release run
     - 42
     - 42
     - 42
     - 22.0%
   * - seed 2
     - 42
     - 30
     - 72
     - 38.4%
   * - seed 3
     - 42
     - 23
     - 95
     - 50.5%

Three windows were drawn by all three runs and 25 by two. Together the draws
cover 95 of the 208 windows and 50.5% of the core area (8,709 of
17,257 um2), so 113 windows, about half of the core, have never been checked
by the deck.

Not checked
-----------

* The drc check runs the deck on 42 of the die's 208 windows. With the two
  more draws (stock-rule markers 17,659 and 17,670, against 17,490) the deck
  has checked 95 windows and 50.5% of the core area (DRC windows), and the
  other 113 windows have never been checked.
* No antenna check was made, because ASAP7 has no antenna rules.
* The register files have only typical views and no layout. Their timing,
  power and drop are estimates, and they are black boxes in the GDS.
* ``rtl`` rests 866 of 32,262 compare points on 20,000 random cycles, and
  ``equiv`` and ``rtl`` compare with ``scan_en`` at 0.
* Sign-off plants no fault of the project's own, and compares no committed
  view with a rebuilt one, since the views are built, not committed.
