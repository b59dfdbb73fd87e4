mud: interface
==============

The block has three AXI4-Stream ports on the compute clock ``clk``, a
register ring on its own clock ``ring_clk``, and scan ports. Every port is
registered next to its pins. Arithmetic, schedule and flow control are
specified in the design plan (*mud: design plan and specification*).

Release 2.1 gates the register files' port clocks inside the block. Its
function, ports, pin places and timing at the pins are exactly those of
release 2.0, and every table below holds for both releases.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - compute clock, 889 ps (800 ps in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - compute reset, active low, sampled on ``clk``
   * - ``gram_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - Gram stream valid
   * - ``gram_tready``
     - out
     - 1
     - ``clk``
     - west
     - Gram stream ready
   * - ``gram_tdata``
     - in
     - 128
     - ``clk``
     - west
     - Gram stream data
   * - ``gram_tuser``
     - in
     - 8
     - ``clk``
     - west
     - subcarrier tag, read on the first beat
   * - ``gram_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a packet
   * - ``prior_tvalid``
     - in
     - 1
     - ``clk``
     - north
     - priors stream valid
   * - ``prior_tready``
     - out
     - 1
     - ``clk``
     - north
     - priors stream ready
   * - ``prior_tdata``
     - in
     - 64
     - ``clk``
     - north
     - priors stream data
   * - ``prior_tuser``
     - in
     - 8
     - ``clk``
     - north
     - subcarrier tag, read on the first beat
   * - ``prior_tlast``
     - in
     - 1
     - ``clk``
     - north
     - last beat of a packet
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - results stream valid
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - east
     - results stream ready
   * - ``res_tdata``
     - out
     - 64
     - ``clk``
     - east
     - results stream data
   * - ``res_tuser``
     - out
     - 12
     - ``clk``
     - east
     - tag and flags, equal on all four beats
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a result
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low, sampled on ``ring_clk``
   * - ``ring_sdi``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring serial input
   * - ``ring_sdo``
     - out
     - 1
     - ``ring_clk``
     - south
     - ring serial output
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - south
     - shift enable
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - south
     - copy the ring register into the configuration
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 9
     - both
     - south
     - chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - south
     - chain outputs while ``scan_en`` is high, low while it is low

Port budgets outside the block are 400 ps on the Gram port, 485 ps on the
priors port, 355 ps on the results port and 5 ns on the ring, in both
directions, counted from the mean clock arrival at the port registers. The
return signal of each stream gets the budget of its data. The budgets are
the same in both speed grades.

Streams
-------

Each stream follows AXI4-Stream: a beat moves in a rising edge of ``clk`` at
which both valid and ready are high. ``gram_tready`` and ``prior_tready`` do
not depend on the valid of the same cycle. The block keeps ``res_tvalid`` and
the results data stable until the beat is taken. A packet is taken whole
before the next one starts, and the Gram and priors streams are independent
of each other.

Gram packet
  16 beats, one column k of A and one element of b for each pair of beats.

  .. list-table::
     :header-rows: 1

     * - beat
       - bits 127:112
       - bits 111:96
       - bits 95:0
     * - 2k
       - b[k] Q
       - b[k] I
       - A[j][k] for j = 0 to 3 in bits 24j+23:24j
     * - 2k + 1
       - ignored
       - ignored
       - A[j][k] for j = 4 to 7 in bits 24(j-4)+23:24(j-4)

  Each 24-bit Gram entry has I in its low 12 bits and Q in its high 12 bits.
  The diagonal A[k][k] therefore arrives in beats 0, 2, 4, 6, 9, 11, 13 and
  15. The reciprocal is formed from the real part of a diagonal alone.
  ``gram_tuser`` of the first
  beat is the packet's tag.

Priors packet
  4 beats. Beat w carries layer 2w in bits 27:0 and layer 2w + 1 in bits
  59:32, each with mean I in its bits 9:0, mean Q in 19:10 and variance in
  27:20. Bits 31:28 and 63:60 are ignored. The prior variances are carried
  for the decoder's format but not used: the result variance depends on the
  noise variance and the diagonal alone (see the plan, Output variance).
  ``prior_tuser`` of the first beat is the packet's tag.

Results packet
  4 beats. Beat w carries layer 2w in bits 31:0 and layer 2w + 1 in bits
  63:32, each with estimate I in its bits 11:0, estimate Q in 23:12 and
  variance in 31:24. ``res_tlast`` is high on beat 3 only. ``res_tuser`` is
  the same on all four beats:

  .. list-table::
     :header-rows: 1

     * - bits
       - meaning
     * - 7:0
       - tag of the Gram packet
     * - 8
       - Gram framing error
     * - 9
       - priors framing error
     * - 10
       - a diagonal of the subcarrier is zero or negative
     * - 11
       - the Gram and priors tags differ

Result estimates
  Bits 11:0 and 23:12 of each layer hold its estimates I and Q in two's
  complement. Each is the final estimate X times the applied gain G (ring
  bits 23:16), limited to the symmetric range -2047 to 2047:
  EO = max(-2047, sat_12(rnd_6(X x G))). The code 0x800 (-2048) therefore
  never appears in an estimate field, and the demapper can negate every
  estimate in 12 bits when it forms conjugates and distances. The symmetric
  range came with release 1.5. Releases 1.4 and earlier return -2048 where
  release 1.5 returns -2047, and every other estimate is the same in both.

Result variance
  Bits 31:24 of each layer hold its variance VO, formed from the applied
  noise variance NV (ring bits 15:0) and the layer's reciprocal Q as the
  plan defines them (Number formats). A layer whose diagonal flag is set
  (``res_tuser`` bit 10) returns 255. Every other layer returns
  VO = max(1, usat_8((NV x Q + 2^17) >> 18)), so a saturated layer returns
  255 and no layer returns 0. The demapper that reads the results scales
  each layer's LLRs by the reciprocal of its variance, and cannot use 0. The
  floor of 1 applies whenever NV x Q is below 2^17, which is common at high
  SNR. With ring bits 15:0 at 0x0001 (a noise variance of 1/4096) it applies
  to every unflagged layer, because Q has 16 bits. The floor came with
  release 1.2. Releases 1.0 and 1.1 return 0 where release 1.2 returns 1.

Framing
  A packet ends at its TLAST or at its last beat (beat 15 for Gram, beat 3 for
  priors), whichever comes first. A packet is flagged with a framing error
  when TLAST comes before its last beat, or when its last beat has TLAST low.
  In the second case the following beats are discarded up to and including
  the next beat with TLAST high, and they take no buffer. A flagged packet is
  still processed and gives a result with its flag. The estimates, variances
  and bit 10 of such a result are not specified. Its tag and flags 8, 9 and 11
  are.

Pairing
  The n-th Gram packet after a compute reset pairs with the n-th priors
  packet, whatever their tags, and results leave in that order. A packet
  whose partner has not arrived waits for it. A lost packet on one stream
  therefore shifts the pairing, and bit 11 is set on every later result whose
  tags differ, until a loss on the other stream realigns the pairs or both
  sources restart after a compute reset.

Ready
  A buffer is held from the first beat of its packet until the subcarrier
  that reads it finishes. ``gram_tready`` is low while the compute domain is
  in reset, and while all 16 Gram buffers are held and no packet is in
  progress; it is high at every other time. A packet is in progress from its
  first beat until a beat with ``gram_tlast`` high is taken, discarded beats
  included, so the rest of a packet that holds its buffer is always taken,
  and a source may send 16 whole packets on one stream before their
  partners. The same holds for ``prior_tready``, ``prior_tlast`` and the
  16 priors buffers. Discarded beats take no buffer and are taken while ready
  is high. ``res_tvalid`` is low in reset.

Throughput and order
  With packets available and ``res_tready`` high, one result leaves every 24
  cycles on average (48 with four lanes). Results leave in the order of their
  Gram packets. The latency from the last beat of a pair to its first result
  beat is not specified, but is below 400 cycles (800 with four lanes) when
  the block is idle before.

Register ring
-------------

The ring register is 24 bits. At a rising edge of ``ring_clk`` with
``ring_shift`` high it shifts toward bit 0: bit 23 takes ``ring_sdi`` and each
other bit takes the bit above it. ``ring_sdo`` is bit 0, so a word is shifted
in least significant bit first, and 24 shifts replace it. At a rising edge with
``ring_update`` high the configuration takes the ring register as it was before
that edge, also when a shift happens at the same edge.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - default after ring reset
   * - 15:0
     - noise variance, unsigned, scale 2^-12
     - 0x1000 (1.0)
   * - 23:16
     - output gain, unsigned, scale 2^-6
     - 0x40 (1.0)

The ring register also resets to 0x401000. A configuration change reaches the
compute domain within eight ring clock cycles, and is applied at the next
point at which no subcarrier is in flight. Subcarriers that start after that
point use it. A pair whose last beat is taken eight ring clock cycles or more
after the update edge therefore uses that change or a later one. Each
subcarrier sees one configuration.

Reset timing
------------

Each reset pin is sampled by a two-stage synchronizer on its own clock, for
assertion and release alike, so the logic of a domain enters and leaves
reset at one of its clock edges. Each reset must be held low for at least
three rising edges of its clock.

* The compute logic enters reset at the third rising edge of ``clk`` after
  ``rst_n`` falls, and leaves it at the third rising edge after ``rst_n``
  rises.
* ``gram_tready``, ``prior_tready`` and ``res_tvalid`` go low as soon as
  ``rst_n`` falls, without waiting for a clock edge, and stay low until two
  cycles after the compute logic has left reset: ``gram_tready`` and
  ``prior_tready`` rise just after the fourth rising edge after ``rst_n``
  rises, so the first transfer is taken at the fifth. No port therefore
  takes a transfer while the logic behind it is in reset or about to enter
  it.
* The ring logic enters reset at the third rising edge of ``ring_clk`` after
  ``ring_rst_n`` falls, and acts again from the third rising edge after
  ``ring_rst_n`` rises. ``ring_sdo`` shows bit 0 of the default (low) from
  the third rising edge after ``ring_rst_n`` falls.
* The ring has no ready signal, so its master must wait: ``ring_shift`` and
  ``ring_update`` stay low while ``ring_rst_n`` is low and at the first three
  rising edges of ``ring_clk`` after it rises, and the first shift is taken at
  the fourth edge. Two of the three edges are the synchronizer's; the third
  covers a release that comes too close to an edge to be sampled at it. A
  shift or update at one of the first two edges is lost, and the ring then
  holds default bits in its far end.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SRAM read and write on one address
     - Never happens. A buffer is written only while no slot holds it, and is
       read only after it is complete.
   * - results entry written and read
     - The results port reads an entry only after its eight half-words are
       written. An entry is taken at a start only when its last beat has left.
   * - results full against new work
     - A full results SRAM stops new starts. Work in flight always finishes.
   * - stall against arriving input
     - Inputs are taken while the pipeline is stalled. A start releases the
       stall, and its result is the same as without the stall.
   * - ring update against work in flight
     - The change is staged and held pending. New starts wait until every
       subcarrier in flight has finished, the change is applied, and starts
       resume. Results already in flight use the old configuration.
   * - ring offer against an equal applied value
     - Nothing happens. The ring offers its value continuously, and only a
       difference makes a change pending. The first offer after a compute
       reset is the exception: it is always applied, also when it equals the
       value applied before the reset.
   * - compute reset alone
     - Buffers, slots, result entries and the configuration copy are
       emptied, and subcarriers in flight are lost. Ready is low during reset.
       In the first cycle after ``rst_n`` rises, beats may be offered, and are
       taken once ready is high. No subcarrier starts until the ring's
       configuration has been applied again.
   * - ring reset alone
     - The ring register and configuration return to their defaults. The
       defaults reach the compute domain as a change and apply like any other.
       Subcarriers in flight finish with the old configuration.
   * - both resets
     - Each domain behaves as for its own reset. The compute domain applies
       the ring's configuration once both are released. If ``rst_n`` rises
       before the ring logic has entered its reset (the third ``ring_clk``
       edge after ``ring_rst_n`` falls), the configuration from before the
       ring reset may be applied first, and the defaults then follow as a
       change.
   * - packet with a framing error
     - Processed and flagged as in Framing. Later packets are not affected,
       but a missing TLAST discards beats up to the next TLAST.
