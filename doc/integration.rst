mud: integration notes
======================

These notes are for the team that places ``mud`` in the chip. The ports,
packets and timing of each interface are specified in the interface document,
and the floorplan and clocking in the plan. Release 2.2 has release 2.1's
pins and abstract in release 2.0's outline, a die of 137.16 um by 116.64 um
(15,998.3 um2), gates the register files' port clocks as release 2.1 does,
and mends two faults of release 2.1's RTL: the stream ports now take 16
whole packets on one stream before their partners, and the ring's apply
check no longer fails on a legal ring sequence (Release 2.2 against release
2.1). It is one layout, built by ``make gds`` at commit 4796acb, and signed
off as two speed grades
at SS (0.63 V, 100 C): 1.125 GHz (889 ps) by ``signoff/mud.toml`` and
1.25 GHz (800 ps) by ``signoff/mud_1250.toml``. Synthesis and the layout are
built against the faster grade's constraints, and the slower grade reads the
same layout with a longer clock. Figures of release 2.2 are those of the
whole runs of both configurations (``--record``, commit f435953, on that
layout) and of ``make own-checks`` in ``make signoff`` at commit 4796acb.
Those of the views come from ``make views`` and ``make view-slack`` on the
same layout (Views).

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
     - at most 81.0 mW
     - at most 90.0 mW

The port budgets outside the block are the same absolute times in both
grades (Gram input 400 ps, priors input 485 ps, results output 355 ps, ring
5 ns), because they stand for the chip's wires and logic. The top therefore
has the same time for its side of each port at 800 ps as at 889 ps, and the
block keeps 89 ps less inside.

Both whole runs judged the same GDS (SHA-256 8121e0b1…) and gave SIGNOFF
PASS. Each passed 28 checks, goals included, and six checks do not apply to
them (frozen, antenna, rebuilt, levels, faults and record). Their main
figures, with the idle ratio of ``make own-checks`` at each grade's clock:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - setup at SS, functional mode
     - +124.2 ps
     - +35.2 ps
   * - hold at FF
     - +9.34 ps
     - +9.34 ps
   * - full-load power at TT
     - 75.24 mW
     - 83.60 mW
   * - worst static drop
     - 0.71% (4.96 mV, VSS)
     - 0.79% (5.51 mV, VSS)
   * - idle against full-load standard-cell power
     - 7.72%
     - 7.68%

Release 2.2 against release 2.1
-------------------------------

Release 2.2 changes the RTL of the two stream ports and an assertion of the
ring, and is laid out again by the same flow. Its pins, their places and
layers, the abstract (the LEF equals release 2.1's, and so release 2.0's),
the outline, the register files' places, the supplies, the clock gating, the
ports' timing budgets and both grades are release 2.1's. A chip that holds
release 2.1 takes a new GDS, netlist, SPEF, timing models and power reports
in the same place and with the same abstract, and a new set of test
patterns, since the netlist is new.

At the ports one thing changes. ``gram_tready`` is now low only in compute
reset and while all 16 Gram buffers are held and no packet is in progress,
and the same holds for ``prior_tready`` (*mud: interface*, Ready). Release
2.1 dropped ready right after the first beat of a sixteenth packet, so a
source that sent 16 whole packets on one stream before their partners hung
the block. With the same buffers held, ready is high wherever release
2.1's rule made it high, and also while the packet that took the last buffer
is in progress, so a source that worked with release 2.1 works with release
2.2, and one that fills a batch of buffers on one stream before the other no
longer stops. The function, the results and their order are
release 2.1's. The ring's assertion changes no logic.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1, 889 ps
     - 2.2, 889 ps
     - 2.1, 800 ps
     - 2.2, 800 ps
   * - full-load power (mW)
     - 75.16
     - 75.24
     - 83.51
     - 83.60
   * - setup at SS (ps)
     - +115.3
     - +124.2
     - +26.3
     - +35.2
   * - hold at FF (ps)
     - +8.965
     - +9.34
     - +8.965
     - +9.34
   * - drop VDD / VSS
     - 0.56% / 0.72%
     - 0.52% / 0.71%
     - 0.62% / 0.80%
     - 0.57% / 0.79%
   * - skew over every compute sink, SS / TT / FF (ps)
     - 43.9 / 32.3 / 31.3
     - 33.6 / 26.5 / 25.7
     - the same
     - the same
   * - idle against full-load standard-cell power
     - 8.70%
     - 7.72%
     - 8.67%
     - 7.68%

