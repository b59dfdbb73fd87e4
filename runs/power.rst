Idle against full-load power
============================

The specification limits the standard-cell power of the idle block (inputs
empty, stall held) to 15% of its standard-cell power on the sustained
workload. ``make check-power`` measures both on a netlist of the layout and
fails above the limit. All three runs below miss it, by 2.3 to 3.3 points.

Method
------

The bench's workload run is simulated on the layout's netlist in four states
from X, with the cells' functions and without their delays, and the register
files' simulation models. A first run gives the bench's verdict and the window
figures (``full_load_start_ns`` to ``full_load_end_ns``, 3,240 cycles, and
``idle_start_ns`` to ``idle_end_ns``, 2,000 cycles). One more run for each
window writes the activity of every net of ``mud`` from the window's start and
stops at its end. ``scripts/power_ratio.py activity`` copies each net's
activity onto every cell pin on that net, as the DEF connects them, because
OpenROAD's SAIF reader takes activity by pin and not by net. Every net of the
DEF must have activity, or the step fails.

``flow/power_report.tcl`` reads the DEF with the typical (TT) libraries of the
LVT and SLVT cells and the register files' only library, the ``func``
constraints, the parasitics and each window's activity, and writes the power
by group. The standard-cell power is the total less the ``Macro`` group.
``scripts/power_ratio.py check`` forms the ratio and fails above 15%, when a
report can't be read, or when fewer than 90% of the pins take their activity
from the simulation (all of them did in both runs).

The hand-off files stand in the run's folder: ``full_load_power.txt`` and
``idle_power.txt`` (power by group and the activity annotation),
``full_load.saif`` and ``idle.saif`` (activity by pin, as read), the
simulator's activity by net in ``sim/``, and ``power_ratio.txt``.

Results
-------

Placed layout, parasitics estimated from placement, ideal clocks::

    make -f tools/power.mk check-power POWER_FLOW_DIR=build/power/place POWER_DIR=build/power/place

Routed layout with its clock tree, parasitics extracted from the routed wires
with the platform's extraction rules::

    make -f tools/power.mk check-power POWER_LAYOUT=final POWER_PARASITICS=extract \
        POWER_FLOW_DIR=build/power/final POWER_DIR=build/power/final

Both folders hold copies of the netlist and DEF of ``build/flow``, taken so
that a later flow run could not change them under the check. A later routed
layout was then checked in place, with its files written to ``build/power``
as the hand-off set::

    make -f tools/power.mk check-power POWER_LAYOUT=final POWER_PARASITICS=extract

.. list-table::
   :header-rows: 1

   * - layout
     - window
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - register files (mW)
     - standard cells (mW)
     - ratio
   * - placed
     - full load
     - 9.473
     - 13.547
     - 0.363
     - 43.261
     - 23.384
     -
   * - placed
     - idle
     - 3.949
     - 0.324
     - 0.002
     - 22.083
     - 4.275
     - 18.28%
   * - routed
     - full load
     - 18.297
     - 14.050
     - 6.720
     - 43.341
     - 39.067
     -
   * - routed
     - idle
     - 3.933
     - 1.145
     - 1.743
     - 22.083
     - 6.821
     - 17.46%
   * - later routed
     - full load
     - 18.289
     - 14.168
     - 6.689
     - 43.341
     - 39.146
     -
   * - later routed
     - idle
     - 3.933
     - 1.135
     - 1.718
     - 22.083
     - 6.786
     - 17.34%

The routed layouts' clock tree raises the full-load power far more than the
idle power, because most of the tree lies behind the root clock gates, so
their ratio is lower than the placed one.

The register files' figures come from their typical-only model and are
estimates. They take no part in the ratio.

Cause
-----

In the idle window the root clock gates hold the lanes, the update unit and
the output unit still (7,835 flip-flops see no clock edge). The units on the
ungated clock still clock 2,612 flip-flops on every cycle:

.. list-table::
   :header-rows: 1

   * - unit
     - clocked flip-flops in the idle window
   * - stager
     - 1,045
   * - sequencer
     - 866
   * - results port
     - 457
   * - ring (``ring_clk``)
     - 129
   * - priors port
     - 105
   * - reset synchronizers
     - 6

At the typical corner each of these flip-flops draws about 1.5 uW from its
clock pin alone with its data still, which makes nearly all of the idle
sequential power (3.9 mW). The ungated branch of the clock tree makes most of
the idle clock group (1.7 mW).
The plan puts these units behind fine-grained clock gates of their own, but
the netlist has only the four root clock gates (``u_gate_*``). Gating the
stager alone would take about 1.5 mW off the idle power, which brings the
routed ratio to about 13.5%. No change was made to the design here.

Fine-grained clock gates
------------------------

Synthesis now turns the register enables of the stager, sequencer, results
port, priors port and ring into clock gates (363 of them, each with its test
enable on ``scan_en``). Run ``make gds`` and then ``make check-power
POWER_LAYOUT=final POWER_PARASITICS=extract`` on commit 3026f5b, with
parasitics extracted from the routed layout:

.. list-table::
   :header-rows: 1

   * - window
     - standard cells
     - register files
   * - full load
     - 36.671 mW
     - 43.3 mW
   * - idle
     - 3.764 mW
     - 22.1 mW

Idle standard-cell power is 10.26% of full load, against the limit of 15%, and
the check passes. The register files' figures come from their typical-only
model and are estimates; they stay out of the ratio.

Bad input
---------

``make check-power-case`` runs the check on the stored case in
``tests/cases/power_bad/`` (written by its ``make_case.py``), whose idle
window keeps most of the full-load clock power, and the activity step on an
idle activity file in which nothing toggles. Both fail, as they must::

    idle against full-load standard-cell power: 38.20%, limit 15%: FAIL
    power: no net toggles in tests/cases/power_bad/idle_nets.saif

The same target reports an error when given a pair of reports that passes.

Not checked
-----------

The simulation has no delays, so glitch power is missing from both windows.
Glitches arise mostly under load, so the ratio is if anything overstated.
Power is taken at the typical corner only. The routed layout's parasitics come
from OpenROAD's extraction with the platform's rules, not from the sign-off
extraction.
