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

The layout is the final one of release 1.1, which ``make gds`` built at
commit 5b05fe1. It contains the entry clock gates that synthesis has inserted
since commit 3da3e6b, and its hold repair may use the delay cells. Its signal
pins stand at release 1.0's places (``flow/pins_release_1_0.tcl``, since
commit 30d3f75), and a register file clock pin that lies more than 20 um from
every register of its leaf net gets a leaf buffer of its own (since commit
5b05fe1). On this layout that applies to the write clocks of Gram 2 and
Gram 3. ``flow/spef.tcl``, the script of ``make spef``, has OpenROAD extract
the parasitics from the routed DEF with the settings of sign-off's own
extraction, so they equal sign-off's (*mud: integration notes*, Parasitics).
The report ran at commit 5b05fe1 with 4 threads, and a second run there gave
the same tables. The working tree of the second run differed from that commit
only in documents and run records, which the report does not read. Its
summary read::

    layout build/flow/final.odb, parasitics build/flow/views/mud_slow.spef, slow corner (SS), commit 5b05fe1 with changes in the working tree
    recurrence: worst slack of the loop +45.2 ps, of the stages' registers +33.1 ps, whole design +33.1 ps, met
    broadcast: 8 lanes, worst slack into a lane copy +523.6 ps, buffer depth 2, 299 nets of 6,262.8 um, longest 239.1 um, met
    stall: 43 endpoints, 4 root clock gates, worst slack +316.3 ps, buffer depth 1, met
    root clock gates: 4, compute-domain skew 61.7 ps over 10,279 sinks from u_output.digit_product[3][12]$_DFFE_PP_/CLK (u_gate_output.u_cell) to u_sram_res.u_macro/rclk (ungated), met

The recurrence closes in its nine stages, with a worst slack of +45.2 ps on
the loop and of +33.1 ps at the stages' registers from any start. The stall
reaches all four root clock gates and every pipeline enable in the next cycle,
with +316.3 ps at worst. The skew within the compute domain is 61.7 ps.

An earlier version of this record measured the first candidate of release
1.1, whose layout ``make gds`` built at commit 746786e with 255 of the 320
signal pins moved. Its figures are superseded and kept here for history only.
The same report at commit b6e4013 gave +40.5 ps on the loop (stage 3),
+34.0 ps at the stages' registers and for the whole design, +519.1 ps into a
lane copy with a longest broadcast net of 138.7 um, +329.2 ps for the stall
and a skew of 61.2 ps.

Changes from release 1.0
------------------------

The release 1.0 figures are those of the same report at commit b94b527 on the
layout that ``make gds`` built at commit f10fde0. The release 1.1 figures are
those of the final layout above (report at commit 5b05fe1). The script, the
constraints and the extraction are the same in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - worst slack of the loop (ps)
     - +50.3 (stage 2)
     - +45.2 (stage 2)
   * - worst slack at the stages' registers (ps)
     - +44.9
     - +33.1
   * - worst slack of the whole design (ps)
     - +30.9
     - +33.1
   * - worst slack into a lane copy (ps)
     - +539.5
     - +523.6
   * - longest broadcast net (um)
     - 235.4
     - 239.1
   * - stall endpoints
     - 64
     - 43
   * - stall worst slack (ps)
     - +304.3
     - +316.3
   * - stall buffer depth
     - 2
     - 1
   * - skew within the compute domain (ps)
     - 60.7
     - 61.7

The loop lost 5.1 ps, and its tightest stage is still the first product
stage. The stall reaches fewer endpoints because the registers of the
sequencer's delay line and the Gram read address, 185 in both releases, now
sit behind 6 fine-grained clock gates instead of 27. The lanes' and the update
unit's branches now arrive 14.4 and 15.7 ps before the ungated branch instead
of about 27 ps, and the skew grew by 1.0 ps.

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
     - +523.6
     - +288.7
   * - 2
     - product stage 1
     - 800
     - +45.2
     - +33.1
   * - 3
     - product stage 2
     - 576
     - +49.5
     - +49.5
   * - 4
     - residual file and lane output
     - 2,880
     - +106.9
     - +46.9
   * - 5
     - update input
     - 36
     - +499.3
     - +295.9
   * - 6
     - scale stage 1
     - 106
     - +75.5
     - +59.6
   * - 7
     - scale stage 2
     - 56
     - +77.2
     - +77.2
   * - 8
     - update result
     - 104
     - +60.8
     - +60.8
   * - 9
     - broadcast register
     - 26
     - +487.7
     - +343.8

