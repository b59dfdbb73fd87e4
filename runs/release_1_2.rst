Release 1.2
===========

Release 1.2 changes one function of release 1.1: an unflagged layer's
result variance has a floor of 1, VO = max(1, usat_8((NV x Q + 2^17) >> 18)).
Flagged and saturated layers still return 255, and every other result bit
and behaviour, the 889 ps clock, the outline, the pins, the placement and the
clock tree stay as in release 1.1 (commit 9436804). The change is an ECO on
release 1.1's final database, which ``make`` rebuilds exactly from the locked
RTL, bench, constraints, ``design.json`` and scripts. The edit itself, the
timing read before it and the splice of the routed wiring are in
``runs/eco_variance_floor.rst``.

.. image:: eco_variance_floor.png
   :width: 360

The picture (``make eco-picture``) shows the four new cells in green and the
thirteen rerouted nets in yellow, among release 1.1's cells around the
results port's registers. Fillers, other wires and the supply grid are left
out.

The lock and the tests
----------------------

The lock now holds the RTL, the bench, the constraints, ``design.json``, the
synthesis script, the flow stages up to ``final.odb`` and the GDS, and both
limits files. Its copy changed no file but added ``signoff/mud_eco.limits.toml``
(commit 4897de7), and ``signoff lock`` passes on 40 files.

``eco/variance_floor/variance_floor.patch`` changes the RTL (one assignment
in the output unit), the model, the model's tests, the case generator, the
bench and a copy of ``design.json``. ``make eco-copy`` applies it with no
fuzz to a copy in ``build/eco/variance_floor/`` and fails when it does not
apply cleanly. The patched generator writes the ECO's own cases to
``eco/variance_floor/cases/`` with a header that names it, and ``tests/cases/``
stays release 1.1's: ``make ci-cases`` and release 1.1's bench still pass on
release 1.1.

The bench's new checks follow the specification, not the RTL patch:

* In ``test=limits`` the case ``limits_alt`` runs at a noise variance of
  1/4096, and the bench asserts VO = 1 on each of its 374 unflagged layers and
  255 on each of its 138 flagged ones, besides the stored results.
* In ``test=config`` a 40-subcarrier case starts at a high noise variance
  (word 400c00) and switches to a low one (5b0007) in mid-traffic. Every layer
  is checked by its kind, flagged, saturated, floored or ordinary, and the
  results after the switch against the bench's own formula for the new word.
  It switched at subcarrier 24, with 61 flagged, 81 saturated, 47 floored and
  131 ordinary layers in all.

No single packet can mix a saturated and a floored layer. Under one noise
variance NV, a floor needs NV x Q below 2^17 and saturation needs it at
2^26 - 2^17 or more, a ratio of about 511, while the reciprocal Q of a
positive 12-bit diagonal only spans 16,392 to 65,535, a ratio of 4. Each
packet of the mixed case therefore holds three kinds (flagged, saturated and
ordinary before the switch, flagged, floored and ordinary after it), and the
run holds all four.

``make eco-bench-release-1-1`` runs the patched bench on release 1.1's RTL
and passes only when the floored runs fail through the bench's checks. It
failed as it must, on the two floored runs alone:

::

    ok    test=limits              fail, expected fail
          BENCH FAIL at 2935.923 ns (cycle 3303): result 64 (case item 64), layer 0: variance 0 under noise variance 0001, expected 1 (floored)
    ok    test=config              fail, expected fail
          BENCH FAIL at 3597.339 ns (cycle 4047): result 85 (case item 85) differs from the new configuration: res_tuser 479, expected 479
              beat 0 got 0013913000317e0b expected 0113913001317e0b
    12 runs, 2 failing on release 1.1's RTL, 0 not as expected

