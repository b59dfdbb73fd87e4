Power grid and floorplan fixes
==============================

The grid keeps the layers that the specification gives it. M1 and M2 follow the cell rails, M5 and M6
straps gather them, and an M8 and M9 mesh takes the supply from the block's
pins, which are its M9 straps. M6 joins M9 through via stacks, so M7 holds only
their landings and stays free for signals. ``flow/power_grid.tcl`` builds it
from the widths and pitches in ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch of each rail (um)
     - before
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
     - unchanged
   * - M5
     - straps over the standard cells
     - 0.216
     - 10.8
     - 0.12 wide
   * - M5
     - straps over the register files, across their M4 supply bars
     - 0.216
     - 2.16
     - 0.12 wide
   * - M6
     - straps
     - 0.576
     - 10.8
     - 0.288 wide
   * - M7
     - via landings of the M6 to M9 stacks, two cut columns
     - 0.372
     -
     - 1.6 wide landings
   * - M8
     - mesh
     - 1.6
     - 10.8
     - unchanged
   * - M9
     - mesh and block pins
     - 1.6
     - 5.4
     - 10.8 pitch

Sizing
------

The sizes follow from the full-load power that sign-off assigns to the
instances (typical corner, the workload's full-load window, 105 mW at 0.7 V,
150 mA in each rail). Each 128x64 register file draws 9.7 mW, which is 6.2 mW
from its Liberty view and the specification's 3.5 mW on top, and each 64x64
file 8.7 mW. The seven files take 66 mW and the standard cells 39 mW. A 128x64
file therefore draws 13.9 mA over 8.36 um by 33.6 um, about 49 uA/um2, against
an average of 3.5 uA/um2 over the standard cells. The files set the grid.

Sign-off feeds each rail over the whole length of its M9 pins, so the drop
builds up below M9. These are the resistances that sign-off uses.

.. list-table::
   :header-rows: 1

   * - layer
     - resistance
   * - M1
     - 1.268 ohm per square
   * - M2
     - 0.832 ohm per square
   * - M5
     - 0.463 ohm per square
   * - M6
     - 0.38 ohm per square
   * - V1 to V3
     - 17.2 ohm per cut
   * - V4, V5
     - 11.8 ohm per cut
   * - V6, V7
     - 8.2 ohm per cut
   * - V8
     - 6.3 ohm per cut

The current of one file takes this path. Each step below gives its drop for a
128x64 file (13.9 mA), with the old sizes and then with the new ones.

1. M9 over the file. With M9 straps of one rail every 10.8 um, a file of 8.36
   um can lie between two of them. On the present netlist no VDD strap crosses
   ``u_sram_gram2`` or ``u_sram_gram3``, and their current ran 3 to 9 um
   along the 0.288 um M6 straps (1.3 ohm/um) to the strap west of them. That
   alone makes up most of the 37.1 mV that the second whole sign-off run found
   at ``u_sram_gram3``. A pitch of at most 8.36 - 1.6 = 6.76 um puts a strap of each rail
   wholly over every file, so M9 goes to 5.4 um, half the old pitch, which
   keeps its alignment with the rows and the other straps.
2. Via stacks from M6 to M9. The rule deck allows M7 no wider than 0.64 um
   across its direction, which allows two columns of cuts at the 0.34 um pitch
   that the V6 and V8 spacing needs, where the old 1.6 um landings held four
   and five columns. Rows come at 0.114 um across the M6 strap, so the cut count
   follows the M6 width. At 0.288 um a stack of two columns would have 6, 6
   and 4 cuts (4.3 ohm), at 0.576 um it has 10 on each level (2.3 ohm). A file
   has about three M6 straps of each rail over it and one or two M9 straps,
   so 3 to 6 stacks share 13.9 mA, which gives 5 to 11 mV at 0.576 um and
   twice that at 0.288 um. M6 goes to 0.576 um.
3. M6 to M5 over the file. Four M5 straps of a rail cross three M6 straps, 12
   vias. At 0.12 by 0.288 um each via has two cuts (5.9 ohm), 6.8 mV. At
   0.216 by 0.576 um it has 24 (0.5 ohm), 0.6 mV.
4. M5 along the file. Each of the four straps carries 3.5 mA spread over the
   file's height and is fed every 10.8 um, so the middle sits I r L / 8 below
   the feed. At 0.12 um (3.9 ohm/um) that is 5.7 mV, at 0.216 um (2.1 ohm/um)
   3.2 mV. M5 widths come in steps of 0.096 um from 0.024 um, so 0.216 um is
   the step above 0.12 um.
5. M6 across the file, from a stack to the M5 straps, at most about 4 um at
   0.66 ohm/um with about 4.5 mA spread along it, 1 to 3 mV.

With the new sizes a file sees about 10 to 18 mV (1.4% to 2.6%) in this
reckoning. The old grid gave about 23 mV with an M9 strap over the file
(sign-off measured 22.2 mV at ``u_sram_gram0``) and near 40 mV without. The
standard cells, at three times the average density in the busiest places
(10.5 uA/um2), see about 2.3 mV along the rails between M5 straps, 1.2 mV in
the stacked vias from M2 to M5, 3.5 mV along M5 between M6 straps, 1.4 mV in
the M6 to M9 stacks and about 1.5 mV in V5 and along M6, about 10 mV in all.

The cost in signal tracks is small. M6 straps take 10.7% of M6 (5.3% before),
the M5 straps 4% of M5 over the cells and 20% over the files, and M7 only the
stacks' landings. Global routing lost 5% of its M6 capacity and 2% of its M5
capacity, and used 18.8% of the whole, with no overflow.

