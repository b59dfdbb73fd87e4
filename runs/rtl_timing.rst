RTL timing fixes and array reads in range
=========================================

The first synthesized netlist of the 8-lane RTL had long register paths in
six modules, and the RTL read past the end of its 9- and 72-entry arrays.
This record gives the paths before and after the RTL changes, what changed in
each module, and the restructurings that were tried and dropped.

Behaviour at the ports is unchanged apart from the results latency, which
grows by two cycles in the output unit. The testbench (11 runs), the runs in
four states and the mutant check pass on the changed RTL, and synthesis gives
no warning of an array read out of range, for 8 and for 4 lanes.

How the figures were made
-------------------------

Every synthesis used the command of ``make synth`` (the make include and the
synthesis script as committed), with the output in its own folder under
``build/rtl_timing/``. The "before" figures come from the netlist of the RTL
as committed, the "after" figures from the RTL as changed here, and
``make synth`` on the changed RTL gave the same netlist.

* The ideal view is that of ``paths.txt`` and ``endpoints.txt`` of
  synthesis, with ideal clocks, wire loads from fan-out, 27 ps of uncertainty
  and the 5% late derate. Failing endpoints are counted among the 2,000 worst.
* The estimate is the layout estimate that synthesis aims at
  (``estimate.txt``).
* The placed view is ``reports/place_setup.txt`` of ``make place``, run with
  ``FLOW`` and ``NETLIST`` pointing at the run's own folders. It times
  placement parasitics after repair, with SLVT cells allowed.

Changes by module
-----------------

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``mud_output``
     - The variance product now runs over four stages instead of two. An input
       stage registers the reciprocal, flag and prior variance, so the choice
       of the prior word no longer feeds the first product. The second factor
       is formed as four products of the first one with four-bit digits of the
       noise variance, then summed in two halves with the rounding constant in
       the low half, then added and limited as before. The noise variance and
       gain are read from a local copy one cycle late, which is safe because
       the applied configuration only changes while no subcarrier is in
       flight. The estimate product and its rounding move into the first and
       second stages. The output latency grows from 4 to 6 cycles, and the last
       result of a slot is committed 7 cycles after its last turn, well inside
       the 15 cycles of drain before the stall.
   * - ``mud_res_out``
     - A skid register sits beside the port registers. The read data register
       hands its beat on to the port registers, or to the skid register while
       the port holds a beat that is not taken. ``res_tready`` now reaches only
       the port registers, the skid's valid and the release, about 80 loads
       instead of 155, and the read issue, macro stage and read data register move on
       registered state. One beat per cycle still leaves while ``res_tready``
       stays high.
   * - ``mud_sequencer``
     - The busy, taken and pass state of the next slot is read a cycle ahead
       into turn registers, since slot state is only written at the current
       slot. This takes the nine-way choice out of the start decision and the
       queue counters.
   * - ``mud_sequencer``, ``mud_update``, ``mud_lane``
     - Every read of a 9- or 72-entry array by a wider index is guarded in the
       index itself (``index < size ? index : 0``), which leaves the reachable
       behaviour unchanged and gives the reference of the equivalence check no
       x there.

The port registers of the results stream still load under ``res_tready``.
With registered outputs, data that stay stable while not taken and one beat
per cycle, the decision to hold or to advance the port registers has to come
from ``res_tready`` of the same cycle, so that input cannot end in a single
flip-flop.

Ideal view, worst slack by module
---------------------------------

.. list-table::
   :header-rows: 1

   * - module
     - before (ps)
     - failing before
     - after (ps)
     - failing after
   * - ``mud_output``
     - -165.4
     - 47
     - -45.2
     - 26
   * - ``mud_res_out``
     - -69.4
     - 154
     - +28.8
     - 0
   * - ``mud_lane``
     - -64.2
     - 302
     - -67.4
     - 340
   * - ``mud_update``
     - -44.1
     - 38
     - -55.1
     - 31
   * - ``mud_sequencer``
     - -41.9
     - 2
     - above +62
     - 0
   * - ``mud_stager``
     - -9.7
     - 2
     - -32.5
     - 9
   * - all
     - -165.4
     - 545
     - -67.4
     - 406

Total negative slack went from -19,639 ps to -10,752 ps. The netlist grew
from 47,230 to 48,140 cells, 10,135 to 10,443 flip-flops and 8,944 to
9,096 um2.