On the patched RTL every run passes, and ``make eco-bench-lanes4`` passes all
12 runs with 48 cycles per subcarrier. Coverage and mutants of the patched
RTL meet release 1.1's bars with the same figures (whole run below): 100% of
lines and branches, 28 of 30 mutants and 18 of 20 control mutants caught,
with the same four survivors as release 1.1. The draw fell on no bit of the
floor term, so four hand-made mutants of it were simulated, and each failed
the patched bench (the condition stuck at 0, the floor value 3 or 0, and the
test on bits 7 to 2 only, which only the mixed case catches).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ECO's whole run, ``signoff run signoff/mud_eco.toml --record``, out
       ``build/signoff/eco-record``
     - 33d8b18 (recorded in 57eb8d1)
     - SIGNOFF PASS, 29 checks passed, goals 7 of 7; not applicable:
       antenna, rebuilt, levels, faults, record
   * - ECO's release run, ``signoff run signoff/mud_eco.toml --release``, out
       ``build/signoff/eco-release``
     - 0ec78db
     - SIGNOFF PASS, 30 checks passed, goals 7 of 7, record 21 of 21, nothing open; not applicable: antenna, rebuilt, levels, faults
   * - release 1.1's release run on the layout that the fresh clone rebuilt,
       ``signoff run signoff/mud.toml --release`` (a worktree of 0ec78db whose
       build folder is the clone's)
     - 0ec78db
     - SIGNOFF PASS, 29 checks passed, goals 3 of 3, record 21 of 21, nothing
       open
   * - ``make signoff`` from a fresh clone with an empty build folder and
       empty HOME
     - 0ec78db
     - 90 minutes, with other runs beside it: both layouts rebuilt, byte for
       byte the DEF and GDS of the working build (release 1.1 sha256
       4e7dbd1d, release 1.2 621537ac); own checks pass on both; SIGNOFF PASS
       for ``signoff/mud.toml`` (28 checks) and ``signoff/mud_eco.toml`` (29
       checks, goals 7 of 7), every figure as recorded but the bench's
       simulation time. The lock check is not applicable in a clone outside
       the project's folder.
   * - ``make views`` in the fresh clone
     - 0ec78db
     - 12 minutes; all 18 files byte-equal to the working build's views but
       the date line of each SPEF; the manifest names the run that judged the
       layout (below)
   * - ``make own-checks`` (release 1.1) and ``make eco-own-checks``
       (release 1.2)
     - 57eb8d1
     - both pass: floorplan and scan targets, utilization 47.32% / 50.61%,
       pins, skew 61.7 / 43.8 / 35.0 ps, scan shift of all nine chains,
       four-state reset on the RTL and the final netlist, reset paths, SLVT
       4.7%, idle 8.40% of full load
   * - ``make eco-equiv``
     - 34e955a
     - patched RTL equal to its synthesis, and the ECO's netlist equal to
       that synthesis register by register (``scan_en`` at 0)
   * - ``signoff run signoff/mud_eco.toml --only drc --seed N``, N = 1 to 4
     - 33d8b18 (seeds 1 and 2 ran earlier on the same GDS)
     - no judged marker; 18,761, 18,049, 18,445 and 17,754 stock markers

Before and after
----------------

Release 1.1's figures come from its ninth whole run
(``build/signoff/r11c-record``), release 1.2's from the ECO's whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - frozen check: cells added, removed, resized, moved
     - (start)
     - 4, 0, 0, 0 (goals at most 12, 0, any, 0)
   * - frozen check: nets rerouted
     - (start)
     - 13 (goal at most 40)
   * - frozen check: ports, pins, pin order, outline, placement, clock tree
     - (start)
     - no change
   * - setup at SS / TT / FF
     - +33.1 / +141.6 / +197.5 ps
     - +33.1 / +141.6 / +197.5 ps
   * - hold at SS / TT / FF
     - +20.1 / +13.5 / +7.7 ps
     - +20.1 / +13.5 / +7.7 ps
   * - setup into ``write_word[24]`` at SS / FF (own timer, sign-off's
       parasitics)
     - +160.2 / +468.9 ps
     - +40.0 / +402.5 ps
   * - hold into ``write_word[24]`` at SS / FF
     - +95.1 / +42.8 ps
     - +118.4 / +54.4 ps
   * - worst setup into ``write_word[31:25]`` at SS
     - +117.6 ps
     - +112.7 ps
   * - worst hold into ``write_word[31:25]`` at FF
     - +26.7 ps
     - +29.1 ps
   * - full-load power
     - 94.963 mW
     - 94.964 mW
   * - register files / standard cells
     - 65.99 / 28.97 mW
     - 65.99 / 28.97 mW
   * - own power check, full load / idle
     - 29.013 / 2.438 mW (8.40%)
     - 29.014 / 2.438 mW (8.40%)
   * - static drop, VDD / VSS
     - 1.64% / 1.69%
     - 1.64% / 1.69%
   * - clock skew, clock slew, port skew
     - 53.9, 49.3, 29.9 ps
     - 53.9, 49.3, 29.9 ps
   * - placed cells
     - 47,325
     - 47,329
   * - cell area
     - 7,713.96 um2
     - 7,714.34 um2
   * - wire length, vias
     - 258,357 um, 468,796
     - 258,375 um, 468,883
   * - wire capacitance
     - 37.975 pF
     - 37.980 pF
   * - DRC windows drawn (of 208), core covered
     - 92 in three draws, 49.3%
     - 120 in five draws, 63.2%, including both windows that hold a change
   * - stock DRC markers in the whole run's 42 windows
     - 18,196
     - 18,196

The ECO's netlist is the only netlist of release 1.2. Sign-off's
``files.synth`` is a fresh synthesis of the patched RTL (38,992 cells against
release 1.1's 39,266), which equivalence compares with the ECO's netlist
register by register.

DRC windows
-----------

Two 10 um windows of the die hold the change: (13, 8) with two cells and
eleven nets, and (14, 8) with four cells and ten nets
(``build/eco/variance_floor/flow/reports/eco_changes.txt``). ``make
drc-windows`` with ``DRC_CHANGES`` set to that list places each draw's
window from its clip:

::

    build/signoff/eco-record/drc                   42       42        22.5%
    build/signoff/eco-drc-seed1/drc                42       32        39.5%
    build/signoff/eco-drc-seed2/drc                42       23        51.8%
    build/signoff/eco-drc-seed3/drc                42       10        57.0%
    build/signoff/eco-drc-seed4/drc                42       13        63.2%
    windows drawn 120 of 208
    ok   window 13,8  holds 13 changes: ...
    ok   window 14,8  holds 14 changes: ...
    windows holding a change 2, drawn 2

Seeds 1 and 2 alone missed window (14, 8), so seeds 3 and 4 were drawn. No
draw found a marker of a judged rule. The other 88 windows of the die were
not checked on this layout; they hold release 1.1's cells and wires, which
release 1.1's draws covered in part.

Views
-----

``make views`` builds release 1.2's views from the ECO's database. Against
release 1.1's (``make views-1.1``), ``make check-lef`` finds the abstract
equal, statement for statement. The constraints are the same. The GDS,
netlist, SPEF, Liberty models and power reports differ by the four cells and
their nets (integration notes, Views). The views that ``make views``
built in the fresh clone of 0ec78db equal the working build's but for the
SPEF date lines, and their manifest names the recorded run and the clone's
own run that judged the GDS:

::

    commit 0ec78db8ac91552fda222ddf415b6efb420314b1 (clean)
    layout build/eco/variance_floor/flow/final.gds (GDS sha256 621537ac8bdf66506a2e0f953308386837f5dc0f41bad5c5e8a7df098348394b)
    sign-off run signoff-eco-record (mud_eco, 33d8b18, SIGNOFF PASS) judged this layout
    this build's sign-off run in build/signoff/mud_eco (mud_eco, PASS)

At that commit ``runs/layouts.csv`` held the whole run's row but not yet those
of the release runs, which were added afterwards.

Not checked
-----------

* The register files' timing, power and drop still rest on typical-only views
  and the specification's figures.
* 88 of the die's 208 windows have no DRC draw on this layout.
* ``rtl`` rests 855 of 32,262 compare points on random cycles, and equiv and
  rtl compare with ``scan_en`` at 0.
* The mutants' draw did not fall on the floor term; the hand-made mutants
  above stand in for it.
