Release 1.4: spare cells for metal-only changes
===============================================

Release 1.4 is release 1.3 with spare cells in its base layers, so that a late
change can be wired in metal alone. The RTL, function, signal pins, outline,
register files, clocks, modes and both grades are release 1.3's: 1.125 GHz
(889 ps, ``signoff/mud.toml``) and 1.25 GHz (800 ps,
``signoff/mud_1250.toml``), both at SS, 0.63 V, 100 C. Its abstract equals
release 1.3's. The layout is the one that ``make gds`` builds at commit
3a3c87a (GDS sha256 ccd1990e…, DEF fefc91fa…).

Cause and design
----------------

Once the chip's base layers are made, a change to the block can only be
wired in the metal layers, with cells that are already placed. Release 1.3
had none. The spares follow the plan (Release 1.4: spare cells for
metal-only changes) and the review findings R28 to R32:

* A group is sixteen LVT cells of masters that the flow allows: two INVx1,
  two NAND2x1, one each of NOR2x1, NAND3x1, NOR3x1, AND4x1, OR4x1, AO21x1,
  AOI22x1, XOR2x1 and BUFx2, one SDFHx1 and one TIELOx1 and TIEHIx1. The
  flip-flop's clock, data, scan-in and scan-enable are tied low. NAND and AND
  inputs are tied high and all other inputs low, each to its own group's tie
  cell, and every output is open.
* The stage ``flow/spares.tcl`` runs after global placement. It puts one group
  near the centre of each of the 41 tiles (of 7 by 6, 20 um) whose rows cover
  at least half of the tile, and a second one 6 um down and left of the
  centre in each of the 28 tiles where global placement put at least 16
  registers of the output unit, results port, sequencer, stager, priors
  port, ring or update unit: 69 groups, 1,104 cells. Each group stands in
  three abutted rows inside its tile, clear of taps and macros.
* The combinational spares and the tie cells are ``dont_touch``, and every
  spare is FIRM, so detailed placement, the clock tree, the repairs and the
  router leave them in place. The flip-flops are not ``dont_touch``, which
  would stop the clock tree builder (R32).
* Cells and tie nets are named by tile and group (``spare_x3_y2_a_nand2_0``,
  ``spare_x3_y2_a_lo``), and no constraint names a spare (R28).
* The hold repair on the routed database keeps 10 ps instead of 8. With 8 ps
  the flow read +8.8 ps at FF on this layout and sign-off +7.0 ps
  (``signoff/mud_1250.toml --only slack``); with 10 ps the flow reads
  +10.1 ps and sign-off +9.5 ps. The repair then inserts 2,028 buffers
  instead of 1,164. Full-load power at 889 ps was 96.06 mW
  (``--only power`` on that layout), under the 97.0 mW goal, so 10 ps was
  kept after this one step.

The layout was judged at placement first. After setup repair to the 20 ps
margin the flow's own timing at 800 ps had no failing endpoint (``report_wns``
0, ``build/flow/reports/place_summary.txt``), and at global route setup read
+20.9 ps at SS and hold +6.4 ps at FF before the routed repair. Only then was
the layout routed.

Sizing
------

The gate sketch ``flow/spare_clip_sketch.v`` is the symmetric clip of one
12-bit estimate field (-2048 goes out as -2047): two OR4, one NOR3, one
NOR2, one AND4 and one AO21. ``scripts/spare_sizing.py`` evaluates it over
all 4,096 inputs, and fails on input 0x800 with a copy whose AND4 reads the
wrong sign bit (``make check-spare-sizing-case``, in CI). Four
fields take 24 gates. The spare stage counts them against the groups within
25 um of the centres of the output unit's registers (126.2, 45.6 um) and of
the results port's (136.1, 80.8 um):

.. code-block:: text

   13 of 69 spare groups lie within 25 um of u_output or u_res_out
   AND4x1_ASAP7_75t_L   sketch  4, held  13
   AO21x1_ASAP7_75t_L   sketch  4, held  13
   NOR2x1_ASAP7_75t_L   sketch  4, held  13
   NOR3x1_ASAP7_75t_L   sketch  4, held  13
   OR4x1_ASAP7_75t_L    sketch  8, held  13
   sizing case: 13 groups near u_output and u_res_out hold the sketch's 24 gates

