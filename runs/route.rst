Clock tree, routing and stream of the full block
================================================

The layout continues after placement in four stages, each a make target that
saves its database and a DEF and runs again only when the content of an input
changes.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - work
   * - ``make cts``
     - ``flow/cts.tcl``
     - port buffers, clock tree with the root clock gates as its first level,
       setup and hold repair at both corners, detailed placement
   * - ``make global-route``
     - ``flow/global_route.tcl``
     - global routing on M2 to M7, antenna check, repair on global-route
       parasitics, incremental global routing
   * - ``make route``
     - ``flow/detail_route.tcl``
     - detailed routing, fillers, antenna and rule checks,
       ``final.odb``, ``final.def`` and ``final.v``, figures on extracted
       parasitics
   * - ``make gds``
     - ``flow/gds.tcl``
     - ``final.gds`` from ``final.def`` with the platform's layer map and cell
       layouts

Every stage after placement loads both corners (``flow/corners.tcl``), the
slow libraries for the slow corner and the fast ones for the fast corner, with
the register files' single view in both. Before the tree the functional
constraints are read as they are. After it they are read again with
``clock_tree_built`` set, so that the port delays count from the tree's mean
arrival. The flow leaves ``scan_en`` free instead of holding it at 0, so that
the shift paths of the chains get hold repair, and cuts the paths that start
at ``scan_en``, which both modes hold constant.

The register files have no layout in the platform. They stay in the stream as
empty cells, black boxes with only their name and place, and the standard
cells are kept as instances of their own layouts.

Final layout
------------

Run ``make gds`` (with ``FLOW=build/route``) on commit 5aeb2f0 with the route
stages of this record, from the synthesized netlist of that commit's RTL. The
whole chain from the floorplan to the stream takes about two and a half
minutes, with eight threads in placement and routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - hold WNS, slow (ps)
     - cell area (um2)
   * - placement, ideal clocks
     - 0 violations
     -
     -
     - 10,209
   * - tree built, before repair
     - +41.2
     - -37.0
     - -58.1
     - 10,330
   * - after the tree stage
     - +48.1
     - +5.8
     - +16.1
     - 10,576
   * - global routes, before repair
     - +43.9
     - -2.5
     - +13.9
     - 10,576
   * - after the global-route stage
     - +38.5
     - +8.5
     - +20.1
     - 10,645
   * - routed, extracted
     - +42.3
     - +6.0
     - +17.2
     - 10,645

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances without fillers, taps and macros included
     - 58,427 (53,917 after placement)
   * - fillers
     - 235,574
   * - clock buffers
     - 486 on ``clk`` and 11 on ``ring_clk``
   * - hold buffers
     - 3,826, of them 3,074 from the tree stage and 752 from the global-route
       stage
   * - port buffers
     - 225 on inputs and 90 on outputs
   * - global routing
     - no overflow (2 tracks after the first routes, none after one extra
       round), 18.0% of the capacity used, tightest gcell at 89%
   * - wire length of the global routes
     - 396,138 um
   * - antenna violations
     - 0 on the global routes, 0 after detailed routing
   * - rule violations after detailed routing
     - 0
   * - detailed routing time
     - 21 s
   * - equivalence of ``final.v`` to the synthesized netlist
     - proved (``make equiv-layout LAYOUT_NETLIST=build/route/final.v``)

The four root clock gates are driven straight from the clock port, and a
buffer beside them, ``clock_free``, takes every ungated sink. The tree builder
reported a latency of 210 ps to 223 ps at the slow corner (12 ps of skew)
before repair.

Sign-off
--------

``signoff run signoff/mud.toml --only slack,clocks,electrical --out
build/signoff-route`` on that ``final.def``, copied to ``build/flow``, took 14
minutes (the clock check alone 844 s):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - slack
     - pass, 48 of 48 items (func and shift, SS, TT and FF)
   * - clocks
     - pass, 16 of 16 items
   * - electrical
     - pass, 13 of 13 items
   * - worst setup slack, func, SS
     - +53.8 ps, ``g_lane[6].u_lane.gram_i[1]`` to ``product_iq[14]``
   * - worst hold slack
     - +5.2 ps at FF, ``u_sequencer.gram_raddr[4]`` to the read address of ``u_sram_gram2`` (+16.8 ps at SS)
   * - clock skew within ``clk``
     - 27.4 ps (the specification allows 80 ps)
   * - port registers from the mean arrival
     - 18.9 ps at SS, 14.2 ps at TT and 11.6 ps at FF, against 44.5 ps
   * - clock slew at the registers, TT
     - 48.6 ps (at most 60 ps)
   * - mean clock arrival at ``clk`` registers, SS
     - 195 ps (115 ps at FF)

Runs that decided something
---------------------------

Stock tree
~~~~~~~~~~

The first run, on commit 9dc8253, built the tree on the clock port with the
register files parked. It met timing (after the tree +31.6 ps setup and
+5.6 ps hold, at global route +27.5 ps and +7.7 ps, no overflow), and the
tree builder reported 5.4 ps of skew. But only ``u_gate_lanes`` hung on the
clock port. ``u_gate_read`` and ``u_gate_update`` came behind the root buffer
and ``u_gate_output`` behind a leaf buffer, so the gates were not the first
level of the tree. Detailed routing left one violation, on the clock pin (see
below).

