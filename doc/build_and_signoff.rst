mud: build and sign-off
=======================

The block is laid out flat, with no hardened partition, and one layout is
signed off as two speed grades: ``signoff/mud.toml`` at 889 ps and
``signoff/mud_1250.toml`` at 800 ps, each including its locked limits.
Synthesis and the layout are built against the 1.25 GHz grade's functional
constraints (``constraints/mud_func_1250.sdc``), and the slower grade reads the
same layout with a longer clock.

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``doc/``
     - the design plan and specification, the interface, the integration
       notes, the review table, the verification notes and these notes
   * - ``model/``
     - the bit-exact reference model and the generator of the stored cases
   * - ``rtl/``
     - the RTL, one module per file, and in ``rtl/sim/`` the simulation models
       of the register files
   * - ``tb/``
     - the self-checking testbench, and the configuration that sets 4 lanes
       for ``make bench-lanes4``
   * - ``tests/cases/``
     - stored cases written by the project's generators, the estimate clip's
       among them, and the bad cases on which the project's checks must fail
   * - ``constraints/``
     - one SDC per mode, and for the functional mode one per grade
   * - ``flow/``
     - the layout stages with the signal pins frozen from release 1.0
       (``flow/pins_release_1_0.tcl``), the extraction, the hand-off views,
       the known-risk report, the power breakdown, and the placement fences of
       the trial that was not adopted (``flow/place_guide.tcl``, which no
       stage reads)
   * - ``scripts/``
     - the project's own checks, the picture, the views' manifest and arc
       check, the worst paths and DRC windows of a sign-off run, and in
       ``scripts/placement_trial/`` and ``scripts/power_trial/`` the
       measurements of the placement and power trials
   * - ``mk/``
     - make rules for the layout checks, the hand-off views, the known-risk
       report, the power breakdown and the power trials
   * - ``signoff/``
     - the sign-off configurations of both grades and the specification's
       limits
   * - ``runs/``
     - the table of runs, the GDS that each whole sign-off run judged
       (``layouts.csv``), and the records of runs that decided something
   * - ``tools/``
     - everything that names the installed tools

Layout and sign-off
-------------------

``make signoff`` rebuilds the block from synthesis to GDS (targets ``place``,
``cts``, ``global-route``, ``route``, which ends with the hold repair on the
routed database, and ``gds``). It then runs the project's own checks on the
routed layout (``make own-checks``, described in the verification notes) and
the whole sign-off of both grades on the one layout. Every part runs even when
an earlier one fails, and the target fails when any part does.

Hand-off views
--------------

``make views`` writes the hand-off set of the one layout to
``build/flow/views/``:

* ``mud.gds``, with the register files as black boxes
* ``mud.lef``, the abstract, closed on every layer, with the supply pins on
  the M9 straps
* ``mud.v``, the scan-inserted netlist without fill and tap cells
* SPEF for each corner, extracted as at sign-off
* for each grade, Liberty timing models for each corner of the functional
  mode (``mud_slow.lib`` and so on at 889 ps, ``mud_1250_slow.lib`` and so
  on at 800 ps) with the resolved constraints (``mud_func.sdc``,
  ``mud_func_1250.sdc``)
* the shift mode's models (``mud_shift_slow.lib`` and so on) and constraints
  (``mud_shift.sdc``), which serve both grades
* the full-load and idle power reports and their activity at each grade's
  clock (``mud_full_load_power.txt``, ``mud_1250_full_load_power.txt`` and
  so on)
* ``mud_spares.csv``, which lists every spare cell of the routed database
  with its master, place, tile, tie net, whether a change uses it, and the
  pins that the router's pin access reaches
* ``manifest.txt``, which names the commit, for each grade the sign-off runs
  that judged the layout (``runs/layouts.csv`` and the reports under
  ``build/signoff/``) or that none has, and each file's checksum

Each model is written in a session with only its corner loaded. The
integration notes say which model serves which mode and grade and what the
views leave out. ``make view-slack`` times the block with the hand-off
parasitics, one corner a session in each mode. ``make check-lef`` compares
the abstract with the frozen pin list of release 2.0
(``flow/pins_release_2_0.tcl``) and with the floorplan's die. The LEFs of
releases 2.1 and 2.2 are byte for byte release 2.0's.