The groups that the two rules place already hold the sketch, so the stage
added no group for it. The spare check counts the same on every layout.

Checks of the spares
--------------------

* ``make check-spares`` (run by ``make check-floorplan`` in CI on the spare
  stage's DEF and in ``make own-checks`` on the final DEF, against the
  places of the spare stage) reads on the final layout:

  .. code-block:: text

     groups planned 69 (41 tiles with rows over 0.5 of them, 28 with 16 or more unit registers), 0 added for the sizing case, 69 in the layout
     inputs 2484 on their own group's tie nets; tie nets 138 driven by their group's tie cell and holding its pins only
     outputs 966 open
     spare flops 69 for 69 groups
     clock tree: 69 of 69 spare flops have CLK tied low, so none is a sink
     scan chains: 69 and 69 of 69 spare flops have SI and SE tied low, 69 have QN open, so none is in a chain
     sites: 69 of 69 groups FIXED on legal sites in three abutted rows inside their own tiles
     places: 1104 of the reference's 1104 spares at their place and orientation

  ``make check-spares-case`` cuts two cases from the spare stage's DEF
  (``tests/cases/spares_bad/make_case.py``). The check fails on the first,
  which lacks one group's NAND3 (``FAIL group spare_x0_y0_a lacks nand3``),
  and on the second, in which an inverter's input is on a functional net
  (``FAIL input A of spare_x0_y0_a_inv_0 is on _07429_, not on its group's
  tie nets``).
* The flow's endpoint check (``flow/ci_checks.tcl``, ``check_setup
  -unconstrained_endpoints -no_clock ...``) was read once on the placed
  database (``CHECK_STAGE=place``). Its list of unconstrained endpoints holds
  the two first stages of the reset synchronizers, which ``set_max_delay``
  alone times, and no spare pin. Its list of unclocked register pins holds
  the clock pins of the 69 spare flip-flops and nothing else. The check
  accepts such a pin only while it is tied low by its own group's tie cell,
  and says so:

  .. code-block:: text

     check_setup on place.odb: 69 unclocked register/latch pins, 69 of them on spare cells
     check_setup on place.odb: 2 unconstrained endpoints, 0 of them on spare cells
     spare clock pins tied low and accepted by the entry: 69

  The same check runs in CI on the spare stage's database.
* Access points: ``flow/view_spares.tcl`` (``make views``) reads the routed
  database, runs the router's pin access analysis on it and asks each spare
  input pin for its access points. All 2,484 input pins have one. The output
  pins are on no net, and the analysis leaves them out, so their access is
  not known until a change connects them.
* In the routed database (``final.odb``, read with ``dbInst`` queries) the
  1,035 combinational spares and tie cells are ``dont_touch``, none of the 69
  spare flip-flops is, and all 1,104 spares are FIRM (R32). DEF carries no
  ``dont_touch``, so the spare check cannot hold it.
* The Vt-mix check leaves the 1,104 spares out (R31): SLVT is 507 of 49,141
  cells (1.0%). Its bad case now holds a spare group that would have
  brought its 40% SLVT to 22%, and it still fails.