The first stage of the complex multiply (stage 2) is the tightest stage of
the loop. Its worst path, from ``g_lane[6].u_lane.copy_i[2]$_DFFE_PP_`` to
``g_lane[6].u_lane.product_ii[17]$_DFFE_PP_``, keeps +45.2 ps. Its registers
see +33.1 ps from a start outside the loop, which the report does not name. A
query with the report's settings finds that path from the lane's Gram data
register (``g_lane[5].u_lane.gram_q[1]$_DFFE_PP_``) to
``g_lane[5].u_lane.product_qi[21]$_DFFE_PP_``, and it is also the whole
design's worst path (+33.1 ps). The ninth whole sign-off run (``signoff run
signoff/mud.toml --record`` at commit 5b05fe1) names the same path for its SS
setup slack and gives it +33.1 ps as well. Stage 3 keeps +49.5 ps, and no
start outside the loop does worse at its registers. Stage 4 keeps +106.9 ps
from stage 3, but its registers see +46.9 ps from a control register that
travels beside the data (``g_lane[5].u_lane.final_add$_SDFF_PP0_`` to
``g_lane[5].u_lane.residual_q[14]$_DFFE_PP_``). Stage 6, the scale multiply,
likewise sees less at its registers (+59.6 ps, from
``u_update.input_recip[3]$_DFF_P_``) than from the update input (+75.5 ps).
Every worst path in ``recurrence_paths.txt`` starts and ends at a register,
none at a register file. The split of rounding and saturation between stages
7, 8 and 9 holds, with +60.8 ps in stage 8.

Broadcast register to the lanes
-------------------------------

Each of the 26 broadcast bits leaves its register through one NOR2 that all
eight lanes share and reaches each lane's copy register through an AO21 beside
it, which forms the register's enable. Between the NOR2 and the AO21 gates the
bits are buffered in three ways:

- 13 bits have one buffer that drives all eight lanes.
- 6 bits have two buffers side by side, one for lanes 0, 1, 4 and 5 and one
  for lanes 2, 3, 6 and 7 in the southern quadrants.
- 7 bits have two buffers in series. The first drives one of these groups of
  four lanes and the second buffer, which drives the other group.

The nets of a lane are all the nets on its paths, the trunks common to several
lanes included. Its own nets serve no other lane.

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
     - +526.3
     - 2
     - 107
     - 4,999.0
     - 26
     - 17.9
     - 239.1
   * - 1
     - 26
     - +523.6
     - 2
     - 107
     - 5,003.3
     - 26
     - 22.2
     - 239.1
   * - 2
     - 26
     - +540.4
     - 2
     - 108
     - 5,099.8
     - 26
     - 30.1
     - 239.1
   * - 3
     - 26
     - +540.7
     - 2
     - 108
     - 5,094.4
     - 26
     - 24.7
     - 239.1
   * - 4
     - 26
     - +534.4
     - 2
     - 107
     - 5,003.9
     - 26
     - 22.8
     - 239.1
   * - 5
     - 26
     - +539.5
     - 2
     - 107
     - 5,005.6
     - 26
     - 24.4
     - 239.1
   * - 6
     - 26
     - +548.4
     - 2
     - 108
     - 5,084.4
     - 26
     - 14.6
     - 239.1
   * - 7
     - 26
     - +554.9
     - 2
     - 108
     - 5,092.1
     - 26
     - 22.3
     - 239.1
   * - all
     - 208
     - +523.6
     - 2
     - 299
     - 6,262.8
     - 208
     - 179.1
     - 239.1

Nearly all of the wire (6,083.7 um in 91 nets) lies in the trunks that cross
the die to several lanes. The longest, 239.1 um, is the net of the single
buffer of one bit (``u_update.broadcast_q[3]``), whose eight loads are the
AO21 gates of all eight lanes. The worst path, from
``u_update.broadcast_i[2]$_DFFE_PP_`` into
``g_lane[1].u_lane.copy_i[2]$_DFFE_PP_``, passes both buffers of its bit and
keeps +523.6 ps, so the distribution leaves more than half of the cycle
unused.

Stall register to the clock gates and enables
---------------------------------------------

The stall register (``u_sequencer.stall``) reaches 43 timing endpoints.
Besides the four root clock gates, its pipeline enables are the enable pins of
6 fine-grained clock gates and the data inputs of 32 registers of the
sequencer's delay line (``line_*``). The six gates hold the rest of the delay
line (``line_entry``, ``line_add_address``, ``line_prior_address`` and the
like) and the Gram read address (``gram_raddr``). The last endpoint is the
scan input of the next register in its chain (``u_sequencer.drain[2]``),
which is timed although ``scan_en`` is held low.

