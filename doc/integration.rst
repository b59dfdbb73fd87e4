mud: integration notes
======================

These notes are for the team that places ``mud`` in the chip. The ports,
packets and timing of each interface are specified in the interface document,
and the floorplan and clocking in the plan. Release 1.5 is release 1.4's
layout with the symmetric estimate clip wired in metal to its spare cells
(Release 1.5 against release 1.4). It is one layout, signed off as two speed
grades at SS (0.63 V, 100 C): 1.125 GHz (889 ps) by
``signoff/mud_clip.toml`` and 1.25 GHz (800 ps) by
``signoff/mud_clip_1250.toml``, and it is the one that ``make eco-layout``
built at commit 42bfa3f on release 1.4's final database (built by ``make
gds`` at commit 3a3c87a). Synthesis and release 1.4's layout were built
against the faster grade's constraints, and the slower grade reads the same
layout with a longer clock. Figures of release 1.5 are those of the whole
runs of ``signoff/mud_clip.toml`` and ``signoff/mud_clip_1250.toml``
(``--record``, commit 42bfa3f) and of ``make eco-own-checks`` and ``make
eco-views`` on the same layout. The cells, places, clock tree, register
files and supplies are release 1.4's, so the sections below that give
release 1.4's figures for them (whole runs of ``signoff/mud.toml`` and
``signoff/mud_1250.toml`` with ``--record`` and ``make own-checks``, all at
commit 3a3c87a) hold for release 1.5 as well; where release 1.5 differs,
its figure is given.

Speed grades
------------

The two grades share the GDS, the netlist, the abstract, the parasitics and
the shift mode. They differ in the period of ``clk`` in the functional mode,
and so in the functional timing models and constraints, in the power at
full load and in the block's share of the static drop.

.. list-table::
   :header-rows: 1

   * -
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - ``clk`` in ``func``
     - 889 ps
     - 800 ps
   * - sign-off configuration
     - ``signoff/mud.toml``
     - ``signoff/mud_1250.toml``
   * - subcarriers per second, one slice
     - 46.9 M
     - 52.1 M
   * - functional constraints
     - ``mud_func.sdc``
     - ``mud_func_1250.sdc``
   * - functional timing models
     - ``mud_slow.lib``, ``mud_typical.lib``, ``mud_fast.lib``
     - ``mud_1250_slow.lib``, ``mud_1250_typical.lib``,
       ``mud_1250_fast.lib``
   * - shift models and constraints
     - ``mud_shift_slow.lib``, ``mud_shift_typical.lib``,
       ``mud_shift_fast.lib``, ``mud_shift.sdc``
     - the same files
   * - power reports and activity
     - ``mud_full_load_power.txt``, ``mud_idle_power.txt``,
       ``mud_full_load.saif``, ``mud_idle.saif``
     - ``mud_1250_full_load_power.txt``, ``mud_1250_idle_power.txt``,
       ``mud_1250_full_load.saif``, ``mud_1250_idle.saif``
   * - register files' power for the drop, 128x64 and 64x64
     - 3.5 and 2.5 mW
     - 3.9 and 2.8 mW
   * - full-load power goal
     - at most 97.0 mW
     - at most 107.8 mW

The port budgets outside the block are the same absolute times in both
grades (Gram input 400 ps, priors input 485 ps, results output 355 ps, ring
5 ns), because they stand for the chip's wires and logic. The top therefore
has the same time for its side of each port at 800 ps as at 889 ps, and the
block keeps 89 ps less inside.

Both whole runs judged the same GDS (SHA-256 ccd1990e…) and passed their 28
checks, goals included. Their main figures, with the idle ratio of ``make
own-checks`` at each grade's clock:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - setup at SS, functional mode
     - +117.7 ps
     - +28.7 ps
   * - hold at FF
     - +9.5 ps
     - +9.5 ps
   * - full-load power at TT
     - 96.06 mW
     - 106.74 mW
   * - worst static drop
     - 1.69% (11.8 mV, VSS)
     - 1.87% (13.1 mV, VSS)
   * - idle against full-load standard-cell power
     - 9.02%
     - 8.99%