Other targets
-------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make picture``
     - the placement picture ``doc/floorplan.png``
   * - ``make recurrence-report``
     - the worst setup slack of each stage of the recurrence after placement
   * - ``make speed-read``
     - the failing endpoints of a routed layout at 800 ps, by unit and stage
   * - ``make risk-report``
     - the known risks measured on the routed layout at SS
       (``runs/known_risks.rst``)
   * - ``make synth-lanes4``
     - the 4-lane cell count
   * - ``make -f tools/sim.mk sim``
     - the bench in two states
   * - ``make power-breakdown``
     - standard-cell power by unit and group
   * - ``make power-trial``
     - a change of the flow judged at global route
   * - ``make drc-windows``
     - the windows that sign-off's DRC runs drew
   * - ``make register-file-power``
     - the register files' power pin by pin on the routed layout, with each
       clock pin's source, against sign-off's ``macro_power_mw``
   * - ``make ci-clock-edges``
     - the edges at every clock gate and register-file clock pin on the
       workload and idle runs, and the check's bad case

What the verdict does not judge
-------------------------------

SIGNOFF PASS counts a check that had nothing to judge as not applicable, with
the reason that the report gives. In release 2.2's whole runs of both
configurations (``--record``, commit f435953) these were as below, the same
six checks for the same reasons as in the whole runs of releases 1.4
(commit 3a3c87a), 2.0 (commit 9666bbc) and 2.1 (commit 3ea4a2a).

.. list-table::
   :header-rows: 1

   * - check
     - the report's reason
     - what follows for the block
   * - ``frozen``
     - the configuration freezes nothing
     - no start database or netlist is held fixed, and every layout is
       rebuilt from the synthesized netlist
   * - ``antenna``
     - the kit has no antenna rules
     - no antenna check was made on the routed wires
   * - ``rebuilt``
     - no [[rebuilt]] view is listed
     - the hand-off views are built by ``make views`` and not committed, so
       none is compared with a fresh build
   * - ``levels``
     - no macro is a hardened block with a gds and no netlist
     - the block is flat, and the register files are black boxes
   * - ``faults``
     - no [[fault]] is listed for this run
     - sign-off plants no fault of the project's own, so each own check is
       seen to fail on its stored case instead
   * - ``record``
     - 19 figures were written to runs/signoff.csv, not compared
     - a run with ``--record`` writes ``runs/signoff.csv`` rather than
       comparing with it

Release 1.5's whole runs of ``signoff/mud_clip.toml`` and
``signoff/mud_clip_1250.toml`` (commit 42bfa3f) left the same checks not
applicable, for the same reasons, except ``frozen``, which held the ECO layout
to release 1.4's and passed.

DRC windows
-----------

The die of 137.16 um by 116.64 um has 168 windows (14 by 12), and a run
draws 36 of them; which ones depends on the seed and on the layout. On release
2.2's layout the unseeded draw of the whole runs and 24 seeded draws
(``--only drc --seed N``, picked from the windows that seeds 1 to 200 draw)
found no marker of the judged rules and together cover 164 of the 168 windows
and 98.6% of the core (``make drc-windows``). The other four windows were
drawn by none of the 200 seeds; they lie over the Gram files and the die
margin beside them (0,0 and 0,9 on the west edge, 13,2 and 13,9 on the east
edge) and hold no standard cell. ``runs/release_2_2.rst`` lists the runs and
the windows. The window count places each clip in the window that holds most
of its layers' area (commit cb35aa2). On release 2.1's layout 23 seeds of 1
to 101 and the whole runs' draw covered 158 windows, 96.5% of the core, and
two north-edge windows with 41 cells were drawn by none.

