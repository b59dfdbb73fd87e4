mud: integration notes
======================

These notes are for the team that places ``mud`` in the chip. The ports,
packets and timing of each interface are specified in the interface document,
and the floorplan and clocking in the plan. Release 1.2 is release 1.1 with
the variance floor added by an ECO: four cells and thirteen rerouted nets
beside the results port's registers, with the ports, pins, outline,
placement and clock tree unchanged (``runs/release_1_2.rst``). Figures are
those of release 1.1, on the layout that ``make gds`` built at commit
5b05fe1: the ninth whole sign-off run (``signoff run signoff/mud.toml
--record`` at that commit) and the project's own checks at the same commit
(``runs/release_1_1.rst``). The ECO's whole run gave the same timing, skew,
drop and power figures to the digits given here. The views, their
parasitics and their timing come from ``make views``, ``make view-slack``
and ``make check-model-arcs`` on release 1.1's layout.

Release 1.2 for integration
---------------------------

A chip that holds release 1.1 takes release 1.2 as a new GDS, netlist, SPEF
and timing model with the same abstract. ``make check-lef`` found release
1.2's LEF equal to release 1.1's, statement for statement, and the frozen
check of the ECO's sign-off found no change to the ports, pins, pin order or
outline. The views of the two releases compare as follows (views built from
the final databases, ``make views`` and ``make views-1.1``):

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2 against release 1.1
   * - ``mud.lef``
     - equal
   * - ``mud_func.sdc``, ``mud_shift.sdc``
     - equal
   * - ``mud.gds``
     - four cells and the wiring of thirteen nets
   * - ``mud.v``
     - four cells (``eco_floor_low``, ``eco_floor_high``, ``eco_floor_nor``,
       ``eco_floor_or``), four nets, and the D pin of
       ``u_output.write_word[24]`` on the new net
   * - SPEF, each corner
     - four new nets and 60 nets of another capacitance; 37.975 pF in all
       becomes 37.980 pF
   * - Liberty, each corner and mode
     - area 9,548.545 um2 becomes 9,548.924 um2, and some arcs move by about
       0.01 ps
   * - power reports and activity
     - full load 72.354 mW becomes 72.355 mW; idle unchanged at 24.521 mW

Views
-----

``make views`` writes the views of release 1.2 to
``build/eco/variance_floor/flow/views/`` from the database of the
variance-floor ECO, and ``make views-1.1`` writes those of release 1.1 to
``build/flow/views-1.1/`` from the flow's own database. Neither target builds a
database. Each fails when its ``final.odb``, ``final.def``, ``final.v`` or
``final.gds`` is missing, and builds the views again when the content of one of
them changes. The power reports of release 1.2 are simulated with the patched
testbench of the ECO's copy.

Each folder holds a generated ``manifest.txt``, which names the commit that
wrote the views and whether the working tree held changes, the SHA-256 of the
layout's GDS, the sign-off runs that judged that GDS, and the size and SHA-256
of each file below. Views are handed on as the whole folder, and a file that
the manifest does not list, or lists with another checksum, is not part of the
set.