The layout meets the 97.0 mW goal at 889 ps, so it serves the 1.125 GHz
grade as well as the faster one.

Release 1.4 against release 1.3
-------------------------------

A chip that holds release 1.3 takes release 1.4 as a new GDS, netlist, SPEF,
set of timing models and set of power reports, with the same abstract. The
LEF that ``make views`` writes equals release 1.3's, comment lines aside, in
the comparison that ``make check-lef`` runs (``scripts/compare_lef.py``),
against the abstract that ``make release-1.3-lef`` builds from commit f99ed09
by that commit's own rules. The outline (151.308 um by 129.6 um), the 320
signal pins and the supply pins are therefore unchanged, and the spares add
no pin. The function at the ports, the register files, the clocks, the modes
and both grades are release 1.3's, and so is the synthesized netlist.

Inside, the layout was built again with 69 groups of spare cells, 1,104 cells
in all, placed after global placement (Spare cells). The hold repair on the
routed database now keeps 10 ps of hold instead of 8 ps (Clocks) and inserts
2,028 hold buffers. The whole runs count 50,245 standard cells with
8,022.6 um2 of cell area, where release 1.3's release runs counted 48,122
cells and 7,840.9 um2. Without the spares the layout holds 49,141 cells, of
which 507 (1.0%) are SLVT, and the routed utilization is 52.62% of the core
less the macros, taps included (``make own-checks``). Full-load power is 96.06 mW at 889 ps and 106.74 mW at 800 ps,
against release 1.3's 96.12 and 106.81 mW (its release runs of
``signoff/mud.toml`` and ``signoff/mud_1250.toml``).

Release 1.5 against release 1.4
-------------------------------

Release 1.5 changes one function of release 1.4: every estimate field of the
results (I and Q of each layer, bits 11:0 and 23:12 of each 32-bit
half-word) is limited to -2047 to 2047, so a field that release 1.4 returns
as -2048 (0x800) is returned as -2047 (0x801). The demapper can then negate
every estimate in 12 bits. Every other value, the variances, flags, tags,
beat order and timing at the ports are release 1.4's (interface document,
Result estimates). A chip test or model that expects -2048 in an estimate
field holds release 1.4 or earlier.

The change is wired in metal to release 1.4's spare cells on its final
database. Every cell, its master, its place and the fill are release 1.4's,
and so are the clock tree, the scan chains, the ports, the pins and the
outline. Only metal and vias up to M5 and V4 differ: 48 nets were routed
again, on M2 to M5, and the masks from V5 and M6 up are release 1.4's. The
sign-off configurations ``signoff/mud_clip.toml`` (889 ps) and
``signoff/mud_clip_1250.toml`` (800 ps) hold the layout to release 1.4's
final layout with the frozen check: no cell added, removed, moved or resized,
base layers, placement, ports, pins, pin order, outline, clock tree and the
layers M6 to M9 and V5 to V9 unchanged, and 48 nets rerouted, the count that
the ECO stage lists. The LEF that the views of release 1.5 hold equals
release 1.4's (``make eco-check-lef``), so the chip's floorplan keeps its
place for the block.

The netlist changes by 18 spare cells that now carry the clip, and by the
connections of 48 nets: the 24 QN nets of the half-word registers
``u_output.half_i`` and ``u_output.half_q``, which the clip taps; 18 new nets
between the spare gates (``eco_clip_i_*``, ``eco_clip_q_*``); the two nets
that fed bit 0 of each field to the write register's multiplexer; and the
four tie nets of the two groups used, which lose pins. A chip flow that reads
the block's netlist takes release 1.5's netlist as a whole; it must not
resynthesize or resize the spare cells that the clip uses.

Views
-----

