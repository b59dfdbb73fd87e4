mud: design review
==================

The plan was reviewed before design work by reviewers who had no part in it
and received only the requirements and the plan. Each finding below came with
a failing case, and the plan already carries its fix. The last column names
the bench run or flow run that covers the finding. Bench runs are named by
their plusargs (``test=NAME``) and are described in *mud: verification*,
section Testbench. The status of each run is in ``tb/pending`` and ``signoff/pending``
while it is open.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The stall gated the read clock of the results SRAM. A burst ends with
       ``res_tready`` low, the last entry is written a cycle before the stall,
       and the results port can no longer read it, so the last result never
       leaves.
     - The results SRAM's read port and the results port run on the ungated
       clock behind their own gate. The stall covers only the pipeline and the
       read clocks of the Gram, matched-filter and priors SRAMs.
     - ``test=backpressure``: the burst ends with ``res_tready`` low for
       several cycles and the inputs empty, and every result leaves.
   * - R2
     - high
     - A compute reset alone lands while the ring handshake rests. A Gram
       packet sent in the first cycle after reset starts before the ring's
       next offer and runs with the reset configuration.
     - After a compute reset no subcarrier starts until the first offer from
       the ring has been applied.
     - ``test=reset_compute``: non-default configuration, both streams
       driven in the first cycle after reset, results match the model with
       the ring's configuration.
   * - R3
     - high
     - Pairing by count never recovers. A 17-beat Gram packet makes its last
       beat a packet of its own, and every later pair is wrong, unflagged.
     - Tags in TUSER, a tag-mismatch flag, discarding after an overlong
       packet's last beat up to its TLAST, and a shared compute reset.
     - ``test=framing``: overlong, early TLAST, missing TLAST and a dropped
       priors packet, with flags and data as specified.
   * - R4
     - high
     - The matched-filter SRAM was read for b[7] and for the reciprocal of
       A[0][0] in the same turn, so either a read was lost or a step took 25
       cycles.
     - Lane k adds b[k] at step 7 + k, so one read of word k in turn 7 + k
       serves both values.
     - ``test=workload`` matches the model bit for bit with all nine slots
       busy. An assertion in the sequencer fires on two read requests to one
       SRAM in a cycle.
   * - R5
     - high
     - A slot that chose its next buffer only in its own turn could not read
       the step-0 words in time, so each subcarrier took 25 cycles.
     - The next buffers and result entry are chosen in turn 22, and the step-0
       reads go in turn 23.
     - ``test=workload`` prints ``FIGURE cycles_per_subcarrier`` and fails
       above 24.
   * - R6
     - high
     - Stage 8 (round, saturate, add, saturate, applied change) is about 28
       gate levels, some 785 ps at the slow corner, against about 737 ps.
     - The rounding constant joins stage 7's final add, and the applied change
       is chosen in stage 9.
     - Placed timing at the slow corner with scan and derates, recorded in
       ``runs/``.
   * - R7
     - medium
     - The rule to keep the lane count nearer 50,000 placed cells picks 4
       lanes once 8 place above about 56,000 cells, and 4 lanes give 48
       cycles against the specification's 24.
     - The limit follows the choice: 24 cycles with 8 lanes, 48 with 4. Eight
       are planned.
     - The first synthesis records the cell counts of both values and the
       choice in ``runs/``.
   * - R8
     - medium
     - The ring offers its configuration continuously. If every offer counted
       as a change, starts would stop every 40 cycles to drain.
     - A change is pending only when the staged value differs from the
       applied one.
     - ``test=workload`` runs with the ring offering continuously and still
       gives 24 cycles. ``test=config`` changes the configuration in
       mid-traffic and the results switch at one subcarrier boundary.
   * - R9
     - medium
     - Diagonals arrive in beats 0, 2, 4, 6, 9, 11, 13 and 15, so back-to-back
       packets bring two diagonals in consecutive cycles. A reciprocal unit
       that takes one every two cycles loses one.
     - The reciprocal unit takes one diagonal every cycle.
     - ``test=workload`` sends Gram packets back to back at full rate with
       random diagonals and matches the model.
   * - R10
     - medium
     - The specification's ceiling of 100,000 cells lets a 120,000-cell
       netlist pass the size check although it cannot fit the outline.
     - None. The ceiling guards against runaway synthesis. The planned size,
       the outline fixed at RTL freeze and the project's utilization check
       bound the real size.
     - Each synthesis and layout run records placed cells and utilization.
   * - R11
     - low
     - A results SRAM flush with the east edge leaves channels of 9.4 um, under
       the 14 um that rows need for taps.
     - The results SRAM stands at least 14 um inside the east edge.
     - The floorplan check in CI (channels, keep-outs, pin sides, orientation).

