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
Floorplan).

``make risk-report`` (``flow/risk_report.tcl``, ``mk/risks.mk``) measures all
four in one timing session on the routed layout, at the slow corner (SS),
with the functional constraints, 27 ps of setup uncertainty, the 5% derates,
propagated clocks and the slow-corner SPEF that ``make spef`` writes. Port
delays count from the tree's mean arrival at the slow corner. Each table below
is one of the report's files in ``build/flow/reports/risks/``, pasted from its
``.rst`` copy. The same folder holds ``summary.txt``, ``recurrence_paths.txt``
with the start and end of each stage's worst path, and ``broadcast_nets.txt``
with the routed length, loads and lanes of every net of the broadcast.

The layout is the one that ``make gds`` built at commit f10fde0, and it has
not changed since. The parasitics and the report are those of commit b94b527.
``flow/spef.tcl``, the script of ``make spef``, has OpenROAD extract the
parasitics from the routed DEF with the settings of sign-off's own
extraction, so they equal sign-off's (*mud: integration notes*, Parasitics).
The report ran with 4 threads, and its summary read::

    layout build/flow/final.odb, parasitics build/flow/views/mud_slow.spef, slow corner (SS), commit b94b527
    recurrence: worst slack of the loop +50.3 ps, of the stages' registers +44.9 ps, whole design +30.9 ps, met
    broadcast: 8 lanes, worst slack into a lane copy +539.5 ps, buffer depth 2, 300 nets of 6,355.5 um, longest 235.4 um, met
    stall: 64 endpoints, 4 root clock gates, worst slack +304.3 ps, buffer depth 2, met
    root clock gates: 4, compute-domain skew 60.7 ps over 10,279 sinks from u_output.digit_valid$_SDFF_PP0_/CLK (u_gate_output.u_cell) to u_sram_gram2.u_macro/wclk (ungated), met

The earlier version of this record used the router's extraction, which reads
about 11% more capacitance on the same layout, and gave +39.9 ps for the
loop's worst slack (now +50.3 ps), +36.4 ps at the stages' registers (now
at +44.9 ps), +27.2 ps for the whole design (now +30.9 ps), +297.1 ps for the
stall (now +304.3 ps) and a skew of 59.3 ps (now 60.7 ps).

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
     - +539.5
     - +352.7
   * - 2
     - product stage 1
     - 800
     - +50.3
     - +44.9
   * - 3
     - product stage 2
     - 576
     - +106.3
     - +106.3
   * - 4
     - residual file and lane output
     - 2,880
     - +142.3
     - +94.6
   * - 5
     - update input
     - 36
     - +490.0
     - +212.4
   * - 6
     - scale stage 1
     - 106
     - +77.3
     - +64.5
   * - 7
     - scale stage 2
     - 56
     - +105.4
     - +105.4
   * - 8
     - update result
     - 104
     - +84.1
     - +84.1
   * - 9
     - broadcast register
     - 26
     - +468.4
     - +409.7

The complex multiply of stage 2 is the tightest stage. Its worst loop path,
from ``g_lane[0].u_lane.copy_i[10]$_DFFE_PP_`` to
``g_lane[0].u_lane.product_ii[24]$_DFFE_PP_``, keeps +50.3 ps, and its
registers see +44.9 ps from a start outside the loop, which the report does
not name. Stage 6, the scale multiply, likewise sees less at its registers
(+64.5 ps) than from the update input (+77.3 ps). Every worst path in
``recurrence_paths.txt`` starts and ends at a register, none at a register
file. The split of rounding and saturation between stages 7, 8 and 9 holds,
with +84.1 ps in stage 8. The whole design's worst slack is +30.9 ps, and the
report gives no path for it. It agrees with the SS setup slack of
``make view-slack`` on the same parasitics (+30.92 ps), which is 0.2 ps under
sign-off's (*mud: integration notes*, Parasitics).

Broadcast register to the lanes
-------------------------------

Each of the 26 broadcast bits leaves its register through one NOR2 that all
eight lanes share, then through one or two buffers, and reaches each lane's
copy register through an AO21 beside it, which forms the register's enable.
The nets of a lane are all the nets on its paths, the shared trunks included.
Its own nets serve no other lane.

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
     - +552.1
     - 2
     - 114
     - 5,732.6
     - 26
     - 13.1
     - 235.4
   * - 1
     - 26
     - +546.6
     - 2
     - 114
     - 5,736.3
     - 26
     - 16.8
     - 235.4
   * - 2
     - 26
     - +539.5
     - 2
     - 114
     - 5,762.4
     - 26
     - 42.9
     - 235.4
   * - 3
     - 26
     - +543.0
     - 2
     - 114
     - 5,745.1
     - 26
     - 25.7
     - 235.4
   * - 4
     - 26
     - +554.8
     - 2
     - 106
     - 4,843.9
     - 26
     - 16.0
     - 235.4
   * - 5
     - 26
     - +559.9
     - 2
     - 106
     - 4,847.2
     - 26
     - 19.4
     - 235.4
   * - 6
     - 26
     - +552.0
     - 2
     - 106
     - 4,842.4
     - 26
     - 14.6
     - 235.4
   * - 7
     - 26
     - +552.1
     - 2
     - 106
     - 4,849.7
     - 26
     - 21.9
     - 235.4
   * - all
     - 208
     - +539.5
     - 2
     - 300
     - 6,355.5
     - 208
     - 170.4
     - 235.4

