mud: design plan and specification
==================================

The block ``mud`` is one slice of the uplink multi-user detector. For each
subcarrier it receives an 8-layer MMSE system (the Gram matrix A with the noise
variance on its diagonal, and the matched-filter vector b) and the decoder's
priors (mean and variance per layer). It returns an estimate and a
post-equalization variance for each layer. The detector is soft interference
cancellation with Gauss-Seidel sweeps. The block runs at 1.125 GHz (889 ps) at
the slow corner on ASAP7 and sustains one subcarrier every 24 cycles. From
release 1.3 on, the same layout is also signed off as a 1.25 GHz (800 ps)
speed grade (Release 1.3: 1.25 GHz speed grade).

Ports, packets and registers are specified in the interface document
(*mud: interface*). This document gives the arithmetic, the schedule, the
memories, flow control, clocking, reset and the floorplan.

Throughput
----------

Sixteen slices give 16 x 1.125 GHz / 24 = 750 M subcarriers per second. Four
100 MHz carriers of 3,276 subcarriers and 28 symbols per millisecond at two
outer iterations need 734 M per second, so one subcarrier every 24 cycles is
the sustained target.

Algorithm
---------

For one subcarrier, with layers k = 0 to 7:

1. The estimates start at the prior means, x[k] = m[k].
2. The residual is formed as r = b - A x, by cancelling each prior mean in
   turn (steps 0 to 7).
3. Two Gauss-Seidel sweeps follow (steps 8 to 15 and 16 to 23). The step for
   layer k scales r[k] by the reciprocal of the real part of A[k][k], adds the
   result to x[k] with saturation, and broadcasts the change that was actually
   applied. Every residual r[j] then loses A[j][k] times that change, so the
   residuals stay consistent with the saturated estimates.
4. The output unit forms each layer's estimate as x[k] times the output gain,
   and its variance as the noise variance times 1 / A[k][k], the first
   Neumann term of the error covariance noise variance x A^-1 for symbols of
   unit energy. The prior variance does not enter: the Gram matrix that the
   block receives is not scaled by the prior variances, and the prior means
   only seed the sweeps. For a diagonal system the first sweep gives
   x = b / A[k][k] whatever the prior, so a factor of the prior variance would
   report false certainty for a symbol that the decoder holds wrongly. The
   priors port carries the prior variances in its format, and the block
   ignores them. A user who wants the priors' variances in the filter scales
   the Gram matrix before it reaches the block.

Number formats
--------------

All signed values are two's complement. Complex values have their I and Q
parts in the same format and are processed part by part unless a formula
says otherwise. "Scale" is the weight of the least significant bit.

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - bits
     - kind
     - scale
     - range of the real value
   * - Gram entry, I and Q
     - a
     - 12
     - signed
     - 2^-11
     - [-1, 1)
   * - matched filter, I and Q
     - b
     - 16
     - signed
     - 2^-15
     - [-1, 1)
   * - prior mean, I and Q
     - m
     - 10
     - signed
     - 2^-9
     - [-1, 1)
   * - prior variance
     - vp
     - 8
     - unsigned
     - 2^-8
     - [0, 1)
   * - estimate, I and Q
     - x
     - 12
     - signed
     - 2^-11
     - [-1, 1)
   * - broadcast word, I and Q
     - v
     - 13
     - signed
     - 2^-11
     - [-2, 2)
   * - residual, I and Q
     - r
     - 18
     - signed
     - 2^-15
     - [-4, 4)
   * - reciprocal of a diagonal
     - q
     - 16
     - unsigned
     - 2^-14
     - [0, 4)
   * - noise variance
     - nv
     - 16
     - unsigned
     - 2^-12
     - [0, 16)
   * - output gain
     - g
     - 8
     - unsigned
     - 2^-6
     - [0, 4)
   * - result estimate, I and Q
     - e
     - 12
     - signed
     - 2^-11
     - [-1, 1)
   * - result variance
     - vo
     - 8
     - unsigned
     - 2^-8
     - [0, 1)

The integer of a quantity is written in capitals below where it matters.
sat_n(z) clips z to the n-bit signed range, and usat_n(z) to [0, 2^n - 1].
Shifts of signed values (>>>) are arithmetic, so they round toward minus
infinity. rnd_s(z) rounds z / 2^s to nearest with ties away from zero:

* rnd_s(z) = (z + 2^(s-1)) >>> s for z >= 0,
* rnd_s(z) = (z + 2^(s-1) - 1) >>> s for z < 0.

Prior mean
  The prior mean enters the estimate format as M << 2.

Reciprocal
  The reciprocal is taken of the real part D of the diagonal A[k][k]. The
  imaginary part of a diagonal takes part in the lane products like any other
  entry, and is not used otherwise. For
  D <= 0 it is Q = 0 and the layer's diagonal flag is set. Otherwise
  Q = min(65535, (floor(2^26 / D) + 1) >> 1), which is 2^25 / D rounded half
  up. Diagonals of 0.25 (D = 512) and below saturate at 65535.

Product
  At a step that broadcasts v for layer k, lane j forms the complex product
  P = A[j][k] x v exactly (26 bits) and truncates it to the residual scale:
  P_I = (A_I V_I - A_Q V_Q) >>> 7 and P_Q = (A_I V_Q + A_Q V_I) >>> 7. Both
  always fit in 18 bits.