Findings of the implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R12
     - medium
     - A reset of one clock domain alone can leave the two-phase handshake
       with request and acknowledge equal on one side and different on the
       other. If the compute side then waited for a new request while the ring
       waited for an acknowledge, the configuration would never apply and no
       subcarrier would start.
     - Both sides compare toggles rather than levels, and the ring side offers
       again whenever its synchronized acknowledge equals its request, so
       either reset leaves a state from which the next offer completes.
     - ``test=reset_compute`` and ``test=reset_ring``.
   * - R13
     - low
     - Diagonals of 0.25 and below (D <= 512) saturate the reciprocal at
       65535, so such a layer's updates are too small by up to the ratio of
       the true reciprocal to 4.
     - None in the block. The Gram matrix is scaled upstream so that its
       diagonals lie above 0.25. The saturation is bit-exact and specified.
     - ``test=limits`` with diagonals 1, 2, 511, 512 and 513.

Findings of a second review of the plan
---------------------------------------

A second reading of the plan against the requirements gave four cases. Three
held and are below. The fourth, a compute reset with the ring holding the
value that was applied before it, did not: the plan already counts nothing as
applied after a compute reset, so the first offer is always applied.
``test=reset_compute`` shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R14
     - high
     - The result variance was the noise variance times the prior variance
       times 1 / A[k][k]. In a diagonal system the first sweep gives
       x = b / A[k][k] and the prior drops out, so the error variance is the
       noise variance over A[k][k] whatever the prior variance. A prior
       variance of 0.1 reported a tenth of the true variance, and 0 reported
       certainty. Model and RTL shared the formula, so bit-exact tests passed.
     - The variance is the noise variance times 1 / A[k][k]. The prior
       variances are carried in the priors packet and not used.
     - The model's test of reported variance against measured error (ratio
       1.11; the old formula gives 2.23 and fails it), and every bench run
       against the regenerated cases.
   * - R15
     - medium
     - A ring reset released just before a ``ring_clk`` edge keeps the ring
       in reset for two more edges. A master that shifts from the first edge
       loses two bits, and the far end of the ring keeps default bits after
       ``ring_update``, with no flag.
     - The interface specifies that ``ring_shift`` and ``ring_update`` stay
       low for three ``ring_clk`` edges after ``ring_rst_n`` rises, the third
       for a release too close to an edge.
     - ``test=reset_both`` releases the ring reset 200 ps before an edge,
       shifts a new configuration from the fourth edge and checks 43 results
       under it, each of its 24 bits mattering. ``test=reset_ring`` shows
       shifts at the first two edges lost.
   * - R16
     - medium
     - The reset synchronizers asserted asynchronously and drove synchronous
       resets. A reset falling near an edge reaches registers on different
       sides of it. In the ring, the request could fall while part of the
       offer took a new value, and the compute domain would apply that mixture
       for as long as the ring reset lasted.
     - Each reset pin is sampled by a two-stage synchronizer for assertion and
       release alike. Only a third synchronizer, which forces the stream
       handshake outputs low at once, is cleared asynchronously, and it
       reaches nothing but those outputs.
     - The reset path check (``make check-reset-paths``) on the synthesized
       and the final netlist; it fails on the netlist before the change. In
       every bench run the handshake outputs are checked low 1 ps after
       ``rst_n`` falls, before any clock edge.
   * - R17
     - low
     - The power change asked that a register held by an entry gate not
       depend on a clock edge for its reset. Read as an asynchronous clear on
       the 4,320 entry flip-flops, it breaks the reset rule (synchronized
       resets drive synchronous resets only) and the scan rule, because the
       kit has no scan flip-flop with a clear, so the reset path check and
       the scan check fail on the first netlist.
     - The entries carry no reset: step 0 forces the old residual to zero,
       and each estimate entry is written with its prior mean 72 cycles
       before its first read. The gates' enables come from the pipeline's
       valid and index registers, which reset like the rest of its control.
     - The reset path check (``make check-reset-paths``) on the netlist of
       release 1.1, the scan shift simulation (``make check-scan``) with its
       chains, and ``test=reset_compute`` against the model.