``make views`` writes the hand-off set of the one layout to
``build/flow/views/``, and ``make eco-views`` writes release 1.5's, from the
ECO's database, to ``build/eco/estimate_clip/flow/views/`` with the same
files; its manifest names the runs of ``mud_clip`` and ``mud_clip_1250``,
and ``make eco-check-lef`` compares its abstract with release 1.4's. The
power reports of release 1.5 come from the patched bench's workload. It
builds no database. It fails when ``final.odb``,
``final.def``, ``final.v`` or ``final.gds`` is missing, and builds the views
again when the content of one of them changes.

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
     - the scan-inserted netlist with the spare cells, without fill and tap
       cells
   * - ``mud_spares.csv``
     - the inventory of the spare cells, one line a cell (Spare cells)
   * - ``mud_slow.spef``, ``mud_typical.spef``, ``mud_fast.spef``
     - parasitics of the routed wires, one file a corner, for both grades
   * - ``mud_slow.lib``, ``mud_typical.lib``, ``mud_fast.lib``
     - timing models of the functional mode at 889 ps, one a corner
   * - ``mud_1250_slow.lib``, ``mud_1250_typical.lib``,
       ``mud_1250_fast.lib``
     - timing models of the functional mode at 800 ps, one a corner
   * - ``mud_shift_slow.lib``, ``mud_shift_typical.lib``,
       ``mud_shift_fast.lib``
     - timing models of the shift mode, one a corner, for both grades
   * - ``mud_func.sdc``, ``mud_func_1250.sdc``, ``mud_shift.sdc``
     - the constraints of each mode and grade as the block was signed off,
       resolved
   * - ``mud_full_load_power.txt``, ``mud_idle_power.txt``
     - power of the full-load and idle windows of the workload at TT, with
       ``clk`` at 889 ps
   * - ``mud_1250_full_load_power.txt``, ``mud_1250_idle_power.txt``
     - the same with ``clk`` at 800 ps
   * - ``mud_full_load.saif``, ``mud_idle.saif``, ``mud_1250_full_load.saif``,
       ``mud_1250_idle.saif``
     - the activity that each power report was computed from

The folder holds a generated ``manifest.txt``, which names the commit that
wrote the views and whether the working tree held changes, the SHA-256 of the
layout's GDS, for each grade the sign-off runs that judged that GDS, and the
size and SHA-256 of each file. Views are handed on as the whole folder, and a
file that the manifest does not list, or lists with another checksum, is not
part of the set.

The sign-off runs on record stand in ``runs/layouts.csv``, one row for each
whole run whose layout is known: the run, the sign-off configuration, the
commit, the SHA-256 of the GDS that the run judged, and its verdict. For
``mud`` and for ``mud_1250`` in turn, the manifest names every row of that
configuration that holds the layout's GDS, and each run under
``build/signoff/`` whose report lists that GDS among its inputs, or it states
that no run has judged the layout in that grade. A table that cannot be read,
or a row that cannot be parsed, stops the manifest (``make
check-manifest-case``, which also holds a case judged in one grade only).
``make check-lef`` compares the abstract with release 1.3's, which ``make
release-1.3-lef`` builds from commit f99ed09, comment lines aside, and fails
on any difference or on a missing file (``make check-lef-case``).

The power reports and their activity are made by the rules of ``make
check-power``, on the final layout with extracted wires as ``make
own-checks`` runs it, in ``build/flow/power/`` (889 ps) and
``build/flow/power-1250/`` (800 ps) beside the views. They give the register
files' power from their Liberty alone, so their totals are below sign-off's
figures under Placement and supplies, which also count the grade's estimates
for the register files. The power check of ``make own-checks`` on this
layout, with the same rules, gives:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - standard cells, full load
     - standard cells, idle
     - register files, full load
     - total, full load
   * - 889 ps
     - 30.13 mW
     - 2.72 mW
     - 43.34 mW
     - 73.47 mW
   * - 800 ps
     - 33.48 mW
     - 3.01 mW
     - 48.06 mW
     - 81.54 mW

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
     - functional timing of the 1.125 GHz grade; ``scan_en`` and
       ``scan_out`` have no arcs here
   * - ``mud_1250_slow.lib``, ``mud_1250_typical.lib``,
       ``mud_1250_fast.lib``
     - functional: ``clk`` at 800 ps, ``scan_en`` held low
     - functional timing of the 1.25 GHz grade, likewise
   * - ``mud_shift_slow.lib``, ``mud_shift_typical.lib``,
       ``mud_shift_fast.lib``
     - shift: both clocks at 10 ns
     - scan shift and capture at 100 MHz, in both grades

