run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-lanes8,2ead359,synthesis,,,,,,8944,47230,first synthesis; area and cells with the seven macros; runs/synth_lanes.rst
synth-lanes4,2ead359,synthesis,,,,,,7735,41119,4-lane count only; runs/synth_lanes.rst
place-first,3c507a5,placement,56.8,0,,,,9982,51664,slow corner func ideal clocks; instances with taps and macros
place-rtl-fix,b5d58c8,placement,45.8,0,,,,10154,52592,after the RTL path fixes; runs/rtl_timing.rst
place-derate,b5d58c8,placement,57.2,0,,,,10266,54510,synthesis aims at the 5% derate (tools/synth.tcl); runs/synth_derate.rst
