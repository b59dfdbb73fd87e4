Known risks on the routed layout
================================

Four parts of the design carry its known timing risks. The Gauss-Seidel
recurrence must close in nine register stages, one per interleaved
subcarrier, from the broadcast register through the lanes and the update unit
back to it (*mud: design plan and specification*, Schedule, Recurrence). The
broadcast register drives the copy registers of all eight lanes, which fill
the four quadrants between the Gram register files. The stall is registered
once and must reach the four root clock gates and every pipeline enable in the
next cycle (Flow control and stall). The root clock gates stand at the south
end of the centre column by the clock pin, and their branches must keep the
skew within the compute domain under the specification's 80 ps (Clocking,
Floorplan). In release 1.1 the branches of the lanes and the update unit also
carry the clock gates of the residual-file and estimate-file entries (72 each),
behind their root gates.

``make risk-report`` (``flow/risk_report.tcl``, ``mk/risks.mk``) measures all
four in one timing session on the routed layout, at the slow corner (SS),
with the functional constraints, 27 ps of setup uncertainty, the 5% derates,
propagated clocks and the slow-corner SPEF that ``make spef`` writes. Port
delays count from the tree's mean arrival at the slow corner. Each table below
is one of the report's files in ``build/flow/reports/risks/``, pasted from its
``.rst`` copy. The same folder holds ``summary.txt``, ``recurrence_paths.txt``
with the start and end of each stage's worst path, and ``broadcast_nets.txt``
with the routed length, loads and lanes of every net of the broadcast.

The layout is that of release 1.1, which ``make gds`` built from the flow at
commit 746786e. It contains the entry clock gates that synthesis has inserted
since commit 3da3e6b, and its hold repair may use the delay cells. The flow
has not changed since. ``flow/spef.tcl``, the script of ``make spef``, has
OpenROAD extract the parasitics from the routed DEF with the settings of
sign-off's own extraction, so they equal sign-off's (*mud: integration
notes*, Parasitics). The report ran at commit b6e4013 with 4 threads. The
working tree then differed from that commit only in the placement picture,
which the report does not read. Its summary read::

    layout build/flow/final.odb, parasitics build/flow/views/mud_slow.spef, slow corner (SS), commit b6e4013 with changes in the working tree
    recurrence: worst slack of the loop +40.5 ps, of the stages' registers +34.0 ps, whole design +34.0 ps, met
    broadcast: 8 lanes, worst slack into a lane copy +519.1 ps, buffer depth 2, 311 nets of 6,346.7 um, longest 138.7 um, met
    stall: 43 endpoints, 4 root clock gates, worst slack +329.2 ps, buffer depth 1, met
    root clock gates: 4, compute-domain skew 61.2 ps over 10,279 sinks from u_output.digit_product[3][11]$_DFFE_PP_/CLK (u_gate_output.u_cell) to u_sram_mf.u_macro/wclk (ungated), met

The recurrence closes in its nine stages, with a worst slack of +40.5 ps on
the loop and of +34.0 ps at the stages' registers from any start. The stall
reaches all four root clock gates and every pipeline enable in the next cycle,
with +329.2 ps at worst. The skew within the compute domain is 61.2 ps.

Changes from release 1.0
------------------------

The release 1.0 figures are those of the same report at commit b94b527 on the
layout that ``make gds`` built at commit f10fde0. The script, the constraints
and the extraction are the same in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - worst slack of the loop (ps)
     - +50.3 (stage 2)
     - +40.5 (stage 3)
   * - worst slack at the stages' registers (ps)
     - +44.9
     - +34.0
   * - worst slack of the whole design (ps)
     - +30.9
     - +34.0
   * - worst slack into a lane copy (ps)
     - +539.5
     - +519.1
   * - longest broadcast net (um)
     - 235.4
     - 138.7
   * - stall endpoints
     - 64
     - 43
   * - stall worst slack (ps)
     - +304.3
     - +329.2
   * - stall buffer depth
     - 2
     - 1
   * - skew within the compute domain (ps)
     - 60.7
     - 61.2