The two functional sets come from the same netlist and parasitics, and
differ in the constraints read with them (the period of ``clk`` and the
delay bounds), so the top is timed with the set of the grade that it runs
at. The shift constraints are shared because every delay bound in them is
800 ps, the longest that the faster grade allows, which also meets the slower
grade's 889 ps.

The shift constraints hold ``scan_en`` at 1, which would leave it without
arcs. The shift models are written with ``scan_en`` free, so they carry its
setup and hold to ``clk`` and ``ring_clk`` (it reaches every scan flip-flop
and clock gate) and its path to each ``scan_out``. The capture cycles are
then timed at 10 ns as well. ``make views`` deletes a shift model in which a
``scan_in`` or ``scan_en`` lacks a setup or a hold arc, or a ``scan_out``
lacks its clock-to-output arc (``scripts/check_model_arcs.py``, seen failing
on the case of ``make check-model-arcs-case``), so a shift model in the set
carries all 29 arcs.

Parasitics
----------

The parasitics are extracted by OpenROAD from the routed DEF, with the
settings of sign-off's own extraction: the platform's rules (model 0, the only
one), a coupling threshold of 0.1 fF, and 17.2 ohm a via on V1 to V3, 11.8 on
V4 and V5 and 8.2 on V6 and V7, as the routed database holds them. The three
files are the same, since the platform has one set of rules, and both grades
read them. Totals at the slow corner, coupling counted at both of its nets:

.. list-table::
   :header-rows: 1

   * - extraction
     - nets
     - total
     - to ground
     - coupling
   * - the views of release 1.4
     - 52,893
     - 37.99 pF
     - 22.03 pF
     - 15.96 pF
   * - sign-off's, release 1.3's release run
     - 51,736
     - 37.95 pF
     - 21.95 pF
     - 16.00 pF

The views' slow file equals the slow file of each grade's whole run but for
its date line. The layout has 1,157 more nets than release 1.3's, as many as
the spares' 138 tie nets and the 1,019 cells that the flow inserted beyond
release 1.3's, and about the same capacitance. The router's own extractor is
not used. On release 1.0's DEF, with the same rules and via resistance, it
read 11.4% more capacitance than OpenROAD's, mostly to ground and most on
short nets.

``make view-slack`` times the routed block with these parasitics in the
router's timer, one session for each mode, grade and corner, with the
constraints as signed off. At commit f45b510 it read, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``func``, 889 ps
     - +116.92 / +195.18 / +232.07
     - +23.98 / +15.78 / +9.46
   * - ``func``, 800 ps
     - +27.92 / +106.18 / +143.07
     - +23.98 / +15.78 / +9.46
   * - ``shift``
     - +452.50 / +559.96 / +620.90
     - +23.98 / +15.78 / +9.46

Hold and the shift mode lie within 0.1 ps of sign-off's on the same layout,
and setup in the functional mode reads 0.4 to 0.8 ps less. The parasitics
equal sign-off's but for their date line, and the constraints and corners
are the same, so the difference lies between the two timers. The router's
timer times the inputs of one gate that carry one signal, directly or
through an inverter, as switching together, and adds delay and output slew
for it; sign-off's timer takes one input at a time. The worst path at SS,
from ``g_lane[7].u_lane.gram_i[3]`` into ``product_ii[21]``, ends in an
AO331 with A1 and B1 on one net and loses 0.75 ps this way, mostly through
the slew at the register's D pin. The worst path at TT and FF, from
``prior_tvalid`` into ``u_prior_in.held[4]``, loses 0.4 ps. With that
setting of the router's timer turned off, in a diagnostic run that is not
part of the flow, every figure above lies within 0.07 ps of sign-off's
(+117.63 / +195.56 / +232.39 ps at 889 ps). Release 1.3 carried the same
0.4 ps on its ``held[4]`` path, but there the two timers also took reference
registers 0.5 ps apart for the port delays at TT, and the two differences
cancelled. The timing models carry the same pessimism at such gates, and so
does the router's flat timing at the chip level, so the setting is left as
it is. Release 1.5's clip doubles signals onto its OR4's inputs, which the
router's timer reads the same way.