* Sign-off needed no entry for the spares. ``structure``, ``equiv``,
  ``rtl``, ``clocks``, ``constrained`` and ``exceptions`` passed in both
  whole runs, and the scan shift of the final netlist (``make own-checks``)
  passes through all nine chains with the 69 spare flip-flops outside them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/mud.toml --record`` (commit 3a3c87a)
     - SIGNOFF PASS, 28 checks, goals 3 of 3
   * - ``signoff run signoff/mud_1250.toml --record`` (commit 3a3c87a)
     - SIGNOFF PASS, 28 checks, goals 3 of 3
   * - ``make own-checks`` (commit 3a3c87a)
     - pass: floorplan and scan targets with the spares, pins, utilization,
       skew, scan shift of all nine chains, four-state reset, reset paths,
       Vt mix, idle against full load at 889 and at 800 ps
   * - ``make release-1.3-lef``, ``make views``, ``make check-lef`` and
       ``make view-slack`` (commit f45b510)
     - release 1.3's layout rebuilt from f99ed09 byte for byte (GDS
       6eb13a36…); LEF equal to release 1.3's (2,816 statement lines); 27
       views with the spare inventory; view slack within 0.8 ps of sign-off's
   * - ``flow/ci_checks.tcl`` on the placed database (``CHECK_STAGE=place``)
     - pass; no spare pin among the unconstrained endpoints, the 69 spare
       clock pins accepted as tied low
   * - the same check on a copy of the spare stage's database with one spare
       flip-flop's clock on its group's high tie net
     - fails, as it must (68 clock pins accepted, the 69th a gap)
   * - ``signoff run signoff/mud.toml --release`` (commit f45b510)
     - SIGNOFF PASS, 29 checks, goals 3 of 3, record 21 of 21, nothing open
   * - ``signoff run signoff/mud_1250.toml --release`` (commit f45b510)
     - SIGNOFF PASS, 29 checks, goals 3 of 3, record 21 of 21, nothing open
   * - ``signoff run signoff/mud.toml --only drc --seed N`` for 21 seeds, each
       in its own folder (``build/signoff/drc14-seedN``, commit f45b510)
     - no marker of the judged rules in any draw; with the whole run, 184 of
       the 208 windows
   * - CI on a fresh clone of commit 3a3c87a, empty HOME
     - 11 passed, 0 failed, in 10 min 2 s
   * - CI on a fresh clone of commit 1c14f0f, empty HOME
     - 11 passed, 0 failed, in 14 min 8 s beside seeded DRC runs
   * - CI on a fresh clone of commit cc22aed, empty HOME
     - 11 passed, 0 failed, in 12 min 20 s beside seeded DRC runs
   * - ``make signoff`` on a fresh clone of commit f45b510 in the project's
       folder, empty build folder and HOME
     - 71 min beside seeded DRC runs; GDS and DEF byte-equal to the
       record's; own checks pass; SIGNOFF PASS for both configurations, 29
       checks each, lock judged, record 21 of 21, every figure equal to the
       record's but the RTL simulation time

Before and after
----------------

Release 1.3's figures come from its whole runs (commit 67eddf1) and its own
checks. Release 1.4's come from the two whole runs and ``make own-checks``
above. Setup and hold are sign-off's at SS, TT and FF in the functional mode,
in ps. The layout is the same for both grades, so hold, skew, area, cell
counts and the Vt mix are one figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 889 ps
     - release 1.3 at 800 ps
     - release 1.4 at 889 ps
     - release 1.4 at 800 ps
   * - setup SS / TT / FF
     - +119.9 / +196.6 / +235.6
     - +30.9 / +107.6 / +146.6
     - +117.7 / +195.6 / +232.5
     - +28.7 / +106.6 / +143.5
   * - total negative slack at SS
     - 0
     - 0
     - 0
     - 0
   * - hold SS / TT / FF
     - +20.9 / +12.3 / +6.8
     - +20.9 / +12.3 / +6.8
     - +23.9 / +15.8 / +9.5
     - +23.9 / +15.8 / +9.5
   * - full-load power, goal
     - 96.12 mW, at most 97.0
     - 106.81 mW, at most 107.8
     - 96.06 mW, at most 97.0
     - 106.74 mW, at most 107.8
   * - of which standard cells
     - 30.10 mW
     - 33.45 mW
     - 30.04 mW
     - 33.38 mW
   * - static drop VDD / VSS
     - 1.64% / 1.69% (11.5 / 11.8 mV)
     - 1.83% / 1.87% (12.8 / 13.1 mV)
     - 1.64% / 1.69% (11.5 / 11.8 mV)
     - 1.83% / 1.87% (12.8 / 13.1 mV)
   * - SLVT share
     - 1.1% (511 of 48,122 cells)
     - the same
     - 1.0% (507 of 49,141 cells, spares left out)
     - the same
   * - synthesized cells
     - 40,109
     - the same
     - 40,109
     - the same
   * - placed standard cells, taps left out
     - 48,122
     - the same
     - 50,245
     - the same
   * - spare cells
     - none
     - none
     - 1,104 in 69 groups
     - the same
   * - cell area
     - 7,840.9 um2
     - the same
     - 8,022.6 um2
     - the same
   * - utilization, routed with taps
     - 51.44%
     - the same
     - 52.62%
     - the same
   * - compute-domain skew SS / TT / FF (own check)
     - 63.9 / 52.0 / 46.3 ps
     - the same
     - 67.7 / 50.5 / 41.2 ps
     - the same
   * - port skew, clock slew (sign-off)
     - 25.9 ps, 44.1 ps
     - the same
     - 25.8 ps, 43.0 ps
     - the same
   * - idle against full load (standard cells, own check)
     - 8.63% (2.61 of 30.18 mW)
     - 8.60% (2.88 of 33.53 mW)
     - 9.02% (2.72 of 30.13 mW)
     - 8.99% (3.01 of 33.48 mW)

