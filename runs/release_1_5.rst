Release 1.5: symmetric estimate clip by metal-only ECO
======================================================

Release 1.5 is release 1.4 with one function changed: every estimate field
of the results (I and Q of each layer, bits 11:0 and 23:12 of each 32-bit
half-word) is limited to -2047 to 2047, so a field that release 1.4 returns
as -2048 (0x800) is returned as -2047 (0x801). It is made as a metal-only
ECO on release 1.4's final database (built at commit 3a3c87a, GDS sha256
ccd1990e…): the clip is wired in metal to 18 of release 1.4's spare cells,
and no cell is added, removed, moved or resized. Both grades are signed off
on the one ECO layout: ``signoff/mud_clip.toml`` (889 ps, at most 97.0 mW)
and ``signoff/mud_clip_1250.toml`` (800 ps, at most 107.8 mW). The ECO's
layout is the one that ``make eco-layout`` builds at commit 42bfa3f (GDS
sha256 f65c344c…, DEF 1d47421b…).

Cause
-----

The demapper that reads the results negates estimates when it forms
conjugates and distances. In 12-bit two's complement -2048 has no negation:
a negated -2048 wraps to itself. The chip's base layers are taken to be
made, so the change is wired in metal alone (plan, Release 1.5: symmetric
estimate clip by metal-only ECO, and review findings R33 to R37).

The edit
--------

Function
  ``write_word <= {variance, clip(half_q), clip(half_i)}`` inside the
  output unit's ``if (half_valid)``, with ``clip(x) = x == 12'h800 ?
  12'h801 : x``. The clip acts on a value as the write register loads it,
  so a held value never changes and every next state equals the patched
  RTL's. ``eco/estimate_clip/estimate_clip.patch`` changes a copy of the
  RTL, the model (EO = max(-2047, sat_12(rnd_6(X x G)))), the case
  generator, the model's tests and the bench; ``make eco-copy`` applies it
  with no fuzz and fails when a hunk does not apply.

Polarity
  The registers ``half_i`` and ``half_q`` keep only QN. In release 1.4's
  netlist each field's bit 0 reaches the write register's enable
  multiplexer, an AO32 (``_44566_`` for ``write_word[0]``, ``_44590_`` for
  ``write_word[12]``), on its A2 and A3 pins through an inverter of the QN
  net (``_11964_``, ``_11988_``). The ECO stage finds this by query and
  reads both pins as true polarity.