On release 1.5's views (``make eco-view-slack`` on the ECO's database, commit
c580767) the router reads, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``func``, 889 ps
     - +116.92 / +194.25 / +232.07
     - +23.98 / +15.78 / +9.46
   * - ``func``, 800 ps
     - +27.92 / +105.25 / +143.07
     - +23.98 / +15.78 / +9.46
   * - ``shift``
     - +452.50 / +559.96 / +620.90
     - +23.98 / +15.78 / +9.46

against sign-off's +117.67 / +195.58 / +232.20 ps at 889 ps. At SS the gap is
the joint inputs alone (0.75 ps). At TT it is 1.33 ps: 0.38 ps from joint
inputs and 0.96 ps from the reference of the port delays. The constraints
take as that reference the clock register whose arrival is nearest the mean
over about 10,270 registers. Several registers lie within 0.001 ps of the
mean while their latest arrivals differ by up to 1.5 ps, and the router
counts the seven register file read clocks among them where sign-off does
not. The ECO's new wires couple to 16 clock nets (at most 0.25 fF) and move
649 clock arrivals by up to 0.14 ps, and the mean by about 0.002 ps, which
is enough to change the nearest register: in the router at TT
(``u_sequencer.next_gram[6][0]``, 0.96 ps later than sign-off's
``g_lane[6].u_lane.old_i[15]``), and in sign-off at FF, which is why sign-off's
FF setup fell from +232.45 to +232.20 ps. With joint inputs off and
sign-off's reference register given, the router reads every corner within
0.05 ps of sign-off (diagnostic runs, not part of the flow). A port budget
referenced this way can move by about 1 ps between layouts or tools with no
real change, so sub-picosecond differences of port-referenced slack between
the views and sign-off are noise of the reference choice.

Placement and supplies
----------------------

The Gram port is on the west edge, the priors port on the north edge, the
results port on the east edge, and the clocks, resets, ring and scan ports on
the south edge. Every signal pin stands where release 1.0 put it, so the top
keeps the block's abstract pin positions. The floorplan places each signal pin
from a list frozen from release 1.0's routed layout
(``flow/pins_release_1_0.tcl``), and ``make check-pins`` passes on the final
layout with all 320 pins as frozen (``make own-checks``). The abstract closes
every layer over the block, so the top routes around it. Signals inside use M2
to M7. VDD and VSS are pins on the block's M9 straps, 26 for each rail at a
pitch of 5.4 um, and the top's grid must land on them.

The specification allows a static drop of 3% of 0.70 V (21.0 mV) on each
rail, counted from the chip's supply to the cells, so the block's own drop
and the chip's grid share it. Sign-off computes the block's drop at the
typical corner (0.70 V, 25 C) from the average current of the workload's
full-load window at the grade's clock, with every one of the 78 M9 pin
shapes of each rail held at an ideal supply. The register files draw their
current at their own pins, from their Liberty power and the grade's estimate
for each register file (3.5 and 2.5 mW at 889 ps, 3.9 and 2.8 mW at 800 ps),
so the figures rest on estimates for the register files. The share left for
the chip's grid is 21.0 mV less the block's worst drop on that rail.

1.125 GHz grade, whole run of ``signoff/mud.toml``:

.. list-table::
   :header-rows: 1

   * - rail
     - block's worst static drop
     - where
     - average drop
     - left of 3% for the chip's grid
   * - VDD
     - 1.64% (11.5 mV)
     - the results register file
     - 1.95 mV
     - 1.36% (9.5 mV)
   * - VSS
     - 1.69% (11.8 mV)
     - the Gram 1 register file at the south-west corner
     - 2.20 mV
     - 1.31% (9.2 mV)

1.25 GHz grade, whole run of ``signoff/mud_1250.toml``:

.. list-table::
   :header-rows: 1

   * - rail
     - block's worst static drop
     - where
     - average drop
     - left of 3% for the chip's grid
   * - VDD
     - 1.83% (12.8 mV)
     - the results register file
     - 2.16 mV
     - 1.17% (8.2 mV)
   * - VSS
     - 1.87% (13.1 mV)
     - the Gram 1 register file at the south-west corner
     - 2.44 mV
     - 1.13% (7.9 mV)

The block draws 96.06 mW on the full-load window at 889 ps (137.2 mA at
0.70 V) and 106.74 mW at 800 ps (152.5 mA). The current at 800 ps is 1.111
times that at 889 ps, and the chip's grid carries the same 11% more current
to the block's straps, so its drop rises in the same proportion. A chip grid
built to the 889 ps share would drop 9.5 x 1.111 = 10.6 mV on VDD and
9.2 x 1.111 = 10.2 mV on VSS at 800 ps, above the 8.2 and 7.9 mV left to it,
and each rail would reach 23.3 mV in all against 21.0 mV. A chip that runs
the block at 1.25 GHz must therefore hold its grid's drop within the 800 ps
share at the 800 ps current. At the 889 ps current that is at most
8.2 / 1.111 = 7.4 mV on VDD and 7.9 / 1.111 = 7.1 mV on VSS, and a grid that
meets it serves both grades.

Of the full-load power, 66.02 mW at 889 ps and 73.36 mW at 800 ps are in the
register files (43.52 and 48.26 mW from their Liberty, 22.5 and 25.1 mW from
the grade's estimates) and 30.04 and 33.38 mW in the standard cells, as the
power reports of the two whole runs give them cell by cell. Over the die of
19,609.5 um2 that is 4.90 and 5.44 W/mm2 on average, and the standard cells
alone give 1.74 and 1.93 W/mm2 over the core of 17,257.1 um2. The top's grid
should land on every M9 strap of both rails, since the block's drop was found
with all of them fed.

Clocks
------

``clk`` runs at 889 ps in the 1.125 GHz grade and at 800 ps in the 1.25 GHz
grade. ``ring_clk`` runs at 10 ns in both, asynchronous to ``clk``. The tree
is the same in both grades. In sign-off's measure it brings ``clk`` to the
port registers 245 ps after the block's pin at SS, 182 ps at TT and 146 ps at
FF on average, and every port register's clock lies within 25.8 ps of that
mean at SS. Its skew within the compute domain is 52.1 ps, and its slew is at
most 43.0 ps at TT. The project's own check (``make own-checks``), which
also counts the register files' clock pins, finds the registers' clock pins
at 238.1 to 295.2 ps at SS, 171.1 to 214.8 ps at TT and 132.6 to 169.0 ps at
FF, and reads a skew of 67.7, 50.5 and 41.2 ps at SS, TT and FF against the
specification's 80 ps. The port budgets were judged from the tree's mean
arrival, and the models' arcs start at the block's ``clk`` pin, so they carry
that insertion. The top's tree should deliver ``clk`` to the block's pin
early enough for its own registers that face these ports.

The block's margins alone are +117.7 ps of setup at SS at 889 ps, +28.7 ps at
800 ps, and +9.5 ps of hold at FF in both grades (+23.9 ps at SS, +15.8 ps at
TT). In the shift mode setup is +452.6, +560.0 and +620.9 ps at SS, TT and FF,
and hold is the same as in the functional mode. The hold repair on the routed
database keeps 10 ps of hold at every corner on the flow's own extraction, and
sign-off's extraction reads +9.5 ps at FF in both grades. Chip-level flat
timing reads hold inside a block 4 to 6 ps worse than the block alone. The
hold margin that chip-level flat timing can use is the block's 9.5 ps at FF,
which covers that difference.

Each residual-file entry of each lane and each estimate-file entry has a clock
gate of its own (144 in all), placed behind its unit's root gate and enabled
by the entry's write. These gates are leaves of the block's tree and need
nothing from the top. The registered stall is held in five copies that load
the same value: one for each of the four root clock gates (lanes, update
unit, output unit, and the read clocks of the Gram, matched-filter and priors
register files) and one for the sequencer's own enables. No register
therefore drives the whole block in one cycle, at either grade.

Resets and configuration
------------------------

Both resets are sampled by two-stage synchronizers for assertion and release
and must be held for at least three edges of their clock. ``gram_tready``,
``prior_tready`` and ``res_tvalid`` fall as soon as ``rst_n`` falls. After
``ring_rst_n`` rises, the ring's master keeps ``ring_shift`` and
``ring_update`` low for three ``ring_clk`` edges. No subcarrier starts after a
compute reset until the ring's configuration has been applied. Each reset
pin reaches its synchronizer within one period of ``clk`` of the grade (889
or 800 ps) in the functional mode, and within 800 ps in the shift mode.

The noise variance and output gain come through the ring. The requirements
(Function) fix the result variance from the diagonal with the first Neumann
term, the noise variance over the diagonal of the Gram matrix, so the block
does not use the prior variances of the priors packet. A decoder that wants
the prior variances to weight the filter scales the Gram matrix before it
reaches the block. An unflagged layer's result variance is at least 1.

Test
----

Nine scan chains are stitched in the layout: eight on ``clk`` (two of 1,284
flip-flops and six of 1,283) and one of 77 on ``ring_clk``, 10,343 scan
flip-flops in all. The shift simulation of the routed netlist through every
chain passes (``make own-checks``). The chains are stitched at global
placement, before the spares are placed, and hold the same flip-flops in the
same order as release 1.3's: the chain report of this layout equals the one
of release 1.3's layout as ``make release-1.3-lef`` builds it again (GDS
SHA-256 6eb13a36…). The netlist around the chains holds new buffers and the
spares, so test patterns are generated again for it. The 69 spare
flip-flops are on no chain. The spares' inputs are tied and their outputs
open, so their faults cannot be tested and a fault count should leave them
out. ``scan_en`` is held low in functional mode, and each ``scan_out`` is
then low. Each clock gate's test enable is ``scan_en``, the entry gates'
included, so the shift opens every gate. The shift mode runs both clocks at
10 ns in both grades. The two flip-flops of the port reset synchronizer have
an asynchronous clear and are not on a chain.