The layout has 5,903 hold buffers, 499 fewer than release 2.1, 51 spare
groups (816 cells) where release 2.1 had 50, and 49,697 placed cells.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 gates the register files' port clocks inside the block. Its pins,
their places and layers, the abstract (the LEF equals release 2.0's), the
outline, the register files' places, the supplies and the spare rule are
release 2.0's, and so are the function, the ports' timing budgets and both
grades. A chip that holds release 2.0 takes a new GDS, netlist, SPEF, timing
models and power reports in the same place and with the same abstract.

Ten port clock gates stand beside the root gates at the south end of the
centre column, each enabled by its port's own ``ren`` or ``wen`` and held open
by ``scan_en`` in shift. The register-file clock pins then see:

.. list-table::
   :header-rows: 1

   * - register-file clock pin
     - clocked by
     - edges at full load
   * - Gram 0 to 3, read
     - read root gate (stall)
     - every cycle
   * - Gram 0 to 3, write
     - own port gate from ``clk``
     - 8 cycles of 24
   * - matched filter, read / write
     - own gate behind the read root gate / own gate from ``clk``
     - 16 / 8 cycles of 24
   * - priors, read / write
     - own gate behind the read root gate / own gate from ``clk``
     - 8 / 4 cycles of 24
   * - results, read / write
     - own gates from ``clk``
     - 4 / 8 cycles of 24

With the stall held and nothing arriving, no register-file clock pin toggles.
Power at TT on the bench's workload, from the whole runs (full load) and the
power check of ``make own-checks`` (idle, standard cells), both at commit
3ea4a2a for release 2.1 and 9666bbc for release 2.0. The register files'
figures are the Liberty power (``make register-file-power``) with the
specification's fixed figures added, as sign-off counts them; at idle they
are an estimate, which sign-off does not judge:

.. list-table::
   :header-rows: 1

   * - power (mW)
     - 2.0, 889 ps
     - 2.1, 889 ps
     - 2.0, 800 ps
     - 2.1, 800 ps
   * - full load, sign-off
     - 95.45
     - 75.16
     - 106.06
     - 83.51
   * - of which register files (Liberty + fixed)
     - 43.49 + 22.5
     - 23.31 + 22.5
     - 48.23 + 25.1
     - 25.81 + 25.1
   * - of which standard cells
     - 29.45
     - 29.35
     - 32.73
     - 32.61
   * - idle, standard cells
     - 2.57
     - 2.56
     - 2.84
     - 2.83
   * - idle, register files (Liberty + fixed, estimate)
     - 22.08 + 22.5
     - 0.90 + 22.5
     - 24.44 + 25.1
     - 0.90 + 25.1

The idle ratio of the standard cells is 8.70% at 889 ps and 8.67% at 800 ps
(release 2.0: 8.69% and 8.65%). The clock tree balances the register-file
pins with the registers beside them, so skew over all 10,282 sinks of
``clk`` is 43.9, 32.3 and 31.3 ps at SS, TT and FF (release 2.0: 65.2, 46.2
and 35.6 ps). Hold at FF is +8.965 ps in both grades (release 2.0:
+8.985 ps), over the aim of +8 ps. The drop falls with the power: 0.56% and
0.72% on VDD and VSS at 889 ps, 0.62% and 0.80% at 800 ps.

Release 2.0 against release 1.5
-------------------------------

A chip that holds release 1.5 takes release 2.0 as a new block: a new GDS,
LEF, netlist, SPEF, set of timing models and set of power reports, and a new
place in the chip's floorplan. The function at the ports is release 1.5's,
the symmetric estimate range included (interface document, Result
estimates), and so are the ports, their edges and layers, the register
files, the clocks, the modes, the scan ports and both grades with their power
goals. The clip is now synthesized in the output unit, so the netlist is new
and no spare cell carries logic.

Release 1.4 had added the spare cells to release 1.3's layout with the same
abstract, and release 1.5 had wired the clip in metal to 18 of them on
release 1.4's database. Their figures and their comparisons with the release
before them are in the run records "Release 1.4: spare cells for metal-only
changes" and "Release 1.5: symmetric estimate clip by metal-only ECO".

Outline
~~~~~~~

The outline was set from the die goal of 16,000 um2 with the margin of 4.32 um
around the core that earlier releases had, and the die is 18.4% smaller.

.. list-table::
   :header-rows: 1

   * -
     - release 1.5
     - release 2.0
   * - die
     - 151.308 um by 129.6 um, 19,609.5 um2
     - 137.16 um by 116.64 um, 15,998.3 um2
   * - core
     - 142.668 um by 120.96 um, 17,257.1 um2
     - 128.52 um by 108.0 um, 13,880.2 um2
   * - starting utilization (cells and register files over the core)
     - 52% at RTL freeze, from which the outline was set
     - 59.6%, which the die goal gives
   * - routed utilization (standard cells over the core less the register
       files, taps included, ``make own-checks``)
     - 52.62%
     - 66.76%

The register files keep their corners and edges and their orientation, and
move toward the centre with the smaller core. The Gram files stay flush with
the west and east edges at the corners, the priors file flush with the north
edge at the centre, and the matched-filter and results files about 16.2 um
inside the west and east edges. Lower-left corners in um, from the
floorplan of release 2.0 and the final layout of release 1.5:

========================================  ===========  ================  ================
register file                             orientation  release 1.5       release 2.0
========================================  ===========  ================  ================
Gram 0, ``fakeregfile_128x64``            MY           4.320, 91.680     4.320, 78.720
Gram 1, ``fakeregfile_128x64``            MY           4.320, 4.320      4.320, 4.320
Gram 2, ``fakeregfile_128x64``            R0           138.592, 91.680   124.480, 78.720
Gram 3, ``fakeregfile_128x64``            R0           138.592, 4.320    124.480, 4.320
matched filter, ``fakeregfile_128x64``    MY           20.544, 48.000    20.544, 41.520
priors, ``fakeregfile_64x64``             MY           71.520, 97.248    64.416, 84.288
results, ``fakeregfile_64x64``            MY           122.448, 50.784   108.288, 44.304
========================================  ===========  ================  ================

Abstract and pins
~~~~~~~~~~~~~~~~~

Release 2.0 has its own LEF, of 137.16 um by 116.64 um. It holds the same 320
signal pins as release 1.5 on the same edges and layers: 218 on M4 on the west
and east edges and 102 on M5 on the north and south edges. The supply pins
are the M9 straps, at the same width and pitch as before. The floorplan
places each pin inside its edge's window, 2 um clear of the corner Gram
files, and the places are frozen in ``flow/pins_release_2_0.tcl`` from the
first layout that met both grades at global route. Releases 1.0 to 1.5 kept
release 1.0's places.

The table gives pin centres along each edge in um from the die's lower-left
corner (y on the west and east edges, x on the north and south edges), as the
two frozen lists hold them.

=====  =====================================================  =====  ===================  ===================
edge   pins                                                   layer  release 1.5          release 2.0
=====  =====================================================  =====  ===================  ===================
west   ``gram_`` (139)                                        M4     39.948 to 89.676     39.948 to 76.716
north  ``prior_`` (75)                                        M5     14.700 to 136.524    14.700 to 122.412
east   ``res_`` (79)                                          M4     49.932 to 89.388     44.364 to 74.892
south  ``clk``, ``rst_n``, ``ring_`` (6), ``scan_`` (19)      M5     14.700 to 136.524    14.700 to 122.316
south  ``clk``                                                M5     75.660               68.556
south  ``rst_n``                                              M5     69.996               120.780
south  ``ring_``                                              M5     117.036 to 119.628   109.644 to 115.980
=====  =====================================================  =====  ===================  ===================

The compute clock enters on the M5 track nearest the core's middle, below the
root clock gates, and its pin is 0.4 um long where the others are 0.084 um.
On the north edge no pin stands over the priors file (62.412 to 74.796 um).
``rst_n`` no longer stands beside ``clk``, and is now placed east of the ring
pins.

Supplies
~~~~~~~~

The grid keeps its layers and structure, and its straps are denser over the
smaller core: M5 and M6 at 5.4 um a rail (10.8 um before), M8 0.8 um wide at
10.8 um a rail with the first strap centred 2.588 um from the core's edge
(1.6 um wide and 4.05 um before), and M9 unchanged at 1.6 um and 5.4 um a
rail. The block has 24 VDD and 23 VSS straps on M9, where release 1.5 had 26
of each.

The block's static drop must stay at or below release 1.5's on each rail in
each grade, so that the chip's grid keeps the share of the 3% that release 1.5
left it (Placement and supplies). ``make check-drop`` holds both whole runs to
these budgets.

.. list-table::
   :header-rows: 1

   * - grade, rail
     - budget (release 1.5's drop)
     - release 2.0
     - left for the chip's grid
   * - 889 ps, VDD
     - 1.64% (11.5 mV)
     - 0.79% (5.6 mV)
     - 9.5 mV
   * - 889 ps, VSS
     - 1.69% (11.8 mV)
     - 1.39% (9.7 mV)
     - 9.2 mV
   * - 800 ps, VDD
     - 1.83% (12.8 mV)
     - 0.88% (6.2 mV)
     - 8.2 mV
   * - 800 ps, VSS
     - 1.87% (13.1 mV)
     - 1.54% (10.8 mV)
     - 7.9 mV

Hold and spares
~~~~~~~~~~~~~~~

Hold at FF is +9.0 ps in both grades, against release 1.5's +9.5 ps. It is
aimed at +8 ps or more, because chip-level flat timing reads hold inside a
block 4 to 6 ps worse than the block alone.

The smaller core holds 51 spare groups (816 cells) where release 1.5 held 69
(1,104 cells), by the same rule and mix (Spare cells). Release 2.0 uses none
of them.

Views
-----

``make views`` writes the hand-off set of release 2.2 from its database
(``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in
``build/flow/``) to ``build/flow/views/``. The timing models are written one
corner and one mode to a session (Timing models). The target builds no
database. It fails when one of the four files is missing, and builds the
views again when the content of one of them changes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mud.gds``
     - the routed layout; the seven register files are black boxes with the
       platform's cell names, to be merged with their layouts at the top
   * - ``mud.lef``
     - abstract of 137.16 um by 116.64 um with 320 signal pins on M4 and M5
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
``make check-lef`` compares the abstract with the frozen pin list (name,
layer, place and size of each signal pin) and with the floorplan's die, and
fails on a moved, missing or extra pin, on another size and on a missing file
(``make check-lef-case``).

The power reports and their activity are made by the rules of ``make
check-power``, on the final layout with extracted wires as ``make
own-checks`` runs it, in ``build/flow/power/`` (889 ps) and
``build/flow/power-1250/`` (800 ps) beside the views. They give the register
files' power from their Liberty alone, so their totals are below sign-off's
figures, which also count the grade's estimates for the register files. The
power check of ``make own-checks`` on this layout (``make signoff`` at commit
4796acb), with the same rules, gives:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - standard cells, full load
     - standard cells, idle
     - register files, full load
     - register files, idle
     - total, full load
   * - 889 ps
     - 29.54 mW
     - 2.28 mW
     - 23.11 mW
     - 0.90 mW
     - 52.65 mW
   * - 800 ps
     - 32.82 mW
     - 2.52 mW
     - 25.58 mW
     - 0.90 mW
     - 58.40 mW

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
read them. The router's own extractor is not used. On release 1.0's DEF, with
the same rules and via resistance, it read 11.4% more capacitance than
OpenROAD's, mostly to ground and most on short nets. At the slow corner, with
coupling counted at both of its nets, the views' file holds 52,605 nets and
37.01 pF (20.87 pF to ground and 16.14 pF coupling), against 37.01 pF in
sign-off's extraction of the whole run of ``signoff/mud.toml``. The views'
slow file equals the slow file of each grade's whole run but for its date
line.

``make view-slack`` times the routed block with these parasitics in the
router's timer, one session for each mode, grade and corner, with the
constraints as signed off. On release 2.2's views (``make views`` at commit
f435953) it reads, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``func``, 889 ps
     - +123.51 / +199.06 / +235.01
     - +26.87 / +15.70 / +9.35
   * - ``func``, 800 ps
     - +34.51 / +110.06 / +146.01
     - +26.87 / +15.70 / +9.35
   * - ``shift``
     - +427.97 / +544.75 / +608.02
     - +26.87 / +15.70 / +9.35

Against the whole runs on the same layout, setup reads 0.71 ps less at SS,
0.42 ps more at TT and 0.32 ps less at FF in the functional mode, and 0.03
to 0.04 ps less in the shift mode. Hold agrees within 0.01 ps. In both
timers the worst setup path at SS runs from ``u_update.input_recip[11]`` to
``u_update.scale_high_q[21]``, between registers, and at TT and FF from the
port ``prior_tvalid`` into ``u_prior_in.held[4]``, so its slack there is
port-referenced. The gaps were not traced for release 2.2; on release 2.1's
layout a gap of 0.86 ps at FF came 0.6 ps from the reference register of the
port delays and 0.25 ps from a slower data path in the router's timer (run
record "Release 2.1: register-file clock gating", Views and the gap at
FF).

