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
propagated clocks and the routed parasitics of the slow-corner SPEF that
``make spef`` writes. Port delays count from the tree's mean arrival at the
slow corner. Each table below is one of the report's files in
``build/flow/reports/risks/``, pasted from its ``.rst`` copy. The same folder
holds ``summary.txt``, ``recurrence_paths.txt`` with the start and end of
each stage's worst path, and ``broadcast_nets.txt`` with the routed length,
loads and lanes of every net of the broadcast.

The layout is the one that ``make gds`` built at commit f10fde0. Its
parasitics were extracted by ``flow/spef.tcl``, the script of ``make spef``,
in 11 s. The report took 7 s with 4 threads, and its summary read::

    recurrence: worst slack of the loop +39.9 ps, of the stages' registers +36.4 ps, whole design +27.2 ps, met
    broadcast: 8 lanes, worst slack into a lane copy +536.5 ps, buffer depth 2, 300 nets of 6,355.5 um, longest 235.4 um, met
    stall: 64 endpoints, 4 root clock gates, worst slack +297.1 ps, buffer depth 2, met
    root clock gates: 4, compute-domain skew 59.3 ps over 10,279 sinks from u_output.first_i[12]$_DFFE_PP_/CLK (u_gate_output.u_cell) to u_sram_gram2.u_macro/wclk (ungated), met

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
     - +536.5
     - +348.0
   * - 2
     - product stage 1
     - 800
     - +39.9
     - +36.4
   * - 3
     - product stage 2
     - 576
     - +101.9
     - +101.9
   * - 4
     - residual file and lane output
     - 2,880
     - +135.2
     - +89.4
   * - 5
     - update input
     - 36
     - +485.5
     - +206.0
   * - 6
     - scale stage 1
     - 106
     - +69.4
     - +57.8
   * - 7
     - scale stage 2
     - 56
     - +99.7
     - +99.7
   * - 8
     - update result
     - 104
     - +78.4
     - +78.4
   * - 9
     - broadcast register
     - 26
     - +463.4
     - +404.2

