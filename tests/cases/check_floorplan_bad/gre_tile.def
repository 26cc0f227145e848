VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98064 90000 ) ;
ROW ROW_0 asap7sc7p5t 432 84500 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 17700 20000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_bank0 fakeram_256x128 + FIRM ( 432 288 ) FN ;
    - u_bank1 fakeram_256x128 + FIRM ( 27152 288 ) N ;
    - u_bank2 fakeram_256x128 + FIRM ( 43872 288 ) N ;
    - u_bank3 fakeram_256x128 + FIRM ( 70592 5000 ) N ;
    - chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 17500 5130 ) N ;
    - chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 90000 5130 ) N ;
    - chain1_a SDFHx1_ASAP7_75t_R + PLACED ( 90000 10530 ) N ;
    - chain1_b SDFHx1_ASAP7_75t_R + PLACED ( 90000 20250 ) N ;
    - loose SDFHx1_ASAP7_75t_R + PLACED ( 90000 40230 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 97964 45000 ) N ;
    - test_clk + NET test_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 97964 46000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 30000 ) N ;
    - ev_valid + NET ev_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -100 -16 ) ( 100 16 ) + PLACED ( 97964 31000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 97964 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 97964 41000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 97964 42000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 97964 43000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M5 ( -60 -1000 ) ( 60 1000 ) + FIXED ( 5000 45000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M6 ( -1000 -144 ) ( 1000 144 ) + FIXED ( 5000 46000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( chain0_a CLK ) ( chain0_b CLK ) ( chain1_a CLK ) ( loose CLK ) ;
    - test_clk ( PIN test_clk ) ( chain1_b CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) ;
    - link0 ( chain0_a QN ) ( chain0_b SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_b QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SI ) ;
    - link1 ( chain1_a QN ) ( chain1_b SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_b QN ) ;
END NETS
END DESIGN