Findings of the release 1.2 review
----------------------------------

The variance floor of release 1.2 (design plan, Release 1.2: variance floor
by ECO) was reviewed by one reviewer who had no part in the change. The
reviewer read the requirements, the plan, the interface document, the output
unit's RTL, the testbench, the Makefile and the sign-off command's notes on
frozen layouts, equivalence and ECOs, and worked reset, scan shift, a
configuration change, flagged and saturated layers, 4 lanes, timing, the
frozen figures, the lock and CI through the change. The plan carries the
fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R18
     - high
     - The testbench reads its cases from ``tests/cases/``. The case
       ``limits_alt`` runs at a noise variance of 1/4096 and expects a
       variance of 0 on its unflagged layers, so the patched RTL fails it in
       the ECO's sign-off run. Writing the new results into ``tests/cases/``
       instead breaks the locked testbench and the model's checks for
       release 1.1.
     - The patched testbench and model read and write the ECO's own case
       folder ``eco/variance_floor/cases/``, and ``tests/cases/`` stays
       release 1.1's.
     - The ECO's testbench
       (``signoff run signoff/mud_eco.toml --only lock,design,bench``, in
       CI) passes on the patched RTL, and ``make eco-bench-release-1-1``
       shows it failing on release 1.1's RTL.
       Release 1.1's testbench (``make ci-function``) and ``make ci-cases``
       still pass.
   * - R19
     - medium
     - Nothing held the ECO's configuration to the block's limits, because a
       configuration of another name may include any limits.
     - ``signoff/mud_eco.limits.toml`` is locked and equal to the block's
       limits, and ``signoff/mud_eco.toml`` includes it.
     - The lock check of every ``signoff/mud_eco.toml`` run.
   * - R20
     - medium
     - The router moves the wires of neighbouring nets and clock trunks
       whatever their wire type, so an incremental route of the changed nets
       can reroute many more, breaking the goal of at most 40 rerouted nets
       and the frozen clock tree.
     - The changed nets are routed in a scratch session with every other net
       held as special wiring, and their wiring is spliced back into the
       database (``flow/eco_route.tcl``).
     - The frozen check's figures ``nets_rerouted`` and ``clock_tree`` in the
       ECO's sign-off run.
   * - R21
     - low
     - Release 1.1's routed database could be read as ``routed.odb``, before
       the routed hold repair that sign-off judged. Starting there loses that
       stage or counts its cells against the goals.
     - The ECO reads ``build/flow/final.odb``, after the routed hold repair.
       The frozen check starts from ``build/flow/final.def``, which the same
       stage writes from that database, because the sign-off command's reader
       cannot read the router's database format.
     - The frozen check's start, and ``cells_added`` at most 12.
   * - R22
     - low
     - Only the RTL, testbench and limits were to be locked, so nothing held
       the constraints and scripts that decide whether ``make`` rebuilds
       release 1.1 exactly. Locking the Makefile with them would fail on the
       ECO's own make rules.
     - The constraints, ``design.json``, the synthesis script and the flow
       stages up to ``final.odb`` and the GDS are locked. The ECO's make
       rules stand in ``eco/variance_floor/rules.mk``.
     - ``signoff lock`` in CI, and release 1.1's record compared in the
       release run.

