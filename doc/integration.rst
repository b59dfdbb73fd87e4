mud: integration notes
======================

These notes are for the team that places ``mud`` in the chip. The ports,
packets and timing of each interface are specified in the interface document,
and the floorplan and clocking in the plan. Figures come from the sixth whole
sign-off run and the project's own checks at commit d904c81
(``runs/signoff_sixth.rst``).

Views
-----

``make views`` writes the views of the routed block to ``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mud.gds``
     - the routed layout; the seven register files are black boxes with the
       platform's cell names, to be merged with their layouts at the top
   * - ``mud.lef``
     - abstract of 151.308 um by 129.6 um with 320 signal pins on M4 and M5
       and the supply pins on M9
   * - ``mud.v``
     - the scan-inserted netlist, without fill and tap cells
   * - ``mud_slow.spef``, ``mud_typical.spef``, ``mud_fast.spef``
     - parasitics of the routed wires, one file a corner
   * - ``mud_slow.lib``, ``mud_typical.lib``, ``mud_fast.lib``
     - timing models of the functional mode, one a corner, each written with
       only its corner loaded
   * - ``mud_func.sdc``, ``mud_shift.sdc``
     - the constraints of each mode as the block was signed off, resolved
   * - ``build/power/``
     - the full-load and idle power reports and their activity
       (``make check-power``)

Placement and supplies
----------------------

The Gram port is on the west edge, the priors port on the north edge, the
results port on the east edge, and the clocks, resets, ring and scan ports on
the south edge. The abstract closes every layer over the block, so the top
routes around it. Signals inside use M2 to M7. VDD and VSS are pins on the
block's M9 straps, 5.4 um apart, and the top's grid must land on them. The
block's own static drop is 1.64% on VDD and 1.73% on VSS, with ideal supplies
at its M9 pins. The top's drop adds to it, and the specification's 3% per rail
is shared between the two levels.

Clocks
------

``clk`` runs at 889 ps and ``ring_clk`` at 10 ns, asynchronous to each other.
The tree inside the block inserts about 206 ps at SS (sign-off's latency).
The port budgets were judged from the tree's mean arrival, so the timing
models carry that insertion: an input such as ``gram_tdata[0]`` shows a
negative setup time (about -37 ps at SS) and a hold time of about 90 ps. The
top's tree should deliver ``clk`` to the block's pin early enough for its own
registers that face these ports.

The block's margins alone are +31.1 ps of setup at SS and +9.1 ps of hold at
FF. Timing across the chip's hierarchy can take a few picoseconds of hold
from a block, which the hold repair on the routed database leaves room for.

Resets and configuration
------------------------

Both resets are sampled by two-stage synchronizers for assertion and release
and must be held for at least three edges of their clock. ``gram_tready``,
``prior_tready`` and ``res_tvalid`` fall as soon as ``rst_n`` falls. After
``ring_rst_n`` rises, the ring's master keeps ``ring_shift`` and
``ring_update`` low for three ``ring_clk`` edges. No subcarrier starts after a
compute reset until the ring's configuration has been applied.

The noise variance and output gain come through the ring. The block does not
use the prior variances of the priors packet: the result variance is the
noise variance over the diagonal of the Gram matrix. A decoder that wants the
prior variances to weight the filter scales the Gram matrix before it reaches
the block.

Test
----

Nine scan chains are stitched in the layout: eight on ``clk`` of 1,283
flip-flops (one of 1,282) and one of 77 on ``ring_clk``. ``scan_en`` is held
low in functional mode, and each ``scan_out`` is then low. Each clock gate's
test enable is ``scan_en``. The shift mode runs both clocks at 10 ns. The two
flip-flops of the port reset synchronizer have an asynchronous clear and are
not on a chain.

Limits of the views
-------------------

* The register files have typical views only, so every arc and power figure
  through them is an estimate at the slow and fast corners.
* The timing models are of the functional mode: the scan ports have no arcs.
  They carry no derate; the top applies its own.
* The parasitics come from the flow's extraction, which reads about 11% more
  capacitance than sign-off's.