Two differences between the router's timer and sign-off's were measured on
releases 1.4 and 1.5, where setup read 0.4 to 1.3 ps less in the router and
hold agreed within 0.1 ps. The router's timer times the inputs of one gate
that carry one signal, directly or through an inverter, as switching
together, and adds delay and output slew for it, while sign-off's timer takes
one input at a time. The timing models and the router's flat timing at the
chip level carry the same pessimism. The port delays are referenced to the
clock register whose arrival is nearest the mean over the block's
registers, and several registers lie within 0.001 ps of that mean, so the two
timers or two layouts can take different registers and move a
port-referenced slack by about 1 ps with no real change. Sub-picosecond
differences between the views and sign-off are therefore noise.

Placement and supplies
----------------------

The signal pins stand on the edges and at the places under Abstract and
pins. The floorplan places them from ``flow/pins_release_2_0.tcl``, and ``make
check-pins`` (part of ``make own-checks``) compares the final layout with that
list. The abstract closes every layer over the block, so the top routes
around it. Signals inside use M2 to M7. VDD and VSS are pins on the block's
M9 straps, the VDD straps centred at x = 7.02 to 131.22 um and the VSS straps
at 9.72 to 128.52 um (Supplies). The top's grid must land on them.

The specification allows a static drop of 3% of 0.70 V (21.0 mV) on each
rail, counted from the chip's supply to the cells, so the block's own drop
and the chip's grid share it. Sign-off computes the block's drop at the
typical corner (0.70 V, 25 C) from the average current of the workload's
full-load window at the grade's clock, with every M9 pin shape of each rail
held at an ideal supply. The register files draw their current at their own
pins, from their Liberty power and the grade's estimate for each register
file, so the figures rest on estimates for the register files. The block's
budget on each rail is release 1.5's drop, and the chip's grid has the rest
(table under Supplies). In both grades the worst drop on VDD is in the
Gram register file ``u_sram_gram0`` (at 8.5, 95.664 um), and on VSS at the
input buffer ``input2196`` (4.563, 76.68 um) by the west edge.

