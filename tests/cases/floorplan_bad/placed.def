VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mud ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 151416 129600 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 2644 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 125010 FS DO 2644 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2700 STEP 48 LAYER M4 ;
COMPONENTS 27 ;
    - u_sram_gram0.u_macro fakeregfile_128x64 + FIXED ( 4320 91680 ) FN ;
    - u_sram_gram1.u_macro fakeregfile_128x64 + FIXED ( 4320 4320 ) FN ;
    - u_sram_gram2.u_macro fakeregfile_128x64 + FIXED ( 138736 91680 ) FN ;
    - u_sram_gram3.u_macro fakeregfile_128x64 + FIXED ( 138736 4320 ) N ;
    - u_sram_mf.u_macro fakeregfile_128x64 + FIXED ( 20520 48000 ) FN ;
    - u_sram_prior.u_macro fakeregfile_64x64 + FIXED ( 71540 97248 ) FN ;
    - u_sram_res.u_macro fakeregfile_64x64 + FIXED ( 129336 50784 ) FN ;
    - chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 20250 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 41350 20250 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 42700 20250 ) N ;
    - chain0_flop3 SDFHx1_ASAP7_75t_L + PLACED ( 44050 20250 ) N ;
    - chain0_flop4 SDFHx1_ASAP7_75t_L + PLACED ( 45400 20250 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 46750 20250 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 48100 20250 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 49450 20250 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 50800 20250 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 52150 20250 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 53500 20250 ) N ;
    - chain4_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 54850 20250 ) N ;
    - chain4_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 56200 20250 ) N ;
    - chain5_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 57550 20250 ) N ;
    - chain5_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 58900 20250 ) N ;
    - chain6_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 60250 20250 ) N ;
    - chain6_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 61600 20250 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 62950 20250 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 64300 20250 ) N ;
    - chain8_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 65650 20250 ) N ;
END COMPONENTS
PINS 21 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75600 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 0 ) N ;
    - gram_tvalid + NET gram_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50960 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90960 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51920 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91920 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52880 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 92880 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53840 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 93840 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 54800 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 94800 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 55760 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95760 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 56720 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 96720 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57680 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97680 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + ROUTED M8 1600 + SHAPE STRIPE ( 4320 8370 ) ( 147096 8370 )
      NEW M9 1600 + SHAPE STRIPE ( 7020 4320 ) ( 7020 125280 ) + USE POWER ;
    - VSS + ROUTED M8 1600 + SHAPE STRIPE ( 4320 13770 ) ( 147096 13770 )
      NEW M9 1600 + SHAPE STRIPE ( 12420 4320 ) ( 12420 125280 ) + USE GROUND ;
END SPECIALNETS
NETS 32 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain0_flop3 CLK ) ( chain0_flop4 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain4_flop0 CLK ) ( chain4_flop1 CLK ) ( chain5_flop0 CLK ) ( chain5_flop1 CLK ) ( chain6_flop0 CLK ) ( chain6_flop1 CLK ) ( chain7_flop0 CLK ) ( chain7_flop1 CLK ) ( chain8_flop0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain0_flop3 SE ) ( chain0_flop4 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain4_flop0 SE ) ( chain4_flop1 SE ) ( chain5_flop0 SE ) ( chain5_flop1 SE ) ( chain6_flop0 SE ) ( chain6_flop1 SE ) ( chain7_flop0 SE ) ( chain7_flop1 SE ) ( chain8_flop0 SE ) + USE SIGNAL ;
    - chain0_flop0_qn ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_flop1_qn ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - chain0_flop2_qn ( chain0_flop2 QN ) ( chain0_flop3 SI ) + USE SIGNAL ;
    - chain0_flop3_qn ( chain0_flop3 QN ) ( chain0_flop4 SI ) + USE SIGNAL ;
    - chain0_flop4_qn ( chain0_flop4 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_flop0_qn ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_flop1_qn ( chain1_flop1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_flop0_qn ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_flop1_qn ( chain2_flop1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_flop0_qn ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_flop1_qn ( chain3_flop1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SI ) + USE SIGNAL ;
    - chain4_flop0_qn ( chain4_flop0 QN ) ( chain4_flop1 SI ) + USE SIGNAL ;
    - chain4_flop1_qn ( chain4_flop1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SI ) + USE SIGNAL ;
    - chain5_flop0_qn ( chain5_flop0 QN ) ( chain5_flop1 SI ) + USE SIGNAL ;
    - chain5_flop1_qn ( chain5_flop1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SI ) + USE SIGNAL ;
    - chain6_flop0_qn ( chain6_flop0 QN ) ( chain6_flop1 SI ) + USE SIGNAL ;
    - chain6_flop1_qn ( chain6_flop1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - chain7_flop0_qn ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - chain7_flop1_qn ( chain7_flop1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_flop0 SI ) + USE SIGNAL ;
    - chain8_flop0_qn ( chain8_flop0 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - gram_tvalid ( PIN gram_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