The worst paths after the changes are the lane products (Gram copy to
``product_ii``, ``product_iq``, ``product_qi`` and ``product_qq``), the first
scale stage of the update unit (``input_recip`` to ``scale_low_i``), the new
first product of the output unit (``take_prior_var`` to ``first_product``)
and the division stages of the stager (``step_divisor`` to
``step_remainder``). The RTL of the update scale stage and of the stager did
not change, and that of the output unit got shorter. Their slacks moved
because synthesis builds every path just fast enough for its own estimate and
spends the rest on area, and the ideal view is stricter than that estimate.
By the estimate, the latest register path before and after is the lane
product stage, at -7.9 and -10.4 ps, and the larger misses of 39 and 46 ps are
on the handshake outputs (``prior_tready``, ``gram_tready``), which the
estimate times with the depth of the clock tree added.

With synthesis aiming at the 5% derate between registers as well (a setting
of the synthesis script, not used for the figures above), the same two RTL
versions give this ideal view:

.. list-table::
   :header-rows: 1

   * - module
     - before (ps)
     - after (ps)
   * - ``mud_res_out``
     - -69.5
     - +1.3
   * - ``mud_lane``
     - -31.5
     - -35.0
   * - ``mud_output``
     - -21.2
     - +3.4
   * - ``mud_update``
     - -4.5
     - -3.5
   * - ``mud_stager``
     - +27.7
     - +24.5
   * - all, failing endpoints
     - 237
     - 30
   * - total negative slack
     - -6,711 ps
     - -374 ps

Area was 9,012 um2 before and 9,221 um2 after in these runs.

Placed view
-----------

.. list-table::
   :header-rows: 1

   * - netlist
     - worst setup slack of ``clk`` (ps)
     - worst path
     - design area (um2)
   * - before
     - +56.8
     - ``g_lane[6]`` copy to ``product_iq``
     - 9,982
   * - after
     - +45.8
     - ``g_lane[0]`` Gram copy to ``product_iq``
     - 10,154

Neither placement has a failing setup path. Between placements of nearly
equal netlists the worst slack moved by about 10 ps either way. The "after"
row comes from a draft in which one register of the output unit had another
name. The committed RTL (b5d58c8) gives an equal netlist but for that name,
and its placement at commit df61493 reads +41.2 ps with 10,155 um2
(``make recurrence-report``).

Restructurings tried and dropped
--------------------------------

Each was synthesized with the other changes in place. None gained beyond
that spread, so the lanes and the update unit keep their products as they
were.

.. list-table::
   :header-rows: 1

   * - module
     - restructuring
     - ideal view (ps)
     - result
   * - ``mud_lane``
     - Gram entry in halves of six bits, eight products, the four-term add in
       stage 3
     - lanes -68.9, then stage 4 at -58
     - 392 more flip-flops, no gain
   * - ``mud_lane``
     - radix-4 digits of the broadcast word formed in the lane copy, with the
       reciprocal digits below
     - lane products -61.1, then stage 4 at -70.4
     - area 9,517 um2 against 9,096, placed +46.5
   * - ``mud_lane``
     - radix-4 digits of the Gram entry formed in the lane copy
     - lanes -63.8 (-11.4 with the derate aim)
     - area 9,375 um2 against 9,096, placed +40.9
   * - ``mud_lane``, ``mud_update``
     - second register copies of the Gram entry and the reciprocal, each for
       half of the products
     - lanes -86.0, update -54.5
     - no gain
   * - ``mud_update``
     - radix-4 digits of the reciprocal formed in the update input stage
     - update -54.5, lanes -159.0
     - no gain, placed +51.0

Checks on the changed RTL
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off groups design and bench
     - pass, 11 runs, 24 cycles per subcarrier
   * - the bench in four states (``make -f tools/sim.mk sim-four-state``)
     - 11 of 11 pass
   * - sign-off mutant check
     - pass, 27 of 30 caught (bar 26) and 19 of 20 control mutants (bar 14)
   * - equivalence of the synthesized netlist (``make equiv-synth``)
     - equivalent in 36 s, with an x of the reference allowed any value as before
   * - the same check with the netlist bound to agree with every x of the reference
     - equivalent in 22 s
   * - reads past the end of an array, 8 and 4 lanes
     - none reported by synthesis (11 warnings before)

Open points
-----------

* The lane product stage stays the latest register path by every view. It is
  stage 2 of the recurrence and cannot take another register.
* The ideal view of ``make synth`` puts the update scale stage, the output
  unit and the stager below zero although their logic did not grow. The
  figures above suggest that synthesis should aim at the derate that the
  ideal view applies, which is a matter of the synthesis script.
* The handshake outputs miss by the estimate as before.
