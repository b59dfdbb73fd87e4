Third whole sign-off run, after the grid rework
===============================================

``signoff run signoff/mud.toml --record -j 8`` judged the routed layout that
``make gds`` built at commit 6383f12: the frozen RTL, the fine-grained clock
gates, the reworked power grid and the frozen outline. It took 23 minutes and
wrote ``runs/signoff.csv``. The verdict was SIGNOFF FAIL: 27 checks passed and
clocks failed.

Excerpt of the report::

    PASS  placement, size, structure, design, grid, lvs, electrical, parasitics, slack, corners, equiv
    PASS  bench        15 of 15 items passed, 707 s
    FAIL  clocks       13 of 16 items passed, 898 s
            fail port_skew/func/SS/clk: 0.059166 ns (at most 0.04445), u_prior_in.beat_data[51]$_DFF_P_/CLK at 0.2697, mean 0.2105; 8 of 313 port registers over
            fail slew/func/TT: 110.03 ps (at most 60), u_prior_in.beat_data[51]$_DFF_P_/CLK; 14 of 10443 pins over
            fail slew/shift/TT: 110.03 ps (at most 60), u_prior_in.beat_data[51]$_DFF_P_/CLK; 14 of 10443 pins over
    PASS  routing, power, gatesim, coverage, constrained, exceptions, sdc
    PASS  drc          3 of 3 items passed, 1193 s
    PASS  mutants      2 of 2 items passed, 1325 s
    PASS  rtl          7 of 7 items passed, 1349 s
    PASS  ir           2 of 2 items passed, 1385 s
    SIGNOFF FAIL mud (not signed off): 27 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +41.2 / +152.6 / +204.2 ps
   * - hold slack, SS / TT / FF
     - +13.1 / +8.2 / +3.1 ps
   * - clock skew, latency at SS
     - 76.1 ps, 210.5 ps
   * - clock slew at registers, TT
     - 110.0 ps at 14 registers of the priors port
   * - port registers from the mean arrival
     - 59.2 ps at SS (limit 44.5 ps)
   * - static drop, VDD and VSS
     - 1.64% at u_sram_res, 1.69% at u_sram_gram1
   * - DRC
     - no marker of the judged rules (17,424 in rules that stock blocks break)
   * - power on the full-load window
     - 102.6 mW, of which 66.0 mW in the register files
   * - synthesized cells, placed cells, utilization
     - 46,743, 54,040, 60.7%
   * - die, core
     - 151.308 um by 129.6 um, 142.668 um by 120.96 um
   * - mutants, control mutants, lines, branches
     - 90%, 95%, 100%, 100%

Diagnosis
---------

The priors port's registers stand by the north edge on both sides of the
priors register file. The tree builder put them in one sink cluster 25 um
tall, around the file, under a BUFx2 leaf buffer, whose wire then reached
110 ps of slew and a late arrival at eight port registers. The second run,
with the builder aiming at 60 ps of slew, had the same spot at 60.4 ps. The
stage now bounds a sink cluster to 20 um (``clock_cluster_diameter``).

Follow-up runs
--------------

``make gds`` with the bounded clusters alone, then ``signoff run
signoff/mud.toml -D layout=ctsfix/final --only clocks``: the port skew passed,
and the slew failed again elsewhere, 76.5 ps at six registers of the results
port (``u_res_out.read_word``) beside the results register file, again under a
weak leaf buffer. The stage therefore also gives every sink cluster a BUFx8
driver (``clock_leaf_buffer``), so that slew on a leaf no longer depends on how
the builder guessed the wire around a macro.

``make gds`` with both, then ``signoff run signoff/mud.toml -D
layout=ctsfix2/final --only clocks,slack``: slack passed (setup +32.7 ps at SS,
hold +6.0 ps at FF), and every item of clocks passed. The only failures were
the two rows of ``signoff/pending`` that no longer matched anything, so they
were removed. No whole run has been made on this layout yet: drc, ir, power
and the rest were last judged on the layout of 6383f12 above, and
``runs/signoff.csv`` holds that run's figures.