The loop lost 9.8 ps, and its tightest stage moved from the first to the
second product stage. The stall reaches fewer endpoints because the registers
of the sequencer's delay line and the Gram read address, 185 in both
releases, now sit behind 6 fine-grained clock gates instead of 27. The lanes'
and the update unit's branches now arrive with the ungated branch instead of
about 27 ps before it, and the skew grew by 0.5 ps.

Recurrence
----------

Each stage is timed twice: from the registers of the stage before it, which is
the recurrence itself, and into its registers from any start. The register
sets hold the data registers of each stage only, so stages 1, 3, 5 and 8
count fewer registers than the placement record (``runs/place.rst``), whose
patterns also took the index and control registers that travel beside the
data.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registers
     - from stage before (ps)
     - any path (ps)
   * - 1
     - lane copy
     - 208
     - +519.1
     - +328.5
   * - 2
     - product stage 1
     - 800
     - +44.4
     - +34.0
   * - 3
     - product stage 2
     - 576
     - +40.5
     - +40.5
   * - 4
     - residual file and lane output
     - 2,880
     - +127.9
     - +78.3
   * - 5
     - update input
     - 36
     - +494.3
     - +337.0
   * - 6
     - scale stage 1
     - 106
     - +53.3
     - +37.0
   * - 7
     - scale stage 2
     - 56
     - +78.9
     - +78.9
   * - 8
     - update result
     - 104
     - +106.1
     - +106.1
   * - 9
     - broadcast register
     - 26
     - +482.0
     - +231.3

The second stage of the complex multiply (stage 3) is the tightest stage of
the loop. Its worst path, from ``g_lane[2].u_lane.product_qi[0]$_DFFE_PP_``
to ``g_lane[2].u_lane.final_q[17]$_DFFE_PP_``, keeps +40.5 ps, and no start
outside the loop does worse at its registers. Stage 2 keeps +44.4 ps from the
lane copies, but its registers see +34.0 ps from a start outside the loop,
which the report does not name. A query with the report's settings finds
that path from the lane's Gram data register
(``g_lane[2].u_lane.gram_i[1]$_DFFE_PP_``) to
``g_lane[2].u_lane.product_ii[22]$_DFFE_PP_``, and it is also the whole
design's worst path (+34.0 ps). Stage 6, the scale multiply, likewise sees
less at its registers (+37.0 ps) than from the update input (+53.3 ps). Every
worst path in ``recurrence_paths.txt`` starts and ends at a register, none at
a register file. The split of rounding and saturation between stages 7, 8 and
9 holds, with +106.1 ps in stage 8.

Broadcast register to the lanes
-------------------------------

Each of the 26 broadcast bits leaves its register through one NOR2 that all
eight lanes share, then through one buffer to lanes 0, 1, 4 and 5 and through
a second buffer to lanes 2, 3, 6 and 7 in the southern quadrants. It reaches
each lane's copy register through an AO21 beside it, which forms the
register's enable. The nets of a lane are all the nets on its paths, the
trunks common to several lanes included. Its own nets serve no other lane.

.. list-table::
   :header-rows: 1

   * - lane
     - copy registers
     - worst slack (ps)
     - buffer depth
     - nets
     - wire (um)
     - own nets
     - own wire (um)
     - longest net (um)
   * - 0
     - 26
     - +562.7
     - 1
     - 103
     - 3,391.8
     - 26
     - 19.0
     - 138.7
   * - 1
     - 26
     - +562.1
     - 1
     - 103
     - 3,396.2
     - 26
     - 23.4
     - 138.7
   * - 2
     - 26
     - +519.1
     - 2
     - 125
     - 5,828.8
     - 26
     - 36.4
     - 138.7
   * - 3
     - 26
     - +519.3
     - 2
     - 125
     - 5,815.8
     - 26
     - 23.4
     - 138.7
   * - 4
     - 26
     - +570.7
     - 1
     - 103
     - 3,392.5
     - 26
     - 19.8
     - 138.7
   * - 5
     - 26
     - +607.0
     - 1
     - 99
     - 3,037.7
     - 26
     - 16.2
     - 138.7
   * - 6
     - 26
     - +527.4
     - 2
     - 125
     - 5,812.0
     - 26
     - 19.6
     - 138.7
   * - 7
     - 26
     - +525.2
     - 2
     - 125
     - 5,837.8
     - 26
     - 45.3
     - 138.7
   * - all
     - 208
     - +519.1
     - 2
     - 311
     - 6,346.7
     - 208
     - 203.1
     - 138.7