Form
  In the nets' polarity (n = ~d, true pin), one group a field:

  .. code-block:: text

     AND4  (n1, n2, n3, n4)             -> ones_1_4
     NAND3 (n5, n6, n7)                 -> some_5_7
     NAND2 (n8, n9)                     -> some_8_9
     NAND2 (n10, ones_1_4)              -> some_10_1
     NOR3  (some_5_7, some_8_9, some_10_1) -> zeros_10_1   bits 10..1 all 0
     INV   (zeros_10_1)                 -> not_zeros
     NOR2  (n11, not_zeros)             -> minimum       0x800
     INV   (n0)                         -> d0
     OR4   (d0, minimum, minimum, minimum) -> y          to AO32 A2 and A3

  ``eco/estimate_clip/clip_form.py`` evaluates both forms (true pin above,
  and the complement pin's with an AOI22) over all 4,096 values of a field,
  checks that every gate input is a field bit or a gate output (R34) and
  that one group holds the gates. Its bad case, release 1.4's sketch on the
  QN nets with a complement pin, fails on exactly the two values that R35
  names (``make clip-form-case``, in CI)::

     FAIL tests/cases/clip_form_bad/clip_complement_pin.v on a complement pin
     is no symmetric clip: 2 of 4096 values differ: 0x7ff 0x800

AO21 against OR4
  The plan's true-pin form ends in an AO21 with the minimum on both AND
  inputs. Wired so, the scratch routing left three M2 markers (two
  ``Lef58EolKeepOut``, one ``Lef58SpacingEndOfLine``) between
  ``eco_clip_i_d0`` and ``eco_clip_i_minimum`` at (128.99, 48.98) um, on the
  AO21 of ``spare_x6_y2_b``: the held nets ``_00010_`` (M2 at y 49.023 um)
  and ``_11976_`` (M2 at y 49.059 um) cross the cell and leave one M2 track
  over its pins. The same AO21 with d0 on both AND inputs and the minimum on
  B left the same three markers. The group's OR4, d0 on A and the minimum on
  B, C and D, routed with none, and it is the form used. Both fields use it.

Spares
  The stage takes for each field the nearest group whose cells are free and
  none of whose cells lies in a DRC window that no run of release 1.4's
  window map draws (``eco/estimate_clip/drc_window_map_1_4.txt``, written by
  ``scripts/drc_windows.py --map`` from release 1.4's whole run and its 21
  seeded runs; 24 windows undrawn, R36). No group was skipped:

  .. code-block:: text

     field i: group spare_x6_y2_b, 1.5 um from the registers and multiplexer
     field q: group spare_x6_y2_a, 4.6 um from the registers and multiplexer
     used spares 18 in 2 groups: spare_x6_y2_b spare_x6_y2_a

  In each group the AND4, NAND3, both NAND2, NOR3, both INV, NOR2 and OR4
  are used, and each loses ``dont_touch`` (R33); the tie cells and the other
  spares keep it. The list is ``build/eco/estimate_clip/flow/eco_spares.txt``.

Changed nets
  The stage lists 48 nets before routing (``eco_nets.txt``), 24 a field:

  * the 12 QN nets of the field's register, which the clip taps
    (``_00053_`` to ``_00064_`` for I, ``_00065_`` to ``_00076_`` for Q);
  * the 9 new nets between the gates and to the multiplexer
    (``eco_clip_i_*``, ``eco_clip_q_*``);
  * the net that fed bit 0 to A2 and A3 (``_11964_``, ``_11988_``), which
    keeps the half register's own hold multiplexer;
  * the group's two tie nets, which lose pins. Each ``_hi`` net lost all
    its loads and keeps only its TIEHI, so its wiring is removed and none is
    routed.

Routing
  ``eco/estimate_clip/route.tcl`` reads the edit's DEF, holds the other
  53,126 nets as special wiring (940,543 shapes), and routes the changed
  nets on M2 to M5 with no marker (37 s). ``final.tcl`` splices the wiring of
  46 nets into the edited database, path by path, reads setup and hold at
  the 72 endpoints that the changed nets reach with the router's extraction
  (worst SS setup +436.8 ps at 800 ps, FF hold +15.5 ps at a scan input that
  a tapped QN net feeds), runs the antenna check (0) and the router's DRC
  check (0), and writes the database, DEF and netlist; ``flow/gds.tcl``
  writes the GDS and ``flow/spef.tcl`` the parasitics.

Picture
-------

.. image:: release_1_5_change.png
   :width: 480

The used spares (green) and the 48 rerouted nets (yellow) among release 1.4's
cells, with the results register file on the left (``make eco-picture``).
The lower group is ``spare_x6_y2_b`` (field I) beside the ``half_i``
registers, the upper one ``spare_x6_y2_a`` (field Q) below the ``half_q``
registers.

Timing before and after the edit
--------------------------------

``make eco-timing-read`` and ``make eco-timing-after``
(``flow/eco_timing_read.tcl``), one corner a session, on each layout with
the parasitics of its own sign-off runs (release 1.4: ``build/signoff/mud``
and ``mud_1250``; release 1.5: ``build/signoff/mud_clip`` and
``mud_clip_1250``). Worst slack in ps from ``half_i``/``half_q`` into
``write_word`` bits 11:0 (field I) and 23:12 (field Q), and into bits 0 and
12:

.. code-block:: text

   reading          row       before  after   change  after: start > end
   setup SS 889 ps  field I    702.7  557.9   -144.8  half_i[3]  > write_word[0]
   setup SS 889 ps  field Q    705.3  563.4   -141.9  half_q[4]  > write_word[12]
   setup SS 889 ps  bit 0      706.5  557.9   -148.6  half_i[3]  > write_word[0]
   setup SS 889 ps  bit 12     716.8  563.4   -153.4  half_q[4]  > write_word[12]
   setup SS 800 ps  field I    613.7  468.9   -144.8  half_i[3]  > write_word[0]
   setup SS 800 ps  field Q    616.3  474.4   -141.9  half_q[4]  > write_word[12]
   setup SS 800 ps  bit 0      617.5  468.9   -148.6  half_i[3]  > write_word[0]
   setup SS 800 ps  bit 12     627.8  474.4   -153.4  half_q[4]  > write_word[12]
   hold FF          field I     29.6   33.7     +4.1  half_i[8]  > write_word[8]
   hold FF          field Q     29.2   34.4     +5.2  half_q[2]  > write_word[14]
   hold FF          bit 0       31.0   51.9    +20.9  half_i[0]  > write_word[0]
   hold FF          bit 12      31.9   54.0    +22.1  half_q[0]  > write_word[12]

Before the edit every path is QN, an inverter and the AO32. After it, bits 0
and 12 pass five levels of spare gates and take 145 to 153 ps more, which
leaves +468.9 ps at 800 ps. The other bits gain hold from the added load on
their QN nets. These figures come from the router's timer, which reads a
gate whose inputs carry one signal a few ps slower than sign-off's timer
(Parasitics in the integration notes); sign-off's own worst paths are below.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``signoff run signoff/mud_clip_1250.toml --record -j 6`` (whole run)
     - 42bfa3f
     - SIGNOFF PASS, 29 passed, goals 9 of 9, 19 figures recorded
   * - ``signoff run signoff/mud_clip.toml --record -j 6`` (whole run)
     - 42bfa3f
     - SIGNOFF PASS, 29 passed, goals 9 of 9, 19 figures recorded
   * - ``signoff run signoff/mud_clip.toml --release -j 6``
     - 6c3463a
     - SIGNOFF PASS, 30 passed, goals 9 of 9, record 21 of 21, nothing open
   * - ``signoff run signoff/mud_clip_1250.toml --release -j 6``
     - 6c3463a
     - SIGNOFF PASS, 30 passed, goals 9 of 9, record 21 of 21, nothing open
   * - ``signoff run signoff/mud_clip.toml --only drc --seed N`` for N = 2,
       43 and 4, each in ``build/signoff/clip-drc-seedN``
     - the ECO layout as committed at e30f06a (the same GDS, f65c344c…)
     - PASS, no judged marker; 18,478, 18,605 and 17,255 stock markers

``make signoff`` from a fresh clone of commit 6db7ed1, with an empty build
folder and an empty HOME, ran for 111 minutes and ended with exit 0. It
rebuilt release 1.4 byte for byte (GDS ccd1990e…, DEF fefc91fa…) and passed
``own-checks``, and ``signoff/mud.toml`` and ``signoff/mud_1250.toml`` ended
SIGNOFF PASS with 29 checks each and the record compared 21 of 21. It then
built the ECO byte for byte (GDS f65c344c…, DEF 1d47421b…) and passed
``eco-own-checks``, and ``signoff/mud_clip.toml`` and
``signoff/mud_clip_1250.toml`` ended SIGNOFF PASS with 30 checks each, goals
9 of 9 and the record compared 21 of 21. Every figure of the four runs
equals the whole runs above but ``rtl_simulation_s``. A first fresh clone, of
commit 6c3463a, ran release 1.4's part alone (both configurations passed, GDS
and DEF byte-equal), because its ``make signoff`` did not yet call the ECO's
steps; commit 6db7ed1 added them.

