run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-lanes8,2ead359,synthesis,,,,,,8944,47230,first synthesis; area and cells with the seven macros; runs/synth_lanes.rst
synth-lanes4,2ead359,synthesis,,,,,,7735,41119,4-lane count only; runs/synth_lanes.rst
place-first,3c507a5,placement,56.8,0,,,,9982,51664,slow corner func ideal clocks; instances with taps and macros
place-rtl-fix,b5d58c8,placement,45.8,0,,,,10154,52592,draft of the RTL path fixes; runs/rtl_timing.rst
place-derate,b5d58c8,placement,40.2,0,,,,10266,54510,trial: synthesis aims at the 5% derate; dropped; runs/synth_derate.rst
place,df61493,placement,41.2,0,,,,10155,52561,committed RTL path fixes; worst stage is product stage 1 of the lanes; runs/place.rst
cts-stock,9dc8253,clock tree,31.6,0,5.6,,,10469,,stock tree; only u_gate_lanes on the clock port; runs/route.rst
route-stock,9dc8253,global route,27.5,0,7.7,0,1,10540,,one violation on the clock pin off the M5 tracks; runs/route.rst
cts-gates-root,9dc8253,clock tree,10.5,0,5.1,,,,,trial: root gates on the clock port; tree skew 5.4 to 31.4 ps; runs/route.rst
cts-scan-en,d47a5e4,clock tree,-3830.8,-4890.6,5.1,,,,,scan_en to scan_out paths that no mode times; cut in the flow; runs/route.rst
route-east-pins,d47a5e4,detailed route,23.8,0,0.5,0,502,10631,,east register file pins under an M5 track; runs/route.rst
route-macro-shift,d47a5e4,detailed route,23.7,0,0.7,0,0,10631,,register files moved beside an M5 track; signoff slack 36.1/2.5 ps; port_buffers failed; runs/route.rst
route-final,5aeb2f0,detailed route,42.3,0,6.0,0,0,10645,58427,port buffers; extracted slack; signoff slack clocks electrical pass; runs/route.rst
route-clock-gates,3026f5b,detailed route,31.1,0,4.7,0,0,,,fine-grained clock gates on the ungated units; idle power 10.26% of full load; runs/power.rst
signoff-first,aa01b82,sign-off,53.8,0,5.2,0,76,8698,55867,whole run; failed rtl ir drc record; runs/signoff_first.rst
signoff-second,61066e5,sign-off,39.9,0,4.7,0,76,8533,54017,whole run; clocks failed on slew 60.4 ps; ir 5.30%; runs/signoff_second.rst
grid-old-estimate,61066e5,power grid,,,,,,,,old grid on the present netlist: static drop 5.27% VDD at u_sram_gram3 (no VDD M9 strap over the east files) and 3.17% VSS; runs/grid.rst
grid-final,245bacf,detailed route,28.5,0,3.4,0,0,10477,,M9 at 5.4 um and M6 0.576 um with two-column stacks; signoff drc M7.W.2 clean and ir 1.64% VDD 1.69% VSS; runs/grid.rst
signoff-third,6383f12,sign-off,41.2,0,3.1,0,0,8532,54040,whole run with --record; 27 passed; clocks failed on slew 110 ps and port skew 59 ps at the priors port; runs/signoff_third.rst
clocks-leaf-buffers,6383f12,sign-off clocks and slack,32.7,0,6.0,0,,,,clusters of 20 um with BUFx8 drivers; clocks and slack pass; runs/signoff_third.rst
synth-review,342d9b8,synthesis,,,,,,,46077,variance without the prior variance; resets sampled for assertion; runs/review_changes.rst
route-review,be16f7f,detailed route,32.6,0,6.2,0,0,,53007,flow after the review changes; skew 59.2 ps at SS; idle 9.47% of full load; runs/review_changes.rst
signoff-fourth,be16f7f,sign-off,31.1,0,5.8,0,0,8378,53007,whole run with --record; failed structure on 24 unread priors bits; inputs changed while it ran; runs/signoff_fifth.rst
signoff-fifth,0c7bd5f,sign-off,31.1,0,5.8,0,0,8378,53007,"whole run with --record; SIGNOFF PASS, 28 checks; runs/signoff_fifth.rst"
signoff-function-edges,1871094,sign-off function checks,,,,,,,,bench coverage mutants gatesim with --record; mutants 93.3% and 90%; runs/signoff_fifth.rst
route-hold-margin,1871094,detailed route,34.7,0,6.0,0,0,,,trial: hold margin 15 ps; FF hold unchanged at the Gram 3 write address; not adopted; runs/review_changes.rst
eco-margin-15,1871094,hold repair on the routed database,32.4,0,14.3,0,0,,,trial on the layout of be16f7f: 4177 hold buffers; runs/hold_eco.rst
eco-margin-10,1871094,hold repair on the routed database,32.7,0,10.8,0,0,,,trial: 1165 hold buffers; runs/hold_eco.rst
eco-margin-8,d904c81,hold repair on the routed database,32.6,0,10.4,0,0,8444,53869,adopted: 862 hold buffers; sign-off hold at FF +9.1 ps; runs/hold_eco.rst
signoff-sixth,d904c81,sign-off,31.1,0,9.1,0,0,8444,53869,"whole run with --record after the hold repair stage; SIGNOFF PASS, 28 checks; runs/signoff_sixth.rst"
signoff-clean,6b1bcb7,sign-off,31.1,0,9.1,0,0,8444,53869,make signoff from a clean clone: rebuilt to GDS and SIGNOFF PASS with the record within 2%; make views built every view; runs/signoff_sixth.rst
place-guide-baseline,f10fde0,global route,25.5,0,6.0,0,,,,present unguided placement measured for the trial; wire 379719 um; runs/place_guide.rst
place-guide-seed2,aaf2937,global route,35.4,0,6.8,0,,,,unguided with a second placement seed; wire 382739 um; runs/place_guide.rst
place-guide-trial1,aaf2937,global route,22.7,0,6.5,0,,,,fences through global placement; wire 389806 um; runs/place_guide.rst
place-guide-trial2,aaf2937,global route,19.5,0,7.1,0,,,,fences then an unfenced pass; wire 380541 um; runs/place_guide.rst
place-guide-trial3,aaf2937,global route,18.1,0,7.6,0,,,,as trial 2 with the stall register held; wire 382052 um; not adopted; runs/place_guide.rst
signoff-seventh,b94b527,sign-off,31.1,0,9.1,0,0,8444,53869,"whole run with --record on the layout of f10fde0 and test=reset_minimum; SIGNOFF PASS, 28 checks, goals 2 of 2; runs/signoff_seventh.rst"
signoff-release,48057d2,sign-off,31.1,0,9.1,0,0,8444,53869,"signoff run --release on the layout of the seventh run; SIGNOFF PASS, 29 checks, nothing open; runs/release_1_0.rst"
release-clean,a89f4ca,sign-off,31.1,0,9.1,0,0,8444,53869,"release 1.0: make signoff from a fresh clone, SIGNOFF PASS with the record within 2%; make views gave the same views; runs/release_1_0.rst"
drc-seed2,a63a657,sign-off drc,,,,,0,,,another draw of 42 windows on the released layout; no judged marker; 17659 stock markers; runs/release_1_0.rst
drc-seed3,a63a657,sign-off drc,,,,,0,,,another draw of 42 windows on the released layout; no judged marker; 17670 stock markers; runs/release_1_0.rst
power-breakdown-1.0,a89f4ca,routed,,,,,,,53869,standard-cell power by unit and group on release 1.0's layout; 36.712 mW full load and 3.527 mW idle; entry flip-flops 8.06 mW; runs/power_breakdown.rst
synth-entry-gates,3da3e6b,synthesis,,,,,,,39266,a clock gate on each residual-file and estimate-file entry (144 gates); equivalent to the RTL; runs/power_trials.rst
power-trial-entry-gates,3da3e6b,global route,23.8,0,7.2,0,,,,full-load standard cells 29.65 mW and idle 2.94 mW at global route; adopted; runs/power_trials.rst
power-trial-leaf-bufx6f,3da3e6b,global route,30.3,0,7.0,0,,,,leaf buffer BUFx6f; 29.32 mW; largest slew at a register 58.1 ps; not adopted; runs/power_trials.rst
power-trial-leaf-bufx4f,3da3e6b,global route,23.6,0,7.0,0,,,,leaf buffer BUFx4f; 29.50 mW; largest slew at a register 82.3 ps; not adopted; runs/power_trials.rst
power-trial-delay-cells-all,3da3e6b,global route,27.3,0,7.1,0,,,,delay cells free from the tree on; 28.74 mW; 40 delay cells in the clock tree; not adopted; runs/power_trials.rst
signoff-entry-gates,3da3e6b,sign-off power slack electrical,38.8,0,7.3,0,,,,routed entry-gated layout; power 95.94 mW; runs/power_trials.rst
power-trial-delay-cells-hold,746786e,global route,23.8,0,7.2,0,,,,delay cells for hold repair alone; 29.10 mW and idle 2.41 mW; adopted; make power-trial repeats it; runs/power_trials.rst
signoff-delay-cells-hold,746786e,sign-off power slack electrical,34.1,0,7.8,0,,,,routed release 1.1 layout; power 95.36 mW; runs/power_trials.rst
power-breakdown-candidate,746786e,routed,,,,,,,47486,standard-cell power by unit and group on the first release 1.1 candidate; 29.433 mW full load and 2.507 mW idle; superseded; runs/power_breakdown.rst
signoff-eighth,2524e7b,sign-off,34.1,0,7.8,0,0,7754,47486,"whole run with --record on the first release 1.1 candidate; SIGNOFF PASS, 28 checks, goals 3 of 3; power 95.36 mW; superseded; runs/release_1_1.rst"
signoff-release-candidate,f5c9645,sign-off,34.1,0,7.8,0,0,7754,47486,"signoff run --release on the first release 1.1 candidate; SIGNOFF PASS, 29 checks, goals 3 of 3; not released because 255 signal pins had moved; runs/release_1_1.rst"
release-candidate-clean,f5c9645,sign-off,34.1,0,7.8,0,0,7754,47486,make signoff from a fresh clone of the first candidate in 38 min; SIGNOFF PASS with the same figures; runs/release_1_1.rst
signoff-ninth,9436804,sign-off,33.1,0,7.7,0,0,7714,47325,"whole run with --record on the layout of 5b05fe1 (pins frozen); SIGNOFF PASS, 28 checks, goals 3 of 3; power 94.96 mW; runs/release_1_1.rst"
power-breakdown-1.1,5b05fe1,routed,,,,,,,47325,standard-cell power by unit and group on release 1.1's layout; 29.013 mW full load and 2.438 mW idle; runs/power_breakdown.rst
signoff-release-1.1,9436804,sign-off,33.1,0,7.7,0,0,7714,47325,"signoff run --release on the layout of the ninth run; SIGNOFF PASS, 29 checks, goals 3 of 3, nothing open; runs/release_1_1.rst"
release-1.1-clean,9436804,sign-off,33.1,0,7.7,0,0,7714,47325,"release 1.1: make signoff from a fresh clone in 33 min, SIGNOFF PASS with the record within 2%; make views gave the same views; runs/release_1_1.rst"
drc-1.1-seed2,9436804,sign-off drc,,,,,0,,,another draw of 42 windows on release 1.1's layout; no judged marker; 18049 stock markers; runs/release_1_1.rst
drc-1.1-seed3,9436804,sign-off drc,,,,,0,,,another draw of 42 windows on release 1.1's layout; no judged marker; 18445 stock markers; runs/release_1_1.rst
signoff-eco-record,33d8b18,sign-off,33.1,0,7.7,0,0,7714,47329,"whole run of signoff/mud_eco.toml with --record on the variance-floor ECO's layout (GDS sha256 621537ac); SIGNOFF PASS, 29 checks, goals 7 of 7; cells added 4, removed 0, moved 0, nets rerouted 13; power 94.96 mW; runs/release_1_2.rst"
drc-eco-seed1,33d8b18,sign-off drc,,,,,0,,,"--only drc --seed 1 on the ECO's GDS (sha256 621537ac, run before this commit on the same GDS); no judged marker; 18761 stock markers; runs/release_1_2.rst"
drc-eco-seed2,33d8b18,sign-off drc,,,,,0,,,"--only drc --seed 2 on the ECO's GDS (sha256 621537ac, run before this commit on the same GDS); no judged marker; 18049 stock markers; runs/release_1_2.rst"
drc-eco-seed3,33d8b18,sign-off drc,,,,,0,,,"--only drc --seed 3 on the ECO's GDS (sha256 621537ac); no judged marker; 18445 stock markers; runs/release_1_2.rst"
drc-eco-seed4,33d8b18,sign-off drc,,,,,0,,,"--only drc --seed 4 on the ECO's GDS (sha256 621537ac); no judged marker; 17754 stock markers; with the whole run and seeds 1 to 3, 120 of 208 windows and both windows that hold a change; runs/release_1_2.rst"
signoff-release-1.2,0ec78db,sign-off,33.1,0,7.7,0,0,7714,47329,"signoff run signoff/mud_eco.toml --release on the ECO's layout of the whole run; SIGNOFF PASS, 30 checks, goals 7 of 7, record 21 of 21, nothing open; runs/release_1_2.rst"
release-1.2-clean,0ec78db,sign-off,33.1,0,7.7,0,0,7714,47329,"release 1.2: make signoff from a fresh clone in 90 min beside other runs; both layouts rebuilt byte for byte; SIGNOFF PASS for mud (28 checks) and mud_eco (29 checks, goals 7 of 7) with the recorded figures; runs/release_1_2.rst"
release-1.1-rebuilt-release,0ec78db,sign-off,33.1,0,7.7,0,0,7714,47325,"signoff run signoff/mud.toml --release on release 1.1's layout as the fresh clone of 0ec78db rebuilt it; SIGNOFF PASS, 29 checks, goals 3 of 3, record 21 of 21; runs/release_1_2.rst"
speed-read-1.2,35408d1,timing read,-55.9,-11474.5,,,,,,"make speed-read on release 1.2's routed layout (0ec78db) at SS under constraints/mud_func_1250.sdc with its own extracted parasitics; 481 failing endpoints, 343 in stage 2; runs/speed_read.rst"
trial-a0-800,01154d6,global route,21.7,0,7.1,0,,9705,,"synthesis and layout against the 1.25 GHz grade, every repair free to choose SLVT; 4.3% SLVT routed; sign-off --only slack,electrical at 800 ps passed; runs/speed_read.rst"
trial-a1-800,01154d6,global route,18.3,0,6.9,0,,,,"working tree after 01154d6: SLVT for setup repair alone, margin 10 ps; 1.3% SLVT; sign-off --only slack at 800 ps: setup +26.7, hold FF +8.4; --only power at 889 ps 95.42 mW; runs/speed_read.rst"
trial-a2-800,01154d6,global route,17.4,0,7.2,0,,,,"working tree after 01154d6: a1 with setup repair held to the cells of failing paths, RTL with the stall copies; 0.6% SLVT; sign-off --only slack at 800 ps: setup +10.1, hold FF +8.6; runs/speed_read.rst"
trial-a3-800,01154d6,global route,23.2,0,7.2,0,,,,"working tree after 01154d6: a2 with a 20 ps setup margin; 1.1% SLVT; own skew check 91.1 ps at SS failed; runs/speed_read.rst"
flow-1.3,67eddf1,routed,23.4,0,8.2,0,,9780,48122,"release 1.3's layout: clock tree skew bound 25 ps; own skew 63.9/52.0/46.3 ps; flow's own figures after the routed hold repair; GDS sha256 6eb13a36"
signoff-1.3-record,67eddf1,sign-off,119.9,0,6.8,0,0,7841,48122,"signoff run signoff/mud.toml --record; SIGNOFF PASS, 28 checks, goals 3 of 3; 96.12 mW; drop 1.64/1.69%; runs/release_1_3.rst"
signoff-1.3-record-1250,67eddf1,sign-off,30.9,0,6.8,0,0,7841,48122,"signoff run signoff/mud_1250.toml --record; SIGNOFF PASS, 28 checks, goals 3 of 3; 106.81 mW; drop 1.83/1.87%; runs/release_1_3.rst"
own-checks-1.3,67eddf1,own checks,,,,,,,,"make own-checks: all pass; skew 63.9/52.0/46.3 ps; SLVT 1.1%; utilization 51.44% routed with taps; idle 8.63% at 889 ps and 8.60% at 800 ps"
ci-1.3,67eddf1,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 11 passed, 0 failed, beside two whole sign-off runs"
signoff-1.3-release,f99ed09,sign-off,119.9,0,6.8,0,0,7841,48122,"signoff run signoff/mud.toml --release on the layout of the whole run; SIGNOFF PASS, 29 checks, goals 3 of 3, record 21 of 21, nothing open; runs/release_1_3.rst"
signoff-1.3-release-1250,f99ed09,sign-off,30.9,0,6.8,0,0,7841,48122,"signoff run signoff/mud_1250.toml --release on the same layout; SIGNOFF PASS, 29 checks, goals 3 of 3, record 21 of 21, nothing open; runs/release_1_3.rst"
drc-1.3-seed1,f99ed09,sign-off drc,,,,,0,,,"--only drc --seed 1 on release 1.3's GDS (sha256 6eb13a36); no judged marker; 19012 stock markers"
drc-1.3-seed2,f99ed09,sign-off drc,,,,,0,,,"--only drc --seed 2 on release 1.3's GDS; no judged marker; 17902 stock markers"
drc-1.3-seed3,f99ed09,sign-off drc,,,,,0,,,"--only drc --seed 3 on release 1.3's GDS; no judged marker; 18237 stock markers"
drc-1.3-seed4,f99ed09,sign-off drc,,,,,0,,,"--only drc --seed 4 on release 1.3's GDS; no judged marker; 17114 stock markers; with the whole run, 124 of 208 windows, 65.1% of the core"
release-1.3-clean,6240b48,sign-off,119.9,0,6.8,0,0,7841,48122,"make signoff from a fresh clone with empty build folder and HOME in 64 min; layout byte for byte (GDS 6eb13a36); own checks pass; SIGNOFF PASS for mud and mud_1250, 29 checks each, record 21 of 21; make views equal but for the SPEF date; runs/release_1_3.rst"
ci-1.3-final,55408d7,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 11 passed, 0 failed in 13 min 53 s"
trial-h8,1f76878,sign-off slack,28.7,0,7.0,0,,,,"release 1.4's layout with the spares and the routed hold repair at 8 ps (working tree at 1f76878); flow's own figures setup +21.9 ps at 800 ps, hold FF +8.8 ps, 1164 hold buffers in the routed repair; sign-off --only slack of mud_1250.toml: setup +28.7, hold FF +7.0 ps; runs/release_1_4.rst"
trial-h10,1f76878,sign-off slack power,28.7,0,9.5,0,,,,"as trial-h8 with the routed hold repair at 10 ps (build/h10); flow's own hold FF +10.1 ps, 2028 hold buffers; sign-off --only slack of mud_1250.toml: setup +28.7, hold FF +9.5 ps; --only power of mud.toml 96.06 mW; adopted; runs/release_1_4.rst"
flow-1.4,3a3c87a,routed,21.9,0,10.1,0,,9968,50245,"release 1.4's layout: 69 spare groups (1104 cells), routed hold repair 10 ps; flow's own figures after the routed hold repair; GDS sha256 ccd1990e, DEF fefc91fa"
signoff-1.4-record,3a3c87a,sign-off,117.7,0,9.5,0,0,8023,50245,"signoff run signoff/mud.toml --record; SIGNOFF PASS, 28 checks, goals 3 of 3; 96.06 mW; drop 1.64/1.69%; runs/release_1_4.rst"
signoff-1.4-record-1250,3a3c87a,sign-off,28.7,0,9.5,0,0,8023,50245,"signoff run signoff/mud_1250.toml --record; SIGNOFF PASS, 28 checks, goals 3 of 3; 106.74 mW; drop 1.83/1.87%; runs/release_1_4.rst"
endpoints-1.4-place,3a3c87a,placement,,,,,,,,"flow/ci_checks.tcl with CHECK_STAGE=place: 2 unconstrained endpoints (reset synchronizers' first stages, timed by set_max_delay), none on a spare; 69 unclocked register pins, all spare flip-flop clocks tied low by their group, accepted; runs/release_1_4.rst"
own-checks-1.4,3a3c87a,own checks,,,,,,,,"make own-checks: all pass; spare check 69 groups at their places; skew 67.7/50.5/41.2 ps; SLVT 1.0% (spares left out); utilization 52.62% routed with taps; idle 9.02% at 889 ps and 8.99% at 800 ps"
ci-1.4,3a3c87a,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 11 passed, 0 failed in 10 min 2 s"
signoff-1.4-release,f45b510,sign-off,117.7,0,9.5,0,0,8023,50245,"signoff run signoff/mud.toml --release on release 1.4's layout; SIGNOFF PASS, 29 checks, goals 3 of 3, record 21 of 21, nothing open; runs/release_1_4.rst"
signoff-1.4-release-1250,f45b510,sign-off,28.7,0,9.5,0,0,8023,50245,"signoff run signoff/mud_1250.toml --release on release 1.4's layout; SIGNOFF PASS, 29 checks, goals 3 of 3, record 21 of 21, nothing open; runs/release_1_4.rst"
views-1.4,f45b510,views,,,,,,,,"make views: 27 files with the spare inventory (1104 cells, 2484 input pins, all with an access point); make check-lef equal to release 1.3's (2816 statement lines); make view-slack within 0.8 ps of sign-off"
release-1.4-clean,f45b510,sign-off,117.7,0,9.5,0,0,8023,50245,"make signoff from a fresh clone in the project's folder with empty build folder and HOME in 71 min beside seeded DRC runs; layout byte for byte (GDS ccd1990e, DEF fefc91fa); own checks pass; SIGNOFF PASS for mud and mud_1250, 29 checks each, lock judged, record 21 of 21, every figure equal to the record but the RTL simulation time; runs/release_1_4.rst"
ci-1.4-final,1c14f0f,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 11 passed, 0 failed in 14 min 8 s beside seeded DRC runs"
drc-1.4-seed37,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 37 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 19007 stock markers"
drc-1.4-seed41,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 41 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 20331 stock markers"
drc-1.4-seed12,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 12 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17917 stock markers"
drc-1.4-seed54,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 54 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 18458 stock markers"
drc-1.4-seed55,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 55 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 18584 stock markers"
drc-1.4-seed22,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 22 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17934 stock markers"
drc-1.4-seed34,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 34 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17557 stock markers"
drc-1.4-seed2,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 2 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 18472 stock markers"
drc-1.4-seed25,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 25 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17922 stock markers"
drc-1.4-seed4,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 4 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17255 stock markers"
drc-1.4-seed13,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 13 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 18277 stock markers"
drc-1.4-seed43,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 43 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 18603 stock markers"
drc-1.4-seed59,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 59 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17252 stock markers"
drc-1.4-seed24,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 24 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 18060 stock markers"
drc-1.4-seed27,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 27 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 18079 stock markers"
drc-1.4-seed38,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 38 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17748 stock markers"
drc-1.4-seed40,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 40 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17094 stock markers"
drc-1.4-seed47,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 47 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 18672 stock markers"
drc-1.4-seed51,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 51 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17651 stock markers"
drc-1.4-seed52,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 52 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17691 stock markers"
drc-1.4-seed56,f45b510,sign-off drc,,,,,0,,,"--only drc --seed 56 on release 1.4's GDS (sha256 ccd1990e); no judged marker; 17406 stock markers"
drc-1.4-union,f45b510,sign-off drc,,,,,0,,,"make drc-windows over the whole run of mud.toml and the 21 seeds above: 184 of 208 windows, 92.1% of the core; the 24 undrawn windows were drawn by none of seeds 1 to 60 and are listed in runs/release_1_4.rst"
ci-1.4-cases,cc22aed,CI,,,,,,,,"fresh clone, empty HOME, .ci/run with the sizing sketch case: 11 passed, 0 failed in 12 min 20 s beside seeded DRC runs"
eco-1.5-ao21,1ed78fa,ECO route,,,,,3,,,"working tree after 1ed78fa: clip form ending in an AO21 (minimum on A1 and A2, then d0 on A1 and A2), scratch route of the 48 changed nets on M2 to M5: 3 M2 markers (Lef58EolKeepOut, Lef58SpacingEndOfLine) between eco_clip_i_d0 and eco_clip_i_minimum on the AO21 of spare_x6_y2_b, both pin orders; runs/release_1_5.rst"
eco-1.5-or4,1ed78fa,ECO route,,,,,0,,,"working tree after 1ed78fa, committed as e30f06a: OR4 ending; 48 changed nets routed with no marker in 37 s; antenna 0, router DRC check 0; changed paths SS setup +436.8 ps at 800 ps, FF hold +15.5 ps (router's extraction); runs/release_1_5.rst"
drc-1.5-seed2,e30f06a,sign-off drc,,,,,0,,,"--only drc --seed 2 of mud_clip.toml on the ECO's GDS (sha256 f65c344c); windows 13,4 14,4 14,5 of the change; no judged marker; 18478 stock markers"
drc-1.5-seed43,e30f06a,sign-off drc,,,,,0,,,"--only drc --seed 43 of mud_clip.toml on the ECO's GDS (sha256 f65c344c); windows 13,4 13,5 of the change; no judged marker; 18605 stock markers"
drc-1.5-seed4,e30f06a,sign-off drc,,,,,0,,,"--only drc --seed 4 of mud_clip.toml on the ECO's GDS (sha256 f65c344c); window 14,6 of the change; no judged marker; 17255 stock markers"
signoff-1.5-record,42bfa3f,sign-off,117.7,0,9.5,0,0,8022.6,50245,"signoff run signoff/mud_clip.toml --record: SIGNOFF PASS, 29 checks, goals 9 of 9; frozen 0 cells added, removed, moved, resized; 48 nets rerouted; 96.066 mW; runs/release_1_5.rst"
signoff-1.5-record-1250,42bfa3f,sign-off,28.7,0,9.5,0,0,8022.6,50245,"signoff run signoff/mud_clip_1250.toml --record: SIGNOFF PASS, 29 checks, goals 9 of 9; frozen as above; 106.744 mW; runs/release_1_5.rst"
eco-own-checks-1.5,42bfa3f,own checks,,,,,,,,"make eco-own-checks on the ECO layout: all pass; spare check with 18 used spares; skew 67.9/50.6/41.2 ps; idle 9.02% and 8.99%; runs/release_1_5.rst"
signoff-1.5-release,6c3463a,sign-off,117.7,0,9.5,0,0,8022.6,50245,"signoff run signoff/mud_clip.toml --release: SIGNOFF PASS, 30 checks, goals 9 of 9, record 21 of 21, nothing open; runs/release_1_5.rst"
signoff-1.5-release-1250,6c3463a,sign-off,28.7,0,9.5,0,0,8022.6,50245,"signoff run signoff/mud_clip_1250.toml --release: SIGNOFF PASS, 30 checks, goals 9 of 9, record 21 of 21, nothing open; runs/release_1_5.rst"
eco-views-1.5,c580767,views,,,,,,,,"make eco-views: 27 files; LEF equal to release 1.4's (2816 statement lines); 18 used spares, all outputs and inputs with access points; make eco-view-slack func setup 116.92/194.25/232.07 ps; runs/release_1_5.rst"
ci-1.5,f424b28,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 12 passed, 0 failed in 18 min 54 s (ci-clip 361 s) beside the fresh clone's make signoff"
release-1.5-clean-first,6c3463a,sign-off,117.7,0,9.5,0,0,8022.6,50245,"fresh clone, empty build folder and HOME, make signoff: release 1.4 rebuilt byte for byte, own checks and mud, mud_1250 SIGNOFF PASS; the target did not yet run the ECO's steps (added in 6db7ed1), so the ECO was not built there"
release-1.5-clean,6db7ed1,sign-off,28.7,0,9.5,0,0,8022.6,50245,"fresh clone, empty build folder and HOME, make signoff in 111 min, exit 0: release 1.4 and the ECO rebuilt byte for byte (GDS ccd1990e, f65c344c), own checks and eco-own-checks pass, mud and mud_1250 SIGNOFF PASS 29 checks, mud_clip and mud_clip_1250 SIGNOFF PASS 30 checks, record 21 of 21 in each; figures equal the whole runs but the RTL simulation time"
ci-1.5-final,c4077b9,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 12 passed, 0 failed in 13 min 45 s (ci-clip 232 s); the later head changes two cross-references in README and the record"
synth-2.0,47a5284,synthesis,,,,,,8274,40138,"release 2.0's first synthesis: 6401.3 um2 of cells and 1872.6 um2 of register files, 59.6% of the 128.52 x 108.0 um core"
trial-2.0-a,b21fb66,global route,17.5,0,5.8,0,,,,"density 0.75, release 1.5's grid; 889 ps +105.0; 19.87% of capacity; 327726 um; first layout to meet both grades at global route"
trial-2.0-b,b21fb66,global route,20.8,0,5.3,0,0,,,"density 0.82, release 1.5's grid; 889 ps +109.0; 19.23%; pins frozen from its DEF; drop 1.72/1.77% at 889 ps (--only ir)"
trial-2.0-e,2dfb9dd,global route,22.2,0,5.7,0,0,,,"b with M9 at 2.7 um 0.8 wide; 889 ps +111.1; drop 1.85/1.54%"
trial-2.0-f,2dfb9dd,global route,19.2,0,5.7,0,0,,,"b with M6 at 5.4 um and M8 0.8 um; 889 ps +105.9; drop 1.67/1.40%"
trial-2.0-h,2dfb9dd,global route,19.5,0,5.4,0,0,,,"b with M5 at 5.4 um; 889 ps +108.2; drop 1.72/1.77%"
trial-2.0-g,2dfb9dd,global route,18.7,0,3.9,0,0,,,"f with M5 at 5.4 um, the release's grid; 889 ps +108.2; 20.23%; drop 0.79/1.39%"
release-2.0-layout,9666bbc,sign-off,23.8,0,9.0,0,0,7953.4,50032,"make gds in 4 min 6 s; mud and mud_1250 --record SIGNOFF PASS 28 checks each; 889 ps +112.8; power 95.45/106.06 mW; drop 0.79/1.39% and 0.88/1.54%; runs/release_2_0.rst"
own-2.0,9666bbc,own checks,,,,,,,,"make own-checks in 17 min 30 s: all pass; skew 65.2/46.2/35.6 ps, SLVT 1.2%, utilization 66.76%, idle 8.69/8.65%"
ci-2.0,1e0c53a,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 11 passed, 0 failed in 9 min 40 s, beside make views"
release-2.0-release,b2af92b,sign-off,23.8,0,9.0,0,0,7953.4,50032,"mud and mud_1250 with --release (-j 4 each, beside a fresh-clone make signoff and DRC probes, 68 min): SIGNOFF PASS 29 checks each, record 21 of 21, nothing open"
release-2.0-clean,b2af92b,sign-off,23.8,0,9.0,0,0,7953.4,50032,"fresh clone in /work, empty build folder and HOME, make signoff in 88 min (beside --release runs and DRC runs), exit 0: GDS 5c9d2f5f and DEF 33a223d7 byte for byte, own checks and check-drop pass, mud and mud_1250 SIGNOFF PASS 29 checks, record 21 of 21; every figure equals the README's but the RTL simulation time"
ci-2.0-head,9db9ad3,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 11 passed, 0 failed in 7 min 8 s, beside a make gds of release 2.0"
drc-2.0-seeds,b2af92b,sign-off,,,,,0,,,"make gds in a clean worktree (GDS 5c9d2f5f and DEF 33a223d7 byte for byte), then --only drc unseeded and with seeds 27 7 33 34 2 74 1 95 47 26 56 25 36 58 (-j 3 each): all pass, no judged marker, 25,745 to 27,926 stock markers; make drc-windows: 149 of 168 windows, 92.8% of the core; 19 undrawn listed in runs/release_2_0.rst"
ci-2.0-final,f6d6b18,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 11 passed, 0 failed in 6 min 22 s"
rf-power-2.0,b2af92b,power,,,,,,,,"make register-file-power on release 2.0 rebuilt in a worktree: register files 43.342 + rdata 0.151 + fixed 22.5 = 65.992 mW against sign-off's macro_power_mw 65.993 at 889 ps; 48.063 + 0.168 + 25.1 = 73.331 against 73.331 at 800 ps; 14 clock pins 42.36 mW; runs/release_2_1.rst"
synth-2.1,d4adb3e,synthesis,,,,,,,40031,"40,031 cells (release 2.0: 40,138), 10,345 flip-flops, 298 clock gates"
trial-2.1-a,67f3d14,tree,,,,,,,,"working tree: port gates on the clock port's net, no delay buffers; tree skew 108.7 ps, port-gated pins 90 to 150 ps early; not judged"
trial-2.1-b,67f3d14,global route,18.4,0,6.6,0,,,,"working tree: a with 41 delay buffers; 889 ps +105.8, hold 4.4; skew 40.7/33.7/30.9 ps; tree 55 ps later; hold buffers 4,290; power estimate 74.8/83.1 mW"
trial-2.1-c,67f3d14,tree,,,,,,,,"working tree: b with the two read gates on the read root gate's net; tree latency unchanged; not routed"
trial-2.1-d,d484c9e,global route,19.2,0,5.9,0,,,,"c with the eight port gates on clk behind a buffer; 23 delay buffers; 889 ps +106.9, hold 6.1; skew 33.4/29.5/29.2 ps; hold buffers 3,954; 20.90%, 328,764 um; power estimate 74.7/83.0 mW"
trial-2.1-e,d484c9e,tree,,,,,,,,"working tree: d with the Gram read branch delayed; one BUFx2 added 52.5 ps against a 24 ps shortfall; dropped"
release-2.1-layout,3ea4a2a,sign-off,26.3,0,8.965,0,0,7940.2,50025,"make gds; mud and mud_1250 --record SIGNOFF PASS 28 checks each (-j 6 side by side, 20 min); 889 ps +115.3; power 75.16/83.51 mW; drop 0.56/0.72% and 0.62/0.80%"
own-2.1,3ea4a2a,own checks,,,,,,,,"make own-checks in 11 min 8 s: all pass; skew 43.9/32.3/31.3 ps, SLVT 1.7%, utilization 66.65%, idle 8.70/8.67%"
rf-power-2.1,bc8eab1,power,,,,,,,,"make register-file-power on release 2.1: 23.149 + rdata 0.163 + fixed 22.5 = 45.812 mW against sign-off's 45.812 at 889 ps; 25.624 + 0.181 + 25.1 = 50.905 against 50.905 at 800 ps; idle 0.902 mW (leakage only)"
views-2.1,fcd5e31,views,,,,,,,,"make views from release 2.1's database in 12 min (27 files, clean tree); check-lef passes and the LEF equals release 2.0's byte for byte; make view-slack: func FF setup 0.86 ps below sign-off, traced to the port delays' reference register (0.6 ps) and the data path (0.25 ps)"
ci-2.1,772bee5,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 12 passed, 0 failed in 8 min 15 s (with ci-clock-edges and register-file-power-case), beside seeded DRC runs"
release-2.1-release,772bee5,sign-off,26.3,0,8.965,0,0,7940.2,50025,"mud and mud_1250 with --release on the layout of 3ea4a2a (flow unchanged since), -j 6 each side by side beside DRC runs, 25 min: SIGNOFF PASS 29 checks each, record 21 of 21, goals 4 of 4, nothing open"
drc-2.1-seeds,3ea4a2a,sign-off,,,,,0,,,"--only drc with seeds 27 7 33 34 2 74 1 95 47 26 56 25 36 58 101 31 41 22 30 35 40 55 70 (-j 3 each, 664 to 894 s): all pass, no judged marker, 25,597 to 28,351 stock markers (27,381 in the whole runs' draw); seeds 3 to 101 mapped by their clips; make drc-windows (script of cb35aa2): 158 of 168 windows, 96.5% of the core; 10 undrawn listed in runs/release_2_1.rst"
release-2.1-clean,772bee5,sign-off,26.3,0,8.965,0,0,7940.2,50025,"fresh clone in /work, empty build folder and HOME, make signoff in 35 min 36 s (beside seeded DRC runs), exit 0: GDS a8145571 and DEF f752b4ca byte for byte, own checks pass (skew 43.9/32.3/31.3 ps), both grades SIGNOFF PASS 29 checks with record 21 of 21, drop within budget; every sign-off figure equal to the whole runs' but the RTL simulation time"
ci-2.1-head,2d0b214,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 12 passed, 0 failed in 6 min 56 s"
ci-2.1-final,390797e,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 12 passed, 0 failed in 6 min 49 s"
bench-2.2-faults,bff78c8,simulation,,,,,,,,"bench of bff78c8 on release 2.1's RTL (15883f7): test=idle fails at the Gram batch (15 of 16 packets and one beat) at 8 and 4 lanes, a copy with the priors batch alone fails on the priors port at 8 and 4 lanes; test=config fails on the ring's assertion in Verilator at 889 ps, at 4 lanes at 889 ps, and in a probe copy at 800 ps; test=backpressure fails on a packet stopped partway; the other runs pass"
bench-2.2-mend,4796acb,simulation,,,,,,,,"all 12 runs pass in Verilator at 889 ps, four-state at 889 and 800 ps, make bench-lanes4 (48 cycles per subcarrier); Gram batch 257 cycles, priors batch 65; each return sweep 36 results under the applied word; make ci-clock-edges passes"
release-2.2-layout,4796acb,layout,28.6,0,10.0,0,0,7930.9,49697,"make gds from synthesis in 2 min 6 s: 40,143 synthesized cells, 51 spare groups (816 cells), 5,903 hold buffers (2,018 after routing); router's summary at 800 ps; router's DRC check clean"
signoff-2.2-first,4796acb,sign-off,35.2,0,9.34,0,0,7930.9,49697,"make signoff in 24 min 45 s, exit 0: own checks pass (skew 33.6/26.5/25.7 ps, SLVT 1.7%, utilization 66.57%, idle 7.72/7.68%), both grades SIGNOFF PASS 29 checks; at 800 ps control mutant 95 ('!beat_last' stuck at 1 in the stager's next_discarding) survived, given a test in 2a1889e"
release-2.2-record,f435953,sign-off,35.2,0,9.34,0,0,7930.9,49697,"mud and mud_1250 --record on the layout of 4796acb, one after the other: SIGNOFF PASS 28 checks each; 889 ps +124.2/+198.6/+235.3; 800 ps +35.2/+109.6/+146.3; power 75.24/83.60 mW; drop 0.52/0.71% and 0.57/0.79%; mutants 29/30 and 18/20 in both, survivors 29 105 111"
views-2.2,f435953,views,,,,,,,,"make views from release 2.2's database in 9 min (27 files; working tree of f435953 with documents changed); LEF equals release 2.1's byte for byte; 1,836 of 1,836 spare input pins reached; make view-slack: func 889 ps +123.51/+199.06/+235.01, 800 ps +34.51/+110.06/+146.01, shift +427.97/+544.75/+608.02, hold +26.87/+15.70/+9.35"
drc-2.2-seeds,ee8cf15,sign-off,,,,,0,,,"--only drc with seeds 27 3 15 22 25 26 30 32 34 36 40 44 55 56 58 61 70 94 96 124 134 138 147 184 (-j 3 each, 487 to 629 s): all pass, no judged marker, 25,977 to 28,417 stock markers (27,722 in the whole runs' draw); seeds 1 to 200 mapped by their clips; make drc-windows: 164 of 168 windows, 98.6% of the core; the 4 undrawn windows lie over the Gram files with no standard cell"
release-2.2-release,93e0c87,sign-off,35.2,0,9.34,0,0,7930.9,49697,"mud and mud_1250 with --release on the layout of 4796acb (flow and RTL unchanged since), -j 7 each side by side, about 18 min: SIGNOFF PASS 29 checks each, record 21 of 21, goals 4 of 4, nothing open; survivors 29 105 111"
ci-2.2,9ccc29b,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 12 passed, 0 failed in 5 min 17 s (beside the fresh-clone make signoff below)"
release-2.2-clean,93e0c87,sign-off,35.2,0,9.34,0,0,7930.9,49697,"fresh clone in /work, empty build folder and HOME, make signoff in 28 min 37 s (beside CI), exit 0: GDS 8121e0b1 and DEF 2967272d byte for byte, own checks pass (skew 33.6/26.5/25.7 ps, idle 7.72/7.68%), both grades SIGNOFF PASS 29 checks with record 21 of 21, drop within budget; every sign-off figure equal to the whole runs'"
ci-2.2-final,ad3acb9,CI,,,,,,,,"fresh clone, empty HOME, .ci/run: 12 passed, 0 failed in 5 min 40 s"
ci-2.2-disk,3135181,CI,,,,,,,,"clean checkout on a machine whose disk was full: stopped after 104 s, 4 passed and 8 failed on No space left on device; no fault of the tree"
ci-2.2-rerun,3135181,CI,,,,,,,,"new machine, fresh clone, empty HOME, .ci/run: 12 passed, 0 failed in 5 min 37 s; build folder 575 MB"
release-2.2-newhost,3135181,sign-off,35.2,0,9.34,0,0,7930.9,49697,"new machine, empty build folder, make signoff in 27 min 4 s, exit 0: GDS 8121e0b1 and DEF 2967272d byte for byte, both grades SIGNOFF PASS 29 checks, every sign-off figure equal to release-2.2-release; skew 33.6/26.5/25.7 ps, idle 7.72%; build folder 4.1 GB"