Several points were checked and held. The floor term equals max(1, x) for
all 256 values of the variance, and a flagged or saturated 255 is unchanged.
Reset, scan shift, a configuration change, framing-flagged
results and 4 lanes are unaffected, and hold at FF only lengthens paths into
``write_word[24]``. Setup at SS on the changed path had no record at the
time of the review, so it is read before the edit is written.

Findings of the release 1.3 review
----------------------------------

The 1.25 GHz speed grade of release 1.3 (design plan, Release 1.3: 1.25 GHz
speed grade) was reviewed by one reviewer who had no part in the change. The
reviewer read the requirements, the plan, release 1.2's run records, RTL,
constraints, limits and settings, and worked the grade's constraints, the
share of the drop, the recurrence stages at 800 ps, the power of both grades
and the drain before the stall. The plan carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R23
     - medium
     - The grade's limits allow no ``set_max_delay`` above 800 ps. A
       functional constraint file that changed only the period and the
       crossing bounds would keep 889 ps on ``rst_n`` and ``ring_rst_n``,
       and the shift constraints, which both grades read, would keep 889 ps
       on both resets and both crossings. The grade's sdc check then fails
       in both modes on any layout.
     - Every ``set_max_delay`` that the grade reads, on the crossings and
       the reset inputs in ``func`` and ``shift``, is at most 800 ps.
       ``constraints/mud_func_1250.sdc`` differs from
       ``constraints/mud_func.sdc`` in the period and the delay bounds
       alone, and ``constraints/mud_shift.sdc`` takes 800 ps, which also
       meets the 889 ps limits.
     - The sdc, constrained and exceptions checks of ``signoff/mud.toml``
       and ``signoff/mud_1250.toml`` in every whole run.
   * - R24
     - high
     - At 800 ps the supply current rises by about 11%. The block's worst
       drop rises to about 13.1 mV (1.87%), and the share that the
       integration notes leave to the chip's grid at 889 ps (9.2 mV on VSS)
       becomes about 10.2 mV. Together they reach 23.3 mV, above 3% of
       0.70 V (21 mV).
     - The integration notes give the chip's grid a smaller share of its
       own in the 1.25 GHz grade, from the grade's drop measured at 800 ps
       and the chip grid's drop scaled with the current.
     - The ir check of ``signoff/mud_1250.toml``, and the drop table of
       each grade in the integration notes.
   * - R25
     - medium
     - With 89 ps taken off release 1.2's slacks at 889 ps, the worst path
       runs from a lane's Gram operand into its first product register.
       That register ends stage 2 of the recurrence, and the loop path from
       the lane copy shares its multiplier (-56 and -44 ps). Stages 3, 4
       and 6 to 8 fail as well (-12 to -42 ps). Registers outside the loop,
       which the plan put first, gain at most the 12 ps between the two
       paths into stage 2.
     - SLVT cells on the failing cones come first. The loop's work is then
       moved between its nine stages, and the slack of stage 1 (about
       +435 ps) recodes the broadcast word and the Gram word before the
       multipliers. Registers outside the loop come last.
     - ``runs/speed_read.rst``, the 800 ps read of release 1.2's layout
       sorted by unit and stage, and setup at SS of each stage in the
       grade's whole run.
   * - R26
     - medium
     - About 810 new registers on the paths that the plan named, at about
       2.3 uW each at TT, take 1.9 mW of the 2.0 mW that release 1.2 leaves
       under the 1.125 GHz grade's 97.0 mW goal. The one layout can then
       miss the base grade's power, and with it the plan's fallback to that
       grade.
     - Registers come only after SLVT and the moves within the loop, and
       each is judged with the power check at placement. A miss of 97.0 mW
       at 889 ps is listed in ``signoff/pending``, and release 1.2 then stays the part for the
       1.125 GHz grade.
     - The ``power_mw`` goal of ``signoff/mud.toml`` and
       ``signoff/mud_1250.toml``, and the project's idle and full-load
       check at both clocks (``make own-checks`` runs ``check-power`` at
       889 ps and at 800 ps).
   * - R27
     - medium
     - The sequencer waits 15 cycles after the last slot empties before it
       registers the stall and applies a pending change, 5 more than the
       delay line and the output unit need. With six more output stages the
       last result write arrives after the output unit's gate has closed,
       so its entry never completes, and a pending change can alter the
       noise variance while the output unit still reads it.
     - The drain count is derived from the stage counts, and rises with
       every stage added behind the last turn. In the RTL the output line
       holds a slot's last result for 1 cycle after its last turn and the
       output unit commits it 6 cycles later, so the two add up to 7
       cycles and not 10. The count keeps release 1.2's 15 with a spare of
       8. On copies of the RTL the smallest count that passed was 6, so a
       count of 15 fails only after about ten more output stages.
     - ``test=idle`` and ``test=config`` after every change of output
       latency, with 8 lanes and with 4 (``make bench-lanes4``), and the
       assertions ``output_write`` and ``output_commit`` in ``rtl/mud.sv``.