The M8 straps stay at 10.8 um and 4.05 um from the core's edge, between the M6
straps of both rails. Placed on the 5.4 um pitch, or beside the stacks, they
left parts of the grid cut off and the grid generator stopped. Under sign-off's
feeding M8 carries almost no current, so its pitch does not enter the figures
above.

Floorplan fixes
---------------

The floorplan now makes two fixes that the clock tree stage made before, and
``flow/cts.tcl`` no longer moves anything.

* The clock pin lies on the M5 track nearest the core's middle, with its whole
  0.4 um inside the die (x = 75.66 um, y = 0 to 0.4 um on the present
  netlist).
* Each register file moves along x, away from its pin edge and by less than one
  M5 pitch, so that an M5 track runs 4 nm outside its pin edge. The east files
  move 36 nm west, ``u_sram_mf`` 24 nm, ``u_sram_prior`` 46 nm and
  ``u_sram_res`` 20 nm east, the west files not at all. The files are placed
  before the rows, taps and keep-outs, which now follow their final places.

``make check-floorplan`` passes on the new floorplan and placement.

Runs
----

Quick figures come from a scratch script that reads a routed DEF, builds the
grid again with the candidate sizes, and solves the static drop with the
instance powers, resistances and pin sources of the failed sign-off run.
Figures are the worst drop of each rail.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - grid
     - VDD
     - VSS
   * - sign-off, failed
     - layout of the first whole sign-off run, older netlist
     - old
     - 3.31% (``u_sram_res``)
     - 3.17% (``u_sram_gram0``)
   * - estimate
     - same layout
     - old, rebuilt
     - 3.31% (``u_sram_res``)
     - 3.17% (``u_sram_gram0``)
   * - estimate
     - present netlist, old flow
     - old, rebuilt
     - 5.27% (``u_sram_gram3``)
     - 3.17% (``u_sram_gram0``)
   * - sign-off, second whole run
     - present netlist, old flow
     - old
     - 5.30% (``u_sram_gram3``)
     - 3.17% (``u_sram_gram0``)
   * - estimate
     - present netlist, old flow
     - new
     - 1.65% (``u_sram_res``)
     - 1.69% (``u_sram_gram1``)
   * - estimate
     - the failed sign-off's layout
     - new, rebuilt
     - 2.06% (cells beside ``u_sram_prior``)
     - 1.69% (``u_sram_gram1``)
   * - estimate
     - ``build/grid``, new flow
     - new
     - 1.65% (``u_sram_res``)
     - 1.69% (``u_sram_gram1``)
   * - sign-off
     - ``build/grid``, new flow
     - new
     - 1.64% (``u_sram_res``)
     - 1.69% (``u_sram_gram1``)

On the layout of the failed run the estimate gives sign-off's figures to the
tenth of a millivolt, so it stands in for sign-off between layouts. The older
netlist gave a core 3.4 um wider. On it the old grid happened to have VDD
straps over the east files, and on the present one it has none, which is the
case that the 5.4 um M9 pitch removes. With the new grid the two layouts
differ by 0.4 points.

Final layout
~~~~~~~~~~~~

``make gds FLOW=build/grid NETLIST=build/grid-in/mud.v``, with the netlist a
copy of ``build/synth/mud.v`` as synthesized at commit 61066e5 (the netlist of
the second whole sign-off run), ran from the floorplan to the stream in 3
minutes 26 seconds on four cores.

.. list-table::
   :header-rows: 1

   * - figure
     - new grid
     - old grid, same netlist (``build/flow``)
   * - global routing
     - no overflow, 18.75% of capacity
     - no overflow, 18.45% of capacity
   * - rule violations after detailed routing
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - setup WNS, slow, extracted
     - +28.5 ps
     - +31.1 ps
   * - hold WNS, fast, extracted
     - +3.4 ps
     - +4.7 ps

Sign-off, ``signoff run signoff/mud.toml -D layout=grid/final --only drc,ir
--out build/signoff-grid``, gave these items.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - drc, rule M7.W.2
     - no marker (76 before)
   * - drc, other rules
     - pass, with 17,424 markers in 11 rules that stock blocks break too,
       which sign-off does not judge
   * - ir, drop of VDD
     - 1.64%, 11.5 mV at ``u_sram_res`` (at most 3%)
   * - ir, drop of VSS
     - 1.69%, 11.8 mV at ``u_sram_gram1``
   * - full-load power
     - 103 mW
   * - time
     - 21 minutes

Both checks still end as failures, because the pending rows for M7.W.2 and for
the two drops now match nothing, and sign-off asks for such rows to be removed.

Among the rules that sign-off does not judge, the markers moved with the via
arrays. V2.M3.AUX.2 rose from 1,321 to 4,792 and V5.M6.AUX.2 from 2,703 to
4,658, while V4.M5.AUX.2 (2,704) and V6.M7.AUX.2 (846) fell to none.

Open points
-----------

- Hold at the fast corner is thin (+3.4 ps after routing). The grid moved it
  by about a picosecond, within the spread between runs of repair.
- The M8 mesh is at 10.8 um while M9 is at 5.4 um. A denser M8 needs its
  straps clear of the stacks' M8 landings, which the grid generator did not
  manage.
- The figures hold for sign-off's feeding over whole M9 pins. Fed from bumps,
  the chip's grid adds its own drop on top.