Nearly all of the wire (6,143.6 um in 103 nets) lies in the trunks that cross
the die to several lanes. The longest, 138.7 um, is the net of one bit's
first buffer, whose five loads are the AO21 gates of lanes 0, 1, 4 and 5 and
the second buffer. The worst path, from ``u_update.broadcast_i[2]$_DFFE_PP_`` into
``g_lane[2].u_lane.copy_i[2]$_DFFE_PP_``, keeps +519.1 ps, so the
distribution leaves more than half of the cycle unused.

Stall register to the clock gates and enables
---------------------------------------------

The stall register (``u_sequencer.stall``) reaches 43 timing endpoints.
Besides the four root clock gates, its pipeline enables are the enable pins of
6 fine-grained clock gates and the data inputs of 32 registers of the
sequencer's delay line (``line_*``). The six gates hold the rest of the delay
line (``line_entry``, ``line_add_address``, ``line_prior_address`` and the
like) and the Gram read address (``gram_raddr``). The last endpoint is the
scan input of the next register in its chain
(``u_sequencer.entry_pointer[1]``), which is timed although ``scan_en`` is
held low.

.. list-table::
   :header-rows: 1

   * - endpoints
     - pins
     - worst slack (ps)
     - buffer depth
   * - u_gate_lanes.u_cell
     - 1
     - +329.2
     - 1
   * - u_gate_output.u_cell
     - 1
     - +329.2
     - 1
   * - u_gate_read.u_cell
     - 1
     - +329.4
     - 1
   * - u_gate_update.u_cell
     - 1
     - +329.4
     - 1
   * - clock gates of pipeline registers
     - 6
     - +546.8
     - 0
   * - pipeline registers
     - 32
     - +430.1
     - 1
   * - registers, pin SI
     - 1
     - +666.1
     - 0
   * - all
     - 43
     - +329.2
     - 1

None of the 144 entry clock gates is among the endpoints. The report counts
only six clock gates besides the root gates, and a fanout query with the
report's settings finds that these six clock the sequencer's registers named
above. The entry gates sit behind the root gates of the lanes and the update
unit, so the stall stops them through those gates. Their enables are the
write decode of the valid and index registers of the stage that writes the
entry (``final_valid`` and ``final_index`` in each lane, ``result_index``,
``result_layer``, ``result_mean`` and ``result_update`` in the update unit),
and none of them starts at the stall register. The same query gives the entry
gates' enables +219.4 ps at worst.

The root clock gates are the tightest endpoints. They take the clock at the
root (29.3 to 29.5 ps), while the stall register sits on the ungated branch,
whose sinks see the clock at 233.9 ps at the earliest. The gates' enable check
therefore gives more than 200 ps of the cycle to the tree's insertion delay
and still keeps +329.2 ps, through one buffer.

Root clock gates
----------------

.. list-table::
   :header-rows: 1

   * - gate
     - x (um)
     - y (um)
     - from clk pin (um)
     - arrival at gate (ps)
   * - u_gate_lanes.u_cell
     - 75.6
     - 5.0
     - 4.8
     - 29.3
   * - u_gate_output.u_cell
     - 75.2
     - 5.8
     - 6.1
     - 29.4
   * - u_gate_read.u_cell
     - 75.8
     - 6.3
     - 6.3
     - 29.5
   * - u_gate_update.u_cell
     - 76.3
     - 6.1
     - 6.5
     - 29.5