Spare cells
-----------

Once the chip's base layers are made, a late change to the block can only be
wired in metal, with cells that are already placed. The layout carries spare
cells for such a change. A change that uses them keeps the base layers, that
is the front-end layers and the place of every cell, and alters metal and
vias only.

The spares stand in 69 groups of 16 LVT cells, 1,104 cells in all. Each
group holds the cells below, its own tie cells hold all of its inputs, and
every output is open. The 69 groups have 2,484 input pins on 138 tie nets
and 966 open outputs.

.. list-table::
   :header-rows: 1

   * - master
     - cells in a group
     - inputs tied
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - low
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - high
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - low
   * - ``NAND3x1_ASAP7_75t_L``
     - 1
     - high
   * - ``NOR3x1_ASAP7_75t_L``
     - 1
     - low
   * - ``AND4x1_ASAP7_75t_L``
     - 1
     - high
   * - ``OR4x1_ASAP7_75t_L``
     - 1
     - low
   * - ``AO21x1_ASAP7_75t_L``
     - 1
     - low
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - low
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - low
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - low
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - low (``CLK``, ``D``, ``SI`` and ``SE``)
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - drives the group's low tie net
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - drives the group's high tie net

A spare is named by its tile, its group within the tile and its kind, with
an index where a group holds two cells of a kind (``spare_x3_y2_a_nand2_0``,
``spare_x3_y2_a_flop``). The tie nets are named by group
(``spare_x3_y2_a_lo`` and ``spare_x3_y2_a_hi``), so a change script finds
every spare and tie net by query.

The core is divided into 20 um tiles from its lower-left corner, and the last
column and row take the remainder, which gives 7 by 6 tiles (``x0`` to
``x6``, ``y0`` to ``y5``). A group is placed in each of the 41 tiles whose
rows cover at least half of the tile, and another in each of the 28 tiles
where global placement put at least 16 registers of the output unit, the
results port, the sequencer, the stager, the priors port, the ring or the
update unit, because control and result formatting are where late changes
are likeliest. Each group stands in three abutted rows on the legal sites
nearest the centre of its tile (the second group 6 um down and left of it),
clear of taps and macros. The 13 groups within 25 um of the centre of the
output unit's registers or of the results port's hold the 24 gates of a
symmetric clip on four 12-bit estimate fields of the results port.