The spares take 124.8 um2 (69 groups of 1.81 um2), and the routed hold
repair at 10 ps inserts 2,028 buffers where it inserted 1,164 at 8 ps on the
same layout. Together they raise the cell area by 181.7 um2 and the
utilization by 1.2 points. Setup at SS is 2.2 ps below release 1.3's, and
full-load power 0.06 mW lower at 889 ps. The idle share rose by 0.4 points,
since the spares and the added hold buffers leak while the block is idle
(2.72 against 2.61 mW).

Worst paths
-----------

``scripts/worst_paths.py`` on the two whole runs:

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

DRC windows
-----------

Each sign-off run draws 42 of the die's 208 windows of 10 um, and a seed
gives another draw. Seeds 1 to 60 were each started with ``--only drc`` and
stopped once the run had written its 42 window clips, which name the windows
that the seed draws (``scripts/drc_windows.py``). The 21 seeds that together
add every window found in those draws were then run in full, each in a
folder of its own. None found a marker of the judged rules, and the stock
markers that the deck does not judge number 17,406 to 20,331 a draw, in 9 to
11 rules. The whole run and the 21 draws cover 184 of the 208 windows and
92.1% of the core (``make drc-windows``), against 124 windows and 65.1% on
release 1.3's layout:

.. code-block:: text

   run                                       windows      new  core so far
   build/signoff/mud/drc                          42       42        22.7%
   build/signoff/drc14-seed37/drc                 42       36        41.4%
   build/signoff/drc14-seed41/drc                 42       24        54.5%
   build/signoff/drc14-seed12/drc                 42       19        64.4%
   build/signoff/drc14-seed54/drc                 42       13        71.0%
   build/signoff/drc14-seed55/drc                 42        9        75.2%
   build/signoff/drc14-seed22/drc                 42        7        78.5%
   build/signoff/drc14-seed34/drc                 42        6        81.1%
   build/signoff/drc14-seed2/drc                  42        4        83.0%
   build/signoff/drc14-seed25/drc                 42        4        84.5%
   build/signoff/drc14-seed4/drc                  42        4        86.0%
   build/signoff/drc14-seed13/drc                 42        3        86.9%
   build/signoff/drc14-seed43/drc                 42        3        88.5%
   build/signoff/drc14-seed59/drc                 42        2        89.1%
   build/signoff/drc14-seed24/drc                 42        1        89.7%
   build/signoff/drc14-seed27/drc                 42        1        90.2%
   build/signoff/drc14-seed38/drc                 42        1        90.5%
   build/signoff/drc14-seed40/drc                 42        1        90.8%
   build/signoff/drc14-seed47/drc                 42        1        91.2%
   build/signoff/drc14-seed51/drc                 42        1        91.5%
   build/signoff/drc14-seed52/drc                 42        1        91.8%
   build/signoff/drc14-seed56/drc                 42        1        92.1%
   windows drawn 184 of 208

The 24 windows below were drawn by none of seeds 1 to 60, so they were not
checked. Each is listed with its place in um, the share of it inside the
core, the cells placed in it (fillers and taps left out) and the register
files over it. Seventeen hold no cell, being die margin, register files or
empty rows at the core's edge, and the other seven hold 1 to 44 cells. Window
13,6, beside the results register file, holds the first cells of the rows of
the group ``spare_x6_y3_b`` (its flip-flop, NAND3 and AND4), whose other
cells lie in window 14,6, which was checked.