The four gates stand together within 0.7 um of the die's vertical centre line
(75.65 um) and within 6.5 um of the clock pin. The sinks of ``clk`` are those
of the skew check (``make check-skew``): register clock pins and the register
files' read and write clock pins. A sink belongs to a gate's branch when it is
reached from the gate's output through buffers, inverters and clock gates, and
to the ungated branch otherwise, so the entry gates' registers count in the
branches of the lanes and the update unit. Arrivals are late rise arrivals
with the derates. "Skew without it" is the spread of all sinks but that
branch's.

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
     - mean against ungated (ps)
     - spread (ps)
     - skew without it (ps)
     - share of the skew (ps)
   * - ungated
     - 2,516
     - 233.9
     - 252.0
     - 276.2
     -
     - 42.3
     - 46.6
     - 14.7
   * - u_gate_lanes.u_cell
     - 5,104
     - 243.6
     - 251.2
     - 261.5
     - -0.8
     - 18.0
     - 61.2
     - 0.0
   * - u_gate_output.u_cell
     - 342
     - 215.0
     - 217.6
     - 238.9
     - -34.4
     - 23.9
     - 42.3
     - 19.0
   * - u_gate_read.u_cell
     - 6
     - 239.6
     - 243.6
     - 249.6
     - -8.4
     - 10.0
     - 61.2
     - 0.0
   * - u_gate_update.u_cell
     - 2,311
     - 240.5
     - 246.8
     - 253.5
     - -5.2
     - 12.9
     - 61.2
     - 0.0
   * - all of clk
     - 10,279
     - 215.0
     - 249.3
     - 276.2
     -
     - 61.2
     -
     -

The skew is 61.2 ps, 18.8 ps under the specification's limit. The branches of
the lanes and the update unit arrive 0.8 and 5.2 ps before the ungated branch
on average and add nothing to the skew. The output unit's branch arrives
34.4 ps early on average and holds the earliest sink
(``u_output.digit_product[3][11]$_DFFE_PP_/CLK``, 215.0 ps), so it adds the
largest share, 19.0 ps. The read clocks of the six register files behind
``u_gate_read`` arrive 8.4 ps before the ungated branch on average. The
ungated branch spreads over 42.3 ps and holds the latest sink, the write clock
of the matched-filter register file in the middle of the west side
(``u_sram_mf.u_macro/wclk``, 276.2 ps), which adds 14.7 ps. Without it the
gated branches span 46.6 ps.

Regenerating the tables
-----------------------

The layout may change before release. ``make risk-report`` runs again on the
layout in ``build/flow`` after ``make gds`` and extracts the parasitics first
where ``make spef`` has not. It rewrites the ``.txt`` and ``.rst`` files, and
each ``.rst`` file replaces its table above (``recurrence``, ``broadcast``,
``stall``, ``clock_gates`` and ``clock_branches``, in order). The first line
of ``summary.txt`` names the layout, the SPEF and the commit.

The report fails, and writes no summary, when the layout or the SPEF is
missing, when the SPEF is older than the layout, when no register of a stage,
no lane copy, no stall register or no root clock gate is found, when a copy
register or a stall endpoint has no timed path, or when a net on a broadcast
path has no routed wire. It also fails, after writing every table, when a
slack is negative or the skew exceeds 80 ps. ``make risk-report-case`` runs
it without parasitics and on the globally routed database, and passes only
when both runs fail for those reasons. Its output at commit b6e4013 on the
release 1.1 layout, with the folder shortened::

    Error: no parasitics: .../case/missing.spef is missing or empty (make spef writes it)
    Error: _07776_ has no routed wire
    the risk report fails without parasitics and without routed wires, as it must

Not checked
-----------

Only the slow corner is timed, and only setup. Hold at SS and FF, the other
corners and crosstalk are left to sign-off, whose timing is the reference.
The whole design's worst slack on the release 1.1 layout was not compared with
``make view-slack`` or with sign-off's timing. The failures on a missing stage
register, stall register or root clock gate are in the script but were not
exercised, since the layout has them all. A negative slack or too large a
skew was seen to fail only on the release 1.0 layout, with the skew limit
lowered to 50 ps in a copy of the script outside the repository. The
registers behind the stall's six clock gates, the sources and slack of the
entry gates' enables, the start of the whole design's worst path and the
release 1.0 count of 185 registers come from queries with the report's
settings outside the repository, not from the report. The loss of 65.8 ps in
stage 3 against release 1.0 (+106.3 ps) was not traced to a cause. No figure
above rests on the register files' timing views. Their clock pins enter the
skew only through the arrival of the tree.