Residual
  R_new = sat_18(R_old - P + B'), where R_old is 0 at step 0, and B' is b[j]
  sign-extended at step 7 + j and 0 at every other step. The sum is formed at
  full width and saturated once.

Scaled update
  At step t >= 8 for layer k = t mod 8, the update unit reads R = r[k] as it
  stands after step t - 1, and forms, for I and Q alike,
  d = rnd_18(R x Q) (a 34-bit product; Q is never negative, so the sign of R
  is the sign of the product), x_new = sat_12(x_old + d) and the applied
  change V = x_new - x_old, which always fits 13 bits and is the broadcast
  word of step t.

Broadcast
  Step t < 8 broadcasts V = M[t] << 2. Step t >= 8 broadcasts the applied
  change of layer t mod 8.

Output estimate
  E = sat_12(rnd_6(X x G)), with X the final estimate and G the applied gain
  taken as unsigned. From release 1.5 on, the result is limited to the
  symmetric range, E = max(-2047, sat_12(rnd_6(X x G))), so that every
  estimate has a 12-bit negation (Release 1.5: symmetric estimate clip by
  metal-only ECO); releases 1.4 and earlier return -2048.

Output variance
  VO = 255 for a layer whose diagonal flag is set. Otherwise
  VO = max(1, usat_8((NV x Q + 2^17) >> 18)), from the applied noise
  variance and the layer's reciprocal. The product is 32 bits and never
  negative. The floor of 1 keeps an unflagged layer from reporting a
  variance of 0, which the demapper cannot use. It came with release 1.2,
  and releases 1.0 and 1.1 give 0 where release 1.2 gives 1. The model's
  test draws 300 subcarriers of unit-energy QPSK on 8 layers and 32 antennas
  at a noise variance of 0.1 and requires the mean squared error of the
  estimates to lie within 0.85 to 1.3 times the mean result variance.

A layer whose diagonal flag is set keeps its prior mean, because its updates
are always zero, and the other layers cancel it as usual.

Schedule
--------

Each subcarrier takes 24 steps. Step t broadcasts a word for layer
k = t mod 8, and every lane subtracts its product with that word.

.. list-table::
   :header-rows: 1

   * - steps
     - broadcast word
     - lanes
     - update unit
   * - 0 to 7
     - prior mean of layer t
     - r[j] -= A[j][t] v; all start from 0 at step 0; lane 0 adds b[0] at step 7
     - x[t] = prior mean
   * - 8 to 15
     - applied change of layer t - 8
     - r[j] -= A[j][k] v; lane j adds b[j] at step 7 + j for j = 1 to 7
     - sweep 1 update of layer t - 8
   * - 16 to 23
     - applied change of layer t - 16
     - r[j] -= A[j][k] v
     - sweep 2 update of layer t - 16; output of that layer

Lane k adds b[k] at step 7 + k, the last step before the update unit first
reads r[k]. One read of matched-filter word k then serves b[k] and the
reciprocal that the update needs in the same turn.

Slots and turns
  The sequencer interleaves nine subcarriers in nine slots. Its slot counter
  advances by one every cycle, so each slot has a turn every ninth cycle, and
  the step of a slot advances by one at each of its turns. A subcarrier holds
  its slot for 24 turns (216 cycles). With all slots busy the block finishes
  nine subcarriers every 216 cycles, one every 24.

Recurrence
  The broadcast of step t of a slot must be formed from the residual that
  step t - 1 left, so the loop from the broadcast register through the lanes
  and the update unit back to the broadcast register has exactly nine
  register stages:

  .. list-table::
     :header-rows: 1

     * - stage
       - from
       - to
       - work
     * - 1
       - broadcast register
       - lane copy
       - distribution to the eight lanes
     * - 2
       - lane copy
       - product stage 1
       - complex multiply, partial products
     * - 3
       - product stage 1
       - product stage 2
       - final add, truncation to 18 bits
     * - 4
       - product stage 2
       - residual file and lane output
       - subtract, add b, saturate, write
     * - 5
       - lane output
       - update input
       - select lane k, carry to the update unit
     * - 6
       - update input
       - scale stage 1
       - 18 x 16 multiply, partial products
     * - 7
       - scale stage 1
       - scale stage 2
       - final add with the rounding constant
     * - 8
       - scale stage 2
       - update result
       - saturate, add to the estimate, limits of the change
     * - 9
       - update result
       - broadcast register
       - clip to the applied change, choose prior mean or change

  Rounding and saturation together are about 28 gate levels, about 785 ps at
  the slow corner, against about 737 ps that remain of the period after
  uncertainty, clock-to-output, setup and derate. The rounding constant
  therefore joins the final add of stage 7 (2^17 for a positive residual,
  2^17 - 1 for a negative one), and the applied change is chosen in stage 9.

SRAM read turns
  Reads depend only on the schedule, so they are issued ahead and pipelined as
  far as the floorplan needs. Turn -1 of a subcarrier is turn 23 of the
  previous subcarrier in the same slot.

  .. list-table::
     :header-rows: 1

     * - SRAM
       - turns
       - word
       - used for
     * - Gram 0 to 3
       - -1 to 22
       - column t mod 8 for step t, in turn t - 1
       - lane products
     * - matched filter
       - 7 to 14
       - word k in turn 7 + k
       - b[k] for lane k at step 7 + k, reciprocal for the update at step 8 + k
     * - matched filter
       - 15 to 22
       - word k in turn 15 + k
       - reciprocal for the update at step 16 + k and for the output variance
     * - priors
       - -1 to 6
       - word k / 2 in turn k - 1
       - mean of layer k for step k

  Each read reaches its SRAM a fixed number of cycles after the turn that the
  table gives, the same number for every read of that SRAM, so each SRAM
  still has at most one read per cycle. The sequencer chooses a
  slot's next buffers and result entry in its turn 22, so the step-0 reads can
  go in turn 23.

Lane count
  ``LANES`` is 8 or 4. With 4 lanes, lane j serves layers j and j + 4, each
  step takes two turns of its slot (layers 0 to 3 in the first, 4 to 7 in the
  second, with the same broadcast word), and a subcarrier takes 48 cycles.
  Results are bit-identical for both values. Eight lanes are the plan, because
  the chip's carriers need 24 cycles per subcarrier.

Memories
--------

All seven memories are the platform's two-port register files
(``fakeregfile_128x64`` and ``fakeregfile_64x64``), each with one read port on
``rclk`` and one write port on ``wclk`` with a bit mask. Reads are
synchronous: data follow the read clock edge that samples the address and
hold until the next read. Every SRAM is 16 subcarriers deep.

.. list-table::
   :header-rows: 1

   * - SRAM
     - macro
     - address
     - word
     - written by
     - read by
   * - Gram g (g = 0 to 3)
     - 128x64
     - 8 x buffer + k
     - A[2g][k] in 23:0, A[2g+1][k] in 47:24 (I in the low 12 bits)
     - stager
     - lanes 2g and 2g + 1
   * - matched filter
     - 128x64
     - 8 x buffer + k
     - b[k] I in 15:0, Q in 31:16, reciprocal in 47:32, diagonal flag in 48
     - stager
     - lane k, update and output units
   * - priors
     - 64x64
     - 4 x buffer + w
     - the means of priors packet beat w in 19:0 and 51:32, zeros elsewhere
     - priors port
     - update unit
   * - results
     - 64x64
     - 4 x entry + w
     - results packet beat w, written by half-word mask
     - output unit
     - results port

Buffers are used in arrival order and freed in the same order. A buffer is
written only while no slot holds it, and a subcarrier starts only after all of
its words are written, so a read and a write never meet on one address. A
result entry is read by the results port only after all eight of its
half-words are written, and is written again only after its last beat has
left.

Flow control and stall
----------------------

In its turn 22 a busy slot takes its next subcarrier, and an empty slot may
take one in any of its turns, when all of these hold:

* the oldest complete Gram buffer and the oldest complete priors buffer are
  waiting,
* a result entry is free,
* no configuration change is pending,
* a configuration has been applied since the last compute reset.

The result entry is taken at the start, so a full results SRAM stops new
starts and never stops work in flight. Subcarriers start in the order of
their packets, and their results leave in that order.

When every slot is empty and the pipeline has drained, the sequencer registers
the stall. The drain count starts in the first cycle in which every slot is
empty. A slot's last result turn comes nine cycles before its last turn
(eighteen with four lanes), and the output line from the turn register to the
output unit is ten stages long, so the line holds that result for one cycle
after the last turn. The output unit writes it to the results SRAM and
commits the entry six cycles after its control. The count is the sum of these
1 and 6 cycles and a spare of 8 cycles, 15 cycles in all, so a stage added to
the output line or to the output unit raises it. The first edge that the
gates hold back comes two cycles after the count reaches zero, and the commit
must fall before it, so 6 is the smallest count that works.

The stall is registered in five copies, which load the same value and reset
low, so that no single register drives every gate and enable. In the next
cycle each copy drives its own part of the pipeline:

.. list-table::
   :header-rows: 1

   * - register
     - drives
   * - ``stall_lanes``
     - root clock gate of the lanes
   * - ``stall_update``
     - root clock gate of the update unit
   * - ``stall_output``
     - root clock gate of the output unit
   * - ``stall_read``
     - root clock gate of the read clocks of the Gram, matched-filter and
       priors SRAMs
   * - ``stall``
     - enables of the sequencer's pipeline registers, which are not gated

The stager, the ports, the sequencer, the ring handshake and the
read port of the results SRAM run on the ungated clock, each behind its own
fine-grained gates, so inputs are taken and finished results leave while the
pipeline sleeps. The stall is released in the cycle in which a start is
decided, more than ten cycles before the first read of that subcarrier
reaches a gated register.

Configuration
-------------

The ring domain offers its configuration (noise variance and output gain) to
the compute domain continuously, through a two-phase request and acknowledge
handshake with two-stage synchronizers at both ends. The offered value is held
stable from request to acknowledge. The compute domain keeps a staged copy. A
change is pending only when the staged value differs from the applied one, or
when nothing has been applied since the compute reset. A pending change holds
new starts until the pipeline drains, and is then applied, so each subcarrier
sees one configuration.

Reset
-----

Each clock domain has its own reset (``rst_n`` for ``clk``, ``ring_rst_n``
for ``ring_clk``). Each pin is sampled by a two-stage synchronizer on its own
clock, for assertion and release alike, and the synchronized reset drives
synchronous resets only. A reset that reached synchronous resets at once when
asserted would arrive at different registers on different sides of a clock
edge: in the ring, the request could fall while some bits of the offer took
a new value and others kept the old, and the compute domain would apply that
mixture for as long as the ring reset lasted. The only asynchronous use of a
reset is a third synchronizer, cleared by ``rst_n`` directly and released two
cycles after the compute logic, which forces the stream handshake outputs low
at once, so no port takes a transfer while the logic behind it is in reset
or about to enter it. Each reset is held for at least three clock edges. The
ring has no ready signal, so its master keeps ``ring_shift`` and
``ring_update`` low for three ``ring_clk`` edges after ``ring_rst_n`` rises
(see the interface document, Reset timing).

* A compute reset alone empties every buffer, slot and result entry, drops the
  subcarriers in flight and clears the staged and applied configuration. No
  subcarrier starts until the first offer from the ring has been applied,
  within a few ring clock cycles. That first offer is always applied, also
  when it equals the value applied before the reset, because nothing counts
  as applied after a compute reset.
* A ring reset alone returns the ring register and the configuration to their
  defaults, which then reach the compute domain like any change.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 889 ps, or 800 ps in the 1.25 GHz grade
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 27 ps for setup and 8 ps for hold in both modes and both
grades. The two clocks are timed apart, and each crossing and each reset input
is bounded by a maximum delay with the hold check cut. The bound is 889 ps in
``func`` of the 1.125 GHz grade, and 800 ps in ``func`` of the 1.25 GHz grade
and in ``shift``, whose constraints both grades share. The only crossings are
the reset synchronizers, the handshake synchronizers and the offered
configuration, which is held stable while the compute domain samples it.

Test
----

Every flip-flop but the two of the port reset synchronizer, which have an
asynchronous clear, is a scan flip-flop, in nine
chains: eight balanced chains on ``clk`` and one on ``ring_clk``. No chain ends
on a synchronizer's first stage. Each clock gate's test enable is ``scan_en``.
The scan ports stand in the RTL, with the outputs driven low. The chains are
stitched in the layout, and each scan output is then the last flip-flop of its
chain ANDed with ``scan_en``, so it stays low in functional mode.

Cells are LVT, with SLVT kept to 35% of the cells at most.

Floorplan
---------

The block is laid out flat. Its outline is a rectangle of about 1.2:1. Up to
release 1.5 it was fixed at RTL freeze at 52% starting utilization; release
2.0 sets it from the die goal of 16,000 um2 (Release 2.0: compact outline).
Pins: the Gram port on the west edge, the priors port on the north edge, the
results port on the east edge, and the ring, clocks, resets and scan ports on
the south edge. From release 1.1 to release 1.5 every signal pin stood
exactly where release 1.0 put it, so that the chip kept the block's abstract.
Release 2.0 places them anew in its smaller outline and freezes them in its
own list; the floorplan places them from that list, and the pin check
compares each layout with it.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - reason
   * - Gram 0 (lanes 0 and 1)
     - north-west corner, flush with the west edge
     - written by the stager, read by its two lanes in that quadrant
   * - Gram 1 (lanes 2 and 3)
     - south-west corner, flush with the west edge
     - as Gram 0
   * - Gram 2 (lanes 4 and 5)
     - north-east corner, flush with the east edge
     - written through one pipeline register in the centre
   * - Gram 3 (lanes 6 and 7)
     - south-east corner, flush with the east edge
     - as Gram 2
   * - matched filter
     - just east of the stager in the middle of the west edge
     - written by the reciprocal unit, read by the lanes and the update unit
   * - priors
     - flush with the north edge at the centre
     - by the priors pins and above the update unit
   * - results
     - middle of the east edge, at least 14 um inside it
     - written by the output unit, read by the results port beside it

Macros stand in R0 or MY, so that their pins on M4, which lie along one edge
of each macro, face the logic that uses them. Every channel beside a macro is
either zero or at least 14 um wide, so that its rows get taps. The root
clock gates stand at the south edge just above the clock pin. The stall
register stays with the sequencer, and reaches them through one buffer with
about 330 ps to spare at SS (run record "Known risks on the routed layout").

The standard cells are placed by timing-driven global placement without
fences. Lanes 2 and 3 fill the south-west quadrant by Gram 1, and lanes 6 and
7 the south-east quadrant by Gram 3. Lanes 0 and 1 sit in the middle of the
west half, east of the matched-filter SRAM, and lanes 4 and 5 in the middle of
the east half, west of the results SRAM. The update unit fills the north-west
and north-centre between Gram 0 and the priors SRAM, the broadcast register
stands just north of the block's centre, the sequencer lies east of the
priors SRAM and the output unit beside the results SRAM. Each lane
exchanges about a hundred signals with the update unit and the sequencer,
against 24 bits of Gram read data, so the placer draws the lanes towards the
middle rather than into their Gram SRAM's corner. A trial that fenced each
lane pair into its Gram SRAM's quadrant and the update unit into a centre
column shortened the Gram read data by 36%, but lengthened the broadcast nets
by 22%, left the total wire length no shorter and cost 3 to 7 ps of setup at
global route, so the block keeps the unguided placement. The trial and its
figures are in the run record "Placement guided by the floorplan's data flow".

Signals route on M2 to M7. M8 and M9 carry only power. The grid has M1 and M2
followpins, M5 and M6 straps over the standard cells (5.4 um a rail from
release 2.0 on, 10.8 um before) and an M8 and M9 mesh, joined by via stacks
through M7. The block's VDD and VSS pins are its
M9 straps, where the chip grid joins the slice.

Clocking
--------

``clk`` enters on the south edge. Its tree has two kinds of branch: the
ungated branch to the ports, the stager, the sequencer, the ring handshake and
the read port of the results SRAM, and four root clock gates (lanes, update
unit, output unit, and the read clocks of the Gram, matched-filter and priors
SRAMs) at the south edge by the clock pin. The gated branches are balanced
against the ungated ones, and the SRAM clock pins hang on the register tree,
so that skew within the compute domain stays within 80 ps. An SRAM clock pin
more than 20 um from every register of its net gets a leaf buffer of its own
beside it instead, so that it does not hang at the end of a long leaf wire. Port registers sit
by their pins near the mean clock arrival. ``ring_clk`` clocks the ring
register and its side of the handshake, about 150 flip-flops by the south
edge.

Behind the lanes' and the update unit's root gates, each residual-file entry
of each lane (72 in all) and each estimate-file entry (72) has a clock gate of
its own among its registers. The entries are written one cycle in 9 and one in
72, while the root gates open on every cycle under load, so these gates take
most of the clock load of the two arrays off the tree. Synthesis turns the
entries' write enables into the gates (one gate per entry, up to 36 bits), so
the RTL is unchanged. Each enable is the write decode of the stage's valid and
index registers, which reset with the pipeline, so the gating check has most
of a period at SS. The test enable is ``scan_en``, so shift opens every entry
gate. The entries carry no reset (R17): step 0 forces the old residual to
zero, and each estimate entry is written with its prior mean 72 cycles before
its first read. The measurement behind the change is the run record "Where
the standard-cell power goes".

Derived sizes and margins
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - slots
     - 9
     - one per register stage of the recurrence
   * - cycles per subcarrier
     - 24
     - 24 steps x 9 cycles / 9 slots
   * - residual file per lane
     - 9 x 36 bits
     - one complex residual per slot (18 entries with 4 lanes)
   * - estimate file
     - 72 x 24 bits
     - 9 slots x 8 layers, complex
   * - Gram and matched-filter depth
     - 128 words
     - 16 buffers x 8 columns
   * - priors and results depth
     - 64 words
     - 16 buffers or entries x 4 beats
   * - input buffers
     - 16
     - 9 in flight plus 7 filling or waiting, so a packet pair arrives
       during the 24 cycles that each start needs
   * - result entries
     - 16
     - 9 in flight plus 7 waiting for the results port
   * - broadcast word
     - 13 bits
     - the change between two saturated 12-bit estimates
   * - truncated product
     - 18 bits
     - the magnitude of A x V is at most 2048 x 4095 x 2 over 2^7, which is
       131,040
   * - scaled update
     - 34-bit product
     - 18-bit residual x 16-bit reciprocal
   * - logic per stage
     - about 737 ps (about 650 ps in the 1.25 GHz grade)
     - 889 ps (800 ps) less 27 ps uncertainty, about 45 ps clock-to-output
       and setup and 5% derate
   * - input rate
     - 16 cycles per Gram packet
     - below the 24 cycles of compute, so the Gram port never limits the
       sustained rate

RTL freeze
----------

The RTL is frozen at commit 8d088d4, after two whole sign-off runs and the
project's own checks called for no further change to it. From then on an RTL
change needs a reason from a report, a review or a failing test. The outline
is fixed from the netlist of that RTL at 52% starting utilization: a core of
142.668 um by 120.96 um (1.18:1, 17,257 um2) inside a die of 151.308 um by
129.6 um (19,610 um2).

Changes after the freeze, each with its reason:

* Commit 0762af0, from a second review of the plan (design review, findings
  R14 and R16): the result variance no longer takes the prior variance, and
  both resets are sampled by synchronizers for assertion as well as release,
  with one asynchronously cleared synchronizer forcing the stream handshake
  outputs low. The outline stays as frozen: the new netlist has 46,077 cells
  against 46,743 before, so starting utilization falls slightly below 52%.

Release 1.2: variance floor by ECO
----------------------------------

Release 1.2 brought the floor of 1 on the result variance of an unflagged
layer (Output variance). It was first made as an ECO on release 1.1's routed
database, so that ``make`` still rebuilt release 1.1 exactly. A patch changed
a copy of the RTL, the model and the testbench, and a script edited the
database, adding four cells beside the results port's registers and
rerouting thirteen nets (run record "Variance floor by ECO",
``runs/eco_variance_floor.rst``). From release 1.3 on, the main line holds
the floor in the RTL, the model, the case generator and ``tests/cases/``, and
the ECO's patch and its sign-off configuration have left it. Releases 1.0,
1.1 and 1.2 rebuild from their commits (a89f4ca, 9436804 and 0ec78db).

Release 1.3: 1.25 GHz speed grade
---------------------------------

Release 1.3 is a faster grade of the block. It has the function, outline,
pins and memories of release 1.2, and is closed at 1.25 GHz (800 ps) at SS,
0.63 V, 100 C. At one subcarrier every 24 cycles a slice then takes 52.1 M
subcarriers per second, 11% more than the 46.9 M of the 1.125 GHz grade.

Targets
  Only the period of ``clk`` in ``func`` changes, and with it the budget of
  the scan ports in that mode, which is 40% of the period (320 ps). The ring
  clock, scan shift, uncertainty, derates and hold margins stay as they are,
  and so do the skew within the compute domain (80 ps), the Vt mix (SLVT at
  most 35% of cells), the static drop (3% per rail), the idle ratio (at most
  15% of full-load power), the throughput (24 cycles per subcarrier) and the
  die (at most 19,610 um2). The port budgets stay in absolute time, because they
  stand for wires and logic outside the block that do not get faster with
  it. The time left inside the block therefore shrinks by the whole 89 ps:

  .. list-table::
     :header-rows: 1

     * - port
       - budget outside
       - left inside at 889 ps
       - left inside at 800 ps
     * - Gram input
       - 400 ps
       - 489 ps
       - 400 ps
     * - priors input
       - 485 ps
       - 404 ps
       - 315 ps
     * - results output
       - 355 ps
       - 534 ps
       - 445 ps

  The times inside are before the 27 ps of uncertainty. The ring keeps its
  5 ns.

Power and supply
  The register files' power for IR analysis scales with the clock, from the
  specification's 3.5 mW per 128x64 and 2.5 mW per 64x64 at 1.125 GHz to
  3.9 and 2.8 mW. The full-load power on the testbench's sustained workload
  must stay at or below 107.8 mW, which is 97.0 mW x 889 / 800, the same
  energy per subcarrier as the 1.125 GHz grade's goal. Both are the
  project's own goals, not locked limits. The supply current rises by 11%
  with the clock, in the block and in the chip's grid alike, so the
  integration notes give the chip's grid a smaller share of the 3% drop for
  this grade. That share comes from the grade's drop measured at 800 ps and
  the chip grid's drop scaled with the current (R24).

Sign-off configurations
  One layout is built and signed off as both grades. ``signoff/mud.toml``
  reads the locked block limits at 889 ps and keeps its power goal of at
  most 97.0 mW. ``signoff/mud_1250.toml`` includes the locked
  ``signoff/mud_1250.limits.toml``, which equals the block's limits but for
  the 800 ps period of ``clk`` in ``func``, a longest ``set_max_delay`` of
  800 ps and the register files' power above. It reads ``design_1250.json``,
  which differs from ``design.json`` in the clock alone, and its goal is
  ``power_mw`` at most 107.8 mW. Level, clock, mode and port names are the
  block's in both. The LEF must equal release 1.2's, so the faster part can
  take release 1.2's place in the chip's floorplan.

Constraints
  ``constraints/mud_func_1250.sdc`` differs from ``constraints/mud_func.sdc``
  in the period and the delay bounds alone, and synthesis and the layout
  optimize against it, so the one layout is built for the faster grade.
  Every ``set_max_delay`` that the grade reads, on the crossings and on the
  reset inputs, in ``func`` and in ``shift``, is at most 800 ps (R23). Both
  grades read ``constraints/mud_shift.sdc``, so its bounds are 800 ps, which
  also meet the 889 ps limits.

Closure
  The worst setup path of release 1.2 has +33.1 ps at 889 ps (the ECO's
  whole sign-off run), so about 56 ps (7% of the 800 ps cycle) must come off
  it, and most of the paths that then fail lie inside the recurrence (R25).
  Closure starts from release 1.2's routed
  layout timed at 800 ps with its own parasitics, with every failing
  endpoint sorted by unit and recurrence stage, and every later change
  names the path in that read that called for it. The remedies come in this
  order, cheapest in power first:

  1. SLVT cells on the failing cones only, within the 35% cap, and LVT
     elsewhere. SLVT leakage is small against the full-load power (about
     0.1 mW at the cap), while a new register clocked every cycle costs
     about 2.3 uW at TT, so the cell library is tried at placement before
     any register is added.
  2. Work moved between the nine stages of the recurrence, which stays at
     nine stages because the sequencer interleaves nine subcarriers. Stage 1
     has time to spare, so the broadcast word can be recoded for the
     multipliers before it is distributed, and the Gram word in its read
     pipeline. The stage table (Schedule, Recurrence) follows every move. A
     loop that cannot close in nine stages is a change of architecture, and
     is reviewed before any RTL is written.
  3. More register stages on paths outside the recurrence (the Gram,
     matched-filter and priors read pipelines, the ports, and the output
     unit's variance product and 34-bit add), only where 1 and 2 leave them
     failing. Each new register costs power in both grades, and release 1.2
     leaves about 2 mW under the 97.0 mW goal at 889 ps (94.96 mW in the
     ECO's whole sign-off run), so every addition is judged with the project's
     power check at placement (R26).

  The sequencer waits a fixed drain count after the last slot empties
  before it registers the stall and applies a pending configuration. The
  count is derived from the length of the output line and the output unit's
  latency (Flow control and stall) and rises with every stage added behind
  the last turn, so that no result write meets a closed output gate and no
  configuration change meets a result still in the output unit (R27). The
  two add up to 7 cycles, and the spare of 8 cycles keeps the count at
  release 1.2's 15. An assertion fails when the output unit writes a result
  at another latency than the count assumes, or when the output gate is
  closed while a write or a commit is pending. The latency at the ports may
  grow within the bound of the interface document (Throughput and order).

  Every RTL change is checked by the testbench, coverage, mutants,
  equivalence, the scan shift, the four-state check and the reset paths,
  with 8 and with 4 lanes. If 800 ps is not closed after three different,
  well-founded attempts, the best period reached and its limiting paths are
  recorded, the grade's misses stay in ``signoff/pending``, and the release
  goes on with the 1.125 GHz grade signed off. If the layout misses 97.0 mW
  at 889 ps, that miss is listed too, and release 1.2 stays the part for the
  1.125 GHz grade.

The first remedy closed the grade: synthesis and the layout built against
the grade's constraints, with SLVT only where setup repair finds a path that
misses its margin (1.1% of the cells). The recurrence keeps the stage table
above unchanged, no register was added outside it, and the latency at the
ports is that of release 1.2. The closure and its figures are recorded in
``runs/speed_read.rst`` and ``runs/release_1_3.rst``.

Release 1.4: spare cells for metal-only changes
-----------------------------------------------

Once a chip's base layers are made, a late change to the block must be wired
in metal alone. Release 1.4 carries spare cells for such changes and is
otherwise release 1.3: the same RTL, function, pins, outline, register files,
clocks and modes, signed off as both grades with their limits and power
goals (at most 97.0 mW at 889 ps and 107.8 mW at 800 ps). The layout is built
again with the spares in place, and its abstract must equal release 1.3's.

Groups
  Spares come in groups of 16 LVT cells, all of masters that the flow allows
  (R30): two INVx1, two NAND2x1, one each of NOR2x1, NAND3x1, NOR3x1, AND4x1,
  OR4x1, AO21x1, AOI22x1, XOR2x1 and BUFx2, one SDFHx1, and one TIELOx1 and
  one TIEHIx1 that hold the group's inputs. The flip-flop is the design's
  own scan flip-flop, with clock, data, scan-in and scan-enable tied low, so
  that it is no sink of the clock tree, sits in no chain, and can be spliced
  into the nearest chain in metal (R29). Inputs of the NAND and AND gates
  are tied high and all other inputs low, and every output is left open.
  Cells are named by tile, group and kind (``spare_x3_y2_a_nand2_0``), and
  the tie nets by group (``spare_x3_y2_a_lo``, ``spare_x3_y2_a_hi``), so that
  a change script finds them by query. A group stands in three abutted rows
  of about 2.3 um and takes 1.81 um2.

Placement
  The core is divided into 20 um tiles from its lower-left corner, and the
  last column and row take the remainder (7 by 6 tiles). One group is placed
  in every tile whose rows cover at least half of it, and a second one in
  every tile where global placement puts at least 16 registers of the output
  unit, the results port, the sequencer, the stager, the priors port, the
  ring or the update unit, because control and result formatting are where
  late changes are likeliest. The threshold keeps a few registers pulled
  away from their unit from adding a group. The stage ``flow/spares.tcl``
  runs after global placement and puts each group on the legal sites inside
  its tile that lie nearest to the tile's centre (the second group 6 um
  down and left of it), clear of taps and macros. The combinational spares
  and the tie cells are ``dont_touch``. A ``dont_touch`` flip-flop would stop
  the clock tree builder, so every spare is held by its placement status
  (FIRM) instead, through detailed placement, the clock tree, the repairs
  and routing (R32).

Sizing
  The spares are sized for a change between the size of release 1.2's
  variance floor (four gates) and a clip or decode on every estimate field
  of the results port. The gate sketch ``flow/spare_clip_sketch.v`` sends a
  12-bit field of -2048 out as -2047 and every other value unchanged, with
  two OR4, one NOR3, one NOR2, one AND4 and one AO21. Four fields take 24
  gates, eight of them OR4. ``scripts/spare_sizing.py`` evaluates the sketch
  over all 4,096 inputs of a field and counts its gates against the groups
  whose centre lies within 25 um of the centre of the output unit's
  registers or of the results port's. The spare stage adds groups in the
  nearest tiles until the count holds, and the spare check counts again on
  every layout.

Timing and checks
  Spares load no functional net, so they change timing only through the
  sites that they take, and both grades are closed again and judged at
  placement first. No constraint names a spare (R28): a tied spare starts
  and ends no timing path. The flow's check of unconstrained endpoints
  stays strict. It lists the spare flip-flops' clock pins as unclocked, and
  accepts them only while each is tied low by its own group's tie cell. The
  Vt-mix check counts SLVT against every cell but the spares (R31). The
  spare check (``make check-spares``, run with the floorplan check in CI
  and on the final layout) holds the group count of each tile to the rules
  above, each input to its own group's tie nets, every output open, no
  spare in a chain or on the clock tree, each cell at the place that the
  spare stage gave it and every spare flip-flop present after repair.
  ``make views`` writes the spare inventory from the routed database, with
  the input pins that the router's pin access reaches.

Hold
  Release 1.3 signs off hold at FF at +6.8 ps, while the routed hold repair
  aimed at 8 ps on the flow's own extraction. Chip-level flat timing reads
  hold inside a block 4 to 6 ps worse than the block alone, so the repair
  margin is raised until sign-off reads at least +8 ps at FF in both grades,
  with the power goals still met.

As built, the rules give 69 groups (1,104 cells): 41 tiles have rows over at
least half of them and 28 hold 16 or more of the named units' registers. The
13 groups within reach of the output unit and the results port hold the
sketch's 24 gates, so no group was added for it. With the routed hold repair
at 10 ps, sign-off reads +9.5 ps of hold at FF in both grades, and full-load
power is 96.06 mW at 889 ps and 106.74 mW at 800 ps. The runs and figures
are recorded in ``runs/release_1_4.rst``.

Release 1.5, which follows, is the first metal-only change on this base. Its
frozen base layers, ports, pins and outline are those of release 1.4's
database.

Release 1.5: symmetric estimate clip by metal-only ECO
------------------------------------------------------

The demapper that reads the results negates estimates when it forms
conjugates and distances, and a 12-bit -2048 has no negation. Release 1.5
limits every estimate field of the results (I and Q of each layer, bits 11:0
and 23:12 of each 32-bit half-word) to -2047 to 2047: a field that release
1.4 returns as -2048 is returned as -2047 (0x800 becomes 0x801), and every
other value, the variances, flags, tags, beat order and timing are release
1.4's (interface document, Result estimates). The change is made as a
metal-only ECO on release 1.4's final database, as it would be once the
chip's base layers are made: no cell is added, removed, moved or resized, the
flow's repairs do not run, and the clip is wired in metal to release 1.4's
spare cells.

Place of the clip
  The clip sits between the output unit's half-word registers (``half_i``,
  ``half_q``) and the result write register (``write_word`` bits 11:0 and
  23:12), in front of the write register's enable multiplexer:
  ``write_word <= {variance, clip(half_q), clip(half_i)}`` while
  ``half_valid`` is high. The register loads only while ``half_valid`` is
  high and otherwise holds its own value through the multiplexer, so the
  clip acts only on a value as it is loaded, a held value never changes,
  and the next state equals the patched RTL's in every cycle. Equivalence
  therefore compares register by register, as for release 1.2's floor. The
  path is register to register through the multiplexer alone and has most
  of a cycle at 800 ps; ports and port registers are untouched. Only bit 0
  of a field can change, so the clip drives one multiplexer input a field.

The clip in the netlist's polarity (R35)
  Bit 0 of a field is forced to 1 when bit 11 is 1 and bits 10 to 1 are 0.
  The half-word registers keep only QN, so the nets that the clip taps carry
  n = ~d. In release 1.4's layout the enable multiplexer of ``write_word[0]``
  and of ``write_word[12]`` is an AO32 whose A2 and A3 pins read bit 0 through
  an inverter of the register's QN: a true-polarity pin. The form wired to
  each field, in one spare group, is an AND4 of n1 to n4 (a), a NAND3 of n5
  to n7, a NAND2 of n8 and n9 and a NAND2 of n10 and a, a NOR3 of those
  three (bits 10 to 1 all 0), an inverter of it, a NOR2 with n11 (the
  minimum), an inverter of n0 (d0), and an OR4 of d0 and the minimum on its
  other three inputs. ``eco/estimate_clip/clip_form.py`` evaluates the form
  of each pin polarity over all 4,096 values of a field before any wiring; a
  true-polarity sketch on the QN nets and a complement pin fails it on
  exactly +2047 and -2048. The form that the plan gave for a true pin ends
  in an AO21 with the minimum on both AND inputs; in release 1.4's layout
  two held nets cross that AO21 on M2 and leave one free track over its
  pins, so the router left M2 end-of-line errors between d0 and the minimum
  with either pin order, and the group's OR4 takes that place
  (``runs/release_1_5.rst``).

Spares and ties (R33, R34, R36)
  The ECO stage (``eco/estimate_clip/edit.tcl``) finds the registers, the
  multiplexer pins and the spare groups by query and by the spare names.
  Each field takes the nearest group that has its gates free and no cell in
  a DRC window that no seed of release 1.4's window map draws. It clears
  ``dont_touch`` on the spares that it uses only, since the database refuses
  to reconnect such an instance; the tie cells and every other spare keep
  it. Every input of a used gate takes a signal, doubled where the gate has
  more inputs than the function needs, so no input moves from one tie level
  to another and the tie nets only lose pins. No spare flip-flop is used, so
  the clock tree and the scan chains are release 1.4's. The stage lists the
  used spares and every changed net before routing: the tapped QN nets, the
  new gate outputs, the multiplexer inputs' old and new nets and the tie
  nets that lose pins.

Routing
  Only the changed nets are routed, in a scratch session in which every other
  net is held as special wiring, on M2 to M5, and their wiring is spliced
  into the database. The masks from V5 and M6 up are release 1.4's. The
  sign-off configurations ``signoff/mud_clip.toml`` (889 ps, at most
  97.0 mW) and ``signoff/mud_clip_1250.toml`` (800 ps, at most 107.8 mW)
  include the block's limits, keep the hold aim of +8 ps at FF, and freeze
  base layers, placement, ports, pins, pin order, outline, clock tree and
  the layers M6 to M9 and V5 to V9 against release 1.4's final layout, with
  goals of no added, removed, moved or resized cell and no more rerouted
  nets than the stage lists.

Release 1.4's RTL, constraints, design files, synthesis script, router hook
and flow stages stay as they are, so ``make`` still rebuilds release 1.4
byte for byte. The change lives in ``eco/estimate_clip/``: the patch to the
RTL, the model and the testbench that make applies to a copy, the ECO stage
and its make rules. Its test cases are in ``tests/cases/estimate_clip/``,
which release 1.4's bench and case check do not read.

Release 2.0: compact outline
----------------------------

Sixteen slices sit on the chip, so the slice's area is the main lever on its
cost. Release 2.0 keeps release 1.5's function, with the symmetric estimate
clip now in the RTL (``write_word <= {variance, clip(half_q),
clip(half_i)}``, the RTL equal to release 1.5's patched RTL file for file),
its ports and pin edges, the seven register files, clocks, modes, scan, spare
rule, both grades on one layout and every target, in a die of at most
16,000 um2 (release 1.5: 19,610 um2).

Outline (R38)
  The outline is set from the goal, not from a utilization figure. With the
  4.32 um margin of earlier releases, 49 rows of 2.16 um and 2,380 sites
  give a core of 128.52 um by 108.0 um (1.19:1, 13,880 um2) in a die of
  137.16 um by 116.64 um, 15,998 um2. The synthesized netlist (40,138 cells,
  6,401 um2, and 1,872.6 um2 of register files) fills 59.6% of that core, as
  the floorplan stage records; the reckoning of about 65% from release 1.5's
  8,970 um2 counted cells after scan and repair. Routed, the standard cells
  and taps fill about 67% of the core less the register files, against
  52.6% in release 1.5.

Floorplan
  The data flow of release 1.0 stays, and every file moves toward the centre
  with the smaller core.

  .. list-table::
     :header-rows: 1

     * - macro
       - lower left corner (um)
       - orientation
       - place
     * - Gram 0
       - 4.320, 78.720
       - MY
       - north-west corner, flush with the west and north edges
     * - Gram 1
       - 4.320, 4.320
       - MY
       - south-west corner
     * - Gram 2
       - 124.480, 78.720
       - R0
       - north-east corner
     * - Gram 3
       - 124.480, 4.320
       - R0
       - south-east corner
     * - matched filter
       - 20.544, 41.520
       - MY
       - 16.2 um inside the west edge, east of the stager, in the middle
     * - priors
       - 64.416, 84.288
       - MY
       - flush with the north edge at the centre
     * - results
       - 108.288, 44.304
       - MY
       - 16.2 um inside the east edge, west of the output unit and the port

  Each file moves along x by less than one M5 pitch to bring an M5 track
  beside its pin edge, as before. The two Gram files on each side edge leave
  a window of 40.8 um, which holds the matched-filter file (33.6 um) and the
  results file (28 um); their channels to the side edges are 16.2 um, and
  every channel beside a macro is zero or at least 14 um.

Pins
  Pins stay on release 1.5's edges and layers: the Gram port on the west
  edge and the results port on the east edge on M4, the priors port on the
  north edge and the ring, clocks, resets and scan on the south edge on M5.
  The floorplan stage places them inside each edge's window, 2 um clear of
  the corner files: west and east from 39.92 to 76.72 um, north and south
  from 14.68 to 122.48 um, the north edge clear of the priors file (62.42
  to 74.78 um). The compute clock enters on the M5 track nearest the
  core's middle (x = 68.556 um). The abstract therefore changes, and
  release 2.0 has its own LEF. The pin list ``flow/pins_release_2_0.tcl``
  was frozen from the first layout that met both grades at global route
  (``make freeze-pins``, named in the file), the floorplan places the pins
  from it, and the pin check and the LEF check compare every later layout
  and abstract with it.

Power grid (R39)
  The block's static drop is held at or below release 1.5's on each rail at
  each grade: 1.64% on VDD and 1.69% on VSS at 889 ps, 1.83% and 1.87% at
  800 ps, so the chip grid keeps its share of the 3%. The layers and
  structure stay (M1 and M2 followpins, M5 and M6 straps, the M8 and M9
  mesh, the block's supply pins on the M9 straps, M6 joined to M9 by via
  stacks through M7). Sign-off feeds each rail over its whole M9 pins, so
  M9 adds no drop, and the M8 straps, which join only M9, carry almost no
  current: the mesh sets the drop only through the number of M6 to M9
  stacks, one at each crossing of an M9 strap with an M6 strap of its rail.
  On the new floorplan sign-off's ir check gave, with release 1.5's grid,
  1.72% on VDD at the priors file and 1.77% on VSS at the results file, both
  over the budget. The mesh first: M9 at 2.7 um a rail (0.8 um wide)
  doubles the stacks; VSS fell to 1.54%, but VDD rose to 1.85% in the cells
  just east of the matched-filter file. There the M5 strap of one rail falls
  inside the file's halo and is dropped, so those rows reach the next strap
  of that rail about 9 um away on M1 and M2. M5 at 5.4 um a rail alone
  left the files at 1.72% and 1.77%; M6 at 5.4 um alone gave 1.67% and
  1.40%; M5 and M6 both at 5.4 um a rail gave 0.79% and 1.39%. The grid of
  release 2.0 therefore has M5 (0.216 um) and M6 (0.576 um) straps at
  5.4 um a rail, and M8 straps narrowed to 0.8 um, centred between the M6
  straps at 10.8 um, since 1.6 um no longer clears the stacks' landings
  there and the grid generator rejects it. M9 stays at 1.6 um and 5.4 um.
  The denser straps take about 8% of M5 and 21% of M6 over the cells, and
  global routing used 20.2% of the capacity, against 19.2% with release
  1.5's grid. The figures of each trial are in the release record.

Placement
  The target density rises from 0.65 to 0.82. At 0.75 the first trial met
  both grades at global route as well (+105.0 ps at 889 ps and +17.5 ps at
  800 ps), but 0.82 gave 3% less wire and +109.0 and +20.8 ps. Congestion
  was judged on the global router's map: no overflow in any trial.

Spares
  The spare rule of release 1.4 stays: one group in each 20 um tile whose
  rows cover at least half of it, and a second in each tile that global
  placement gives at least 16 registers of the output unit, results port,
  sequencer, stager, priors port, ring or update unit. The core has 6 by 5
  tiles, the last column and row taking the rest (28.52 um and 28 um), and
  all 30 tiles qualify, so there are 30 first groups and 21 second ones, 51
  in all (816 cells), against 69 in release 1.5. The sizing count was run
  again on the new tiles: 10 groups lie within 25 um of the output unit's
  and results port's registers and hold the clip sketch four times over, so
  no group was added. The spare stage's loop that adds groups for the sizing
  count had reused the name of the tile size, and failed at once when a group
  had to be added; it was mended when a trial at density 0.65 first needed
  one.

Release 2.1: register-file clock gating
---------------------------------------

Release 2.0 signs off at 95.45 mW at 889 ps and 106.06 mW at 800 ps, and the
seven register files take 65.99 and 73.33 mW of it. Sign-off counts them as
their Liberty power on the workload's activity plus the specification's fixed
figures (3.5 mW for each 128x64 file and 2.5 mW for each 64x64 file at
889 ps, 22.5 mW in all, and 25.1 mW at 800 ps), which do not change with
activity. Measured pin by pin on release 2.0's layout (``make
register-file-power``), the Liberty part at full load is:

.. list-table::
   :header-rows: 1

   * - part
     - 889 ps (mW)
     - 800 ps (mW)
   * - 14 clock pins at two edges a cycle, 1.345 pJ an edge
     - 42.362
     - 47.068
   * - ``ren`` and ``wen`` pins
     - 0.077
     - 0.085
   * - leakage
     - 0.902
     - 0.902
   * - ``rdata`` switching (sign-off only)
     - 0.151
     - 0.168
   * - Liberty part as sign-off counts it
     - 43.493
     - 48.231
   * - with the fixed figures
     - 65.993
     - 73.331

The clock pins take 97% of it whether their ports are used or not. The
address, data and mask pins carry 1.5 mW of Liberty energy at 889 ps, which
neither the power report nor sign-off counts, since the timer prices only
the scalar pins of these models. At idle with the stall held the six read
clocks on the read root gate and the results file's write clock, which ran
on the output unit's root gate, stop, and the other seven clock pins still
take 22.08 mW at 889 ps.

Release 2.1 gives each register-file port that is not used on every cycle a
clock gate of its own, so that its clock pin sees an edge only in a cycle in
which the port reads or writes. It is a main-line change of release 2.0 with
a new layout in the same outline.

Port gates
  Ten ``mud_clock_gate`` cells stand in front of the register-file wrappers,
  each with ``scan_en`` as its test enable:

  .. list-table::
     :header-rows: 1

     * - gate
       - clock in
       - enable
       - enable comes from
     * - ``u_port_gate_gram0_write`` to ``gram3_write``
       - ``clk``
       - ``gram_wen[g]``
       - the stager's beat valid, discard and index registers through two
         gates (Gram 0 and 1), its centre write register (Gram 2 and 3)
     * - ``u_port_gate_mf_read``
       - ``clk_read``
       - ``mf_ren``
       - two line registers of the sequencer through one gate
     * - ``u_port_gate_mf_write``
       - ``clk``
       - ``mf_wen``
       - a register of the stager
     * - ``u_port_gate_prior_read``
       - ``clk_read``
       - ``prior_ren``
       - a line register of the sequencer
     * - ``u_port_gate_prior_write``
       - ``clk``
       - ``prior_wen``
       - the priors port's beat valid and discard registers through one gate
     * - ``u_port_gate_res_read``
       - ``clk``
       - ``res_ren``
       - the results port's pointers and valids through a 5-bit compare
     * - ``u_port_gate_res_write``
       - ``clk``
       - ``res_wen``
       - a register of the output unit

  Each enable is the port's own, and it stays on the macro pin as well. The
  macro changes its array only on a write-clock edge with ``wen`` high and
  its read data only on a read-clock edge with ``ren`` high, so an edge
  removed while the enable is low changes no state and no output. Every
  enable comes from registers through a few gates, so none needs to be
  decoded a cycle ahead. The matched-filter and priors reads are gated
  behind the read root gate, so that the stall still closes them in one
  cycle through that gate alone. The writes and the results file's read are
  gated from ``clk``; the results file's write enable comes only with the
  output unit's gate open, so its write clock no longer needs that gate.
  The Gram read ports are read on every cycle at full load and the read
  root gate closes them at idle, so they keep ``clk_read``.

Saving
  At full load the schedule uses the ports as follows, in cycles of 24: each
  Gram file is read in every cycle and written in 8, the matched-filter file
  read in 16 and written in 8, the priors file read in 8 (one word a layer
  pair) and written in 4, and the results file written in 8 and read in 4.
  The 14 pins then see 176 of 336 pin-cycles, against 184 in the first
  estimate, which had the priors file read in 16. At 3.026 mW a pin at
  889 ps (3.362 mW at 800 ps) that is about 22.2 mW instead of 42.4 mW:

  .. list-table::
     :header-rows: 1

     * - ports
       - duty
       - saving at 889 ps (mW)
     * - four Gram writes
       - 8 of 24 each
       - 8.07
     * - matched-filter read, write
       - 16, 8 of 24
       - 1.01, 2.02
     * - priors read, write
       - 8, 4 of 24
       - 2.02, 2.52
     * - results write, read
       - 8, 4 of 24
       - 2.02, 2.52
     * - all ten
       -
       - 20.2 (22.4 at 800 ps)

  Full load then comes to about 75 mW at 889 ps and 84 mW at 800 ps. The
  goals are at most 81.0 and 90.0 mW, 15% under release 2.0, which leaves
  room for the error of the estimate and the new gates. With the stall held
  and no input arriving, no register-file clock pin toggles. The idle ratio
  stays a standard-cell figure as the specification defines it; the
  register files' idle power is recorded beside it as an estimate.

Gate placement and clock tree (R42)
  The port gates stand above the root gates at the south end of the centre
  column, placed by name in global placement, and the clock tree builds each
  gated branch from there to its register-file pin. A gate beside its macro
  would put its own delay, about 90 ps at SS, after the point where the tree
  balances, and every register-file pin would land that much late. The
  enables travel to the gates instead, a short part of the cycle. In the
  tree the clock port drives the four root gates and two buffers beside
  them, one for the eight port gates on ``clk`` and one for every other
  sink, and the read root gate drives the two port gates behind it and one
  buffer for the Gram read pins. With the eight port gates on the port's own
  net the whole tree came out about 60 ps later. The builder gives a branch
  with a single register-file pin no more buffers than its wire needs, so
  each port gate's branch gets delay buffers beside the gate until its pin
  lands within 10 ps of the mean arrival of the 64 registers nearest it,
  which launch its inputs and take its outputs. Skew is measured as before
  over every sink of the compute domain, the register-file pins included
  (80 ps).

Floorplan and checks
  The outline, macro places, pin list and abstract, grid, placement density
  and spare rule stay as in release 2.0, and the LEF must equal release
  2.0's. The IR analysis counts the fixed register-file figures, so the drop
  stays near release 2.0's, and the budget stays at release 1.5's figures on
  each rail at each grade. The locked bench passes at 8 and 4 lanes. The
  clock-edge check (*mud: verification*, Clock edges) counts the edges at
  every clock gate and register-file pin on the workload and on an idle run,
  and fails on an edge at a gate whose stall or enable is low (R43). The
  change is judged at global route in both grades by the power check on the
  global-routed layout, setup at SS, hold at FF, the skew over every sink
  and the count of hold buffers against release 2.0.


Release 2.2: ready with every buffer held, and the ring's apply check
--------------------------------------------------------------------

Release 2.1 has two faults in its RTL.

Ready with every buffer held
  The stager and the priors port count the buffer of a packet in progress
  as held from its first beat, and set ready from the count alone, so ready
  falls right after the first beat of a sixteenth packet. The rest of that
  packet can then only be taken once a buffer is freed, and no buffer is
  freed without a start, which needs the partner packet. A source that sends
  16 whole packets on one stream before their partners, which the 16-deep
  buffers and the independent streams allow, hangs the block. In release 2.2
  ready is low only while all 16 buffers are held and the next beat would
  open a packet (*mud: interface*, Ready). The beat after a take opens a
  packet exactly when the taken beat had its last flag, after a whole, short
  or discarded packet alike, so the ready register takes the last flag of
  the beat taken in the same cycle and otherwise the framing state of the
  port register. The buffer count, the write addresses and the commits are
  unchanged, and no packet can open with 16 buffers held, which each port
  asserts.

The ring's apply check
  The sequencer registers an apply from the pending flag of the cycle
  before. When the ring comes back to the applied value while another value
  is pending, a sample in that cycle clears the flag at the same edge, and
  the apply that follows copies the applied value onto itself. Every result
  is right, but the RTL's assertion that no apply comes without a pending
  change fails on this legal input. Release 2.2 keeps the apply and requires
  instead that no apply changes the applied value, or makes it valid,
  without a pending change.

Layout
  Both are RTL changes. The flow of release 2.1 builds a new layout from the
  changed netlist in the same outline, with the same pins, grid, spare rule
  and clock tree, and the LEF must equal release 2.1's. Both grades are
  signed off again, with the goals of release 2.1 (full-load power at most
  81.0 and 90.0 mW, hold at FF at least +8 ps) and the drop budget of release
  1.5.

Tests
  The bench takes the two faults into runs that fail on release 2.1's RTL at
  8 and 4 lanes: batches of 16 packets on one stream before their partners,
  on each stream, after an idle and after the framing case, and the ring
  coming back to the applied value while another waits, swept in steps of
  one ``clk`` cycle across the end of a drain, each way (*mud:
  verification*, Testbench).