Root gates as the first level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fix: before the tree, the clock port's net is split into the four gates and
one buffer beside them that drives every other sink, and the port's net is
kept untouched, so that the tree builder puts nothing ahead of the gates. The
gated and ungated branches are then balanced below that level. On the same
netlist the builder's skew rose from 5.4 ps to 31.4 ps, and a bound of 20 ps
instead of 40 ps changed nothing (27.7 ps). A second pass that evens out the
standing tree after the register files are reconnected brought its estimate
from 74.4 ps to 57.5 ps (derates and slew included) and stays in the stage.
On the final netlist the builder reports 12.1 ps, and sign-off measures
27.4 ps.

Register file clock pins
~~~~~~~~~~~~~~~~~~~~~~~~

Every register file clock pin that shares its net with registers leaves the
net during the tree (eight pins: six write clocks on ``clk``, the results
file's write clock behind ``u_gate_output`` and its read clock on ``clk``).
Afterwards each joins the leaf net of the nearest register of its old net, 2
um to 16 um away. The read clocks of the other six files are the only sinks of
``u_gate_read``, so they stay on that net, and the tree builder gives it a
branch of its own balanced against the rest.

Paths from ``scan_en``
~~~~~~~~~~~~~~~~~~~~~~

With the RTL of commit 8d088d4 (runs on commit d47a5e4), the scan outputs are gated with ``scan_en``.
Left free in the flow, ``scan_en`` then started a path to ``scan_out[8]``
under the 889 ps bound between the clocks with 4,000 ps of output delay,
-3,830.8 ps after the tree, and paths to the other scan outputs at -153 ps.
Neither mode times them, since both hold ``scan_en`` constant. Fix: the flow
cuts every path from ``scan_en``. Setup after the tree went to +48.1 ps.

Register file pins at the east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new netlist gave a core of 146.12 um instead of 145.21 um, and detailed
routing then stopped with 502 violations, all at the pin columns of
``u_sram_gram2`` and ``u_sram_gram3`` (x = 142.08 um), on M4 (shorts and
spacing to the files' own M4 supply bars) and M5. The pins are 24 nm stubs at
the files' edge, and the supply bars start 48 nm inside. A via onto a pin from
an M5 track over the pin reaches the bars, so the router can enter a pin only
from an M5 track just outside the edge. The west files, mirrored, have a track
4 nm outside their pin edge. The east ones had their track 8 nm inside.

An M5 supply strap of the core grid also ran 4 nm from that edge. Moving the
straps clear of every pin column left 498 violations, so the strap was not the
cause, and that change was dropped. Fix: the tree stage moves each register
file along x, by less than one M5 pitch, to have an M5 track 4 nm outside its
pin edge (the east files moved 36 nm west, the others 20 nm to 46 nm). The
route then closed with no violation, with the straps at their nominal offset
too.

Clock pin
~~~~~~~~~

The floorplan centres the clock pin on the core's middle, off the M5 tracks,
and half of its 0.4 um below the die. The router flagged it
(``RightWayOnGridOnly`` on M5), and global routing warned that the pin lies
outside the die. Fix: the tree stage moves the pin to the nearest M5 track,
with its whole length inside the die (6 nm on the final floorplan).

Port buffers
~~~~~~~~~~~~

The first complete layout passed ``slack`` (setup +36.1 ps, hold +2.5 ps at
FF) and ``clocks`` (23.5 ps of skew, port registers within 16.7 ps of the mean,
48 ps of clock slew), but failed ``electrical`` on 15 ports that met logic
with no buffer between, ``gram_tvalid``, ``prior_tready``, ``prior_tvalid``,
``res_tvalid`` and ``ring_rst_n`` among them. Fix: the tree stage buffers every
port that switches and keeps those buffers through later repair. Setup after
routing went from +23.7 ps to +42.3 ps and at sign-off from +36.1 ps to
+53.8 ps, hold at FF from +2.5 ps to +5.2 ps at sign-off. The worst setup path
stays inside a lane's product in both runs, so most of that gain is the spread
between two runs of repair rather than the buffers themselves.

Open points
-----------

- The clock pin and the register file positions were first mended in the
  tree stage. Both moved into the floorplan later (``runs/grid.rst``), and the
  tree stage no longer touches them.
- Hold at the fast corner is thin at sign-off (+5.2 ps, into the read
  address of a register file). The repair keeps 5 ps in hand at both corners.
- The layout has 3,826 hold buffers. Followed to their ends, 1,717 of them
  lead to scan inputs (flip-flop to the next one's scan input), 799 to data
  inputs, 186 to register file pins and the rest into logic.
- Paths through the register files are estimates, since their only timing view
  is typical.
- Only ``slack``, ``clocks`` and ``electrical`` of sign-off were run on this
  layout here. The whole runs that followed are recorded in
  ``runs/signoff_first.rst`` and ``runs/signoff_second.rst``.