The combinational spares and the tie cells are ``dont_touch``, and every
spare has the placement status FIRM (FIXED in the DEF). The spare flip-flops
are not ``dont_touch``, because that would stop the clock tree builder. The
spare check of ``make own-checks`` finds all 1,104 spares at the place and
orientation that the spare stage gave them, and all 69 flip-flops present
after repair. A chip flow that reads the block's netlist must keep the spares
as they are, although nothing reads their outputs.

``make views`` writes the inventory ``mud_spares.csv`` from the routed
database (``flow/view_spares.tcl``), with a comment line that names its
generator and then one line for each spare:

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``instance``
     - the cell's name
   * - ``master``
     - its master
   * - ``x_um``, ``y_um``
     - its place in um, as in the DEF
   * - ``orientation``
     - its orientation in the database's names (``MX`` for the DEF's ``FS``)
   * - ``status``
     - its placement status (FIRM)
   * - ``tile``, ``group``
     - its tile (``x3_y2``) and its group within the tile (``a``, ``b``)
   * - ``tie_net``
     - the tie nets on its inputs, or the net that a tie cell drives
   * - ``use``
     - ``used`` when a change wires the spare (its inputs leave the tie
       nets), ``free`` otherwise
   * - ``input_pins``
     - the number of its input pins
   * - ``input_pins_reached``
     - how many of them have an access point in the router's pin access
   * - ``output_pins_wired``, ``output_pins_reached``
     - for a used spare, its output pins on a net and how many of them have
       an access point

The inventory is written after the router's pin access analysis of the routed
database. On release 1.4's layout each of the 2,484 spare input pins has an
access point (``make views`` on the layout of commit 3a3c87a); the output
pins were on no net, so the analysis left them out. On release 1.5's layout
the 18 spares that the clip uses have their outputs on nets, and all 18
output pins and all 44 of their input pins have an access point, as do the
2,440 input pins of the spares still tied (``flow/view_spares.tcl`` on the
ECO's database).

Spares used and left
~~~~~~~~~~~~~~~~~~~~

Release 1.5 uses 18 spares in two groups next to the output unit, nine a
field: ``spare_x6_y2_b`` for the I field (1.5 um from its registers and
multiplexer) and ``spare_x6_y2_a`` for the Q field (4.6 um). In each group it
uses the AND4, the NAND3, both NAND2, the NOR3, both inverters, the NOR2 and
the OR4, and it no longer holds their ``dont_touch``. Every input of a used
gate takes a signal, so the tie nets of the two groups only lost pins: each
``_hi`` net now drives nothing, and each ``_lo`` net holds the AO21, AOI22,
XOR2, BUFx2 and flip-flop inputs that are still tied. The two groups keep
their AO21, AOI22, XOR2, BUFx2, SDFHx1 and tie cells, and the other 67 groups
are whole, so 1,086 spares are left for a later change: 948 gates and
flip-flops and the 138 tie cells. ``mud_spares.csv`` marks each used spare.

In the netlist and in the chip's timing the spares are tied cells with open
outputs. They load no functional net, no constraint names them, and they
start and end no timing path. The clock pins of the 69 spare flip-flops are
tied low and unclocked by design, so a chip-level check of unclocked
registers lists these 69 ``CLK`` pins (``spare_*_flop/CLK``). Each spare flip-flop is ``SDFHx1``, the block's own scan
flip-flop, so a change that uses one can also splice it into the nearest scan
chain in metal. In the power reports of both whole runs the spares draw
1.4 uW, their leakage.

Limits of the views
-------------------

* The register files have typical views only, so every arc and power figure
  through them is an estimate at the slow and fast corners.
* The timing models carry no derate; the top applies its own.
* The platform has one set of extraction rules, so the three parasitics files
  are the same and hold no spread of wire RC between the corners, as
  sign-off's do not.
* The spare inventory gives the router's access to the spares' input pins
  only. The access of their output pins is not known.