In the 36 windows of release 2.0's whole runs the deck found 27,354 markers
in 14 rules that it does not judge. Against release 1.4's draw, the rules on
the M5 and M6 straps, now at half the pitch, grew (``V5.M6.AUX.2`` 9,095,
``M5.S.5`` 198), and three rules appear that release 1.4's draw did not
show: ``M8.S.8`` (251), ``V1.S.4`` (3) and ``LIG.SDT.S.8`` (2):

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - ``V5.M6.AUX.2``
     - 9,095
   * - ``V2.M3.AUX.2``
     - 8,228
   * - ``M1.S.2``
     - 2,889
   * - ``LIG.S.4-5``
     - 2,772
   * - ``V7.M8.AUX.2``
     - 2,215
   * - ``M4.S.5``
     - 1,343
   * - ``M8.S.8``
     - 251
   * - ``LIG.LISD.S.7``
     - 224
   * - ``M5.S.5``
     - 198
   * - ``V0.S.1``
     - 114
   * - ``M4.S.3``
     - 15
   * - ``M4.S.4``
     - 5
   * - ``V1.S.4``
     - 3
   * - ``LIG.SDT.S.8``
     - 2

Releases 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~

The drc check judges only the rules that stock ASAP7 blocks do not break, and
runs the flow's deck on 42 of the die's 208 windows of 10 um (a fifth), so the
other windows are not checked in that run. On release 1.4's layout the whole
run of ``signoff/mud.toml`` and 21 seeded draws (``--only drc --seed N``,
picked from the windows that seeds 1 to 60 draw) found no marker of the judged
rules, and together cover 184 of the 208 windows and 92.1% of the core (``make
drc-windows``). The other 24 windows were drawn by none of the 60 seeds.
Seventeen of them hold no standard cell, and all are listed with their places
in ``runs/release_1_4.rst``.

In the 42 windows of release 1.4's whole run of ``signoff/mud.toml``, the deck
found 18,201 markers in 11 rules that it does not judge (17,998 on release
1.3):

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - ``V2.M3.AUX.2``
     - 4,800
   * - ``V5.M6.AUX.2``
     - 4,373
   * - ``M1.S.2``
     - 3,072
   * - ``LIG.S.4-5``
     - 3,015
   * - ``V7.M8.AUX.2``
     - 1,393
   * - ``M4.S.5``
     - 700
   * - ``LIG.LISD.S.7``
     - 530
   * - ``V0.S.1``
     - 220
   * - ``M5.S.5``
     - 94
   * - ``M4.S.3``
     - 2
   * - ``M4.S.4``
     - 2

Release 1.5's whole runs drew the same 42 windows (18,203 stock markers), and
seeds 2, 43 and 4 drew the other windows that hold a part of the change
(``runs/release_1_5.rst``).

Checks that leave a part out (as of releases 1.4 and 1.5)
---------------------------------------------------------

Some checks that pass leave a part out, and say so in a note. ``equiv`` and
``rtl`` compare with ``scan_en`` at 0 and without the scan outputs. ``rtl``
rests 861 of its 32,262 compare points on 20,000 random cycles rather than a
proof in release 1.4's whole runs, and 858 in release 1.5's. ``crossings``
does not search the shift mode, and ``power`` has no glitch power. The
register files' timing, power and drop are estimates from typical-only views.

Release 1.5
-----------

Release 1.5 was release 1.4's layout with the symmetric estimate clip wired in
metal to 18 of its spare cells, with 48 nets routed again on M2 to M5 and no
cell added, removed, moved or resized. It was signed off by configurations of
its own, ``signoff/mud_clip.toml`` and ``signoff/mud_clip_1250.toml``, which
release 2.0 removed with the ECO. Its runs and figures, and the fresh-clone
rebuild from commit 6db7ed1, are in ``runs/release_1_5.rst``. On the outline
of releases 1.0 to 1.5, a core of 142.668 um by 120.96 um (1.18:1), its
netlist filled 47.94% at the floorplan and 52.62% routed with taps (``make
eco-own-checks`` at commit 42bfa3f).

These items were still open at release 1.5 and did not prevent the verdict:

* the register files' missing slow and fast views and layouts
* the five surviving mutants (verification notes, Surviving mutants)
* the 24 of 208 DRC windows that no draw has checked, none of which holds a
  part of the change (``runs/release_1_4.rst``)
* the plan's AO21 ending of the clip, replaced by the OR4 because the AO21 of
  the nearest group could not be routed clean (``runs/release_1_5.rst``)
* the power trials of release 1.1, which were judged before the pins were
  frozen and not repeated
