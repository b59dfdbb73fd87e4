Hold repair on the routed database
==================================

Before: hold at FF was +5.8 ps in sign-off (fifth whole run) and +6.15 ps by
the flow's extraction, on the write address of the Gram 3 register file,
whose pins ask for 50 ps of hold. The path runs from the stager's address
register through one inverter to the macro. A hold margin of 15 ps in the
earlier repairs left it unchanged (run ``route-hold-margin``), because global
routing estimates it with more slack than the routed wires give.

Diagnosis: the last hold repair must see the routed parasitics. The timing
across the chip's hierarchy can take a few picoseconds of hold from a block
(the integrator times it flat with the top), so the block should keep more
than the bare 8 ps of uncertainty.

Fix: a stage ``hold_eco`` after detailed routing (``flow/hold_eco.tcl``,
commit d904c81). It extracts the routed layout, removes the fillers, repairs
hold at every corner to a margin with the other cells locked, takes the wires
off the nets of new or resized cells, routes them again incrementally, and
then places the fillers and runs the antenna and DRC checks. Trials of the
margin on the routed layout of be16f7f, by the flow's extraction:

.. list-table::
   :header-rows: 1

   * - margin
     - hold buffers, resized cells
     - hold at FF
     - setup at SS
     - router DRC
   * - 15 ps
     - 4,177, 203
     - +14.3 ps
     - +32.4 ps
     - 0
   * - 10 ps
     - 1,165, 95
     - +10.8 ps
     - +32.7 ps
     - 0
   * - 8 ps
     - 862, 90
     - +10.4 ps
     - +32.6 ps
     - 0

The tail of endpoints between 6 and 15 ps of hold is broad, so the cost grows
fast above 10 ps. The margin is 8 ps. The whole flow from the floorplan,
with the new stage, took 2 minutes 28 seconds, and gave the same files
(``final.def``, ``final.v``, ``final.gds``) twice in a row.

After, on the layout of commit d904c81:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold at SS / TT / FF, sign-off
     - +18.5 / +10.5 / +5.8 ps
     - +18.4 / +14.9 / +9.1 ps
   * - setup at SS, sign-off
     - +31.1 ps
     - +31.1 ps
   * - placed cells, cell area
     - 53,007, 8,378 um2
     - 53,869, 8,444 um2
   * - power on the full-load window
     - 102.5 mW
     - 102.6 mW
   * - utilization routed, ``make check-utilization``
     - 54.93%
     - 55.35%
   * - idle against full-load standard-cell power
     - 9.47%
     - 9.61%
   * - compute-domain skew, SS / TT / FF
     - 59.2 / 48.0 / 42.7 ps
     - 59.3 / 48.1 / 42.7 ps
   * - SLVT
     - 4.8%
     - 4.7%

The sign-off figures of the "after" column come from ``signoff run
signoff/mud.toml -D layout=flow-eco/final`` on the same layout built in a
folder of its own before the commit (29 checks passed), and the sixth whole
run repeats them (``runs/signoff_sixth.rst``).
