Changes from the second review of the plan
==========================================

A second review of the plan gave four cases (design review, findings R14 to
R16, and one case that did not hold). Each was first shown on the design as it
stood, then fixed where it held, and the block was taken again from synthesis
to GDS and through the whole sign-off.

Result variance
---------------

Before: VO = usat_8((NV x VP x Q + 2^25) >> 26). The model's new test draws
300 subcarriers of unit-energy QPSK on 8 layers and 32 antennas with complex
noise of variance 0.1, runs them through the model and compares the mean
squared error of the estimates with the mean result variance. With the old
formula (prior variance 0.5 on average) the ratio was 2.23, outside the test's
0.85 to 1.3, so it failed. After: VO = usat_8((NV x Q + 2^17) >> 18), ratio
1.11 (measured 0.283 against 0.254 reported), and the test passes
(``make ci-model``, commit 0762af0).

The priors port now registers only the means, and the output unit's prior
variance read in turns 15 to 22 is gone. Synthesis: 46,077 cells and 10,342
flip-flops against 46,743 and 10,443 (``make synth``, commit 342d9b8).

With the prior variance gone, the ring's noise variance of 0.75 in the
workload case saturated every result variance (860 events in 160
subcarriers), so the variance datapath was tested at its limit only. The
cases now use a noise variance that fits their Gram matrices (0.085 in the
workload), and the generator fails when more than a tenth of the workload
saturates a variance (commit a01b51a).

Reset assertion
---------------

The reset path check (``make check-reset-paths``) follows each reset pin
through the clear pins that it drives and fails when a register outside the
clearing chain is reached.

.. list-table::
   :header-rows: 1

   * - netlist
     - rst_n
     - ring_rst_n
     - verdict
   * - layout before the change (run ``clocks-leaf-buffers``)
     - 350 pins through the clear of its synchronizer
     - 61 pins, clock gate enables among them
     - FAIL
   * - first synthesis with synchronous assertion
     - 14 pins of the two input ports' state, reached through ready
     - none
     - FAIL
   * - synthesis of commit 0762af0, and the routed layout of be16f7f
     - only ``gram_tready``, ``prior_tready`` and ``res_tvalid``
     - none
     - PASS

The second row came from the first attempt, in which the port reset both
forced the handshake outputs and gated the ports' internal ready. The ports
now take a synchronous copy of the compute reset for their own logic, and an
asynchronously cleared synchronizer gates only the three outputs.

In four-state simulation the synchronized resets are unknown for two edges,
and three RTL assertions whose ``disable iff`` read them as false fired there.
The bench's make fragment had read only the last line of each run and so
reported these runs as passing; it now also needs exit status 0, under which
all eleven runs failed before the assertions were fixed and pass after
(commits b2edb28 and 342d9b8).

Ring access after its reset
---------------------------

The interface already said that the first two ``ring_clk`` edges after
``ring_rst_n`` rises are ignored, but gave the master no rule. It now keeps
``ring_shift`` and ``ring_update`` low for three edges. ``test=reset_both``
releases the ring reset 200 ps before an edge, shifts from the fourth edge and
checks 43 results under the new word; a first shift at the second or third
edge fails the run (23 deliberately wrong expectations and stimuli each failed
the bench, commit 1738164).

Layout of be16f7f
-----------------

``make gds`` took 2 minutes 8 seconds from the floorplan. The outline stays as
frozen, so starting utilization fell from 52.0% to 51.19%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, flow's extraction at SS
     - +32.6 ps
   * - hold, flow's extraction at FF
     - +6.15 ps
   * - router DRC
     - 0
   * - scan chains
     - 7 x 1283, 1282 and 77 on ``ring_clk``
   * - compute-domain skew, SS / TT / FF (``make check-skew``)
     - 59.2 / 48.0 / 42.7 ps, the latest sink a register file write clock
   * - utilization at the floorplan and routed (``make check-utilization``)
     - 51.19%, 54.93% with taps
   * - SLVT (``make check-vt``)
     - 4.8% of 53,007 cells
   * - idle against full-load standard-cell power (``make check-power``)
     - 9.47% (3.46 mW against 36.59 mW)

The floorplan check first failed this layout: hold repair had put buffers on
scan links whose nets also feed logic, and the check stopped at them (chains
of 2 to 270). It now follows buffer trees to the next scan input, and the
scan shift simulation, which does not depend on that trace, passed the same
netlist through all nine chains.

Hold margin trial
-----------------

The thinnest hold at FF (+6.0 ps by the flow's extraction, +5.8 ps in
sign-off) is the write address of the Gram 3 register file, whose pins ask
for 50 ps of hold. A trial with the flow's hold margin at 15 ps instead of 5
(run ``route-hold-margin``, not committed) repaired every endpoint to 15 ps at
global route and ended with the same +6.0 ps at FF after detailed routing,
with setup at SS +34.7 ps. Global routing estimates that path with more slack
than the routed extraction finds, so the margin never reaches it. The margin
stays at 5 ps. Raising that path takes a hold repair on the routed database,
which the stage ``hold_eco`` now does (``runs/hold_eco.rst``).