The sign-off runs on record stand in ``runs/layouts.csv``, one row for each
whole run whose layout is known: the run, the sign-off configuration, the
commit, the SHA-256 of the GDS that the run judged, and its verdict. The
manifest names every row that holds the layout's GDS, or states that no run on
record has judged it. It also names each run under ``build/signoff/`` whose
report lists that GDS among its inputs, which is how the views of a clean
``make signoff`` point to the run of the same build. A table that cannot be
read, or a row that cannot be parsed, stops the manifest (``make
check-manifest-case``). ``make check-lef`` compares the abstract of release
1.2 with that of release 1.1, comment lines aside, and fails on any difference
or on a missing file (``make check-lef-case``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mud.gds``
     - the routed layout; the seven register files are black boxes with the
       platform's cell names, to be merged with their layouts at the top
   * - ``mud.lef``
     - abstract of 151.308 um by 129.6 um with 320 signal pins on M4 and M5
       and the supply pins on M9
   * - ``mud.v``
     - the scan-inserted netlist, without fill and tap cells
   * - ``mud_slow.spef``, ``mud_typical.spef``, ``mud_fast.spef``
     - parasitics of the routed wires, one file a corner
   * - ``mud_slow.lib``, ``mud_typical.lib``, ``mud_fast.lib``
     - timing models of the functional mode, one a corner
   * - ``mud_shift_slow.lib``, ``mud_shift_typical.lib``,
       ``mud_shift_fast.lib``
     - timing models of the shift mode, one a corner
   * - ``mud_func.sdc``, ``mud_shift.sdc``
     - the constraints of each mode as the block was signed off, resolved
   * - ``mud_full_load_power.txt``, ``mud_idle_power.txt``
     - power of the full-load and idle windows of the workload at TT
   * - ``mud_full_load.saif``, ``mud_idle.saif``
     - the activity that each power report was computed from

The power reports and their activity are made by the rules of
``make check-power``, on the final layout with extracted wires as
``make own-checks`` runs it, in a folder beside the views
(``build/flow/power-1.1/`` for release 1.1). They give the register
files' power from their Liberty alone (43.34 mW at full load), so their total
of 72.35 mW is below sign-off's figure under Placement and supplies, which
also counts the specification's estimates for the register files. Their
standard-cell power is 29.01 mW at full load and 2.44 mW idle, the same as
the power check of ``make own-checks`` at commit 5b05fe1.

Timing models
-------------

Each model is written in a session that holds one corner and one mode. With
several corners loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses at the top. The constraints are read
without their ``set_driving_cell`` lines, because the model would otherwise
count the driver of the clock port into every arc.

.. list-table::
   :header-rows: 1

   * - models
     - mode
     - serve the top for
   * - ``mud_slow.lib``, ``mud_typical.lib``, ``mud_fast.lib``
     - functional: ``clk`` at 889 ps, ``scan_en`` held low
     - functional timing; ``scan_en`` and ``scan_out`` have no arcs here
   * - ``mud_shift_slow.lib``, ``mud_shift_typical.lib``,
       ``mud_shift_fast.lib``
     - shift: both clocks at 10 ns
     - scan shift and capture at 100 MHz

The shift constraints hold ``scan_en`` at 1, which would leave it without
arcs. The shift models are written with ``scan_en`` free, so they carry its
setup and hold to ``clk`` and ``ring_clk`` (it reaches every scan flip-flop
and clock gate) and its path to each ``scan_out``. The capture cycles are
then timed at 10 ns as well. ``make views`` deletes a shift model in which a
``scan_in`` or ``scan_en`` lacks a setup or a hold arc, or a ``scan_out``
lacks its clock-to-output arc (``scripts/check_model_arcs.py``, seen failing
on the case of ``make check-model-arcs-case``). Every one of the 29 arcs is
present in each of the three shift models of release 1.1 (``make
check-model-arcs``).

Parasitics
----------

The parasitics are extracted by OpenROAD from the routed DEF, with the
settings of sign-off's own extraction: the platform's rules (model 0, the only
one), a coupling threshold of 0.1 fF, and 17.2 ohm a via on V1 to V3, 11.8 on
V4 and V5 and 8.2 on V6 and V7, as the routed database holds them. The three
files are the same, since the platform has one set of rules, and each equals
that of the ninth whole run but for its date line. Totals at the slow corner,
coupling counted at both of its nets:

.. list-table::
   :header-rows: 1

   * - extraction
     - nets
     - total
     - to ground
     - coupling
   * - the views
     - 50,927
     - 37.98 pF
     - 21.85 pF
     - 16.13 pF
   * - sign-off's (ninth whole run)
     - 50,927
     - 37.98 pF
     - 21.85 pF
     - 16.13 pF
   * - the views of release 1.0
     - 57,509
     - 40.83 pF
     - 23.36 pF
     - 17.47 pF

The block has fewer nets and less wire than in release 1.0, because the
entry clock gates took the register files' feedback multiplexers out of the
netlist. The router's own extractor is not used. On release 1.0's DEF, with
the same rules and via resistance, it read 11.4% more capacitance than
OpenROAD's, mostly to ground and most on short nets, and giving it sign-off's
settings explicitly changed none of its figures.

``make view-slack`` times the routed block with these parasitics in the
router's timer, one session for each mode and corner, with the constraints as
signed off. Its worst slack in the functional mode, beside that of the ninth
whole run on the same layout, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, views
     - setup, sign-off
     - hold, views
     - hold, sign-off
   * - SS
     - +33.06
     - +33.15
     - +20.18
     - +20.12
   * - TT
     - +141.18
     - +141.58
     - +13.50
     - +13.45
   * - FF
     - +197.24
     - +197.50
     - +7.73
     - +7.73

In the shift mode setup is +525.33, +641.22 and +703.12 ps against sign-off's
+525.43, +641.36 and +703.20 ps, and hold equals the functional mode's. Both
timers end the worst setup path at the same register, a lane 5 Gram operand
into its first product stage at SS and ``prior_tvalid`` into the priors
port's ready register at TT and FF. The remaining difference, up to 0.4 ps of
setup and 0.06 ps of hold, lies between the two timers, since they read the
same parasitics.

Placement and supplies
----------------------

The Gram port is on the west edge, the priors port on the north edge, the
results port on the east edge, and the clocks, resets, ring and scan ports on
the south edge. Every signal pin stands exactly where release 1.0 put it, so
the top keeps the block's abstract pin positions. The floorplan places each
signal pin from a list frozen from release 1.0's routed layout
(``flow/pins_release_1_0.tcl``), and ``make check-pins`` passes on the final
layout with all 320 pins as frozen (``make own-checks`` at commit 5b05fe1).
The 320 signal pin shapes of the views' ``mud.lef`` were also compared with
that list and with the LEF that ``make views`` wrote from release 1.0's
layout, and every one is equal, as are the VDD and VSS shapes. The abstract
closes every layer over the block, so the top routes around it. Signals inside
use M2 to M7. VDD and VSS are pins on the block's M9 straps, 26 for each rail
at a pitch of 5.4 um, and the top's grid must land on them.

The specification allows a static drop of 3% on each rail, counted from the
chip's supply to the cells, so the block's own drop and the levels above share
it. Sign-off computes the block's drop at the typical corner (0.70 V, 25 C)
from the average current of the workload's full-load window, with every one of
the 78 M9 pin shapes of each rail held at an ideal supply. The register files
draw their current at their own pins, from their Liberty power and the
specification's estimates of 3.5 mW for each 128x64 register file and 2.5 mW
for each 64x64 one. The figures are those of the ninth whole run.

.. list-table::
   :header-rows: 1

   * - rail
     - block's worst static drop
     - where
     - average drop
     - left of 3% for the levels above
   * - VDD
     - 1.64% (11.5 mV)
     - the results register file
     - 1.88 mV
     - 1.36% (9.5 mV)
   * - VSS
     - 1.69% (11.8 mV)
     - the Gram 1 register file at the south-west corner
     - 2.13 mV
     - 1.31% (9.2 mV)

The block draws 94.96 mW on the full-load window (135.7 mA at 0.70 V), of
which 65.99 mW is in the register files and 28.97 mW in the standard cells
(102.6 mW in release 1.0). Over the die of 19,609.5 um2 that is 4.84 W/mm2 on
average, and the standard cells alone give 1.68 W/mm2 over the core of
17,257.1 um2. The top's grid should land on every M9 strap of both rails,
since the block's drop was found with all of them fed, and its own drop to
those straps must stay within the figures in the last column.

Clocks
------

``clk`` runs at 889 ps and ``ring_clk`` at 10 ns, asynchronous to each other.
The tree inside the block inserts about 226 ps at SS (the ninth whole run's
latency, 206 ps in release 1.0). The port budgets were judged from the tree's
mean arrival, so the timing models carry that insertion: an input such as
``gram_tdata[0]`` shows a negative setup time (about -24 ps at SS for a
rising input with 5 ps edges) and a hold time of about 90 ps. The top's tree
should deliver ``clk`` to the block's pin early enough for its own registers
that face these ports.

Each residual-file entry of each lane and each estimate-file entry has a clock
gate of its own (144 in all), placed behind its unit's root gate and enabled
by the entry's write. These gates are leaves of the block's tree and need
nothing from the top.

The block's margins alone are +33.1 ps of setup at SS and +7.7 ps of hold at
FF (ninth whole run). Timing across the chip's hierarchy can take a few
picoseconds of hold from a block. The hold repair on the routed database aims
at 8 ps of hold at every corner for this, and sign-off's extraction leaves
+7.7 ps at FF.

Resets and configuration
------------------------

Both resets are sampled by two-stage synchronizers for assertion and release
and must be held for at least three edges of their clock. ``gram_tready``,
``prior_tready`` and ``res_tvalid`` fall as soon as ``rst_n`` falls. After
``ring_rst_n`` rises, the ring's master keeps ``ring_shift`` and
``ring_update`` low for three ``ring_clk`` edges. No subcarrier starts after a
compute reset until the ring's configuration has been applied.

The noise variance and output gain come through the ring. The requirements
(Function) fix the result variance from the diagonal with the first Neumann
term, the noise variance over the diagonal of the Gram matrix, so the block
does not use the prior variances of the priors packet. A decoder that wants
the prior variances to weight the filter scales the Gram matrix before it
reaches the block.

Test
----

Nine scan chains are stitched in the layout: eight on ``clk`` of 1,283
flip-flops (one of 1,282) and one of 77 on ``ring_clk``. ``scan_en`` is held
low in functional mode, and each ``scan_out`` is then low. Each clock gate's
test enable is ``scan_en``, the entry gates' included, so the shift opens
every gate. The shift mode runs both clocks at 10 ns. The two flip-flops of
the port reset synchronizer have an asynchronous clear and are not on a
chain.

Limits of the views
-------------------

* The register files have typical views only, so every arc and power figure
  through them is an estimate at the slow and fast corners.
* The timing models carry no derate; the top applies its own.
* The platform has one set of extraction rules, so the three parasitics files
  are the same and hold no spread of wire RC between the corners, as
  sign-off's do not.
