First whole sign-off run
========================

``signoff run signoff/mud.toml -D layout=snap/final -D synth=snap/mud -j 8``
judged a saved copy of the first routed layout (the stages of commit aa01b82,
before the fine-grained clock gates) with its synthesized netlist, in both
modes at the slow, typical and fast corners. It took about 25 minutes. The
verdict was SIGNOFF FAIL: 25 checks passed, and rtl, ir, drc and record
failed. The register files have no layout and a typical timing view only, so
their paths, power and the drop are estimates, as the report notes.

Excerpt of the report::

    PASS  equiv        6 of 6 items passed, 173 s
    PASS  grid         7 of 7 items passed, 297 s
    PASS  crossings    6 of 6 items passed, 301 s
    PASS  electrical   13 of 13 items passed, 362 s
    PASS  slack        48 of 48 items passed, 364 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  routing      6 of 6 items passed, 708 s
    PASS  bench        15 of 15 items passed, 853 s
    PASS  gatesim      22 of 22 items passed, 1094 s
    PASS  power        4 of 4 items passed, 1105 s
    FAIL  drc          3 of 4 items passed, 1136 s
            fail rule/M7.W.2: 76 of 'Max. horizontal width of M7 : 640nm' at (66.42, 54.27) in mud, (61.02, 59.67) in mud, (93.42, 70.47) in mud and 73 more; stock blocks have none
    PASS  clocks       16 of 16 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 1303 s
    FAIL  ir           0 of 2 items passed, 1397 s
            fail drop/VDD: 3.3146 % (at most 3), 23.2 mV at u_sram_res.u_macro (130.084, 64.704)
            fail drop/VSS: 3.169 % (at most 3), 22.2 mV at u_sram_gram0.u_macro (8.5, 108.24)
    FAIL  rtl          4 of 6 items passed, 1404 s
            fail registers: 274 of 9954 registers' next states differ from the RTL: u_sequencer.line_mean[1], ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mud (not signed off): 25 passed; failed: rtl, ir, drc, record

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +53.8 / +178.0 / +221.3 ps
   * - hold slack, SS / TT / FF
     - +16.8 / +11.0 / +5.2 ps
   * - clock skew, port skew, clock slew at TT
     - 27.4 ps, 18.9 ps, 48.6 ps
   * - clock latency at SS
     - 194.7 ps
   * - placed cells, synthesized cells
     - 55,867, 49,526
   * - utilization
     - 60.2%
   * - die, core
     - 154.76 um by 129.60 um, 146.12 um by 120.96 um
   * - power on the full-load window (TT)
     - 105.0 mW, of which 66.0 mW in the register files
   * - static drop, VDD and VSS
     - 3.31% and 3.17%
   * - wire length
     - 285,439 um, M2 to M7 only
   * - mutants, control mutants, lines, branches
     - 90%, 95%, 100%, 100%

Diagnosis and what followed
---------------------------

rtl
  The check pairs registers by name. Synthesis joins and renumbers bits of the
  sequencer's delay lines, the stager's division stages and a few held words,
  so 274 registers were compared with the wrong partners and one macro input
  followed from them. The equivalence checker proves these netlists equal to
  the RTL, so the registers are listed under ``[[retimed]]`` with that reason
  (commit 836dc28). ``--only rtl`` on the same layout then passed, with 925 of
  32,565 points resting on 20,000 random cycles.

drc
  M7.W.2 bars M7 shapes wider than 640 nm. The power grid's via stacks from
  M6 to M8 left M7 landing shapes as wide as the M8 straps. The grid is being
  reworked with narrow M7 straps under the M8 straps.

ir
  The drop is over the 3% of the specification on both rails, worst at the
  register files by the east and north-west edges, which the stack through M7
  feeds from the M9 straps. The grid rework derives strap widths and pitches
  from the full-load power.

record
  runs/signoff.csv is written by a run with ``--record`` once the layout has
  settled.
