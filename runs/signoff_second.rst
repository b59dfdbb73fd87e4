Second whole sign-off run, with the fine-grained clock gates
============================================================

``signoff run signoff/mud.toml --out build/signoff/mud`` judged the routed
layout that ``make gds`` built at commit 61066e5, with the 363 clock gates
that synthesis now puts on the ungated units. The verdict was SIGNOFF FAIL:
25 checks passed, clocks failed, and ir, drc and record were open.

Excerpt of the report::

    PASS  rtl, equiv, gatesim, bench, mutants, coverage, slack, power, lvs, routing, ...
    FAIL  clocks
            fail slew/func/TT: 60.439 ps (at most 60), u_prior_in.beat_user[1]$_DFF_P_/CLK; 3 of 10443 pins over
    OPEN  ir
            fail drop/VDD: 5.3034 % (at most 3), 37.1 mV at u_sram_gram3.u_macro (142.772, 21.264)
            fail drop/VSS: 3.1666 % (at most 3), 22.2 mV at u_sram_gram0.u_macro (8.5, 108.24)
    OPEN  drc
            fail rule/M7.W.2: 76 of 'Max. horizontal width of M7 : 640nm'
    SIGNOFF FAIL mud (not signed off): 25 passed; failed: clocks; open: ir, drc, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack at SS
     - +53.8 ps
     - +39.9 ps
   * - hold slack at FF
     - +5.2 ps
     - +4.7 ps
   * - clock skew
     - 27.4 ps
     - 56.9 ps
   * - clock slew at registers, TT
     - 48.6 ps
     - 60.4 ps
   * - synthesized cells, placed cells
     - 49,526, 55,867
     - 46,743, 54,017
   * - power on the full-load window
     - 105.0 mW
     - 102.7 mW
   * - static drop, VDD and VSS
     - 3.31%, 3.17%
     - 5.30%, 3.17%

The rtl check passes with the ``[[retimed]]`` list. The clock gates of the
priors port drive registers whose clock pins reach 60.4 ps on extracted
wires, just over the specification's 60 ps for ASAP7, so the tree builder now
aims at 50 ps. The skew grew with the gated branches but stays within the
80 ps of the specification. The drop on VDD rose at Gram 3 in the south-east
corner, which the grid rework takes up with the DRC of the via stacks.