Nearly all of the wire (6,185 um in 92 nets) lies in the trunks that cross
the die to several lanes. The longest, 235.4 um, is a buffer's net with eight
loads. The worst path, from ``u_update.broadcast_q[2]$_DFFE_PP_`` into
``g_lane[2].u_lane.copy_q[2]$_DFFE_PP_``, keeps +539.5 ps, so the
distribution leaves more than half of the cycle unused.

Stall register to the clock gates and enables
---------------------------------------------

The stall register (``u_sequencer.stall``) reaches 64 timing endpoints. Its
pipeline enables are the enable pins of 27 fine-grained clock gates and the
data inputs of 32 registers of the sequencer's delay line (``line_*``). The
last endpoint is the scan input of the next register in its chain
(``u_ring.applied[22]``), which is timed although ``scan_en`` is held low.

.. list-table::
   :header-rows: 1

   * - endpoints
     - pins
     - worst slack (ps)
     - buffer depth
   * - u_gate_lanes.u_cell
     - 1
     - +304.3
     - 2
   * - u_gate_output.u_cell
     - 1
     - +410.9
     - 1
   * - u_gate_read.u_cell
     - 1
     - +304.3
     - 2
   * - u_gate_update.u_cell
     - 1
     - +304.4
     - 2
   * - clock gates of pipeline registers
     - 27
     - +487.8
     - 2
   * - pipeline registers
     - 32
     - +450.8
     - 2
   * - registers, pin SI
     - 1
     - +713.1
     - 1
   * - all
     - 64
     - +304.3
     - 2

The root clock gates are the tightest endpoints. They take the clock at the
root (28.3 to 28.4 ps), while the stall register sits on the ungated tree,
whose sinks see the clock at 234.0 ps at the earliest. The gates' enable check
therefore gives more than 200 ps of the cycle to the tree's insertion delay
and still keeps +304.3 ps.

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
     - 75.7
     - 5.5
     - 5.4
     - 28.3
   * - u_gate_output.u_cell
     - 75.7
     - 5.8
     - 5.6
     - 28.4
   * - u_gate_read.u_cell
     - 75.7
     - 6.1
     - 5.9
     - 28.4
   * - u_gate_update.u_cell
     - 75.7
     - 6.3
     - 6.2
     - 28.4

The four gates stand stacked on the die's vertical centre line (75.65 um),
within about 6 um of the clock pin. The sinks of ``clk`` are those of the skew
check (``make check-skew``): register clock pins and the register files' read
and write clock pins. A sink belongs to a gate's branch when it is reached
from the gate's output through buffers, inverters and clock gates, and to the
ungated branch otherwise. Arrivals are late rise arrivals with the derates.
"Skew without it" is the spread of all sinks but that branch's.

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
     - 234.0
     - 247.5
     - 269.1
     -
     - 35.1
     - 44.2
     - 16.5
   * - u_gate_lanes.u_cell
     - 5,104
     - 213.6
     - 220.8
     - 225.8
     - -26.7
     - 12.3
     - 60.7
     - 0.0
   * - u_gate_output.u_cell
     - 342
     - 208.4
     - 211.0
     - 231.9
     - -36.5
     - 23.4
     - 55.5
     - 5.1
   * - u_gate_read.u_cell
     - 6
     - 240.7
     - 246.2
     - 252.6
     - -1.3
     - 11.9
     - 60.7
     - 0.0
   * - u_gate_update.u_cell
     - 2,311
     - 214.4
     - 220.9
     - 224.2
     - -26.6
     - 9.8
     - 60.7
     - 0.0
   * - all of clk
     - 10,279
     - 208.4
     - 227.1
     - 269.1
     -
     - 60.7
     -
     -

The skew is 60.7 ps, 19.3 ps under the specification's limit. The gated
branches of the lanes and the update unit arrive about 27 ps before the
ungated branch on average and add nothing to the skew. The output unit's
branch holds the earliest sink (``u_output.digit_valid$_SDFF_PP0_/CLK``,
208.4 ps) and adds 5.1 ps. The read clocks of the six register files behind
``u_gate_read`` arrive with the ungated branch (1.3 ps earlier on average).
The ungated branch sets the rest. Its own spread is 35.1 ps, and it holds the
latest sink, the write clock of Gram 2 in the north-east corner
(``u_sram_gram2.u_macro/wclk``, 269.1 ps). Without it the gated branches span
44.2 ps.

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
when both runs fail for those reasons. Its output at commit f10fde0, with the
router's extraction and the folder shortened::

    Error: no parasitics: .../case/missing.spef is missing or empty (make spef writes it)
    Error: _007624_ has no routed wire
    the risk report fails without parasitics and without routed wires, as it must

Not checked
-----------

Only the slow corner is timed, and only setup. Hold at SS and FF, the other
corners and crosstalk are left to sign-off, whose timing is the reference.
``make risk-report-case`` was not run again with OpenROAD's parasitics. The
failures on a missing stage register, stall register or root clock gate are in
the script but were not exercised, since the layout has them all. A negative
slack or too large a skew was seen to fail only with the skew limit lowered to
50 ps in a copy of the script outside the repository. No figure above rests on
the register files' timing views. Their clock pins enter the skew only through
the arrival of the tree.