Several points were checked and held. The 55.9 ps that must come off the
worst path at 889 ps is 7.0% of 800 ps. At 24 cycles per subcarrier,
1.25 GHz gives 52.08 M subcarriers per second, 11.1% above 46.875 M. The
power goal of 97.0 mW x 889 / 800 is 107.8 mW, and the register files'
3.89 and 2.78 mW round up to 3.9 and 2.8 mW. The time left inside the block
at 800 ps is 400 ps at the Gram port, 315 ps at the priors port and 445 ps at
the results port before uncertainty, and the priors input path has to be
restructured to fit. The skew at the port registers (29.9 ps against 40 ps),
the stall's slack at the root gates (about +227 ps at 800 ps), the SLVT share
and the utilization also hold.

Findings of the release 1.4 review
----------------------------------

The spare cells of release 1.4 (design plan, Release 1.4: spare cells for
metal-only changes) were reviewed by one reviewer who had no part in the
change. The reviewer read the requirements, the plan with that section, the
sign-off command's notes and the kit's cell views, and worked each stage of
the flow, each sign-off check, scan, the clock tree, the sizing case at
800 ps and the frozen base of the next release through it. The plan carries
the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R28
     - high
     - The plan allowed an exception that named the spare flip-flops. A
       tied flip-flop starts and ends no timing path, so the exception
       matches nothing and fails the exceptions check in every run of both
       grades. Before global placement it names no cell, which the flow's
       constraint check in CI rejects.
     - No constraint names a spare. The flow's check of unconstrained
       endpoints stays strict and is read once on the placed database to
       show that no spare pin is reported.
     - The sdc, constrained and exceptions checks of both configurations,
       the flow's endpoint check in CI (``flow/ci_checks.tcl`` on the spare
       stage's database), and its read on the placed database in the
       release 1.4 record.
   * - R29
     - medium
     - The spare flip-flop was a DFFHQNx1, which has no scan pins. A later
       change that needs a register would leave it outside the chains, or
       build a scan multiplexer from the group's only AOI22, about 68 ps
       at SS on the data path.
     - The spare flip-flop is SDFHx1, the design's scan flip-flop, with
       clock, data, scan-in and scan-enable tied low, so that a change can
       splice it into the nearest chain in metal.
     - The spare check (``make check-spares``: master, tied pins, open
       output, in no chain), and the scan shift of the final netlist.
   * - R30
     - medium
     - Eight of the fourteen spare logic masters were ``xp`` cells, which
       the flow's dont-use list bars for poor pin access, and the block has
       never routed one. With the base layers frozen, a spare whose pin has
       no access point is lost for the change.
     - The mix uses only masters that the flow allows: x1 two-, three- and
       four-input gates, AO21, AOI22, XOR2 and BUFx2. The sizing case is
       counted again with this mix (six gates a field, 24 in all), and
       groups are added near the output unit and the results port until
       the count holds.
     - ``scripts/spare_sizing.py`` against the gate sketch
       ``flow/spare_clip_sketch.v``, in the spare stage and in the spare
       check, and the router's pin access on the routed database for every
       spare input pin (``make views``, ``mud_spares.csv``).
   * - R31
     - low
     - The Vt-mix check divided SLVT by all cells, so about 770 LVT spares
       would have raised the 35% cap by about 270 SLVT cells with no
       function behind them.
     - SLVT is counted against every cell but the spares.
     - The Vt-mix check (``make check-vt``) and its bad case, in which a
       spare group would have brought 40% under the cap.
   * - R32
     - low
     - Holding whole groups, flip-flops included, with ``dont_touch``
       stops the clock tree builder.
     - ``dont_touch`` is set on the combinational spares and the tie cells
       only. Every spare is held by its placement status, and the check
       counts all spare flip-flops after repair.
     - The spare check on the final layout, against the places of the
       spare stage, and the clock tree stage.