The complex multiply of stage 2 is the tightest stage, at +39.9 ps from the
lane copy and +36.4 ps from the Gram entry registers, the multiply's other
operand. Stage 6 likewise sees +57.8 ps from the reciprocal register, the
other operand of the scale multiply. Every worst path in the table starts and
ends at a register, none at a register file. The split of rounding and
saturation between stages 7, 8 and 9 holds, with +78.4 ps in stage 8. The
whole design's worst path (+27.2 ps) is the priors port into
``u_prior_in.held[4]``. The flow's own figure on the same layout is +32.6 ps,
because its session holds both corners and takes another register as the
reference of the mean arrival, 5.2 ps earlier. Register paths agree to 0.03 ps
(+36.43 ps here, +36.40 ps in the flow's report of the final stage).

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
     - +548.2
     - 2
     - 114
     - 5,732.6
     - 26
     - 13.1
     - 235.4
   * - 1
     - 26
     - +543.0
     - 2
     - 114
     - 5,736.3
     - 26
     - 16.8
     - 235.4
   * - 2
     - 26
     - +536.5
     - 2
     - 114
     - 5,762.4
     - 26
     - 42.9
     - 235.4
   * - 3
     - 26
     - +539.5
     - 2
     - 114
     - 5,745.1
     - 26
     - 25.7
     - 235.4
   * - 4
     - 26
     - +553.5
     - 2
     - 106
     - 4,843.9
     - 26
     - 16.0
     - 235.4
   * - 5
     - 26
     - +558.4
     - 2
     - 106
     - 4,847.2
     - 26
     - 19.4
     - 235.4
   * - 6
     - 26
     - +550.4
     - 2
     - 106
     - 4,842.4
     - 26
     - 14.6
     - 235.4
   * - 7
     - 26
     - +550.3
     - 2
     - 106
     - 4,849.7
     - 26
     - 21.9
     - 235.4
   * - all
     - 208
     - +536.5
     - 2
     - 300
     - 6,355.5
     - 208
     - 170.4
     - 235.4

Nearly all of the wire (6,185 um in 92 nets) lies in the trunks that cross
the die to several lanes. The longest, 235.4 um, is a buffer's net with eight
loads. The worst path, into lane 2, takes 272 ps from the broadcast
register's clock edge to the copy register's input, so the distribution
leaves more than half of the cycle unused.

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
     - +297.1
     - 2
   * - u_gate_output.u_cell
     - 1
     - +410.0
     - 1
   * - u_gate_read.u_cell
     - 1
     - +297.2
     - 2
   * - u_gate_update.u_cell
     - 1
     - +297.2
     - 2
   * - clock gates of pipeline registers
     - 27
     - +480.2
     - 2
   * - pipeline registers
     - 32
     - +439.9
     - 2
   * - registers, pin SI
     - 1
     - +711.7
     - 1
   * - all
     - 64
     - +297.1
     - 2

The root clock gates are the tightest endpoints. They take the clock at the
root (28.5 ps), while the stall register sits on the ungated tree and its
clock arrives at 235.7 ps, so the gates' enable check gives more than 200 ps
of the cycle to the tree's insertion delay and still keeps +297.1 ps.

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
     - 28.5
   * - u_gate_output.u_cell
     - 75.7
     - 5.8
     - 5.6
     - 28.5
   * - u_gate_read.u_cell
     - 75.7
     - 6.1
     - 5.9
     - 28.5
   * - u_gate_update.u_cell
     - 75.7
     - 6.3
     - 6.2
     - 28.6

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
     - 233.2
     - 247.3
     - 268.1
     -
     - 34.9
     - 40.5
     - 18.7
   * - u_gate_lanes.u_cell
     - 5,104
     - 214.3
     - 221.9
     - 226.6
     - -25.3
     - 12.3
     - 59.3
     - 0.0
   * - u_gate_output.u_cell
     - 342
     - 208.9
     - 211.5
     - 232.2
     - -35.8
     - 23.3
     - 53.8
     - 5.4
   * - u_gate_read.u_cell
     - 6
     - 239.5
     - 243.7
     - 249.4
     - -3.5
     - 9.9
     - 59.3
     - 0.0
   * - u_gate_update.u_cell
     - 2,311
     - 214.3
     - 221.3
     - 224.7
     - -26.0
     - 10.4
     - 59.3
     - 0.0
   * - all of clk
     - 10,279
     - 208.9
     - 227.7
     - 268.1
     -
     - 59.3
     -
     -

The skew is 59.3 ps, the figure that the skew check measured at SS on the
layout of commit d904c81. The gated branches of the lanes and the update unit arrive about 25
ps before the ungated branch on average and add nothing to the skew. The
output unit's branch holds the earliest sink (208.9 ps) and adds 5.4 ps. The
read clocks of the six register files behind ``u_gate_read`` arrive with the
ungated branch (3.5 ps earlier on average). The ungated branch sets the rest:
its own spread is 34.9 ps, and it holds the latest sink, the write clock of
Gram 2 in the north-east corner (268.1 ps). Without it the gated branches span
40.5 ps.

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
when both runs fail for those reasons. Its output, with the folder shortened::

    Error: no parasitics: .../case/missing.spef is missing or empty (make spef writes it)
    Error: _007624_ has no routed wire
    the risk report fails without parasitics and without routed wires, as it must

Not checked
-----------

Only the slow corner is timed, and only setup. Hold at SS and FF, the other
corners and crosstalk are left to sign-off, whose extraction and timing are
the reference. The failures on a missing stage register, stall register or
root clock gate are in the script but were not exercised, since the layout
has them all. A negative slack or too large a skew was seen to fail only with
the skew limit lowered to 50 ps in a copy of the script outside the
repository. No figure above rests on the register files' timing views. Their
clock pins enter the skew only through the arrival of the tree.