Frozen figures, both whole runs: base layers, placement, ports, pins, pin
order, outline, clock tree and layers M6 to M9 and V5 to V9 with 0 changes;
cells added, removed, moved and resized 0; nets rerouted 48, the count that
the stage lists (goal at most 48). The start is release 1.4's ``final.def``,
which its hold repair stage writes from ``final.odb`` in the same session:
sign-off's reader refuses the router's database (``incompatible database
schema revision 0.139 > 0.129``, seen with ``start = "build/flow/final.odb"``
in a trial configuration). A trial with every layer listed showed the change
on M1 to M5 and V1 to V4 alone (V1 vias land on the cells' M1 pins).

Before and after, both grades
-----------------------------

Whole runs: release 1.4's ``signoff/mud.toml`` and ``signoff/mud_1250.toml``
(``--record``, commit 3a3c87a) against ``signoff/mud_clip.toml`` and
``signoff/mud_clip_1250.toml`` (``--record``, commit 42bfa3f); own checks
from ``make own-checks`` (3a3c87a) and ``make eco-own-checks`` (42bfa3f).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 @889
     - 1.5 @889
     - 1.4 @800
     - 1.5 @800
   * - setup SS / TT / FF (ps)
     - +117.7 / +195.6 / +232.5
     - +117.7 / +195.6 / +232.2
     - +28.7 / +106.6 / +143.5
     - +28.7 / +106.6 / +143.2
   * - hold SS / TT / FF (ps)
     - +23.9 / +15.8 / +9.5
     - +23.9 / +15.8 / +9.5
     - same
     - same
   * - shift setup SS (ps)
     - +452.5
     - +452.5
     - +452.5
     - +452.5
   * - full-load power (mW)
     - 96.063
     - 96.066
     - 106.741
     - 106.744
   * - IR drop VDD / VSS
     - 1.64 / 1.69%
     - 1.64 / 1.69%
     - 1.83 / 1.87%
     - 1.83 / 1.87%
   * - synthesized cells (sign-off's ``synth_cells``)
     - 40,109
     - 40,138 (the patched RTL)
     - 40,109
     - 40,138
   * - placed cells, cell area
     - 50,245, 8,022.6 um2
     - the same
     - the same
     - the same
   * - wire length, vias
     - 259,639.7 um, 474,818
     - 259,736.9 um, 475,017
     - the same as @889
     - the same as @889
   * - DRC stock markers (whole run's draw)
     - 18,201
     - 18,203
     - 18,201
     - 18,203
   * - skew SS / TT / FF (own check)
     - 67.7 / 50.5 / 41.2 ps
     - 67.9 / 50.6 / 41.2 ps
     - same layout
     - same layout
   * - SLVT (own check)
     - 1.0% (507 of 49,141)
     - 1.0% (507 of 49,141)
     - same
     - same
   * - utilization routed, taps (own check)
     - 52.62%
     - 52.62%
     - same
     - same
   * - idle against full load (own check)
     - 9.02% (2.72 of 30.13 mW)
     - 9.02% (2.72 of 30.13 mW)
     - 8.99% (3.01 of 33.48 mW)
     - 8.99% (3.01 of 33.48 mW)
   * - mutants, control mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - same
     - same

The clip adds 97 um of wire and 199 vias and 0.003 mW of full-load power at
each grade. Functional setup at FF is 0.3 ps lower; the worst paths of every
group are release 1.4's.

Worst paths
-----------

``scripts/worst_paths.py`` on the two whole runs of release 1.5:

.. code-block:: text

   setup at SS, clk     +117.7 ps (889 ps)  +28.7 ps (800 ps)
     g_lane[7].u_lane.gram_i[3] -> g_lane[7].u_lane.product_ii[21]/D
     into stage 2 (product stage 1) from lane 7 Gram operand
   crossing ring_clk to clk  +541.5 ps / +452.5 ps
     u_ring.offer[11] -> u_ring.cfg_pending/D
   hold at SS, clk      +23.9 ps
     u_update.scale_layer[2] -> u_output.digit_entry[2]/SI, scan link
   hold at FF, clk      +9.5 ps
     g_lane[1].u_lane.residual_file[1][0] -> g_lane[1].u_lane.residual_file[2][11]/SI,
     scan link in stage 4 (residual file and lane output)

Function
--------

* Patched bench on the patched RTL: ``signoff run signoff/mud_clip.toml
  --only lock,design,bench,coverage,mutants`` passed, lines and branches
  100%, mutants 28 of 30 and control mutants 17 of 20 (the five survivors of
  release 1.4). ``mud_clip_1250`` with ``--only lock,design,bench`` passed.
  The whole runs passed bench, gate simulation of the ECO layout's netlist,
  equiv (against the patched RTL's synthesis) and rtl (858 of 32,262 points
  on random cycles, the restructured multipliers).
* Release 1.4's bench and case check pass unchanged (``make ci-model
  ci-cases``, ``signoff run signoff/mud.toml --only lock,design,bench``).
* The patched bench on release 1.4's RTL (``make eco-bench-release-1-4``): 12
  runs, 10 failing, 0 not as expected. Every failing run fails on the range
  check; ``framing`` and ``reset_compute`` meet no -2048 and pass::

     test=limits  BENCH FAIL at 704.088 ns (cycle 792): estimate_clip: held beat 0 of
                  the first result reads 2c8008002c800800 with res_tvalid 1,
                  expected 2c8018012c801801
     test=workload BENCH FAIL at 997.903 ns (cycle 1123): result 16 (case item 16),
                  layer 0: estimate I is 0x800 (-2048), outside -2047 to 2047

  The case ``estimate_clip`` puts -2048 on I and Q of even and odd layers,
  in both halves of a beat, with +2047 and the neighbours of 0x800, and
  holds its first result 300 cycles with ``res_tready`` low while beat 0 is
  checked.
* Equivalence: ``make eco-equiv-synth`` (patched RTL to its synthesis) and
  ``make eco-equiv-layout`` (that synthesis to the ECO layout's netlist,
  register by register, ``scan_en`` held low): EQUIVALENT both. Release
  1.4's final netlist against the patched synthesis was NOT-EQUIVALENT at
  ``u_output.write_word[12]``, as it must be.

Own checks on the ECO layout
----------------------------

``make eco-own-checks`` at 42bfa3f passed: floorplan and scan targets, the
spare check against the stage's list (18 used, 44 inputs on signals and 18
outputs driving other pins; 2,440 inputs on their own tie nets; 948 outputs
open; all 1,104 spares at their spare-stage places), utilization 52.62%, the
320 pins as frozen, skew 67.9 / 50.6 / 41.2 ps, the scan shift of all 9
chains, the four-state reset check on the patched RTL and the ECO netlist,
reset paths, SLVT 1.0%, and idle against full load at both clocks. The spare
check fails on a used spare that the list omits (``make
eco-check-spares-case``, in CI)::

   FAIL input A of spare_x0_y0_a_inv_1 is on case_ring_0, not on its group's tie nets
   FAIL output Y of spare_x0_y0_a_inv_1 drives case_ring_1, which has 1 other pins

DRC windows of the change
-------------------------

Seeds were chosen from release 1.4's window map: seed 2 draws windows 13,4,
14,4 and 14,5, seed 43 draws 13,4 and 13,5, and seed 4 draws 14,6. On the
ECO's layout each seed drew the same 42 windows as on release 1.4's, and so
did the whole runs. ``make eco-drc-windows`` over the whole runs and the
three seeds:

.. code-block:: text

   window  changes                                   drawn by
   13,4    9 spares of spare_x6_y2_b, 23 nets         whole runs, seed 2, seed 43
   13,5    nets _00060_, _11988_                      seed 43
   14,4    net _00063_                                seed 2
   14,5    9 spares of spare_x6_y2_a, 24 nets         seed 2
   14,6    nets _00070_, _00074_, _00075_, _00076_     whole runs, seed 4
   windows holding a change 5, drawn 5

No changed wire or used spare lies in any of the 24 windows that release
1.4's map leaves undrawn, and each of the five windows was checked with no
marker of the judged rules.

Views
-----

``make eco-views`` (working tree of commit c580767 with the run tables'
new rows) wrote the 27 files of the hand-off set from the ECO's database to
``build/eco/estimate_clip/flow/views/``. The manifest names the record runs
of ``mud_clip`` and ``mud_clip_1250`` as the runs that judged the GDS
(f65c344c…). ``make eco-check-lef``: the abstract equals release 1.4's,
2,816 statement lines. The spare inventory marks 18 spares ``used``; the
router's pin access gives all 18 of their outputs and all 44 of their inputs
an access point, and all 2,440 inputs of the tied spares.

``make eco-view-slack`` reads functional setup +116.92 / +194.25 / +232.07 ps
at SS / TT / FF (889 ps), against sign-off's +117.67 / +195.58 / +232.20, and
hold and shift within 0.1 ps. The gap at TT, 1.33 ps, is 0.38 ps of the
router's joint-input timing and 0.96 ps of another reference register for
the port delays, which the constraints take as the register nearest the
mean clock arrival; the ECO's wires couple to 16 clock nets and move the
mean by about 0.002 ps, enough to change that register. Diagnostic runs with
joint inputs off and sign-off's reference register read every corner within
0.05 ps (integration notes, Parasitics).

Not met or not run
------------------

* The plan's AO21 ending of the true-pin form could not be routed clean on
  the nearest group (above); the OR4 took its place.
* The frozen start is release 1.4's ``final.def``, not its ``final.odb``,
  which sign-off cannot read.
* The router's timer reads the clip's paths with its joint-input
  pessimism; the table before and after the edit is the router's, and
  sign-off's slack is the verdict.
* 10 of the 12 bench runs meet -2048 in the existing cases, so the check on
  release 1.4's RTL separates runs with -2048 from those without; the new
  ``estimate_clip`` case fails first in ``test=limits``. The mutant draw
  does not reach the clip; eight hand-made mutants of it (comparison
  constants at bits 11, 5 and 0, constant result, no clip, I only, Q only,
  fields swapped) were each caught by the bench, outside CI.
* The new cases use diagonal-only Grams so that each estimate is set
  exactly; realistic -2048 values come from the existing cases.
* The five surviving mutants of release 1.4 survive again.
* The 24 DRC windows that no draw reaches stay unchecked, as in release 1.4;
  none holds a change.
* The views' setup at TT reads 1.33 ps below sign-off's (above); the port
  delays' reference, the register nearest the mean clock arrival, is
  fragile to sub-picosecond changes of the clock arrivals.
