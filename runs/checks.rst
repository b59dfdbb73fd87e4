Scan shift, four-state reset and Vt mix checks
==============================================

The project's own checks ran on the RTL of commit c657b5e, which is unchanged
since df61493, and on the netlists of the first placement (*First placement of
the full block*): the synthesized netlist, the globally placed netlist with
the chains stitched, and the placed netlist after repair. The simulator runs in
four states. Netlists run from X with the kit's cell models and the project's
register file models, without timing. The kit models only its RVT cells, so
``scripts/cell_models.py`` writes the LVT and SLVT models from them into the
build folder at each run.

Scan shift
----------

``make check-scan`` pushes a walking pair of ones in zeros, a pair of zeros in
ones and 64 random bits, followed by random bits, into every ``scan_in`` with
``scan_en`` high and both clocks at 10 ns. Each chain must return its own
stream after as many edges as the chain report lists flip-flops, inverted when
that count is odd. The report must also cover every scan flip-flop of the
netlist exactly once. Both placed netlists pass, with 10,437 scan flip-flops
in 1,396 shift cycles, in about 2.5 s.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - inversion
     - first known after edge
     - bits compared
     - wrong
   * - 0, 1
     - ``clk``
     - 1,296
     - none
     - 1,295
     - 101
     - 0
   * - 2 to 7
     - ``clk``
     - 1,295
     - inverted
     - 1,294
     - 102
     - 0
   * - 8
     - ``ring_clk``
     - 75
     - inverted
     - 74
     - 1,322
     - 0

Four-state reset
----------------

``make check-reset`` holds ``rst_n`` and ``ring_rst_n`` low for 40.2 ns (four
ring clock cycles, 45 compute cycles) with every other input low, releases
both and samples the control outputs at each falling edge of ``clk`` for
100 ns (112 samples). The check fails on the RTL and on every netlist.

.. list-table::
   :header-rows: 1

   * - design
     - ``gram_tready``, ``prior_tready``
     - ``res_tvalid``
     - ``res_tlast``, ``res_tuser``
     - ``ring_sdo``
     - ``scan_out``
   * - RTL
     - 1
     - 0
     - x in every sample
     - 0
     - 0
   * - synthesized netlist
     - 1
     - 0
     - x in every sample
     - 0
     - 0
   * - globally placed netlist
     - 1
     - 0
     - x in every sample
     - 0
     - bit 8 is 1, bits 0 to 7 are x in every sample
   * - placed netlist
     - 1
     - 0
     - x in every sample
     - 0
     - bit 8 is 1, bits 0 to 7 are x in every sample

``res_tlast`` and ``res_tuser`` come from the port registers of the results
port, which have no reset and load only with a beat, so they stay unknown
until the first result leaves. In the placed netlists each of chains 0 to 7
ends on a pipeline register without reset (lane products and residuals, and
entries of the estimate file), which loads nothing while the inputs are idle,
and ``scan_out`` follows it in functional mode. Chain 8 ends on the second
stage of the acknowledge synchronizer, which is known a few cycles after the
reset. Either a reset on the two port registers or a known value at each
chain's end (a chain that ends on a register with a reset, or an output gated
by ``scan_en``) is needed before this check can pass. The second choice would
also change what the interface specification says of ``scan_out`` in
functional mode.

Vt mix
------

``make check-vt`` counts cells by the flavour suffix of their names. Tap,
filler and decap cells and the seven macros are left out.

.. list-table::
   :header-rows: 1

   * - design
     - LVT
     - SLVT
     - SLVT share
     - left out
   * - synthesized netlist
     - 48,133
     - 0
     - 0.0%
     - 7 macros
   * - globally placed netlist
     - 46,850
     - 2,680
     - 5.4%
     - 2,553 taps, 7 macros
   * - placed netlist and DEF
     - 47,320
     - 2,681
     - 5.4%
     - 2,553 taps, 7 macros

The record of the first placement gives 5.1% for the same cells because it
counts taps and macros as well.

Bad inputs
----------

Each check has a target that runs it on a bad input and passes only when the
check fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - outcome
   * - ``check-scan-case``
     - the placed netlist with the scan input of the middle flip-flop of
       chain 3 taken from the flip-flop two places before it
     - chain 3 fails with 64 of 102 bits wrong, and its output follows its
       input after 1,294 edges without inversion
   * - ``check-reset-case``
     - the RTL without the reset of ``out_valid`` in the results port
     - ``res_tvalid`` is x in 109 of 112 samples after the reset
   * - ``check-vt-case``
     - a netlist of 20 logic cells, 8 of them SLVT, and 6 taps
     - SLVT is 40.0% of the cells, above 35%

Each check also failed, with a non-zero exit, on a netlist or report that does
not exist, on a simulator that exits with status 1 and on a time-out of 0.2 s.
A log with an edited line fails as unreadable, and so do a netlist statement
that is not a cell, a port or an assignment, and a DEF whose component count
differs from its list.

Not yet checked
---------------

The routed netlist does not exist yet. The simulations carry no timing, so the
scan check proves the order and polarity of the links and not their hold
margin. Capture with ``scan_en`` low after a shift is not simulated.