.. code-block:: text

    0, 0    0.00   0.00   9.46   9.97  core  31%  cells    0  spares  0  u_sram_gram1 31%
    2, 0   18.91   0.00  28.37   9.97  core  57%  cells    0  spares  0  -
   13, 0  122.94   0.00 132.39   9.97  core  57%  cells    0  spares  0  -
   15, 0  141.85   0.00 151.31   9.97  core  31%  cells    0  spares  0  u_sram_gram3 31%
    0, 1    0.00   9.97   9.46  19.94  core  54%  cells    0  spares  0  u_sram_gram1 54%
   15, 1  141.85   9.97 151.31  19.94  core  54%  cells    0  spares  0  u_sram_gram3 54%
    0, 2    0.00  19.94   9.46  29.91  core  54%  cells    0  spares  0  u_sram_gram1 54%
   15, 2  141.85  19.94 151.31  29.91  core  54%  cells    0  spares  0  u_sram_gram3 54%
   15, 3  141.85  29.91 151.31  39.88  core  54%  cells    0  spares  0  u_sram_gram3 43%
   15, 4  141.85  39.88 151.31  49.85  core  54%  cells   18  spares  0  -
    2, 5   18.91  49.85  28.37  59.82  core 100%  cells    2  spares  0  u_sram_mf 83%
    2, 6   18.91  59.82  28.37  69.78  core 100%  cells    2  spares  0  u_sram_mf 83%
   13, 6  122.94  59.82 132.39  69.78  core 100%  cells   44  spares  3  u_sram_res 83%
    2, 7   18.91  69.78  28.37  79.75  core 100%  cells    6  spares  0  u_sram_mf 83%
    0,10    0.00  99.69   9.46 109.66  core  54%  cells    0  spares  0  u_sram_gram0 54%
   15,10  141.85  99.69 151.31 109.66  core  54%  cells    0  spares  0  u_sram_gram2 54%
    0,11    0.00 109.66   9.46 119.63  core  54%  cells    0  spares  0  u_sram_gram0 54%
    2,11   18.91 109.66  28.37 119.63  core 100%  cells    8  spares  0  -
   15,11  141.85 109.66 151.31 119.63  core  54%  cells    0  spares  0  u_sram_gram2 54%
    0,12    0.00 119.63   9.46 129.60  core  31%  cells    0  spares  0  u_sram_gram0 31%
    4,12   37.83 119.63  47.28 129.60  core  57%  cells    1  spares  0  -
    5,12   47.28 119.63  56.74 129.60  core  57%  cells    0  spares  0  -
   12,12  113.48 119.63 122.94 129.60  core  57%  cells    0  spares  0  -
   15,12  141.85 119.63 151.31 129.60  core  31%  cells    0  spares  0  u_sram_gram2 31%


Not met or not run
------------------

* 24 of the 208 DRC windows were not drawn by the whole run or any of 60
   seeds, and were not checked (DRC windows). Seventeen hold no standard cell.
* The spares' output pins are on no net, so the router's pin access analysis
  leaves them out and their access is not known until a change connects
  them. Every input pin has an access point.
* The sizing case is a count of gates against groups within reach. The clip
  was evaluated as a sketch over all inputs, but it was not wired into a
  layout, routed or timed.
* The tile rule reads "holds registers" as at least 16 registers of the named
  units in a tile at global placement, which gives 69 groups where the plan
  estimated about 48.
* The flow's endpoint check lists the 69 spare flip-flops' clock pins as
  unclocked register pins. They are accepted by an entry in
  ``flow/ci_checks.tcl`` that holds each to its own group's low tie net.
* The five surviving mutants of release 1.3 survive again (two of the 30 and
  three of the 20 control mutants), among them ``u_sequencer.stall_update``
  stuck at 0, which the RTL assertion ``stall_copies`` catches in simulation
  while the mutants check simulates a netlist model without assertions.
* The 889 ps grade is 0.94 mW under its 97.0 mW goal and the 800 ps grade
  1.06 mW under 107.8 mW.
* ``make view-slack`` reads setup in the functional mode 0.4 to 0.8 ps below
  sign-off's, where release 1.3's read within 0.2 ps.
* The register files have typical-only views and no layout, and ``rtl`` rests
  861 of its 32,262 compare points on random cycles.
* During the release work the disk filled once. The first ``make views`` and
  three seeded DRC runs failed on it and were run again. A fresh clone's
  first ``make signoff`` was stopped in its first whole run to free memory
  for the release runs, after it had rebuilt the layout byte for byte and
  passed the own checks, and was run again from an empty build folder.