The chip's grid carries more current to the block in the faster grade, and
its drop rises in the same proportion. A chip that runs the block at
1.25 GHz must hold its grid's drop within the 800 ps share (8.2 mV on VDD and
7.9 mV on VSS) at the 800 ps current. Divided by the ratio of the two grades'
currents, that gives the drop that the grid may have at the 889 ps current,
and a grid that meets it serves both grades. The ratio is 1.111 in release
2.2 (83.60 against 75.24 mW), as in releases 1.5 to 2.1, which gives
8.2 / 1.111 = 7.4 mV on VDD and 7.9 / 1.111 = 7.1 mV on VSS.

The block draws 75.24 mW on the full-load window at 889 ps (107.5 mA at
0.70 V) and 83.60 mW at 800 ps (119.4 mA), of which the register files take
45.77 and 50.86 mW (their Liberty power and the grade's fixed figures) and
the standard cells the rest. Over the die of 15,998.3 um2 that is 4.70 and
5.23 W/mm2 on average (release 2.0: 5.97 and 6.63 W/mm2). The
top's grid should land on every M9 strap of both rails, since the block's
drop was found with all of them fed.

Clocks
------

``clk`` runs at 889 ps in the 1.125 GHz grade and at 800 ps in the 1.25 GHz
grade. ``ring_clk`` runs at 10 ns in both, asynchronous to ``clk``. The tree
is the same in both grades. In sign-off's measure it brings ``clk`` to the
port registers 215 ps after the block's pin at SS, 159 ps at TT and 127 ps at
FF on average, and every port register's clock lies within 10.6 ps of that
mean at SS. Its skew within the compute domain is 28.6 ps, and its slew is at
most 24.3 ps at TT. The project's own check (``make own-checks``), which also
counts the register files' clock pins, reads a skew of 33.6, 26.5 and 25.7 ps
at SS, TT and FF against the specification's 80 ps. The register-file clock
pins behind the ten port gates are balanced by delay buffers beside the
gates against the registers nearest each pin. The port budgets were
judged from the tree's mean arrival, and the models' arcs start at the
block's ``clk`` pin, so they carry that insertion. The top's tree should
deliver ``clk`` to the block's pin early enough for its own registers that
face these ports.

The block's own functional margins are given under Speed grades and Hold
and spares. In the shift mode setup is +428.0, +544.8 and +608.1 ps at SS,
TT and FF in sign-off's whole runs, and hold is the same as in the
functional mode. The hold repair
on the routed database keeps 10 ps of hold at every corner on the flow's own
extraction, to leave at least +8 ps at FF in sign-off's, which is the margin
that chip-level flat timing can use.

Each residual-file entry of each lane and each estimate-file entry has a clock
gate of its own (144 in all), placed behind its unit's root gate and enabled
by the entry's write. These gates are leaves of the block's tree and need
nothing from the top. The ten register-file port gates (Release 2.1 against
release 2.0) stand with the root gates by the clock pin. The registered stall
is held in five copies that load the same value: one for each of the four
root clock gates (lanes, update unit, output unit, and the read clocks of the
Gram, matched-filter and priors register files) and one for the sequencer's
own enables. No register therefore drives the whole block in one cycle, at
either grade.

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
flip-flops in all, as the layout's chain report gives them. The shift
simulation of the routed netlist through every chain is part of ``make
own-checks``, and passes. The chains are stitched at global placement, before
the spares are placed, and the netlist is new in release 2.0, so test
patterns are generated for it (the netlists of releases 2.1 and 2.2 are new
again). The 51 spare flip-flops are on no chain. The
spares' inputs are tied and their outputs open, so their faults cannot be
tested and a fault count should leave them out. ``scan_en`` is held low in
functional mode, and each ``scan_out`` is then low. Each clock gate's test
enable is ``scan_en``, the entry gates' included, so the shift opens every
gate. The shift mode runs both clocks at 10 ns in both grades. The two
flip-flops of the port reset synchronizer have an asynchronous clear and are
not on a chain.

Spare cells
-----------

Once the chip's base layers are made, a late change to the block can only be
wired in metal, with cells that are already placed. The layout carries spare
cells for such a change. A change that uses them keeps the base layers, that
is the front-end layers and the place of every cell, and alters metal and
vias only.

The spares stand in 51 groups of 16 LVT cells, 816 cells in all (release
2.0 also had 51 groups and release 2.1 had 50). The rule is release 2.0's,
and its global placement gives 21 tiles the second group, as release 2.0's
did, where release 2.1's gave 20. Each group holds the cells below, its own
tie cells hold all of its inputs, and every output is open. The 51 groups
have 1,836 input pins on 102 tie nets and 714 open outputs.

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
column and row take the remainder, which gives 6 by 5 tiles (``x0`` to
``x5``, ``y0`` to ``y4``), the last column 28.52 um wide and the last row
28 um tall. Release 1.5's larger core had 7 by 6. A group is placed in each
of the 30 tiles, since the rows of every tile cover at least half of it, and
another in each of the 21 tiles where global placement put at least 16
registers of the output unit, the results port, the sequencer, the stager,
the priors port, the ring or the update unit, because control and result
formatting are where late changes are likeliest. Each group stands in three
abutted rows on the legal sites nearest the centre of its tile (the second
group 6 um down and left of it), clear of taps and macros. The 10 groups
within 25 um of the centre of the output unit's registers or of the results
port's hold the 24 gates of a symmetric clip on four 12-bit estimate fields
of the results port, so the spare stage added no group for that case.

The combinational spares and the tie cells are ``dont_touch``, and every
spare has the placement status FIRM (FIXED in the DEF). The spare flip-flops
are not ``dont_touch``, because that would stop the clock tree builder. The
spare check of ``make own-checks`` holds every spare to the place and
orientation that the spare stage gave it and counts the spare flip-flops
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
database. On release 2.2's layout each of the 1,836 spare input pins has an
access point (``make views`` at commit f435953). The output pins are on no
net, so the analysis leaves them out.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

Release 2.2 uses no spare. All 51 groups are whole, so 816 spares are left
for a later change: 714 gates and flip-flops and the 102 tie cells.
``mud_spares.csv`` marks every spare ``free``.

In the netlist and in the chip's timing the spares are tied cells with open
outputs. They load no functional net, no constraint names them, and they
start and end no timing path. The clock pins of the 51 spare flip-flops are
tied low and unclocked by design, so a chip-level check of unclocked
registers lists these 51 ``CLK`` pins (``spare_*_flop/CLK``). Each spare
flip-flop is ``SDFHx1``, the block's own scan flip-flop, so a change that
uses one can also splice it into the nearest scan chain in metal. In the
power reports of release 2.1's whole runs the 50 spares drew 1.0 uW, their
leakage; release 2.2's were not read for the spares.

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