Several points were checked and held. The leakage of all groups is about
0.3 uW at TT, well under the power headroom of both grades. The clip fits at
800 ps with three levels of spare gates and hops of 10 to 25 um on the read
path of the results port, with about +150 ps left. A hold buffer takes about
0.2 uW, and about 24 seeded DRC runs cover all 208 windows. The spares add no
pin to the abstract.

Findings of the release 1.5 review
----------------------------------

The estimate clip of release 1.5 (design plan, Release 1.5: symmetric
estimate clip by metal-only ECO) was reviewed by one reviewer who had no part
in the change. The reviewer read the requirements, the plan with that
section, release 1.4's records, the output unit's RTL, the spare stage and
release 1.2's ECO record, and worked the clip's bit patterns, the polarity
of the registers, the spares' ties, the database's rule on ``dont_touch``,
the DRC window map and the case folders through it. The plan carries the
fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R33
     - medium
     - Every combinational spare of release 1.4's final database is
       ``dont_touch``, and the database refuses to connect or disconnect a
       pin of such an instance, so the ECO script would stop at its first
       reconnection and write no database.
     - The ECO stage clears ``dont_touch`` on each spare that it uses; the
       tie cells and the unused spares keep it.
     - The ECO stage's log and database, and the spare check on the ECO's
       layout against the stage's list of used spares
       (``make eco-check-spares``, with its bad case in CI).
   * - R34
     - medium
     - The gate sketch holds the AO21's A2 at the high tie, but release 1.4
       ties every input low except those of NAND and AND gates. Left tied,
       A2 = 0 makes the AO21 pass d0 and -2048 leaves unchanged; moved to
       the high tie, that net gains a pin that the changed-net list does
       not count.
     - Every input of a used gate takes a signal, doubled where the function
       needs fewer inputs, so no input changes tie level and tie nets only
       lose pins, each of them listed and counted.
     - The form check (every input a field bit or a gate output), the ECO's
       bench in gate simulation on the ECO layout's netlist in both
       configurations, and ``nets_rerouted`` against the listed count.
   * - R35
     - medium
     - The registers keep only QN, so the tapped ``half_i``/``half_q`` nets
       carry ~d. The true-polarity sketch on them fires on n = 0x800, which
       is +2047, and a complement multiplexer pin then turns +2047 into
       +2046 while -2048 passes unchanged. True inputs would need 24 more
       inverters, 12 groups.
     - The clip is written in the polarity of the tapped nets and of the
       driven pin, one group a field, and the form used is evaluated over
       all 4,096 values.
     - ``eco/estimate_clip/clip_form.py`` on both forms and on its bad case
       (``make clip-form-case``, failing on +2047 and -2048), the ECO's
       bench on RTL and netlist, and ``equiv`` and ``rtl``.
   * - R36
     - low
     - Window 13,6, which none of seeds 1 to 60 draws, holds cells of the
       group ``spare_x6_y3_b`` about 15 um from the output unit's centre, so
       the nearest spares could put changed wires where DRC never looks.
     - The spare query skips every group with a cell in a window that no
       seed of release 1.4's window map draws.
     - The DRC windows of the changed wires in the release record, each
       drawn by a seeded run (``make eco-drc-windows``).
   * - R37
     - low
     - The plan put the ECO's cases under ``eco/``, while the project keeps
       the test inputs that it writes in ``tests/cases/``.
     - The cases go in ``tests/cases/estimate_clip/``, which the locked
       bench (it opens cases by name) and the case check (top level only)
       do not read.
     - Release 1.4's bench and case check pass unchanged in CI, and the
       ECO's bench reads its own folder.