.. list-table::
   :header-rows: 1

   * - endpoints
     - pins
     - worst slack (ps)
     - buffer depth
   * - u_gate_lanes.u_cell
     - 1
     - +316.3
     - 1
   * - u_gate_output.u_cell
     - 1
     - +316.4
     - 1
   * - u_gate_read.u_cell
     - 1
     - +316.4
     - 1
   * - u_gate_update.u_cell
     - 1
     - +316.5
     - 1
   * - clock gates of pipeline registers
     - 6
     - +537.9
     - 0
   * - pipeline registers
     - 32
     - +426.5
     - 1
   * - registers, pin SI
     - 1
     - +661.4
     - 0
   * - all
     - 43
     - +316.3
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
gates' enables +205.5 ps at worst.

The root clock gates are the tightest endpoints. They take the clock at the
root (29.5 to 29.7 ps), while the stall register sits on the ungated branch,
whose sinks see the clock at 245.9 ps at the earliest. The gates' enable check
therefore gives more than 200 ps of the cycle to the tree's insertion delay
and still keeps +316.3 ps, through one buffer.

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
     - 76.1
     - 5.5
     - 5.7
     - 29.5
   * - u_gate_output.u_cell
     - 75.1
     - 5.8
     - 6.1
     - 29.7
   * - u_gate_read.u_cell
     - 76.0
     - 6.1
     - 6.2
     - 29.7
   * - u_gate_update.u_cell
     - 75.9
     - 6.3
     - 6.4
     - 29.7

The four gates stand together within 0.6 um of the die's vertical centre line
(75.65 um) and within 6.4 um of the clock pin. The sinks of ``clk`` are those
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
     - 245.9
     - 260.5
     - 282.6
     -
     - 36.7
     - 44.1
     - 17.5
   * - u_gate_lanes.u_cell
     - 5,104
     - 233.6
     - 246.1
     - 265.1
     - -14.4
     - 31.5
     - 61.7
     - 0.0
   * - u_gate_output.u_cell
     - 342
     - 221.0
     - 223.4
     - 242.8
     - -37.1
     - 21.8
     - 49.0
     - 12.7
   * - u_gate_read.u_cell
     - 6
     - 246.8
     - 250.2
     - 254.8
     - -10.3
     - 8.0
     - 61.7
     - 0.0
   * - u_gate_update.u_cell
     - 2,311
     - 238.4
     - 244.8
     - 249.1
     - -15.7
     - 10.7
     - 61.7
     - 0.0
   * - all of clk
     - 10,279
     - 221.0
     - 248.6
     - 282.6
     -
     - 61.7
     -
     -

The skew is 61.7 ps, 18.3 ps under the specification's limit. The branches of
the lanes and the update unit arrive 14.4 and 15.7 ps before the ungated
branch on average and add nothing to the skew. The output unit's branch
arrives 37.1 ps early on average and holds the earliest sink
(``u_output.digit_product[3][12]$_DFFE_PP_/CLK``, 221.0 ps), which adds
12.7 ps. The read clocks of the six register files behind ``u_gate_read``
arrive 10.3 ps before the ungated branch on average. The ungated branch
spreads over 36.7 ps and holds the latest sink, the read clock of the
residual register file on the east side (``u_sram_res.u_macro/rclk``,
282.6 ps), so it adds the largest share, 17.5 ps. Without it the gated
branches span 44.1 ps. The skew check (``make check-skew`` among the own
checks at commit 5b05fe1) reads the same 61.7 ps at SS between the same two
sinks.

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
when both runs fail for those reasons. Its output at commit 5b05fe1 on the
final release 1.1 layout, with the folder shortened::

    Error: no parasitics: .../case/missing.spef is missing or empty (make spef writes it)
    Error: _07776_ has no routed wire
    the risk report fails without parasitics and without routed wires, as it must

Not checked
-----------

Only the slow corner is timed, and only setup. Hold at SS and FF, the other
corners and crosstalk are left to sign-off, whose timing is the reference.
``make view-slack`` was not run on the final layout. The failures on a missing
stage register, stall register or root clock gate are in the script but were
not exercised, since the layout has them all. A negative slack or too large a
skew was seen to fail only on the release 1.0 layout, with the skew limit
lowered to 50 ps in a copy of the script outside the repository. The registers
behind the stall's six clock gates, the sources and slack of the entry gates'
enables, the branch of the stall register, the buffers of each broadcast bit,
the starts of the worst paths into stages 2, 4 and 6 and the release 1.0 count
of 185 registers come from queries with the report's settings outside the
repository, not from the report. The losses against release 1.0 in stage 3
(56.8 ps, from +106.3 ps), at the registers of stage 4 (47.7 ps, from
+94.6 ps) and in stage 8 (23.3 ps, from +84.1 ps) were not traced to a cause.
No figure above rests on the register files' timing views. Their clock pins
enter the skew only through the arrival of the tree.
