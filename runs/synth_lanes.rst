First synthesis and the lane count
==================================

The first complete RTL (commit 2ead359) was synthesized at the slow corner
against the functional constraints, once with ``LANES`` at 8 (``make synth``)
and once at 4 (``make synth-lanes4``), from the same sources. Both runs used LVT cells
only, kept every register of the RTL and built the buffer trees of nets with
eight or more register and macro loads. The choice is 8 lanes.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - area (um2, macros included)
     - estimated placed cells
   * - 8
     - 47,230
     - 10,135
     - 8,944
     - 50,300 to 53,100
   * - 4
     - 41,119
     - 9,142
     - 7,735
     - 43,800 to 46,300

The cell counts include the seven macros. Of the 10,135 flip-flops with 8
lanes, the lanes hold 5,104 (638 each, 324 of them the residual file of nine
slots), the update unit 2,327, the stager 1,045 and the sequencer 859. Four
lanes save only 6,100 cells, because each of the four lanes holds the
residuals of two layers and the other units do not shrink with the lane
count.

The placed count adds to the synthesized one the cells that layout inserts. A
trial floorplan at 52% utilization (core 144 um by 120 um for 8 lanes), with
the macros at the places of the plan, took 2,533 tap and end cells. The same
area ratio gives about 2,190 for 4 lanes. The clock tree adds about one buffer
for every 20 flip-flops (510 and 460). Scan is a swap of each flip-flop for
its scan twin and adds no cell. Hold buffers on the shift paths are the
largest unknown, from none to 0.28 per flip-flop as one earlier ASAP7 block
needed (2,840 and 2,560). Repair buffers add little, since synthesis has built
the fan-out trees already.

Choice
------

Eight lanes place at 300 to 3,100 cells from 50,000 and four lanes at 3,700
to 6,200, so eight lanes are nearer at either end of the hold-buffer range.
This is the plan's value, and it keeps the locked throughput limit of 24
cycles per subcarrier. The first placement will replace the estimate.

Timing at 889 ps
----------------

Synthesis aims at its own estimate of the layout, and by that estimate the
8-lane netlist misses the clock by 39 ps. Its latest register paths are the
first product stage of the lanes, 7 to 8 ps late::

   Path from g_lane[3].u_lane.gram_i[1]$_DFFE_PP_/QN to g_lane[3].u_lane.product_iq[19]$_DFFE_PP_/D:
   starts at 22.080, arrives at 872.571, is needed at 864.716, slack -7.855

The 39 ps belong to the handshake outputs (``prior_tready``, ``gram_tready``),
which the estimate times with the depth of the clock tree added. Sign-off
measures the port budgets from the mean clock arrival at the registers, which
takes that depth away again, and timed with ideal clocks these outputs have
253 ps to spare.

The netlist itself was also timed at the slow corner, with ideal clocks, wire
loads from fan-out, 27 ps of uncertainty and the 5% late derate. This view
knows no placement and gives long arithmetic paths less time than the
estimate does. Its worst slack is -165 ps, with 545 endpoints below zero. Each
group below is named by the module that holds its path.

.. list-table::
   :header-rows: 1

   * - module
     - path
     - worst slack (ps)
     - failing endpoints
   * - ``mud_output`` (from ``mud_ring``)
     - applied noise variance to the variance product (``second_high``)
     - -165
     - 45
   * - ``mud_res_out``
     - ``res_tready`` port to the fetch registers, through an enable of 155 loads
     - -69
     - 154
   * - ``mud_lane``
     - Gram copy to the first product stage (``product_ii``, ``product_iq``)
     - -64
     - 302
   * - ``mud_update``
     - reciprocal to the first scale stage (``scale_low_q``)
     - -44
     - 38
   * - ``mud_sequencer``
     - slot counter to ``gram_waiting``
     - -42
     - 2
   * - ``mud_output`` (from ``mud_update``)
     - result layer to ``first_product``
     - -11
     - 2
   * - ``mud_stager``
     - reciprocal division, ``step_remainder`` stage 3 to stage 4
     - -10
     - 2

The worst path of this view::

   Endpoint u_output.second_high[30]$_DFFE_PP_/D, slack -165.4402
   Startpoint u_ring.applied[9]$_DFF_P_/CLK, rising edge of clk
     83.5999    83.5999 v   7   5.7104   65.8629  u_ring.applied[9]$_DFF_P_/CLK -> QN (DFFHQNx1_ASAP7_75t_L)
    110.6013   194.2012 ^  20  16.1371  192.3767  _054236_/A -> Y (INVx1_ASAP7_75t_L)
   ...
             1004.6095   arrival at u_output.second_high[30]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)
              839.1693   required

With SLVT cells allowed, the same RTL took 8.5% SLVT cells (4,055 of
47,671) and came within 4 ps of the clock by the estimate, while the plain
timing of its netlist was no better (-102 ps, with the lanes first). The
netlist of ``make synth`` stays LVT only until the RTL has mended the paths in
the table and a placement has shown which view holds.

Equivalence
-----------

The equivalence check proves the 8-lane netlist equal to the RTL in about 20
seconds, with the value of a read past the end of an array left free, since
the RTL gives x there. When the netlist had to agree with every value of that x,
three checks ended with no answer after 16 to 47 minutes. A copy of the netlist with one gate changed
fails the check.

Not checked
-----------

The figures rest on ideal clocks and wire loads from fan-out, and the register
files have a typical view only, so every slack here is an estimate. The
placed counts are estimates until the first placement, and the counts and
paths will move as the RTL is mended.
