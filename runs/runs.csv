run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-lanes8,2ead359,synthesis,,,,,,8944,47230,first synthesis; area and cells with the seven macros; runs/synth_lanes.rst
synth-lanes4,2ead359,synthesis,,,,,,7735,41119,4-lane count only; runs/synth_lanes.rst
place-first,3c507a5,placement,56.8,0,,,,9982,51664,slow corner func ideal clocks; instances with taps and macros
place-rtl-fix,b5d58c8,placement,45.8,0,,,,10154,52592,draft of the RTL path fixes; runs/rtl_timing.rst
place-derate,b5d58c8,placement,40.2,0,,,,10266,54510,trial: synthesis aims at the 5% derate; dropped; runs/synth_derate.rst
place,df61493,placement,41.2,0,,,,10155,52561,committed RTL path fixes; worst stage is product stage 1 of the lanes; runs/place.rst