Several points were checked and held. Over all 4,096 values only 0x800
changes. The clip stands in front of the ``half_valid`` multiplexer, so held
values stay and next states match from any matching start state, and the
output unit has no synthesized clock gate. No spare flip-flop is used, so
scan chains, clock tree, ports and port registers stay. The new path has
most of an 800 ps cycle, and the added gates and load only lengthen hold
paths. The power margins of 0.94 and 1.06 mW cover the clip. The frozen cell
figures stay 0 and the tie nets that lose pins are counted. Routing on M2
to M5 touches nothing from V5 up, and the results register file blocks only
M1 to M4. The lock accepts a configuration that includes the block's locked
limits.

Findings of the release 2.0 review
----------------------------------

The compact outline of release 2.0 (design plan, Release 2.0: compact
outline) was reviewed by one reviewer who had no part in it. The reviewer read
the requirements and the whole plan, and worked the section's outline,
floorplan, pins, grid, spares, hold and rebuild through in numbers. The plan
carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R38
     - medium
     - Release 1.5's netlist was about 8,973 um2 of cells and macros, 52% of
       a 17,256 um2 core. Sized at 64%, the same netlist needs a core of
       about 14,020 um2 (129.7 by 108.1 um) in a die of 138.3 by 116.7 um,
       16,150 um2: 150 um2 over the goal before anything is placed.
     - The outline is set from the goal, not from a utilization figure: a
       core of at most about 13,880 um2 with the 4.32 um margin at 1.2:1,
       and the floorplan records the starting utilization that the netlist
       gives in it.
     - ``make check-floorplan`` (die at most 16,000 um2, core as frozen,
       starting utilization recorded), ``make check-utilization``, and
       ``die_area_um2`` in both whole runs.
   * - R39
     - medium
     - The same power in a core 21% smaller, with rows 23% shorter: at
       release 1.5's pitches the block's drop at 800 ps rises from 1.87%
       to about 2.4%. That passes a 3% limit, but the chip grid was given
       the rest of the 3% (about 1.13% at 800 ps), so the sum is about 3.5%.
     - The block's drop stays at or below release 1.5's on each rail at each
       grade (1.64% and 1.69% at 889 ps, 1.83% and 1.87% at 800 ps), and the
       pitches are derived for that budget, the M8 and M9 mesh first.
     - The drop of both whole runs against those figures in
       ``make check-drop`` (with its bad case in CI) and in the release
       record.
   * - R40
     - low
     - "6db7ed1 or later" names every release 2.0 commit too, where the
       ECO's folder is gone and the flow builds the new outline, so
       release 1.4's database and the ECO's frozen start no longer rebuild.
     - Release 1.5 rebuilds from exactly one commit, 6db7ed1, whose
       fresh-clone ``make signoff`` built release 1.4 and then the ECO;
       6c3463a, where its release runs were made, does not.
     - The README's table of releases names 6db7ed1 for release 1.5.

Several points were checked and held. The seven register files come to
1,872.6 um2. Two Gram files of 33.6 um on each side edge leave a window of
about 40 um, which holds the matched-filter file (33.6 um) and the results
file (28 um) with the 14 um channel rule met. The 139 Gram pins fit the west
window at about six M4 tracks each, and the north, east and south windows fit.
The power goals, the register files' share of them and the port budgets at
800 ps recompute. The spare rule gives about 30 full tiles. The hold aim, the
modes, scan, throughput and the locked bench and models are unchanged.

Findings of the release 2.1 review
----------------------------------

The register-file clock gating of release 2.1 (design plan, Release 2.1:
register-file clock gating) was reviewed by one reviewer who had no part in
it. The reviewer read the requirements and the whole plan with the kit's
register-file and clock-gate libraries, and worked the section's power
estimate, gate timing, function and tests through in numbers. The plan
carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R41
     - medium
     - The estimate took 66.0 mW of register-file power as its base, but
       the Liberty gives at most 57.9 mW (42.4 mW on the 14 clock pins,
       14.7 mW if every other input pin toggled on every cycle, 0.9 mW of
       leakage), so about 20 mW came from a rule that the estimate did not
       know and that might not fall with the enables. The results file's
       read port was also put behind a gate, which would overstate the
       saving by up to 2.5 mW at 889 ps.
     - The plan states sign-off's split: the Liberty power on the
       workload's activity plus the specification's fixed figures (22.5 mW
       at 889 ps, 25.1 mW at 800 ps), which gating does not change. The
       results file's read clock is the ungated ``clk`` itself, gated by
       its own port gate. The register files' power is measured pin by
       pin on release 2.0's layout before the change.
     - ``make register-file-power`` on release 2.0's and release 2.1's
       layouts (the table in the release record), and the power check on
       the global-routed layout of release 2.1 against the goals.
   * - R42
     - medium
     - A gate beside its macro drives the 25 fF pin after the point where
       the tree balances, so every register-file pin lands one gate delay
       late (about 90 ps at SS, 43 ps at FF), hold repair pads about 530
       macro inputs, and skew is first read after detailed routing. The
       four Gram read gates save nothing, since the Gram files are read on
       every cycle at full load and the read root gate closes them at idle.
     - The gates stand with the root gates, and the tree builds each gated
       branch as it builds the root gates'. The Gram read ports keep their
       clock, so ten ports are gated. Skew over every sink and the count of
       hold buffers against release 2.0 are judged at global route.
     - Skew and hold-buffer count in the global-route record of both
       grades; ``make check-skew`` at sign-off.
   * - R43
     - low
     - The edge check as planned sees only port gates against their
       enables. A read root gate held open at idle gives no edge at any
       register-file pin (``ren`` is low), a port gate's test enable tied
       low shows no extra edge, and a macro's ``ren`` or ``wen`` tied high
       behind its gate changes nothing, so none of these survivors has a
       test.
     - The check counts edges at every clock-gate output, the root gates
       included, on the sustained workload and on an idle run with the
       stall held while inputs arrive, and is seen failing with the read
       root gate held open. Test-enable and macro-pin mutants are listed as
       equivalent, with the reason.
     - ``make check-clock-edges`` and its bad case in CI; the survivor list
       in the verification notes.

Several points were checked and held. A clock pin costs 3.03 mW at 889 ps
and 3.36 mW at 800 ps. The schedule uses 184 of the 336 pin-cycles of the
14 clock pins (23.2 mW), a saving of 19.2 and 21.3 mW, and full load comes
to about 76.3 and 84.8 mW against goals of 81.0 and 90.0 mW. The new gates
draw about 0.03 mW, and the standard-cell idle ratio does not change. An
enable keeps about 580 ps at 800 ps after uncertainty, gate delay, gate setup
and clock-to-output. The stall still reaches the read root gate in one
cycle. Removing edges while the enable is low changes no result in reads,
masked writes, reset and the first cycle after it, scan shift with
``scan_en``, 4 lanes, and idle with the stall held.
