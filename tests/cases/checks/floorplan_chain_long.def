VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fetlar_pfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 218160 111240 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3960 BY 396 STEP 54 270 ;
COMPONENTS 39 ;
    - u_pfu/u_bank_i0/u_data/u_macro fakeram7_64x256 + FIXED ( 62160 56520 ) FS ;
    - u_pfu/u_bank_i1/u_data/u_macro fakeram7_64x256 + FIXED ( 107410 56520 ) FS ;
    - u_pfu/u_bank_d0/u_data/u_macro fakeram7_64x256 + FIXED ( 62160 7560 ) N ;
    - u_pfu/u_bank_d1/u_data/u_macro fakeram7_64x256 + FIXED ( 107410 7560 ) N ;
    - u_pfu/u_bank_i0/u_tag/u_macro fakeregfile_32x46 + FIXED ( 72160 92280 ) N ;
    - u_pfu/u_bank_i1/u_tag/u_macro fakeregfile_32x46 + FIXED ( 117410 92280 ) N ;
    - u_pfu/u_bank_d0/u_tag/u_macro fakeregfile_32x46 + FIXED ( 72160 2160 ) N ;
    - u_pfu/u_bank_d1/u_tag/u_macro fakeregfile_32x46 + FIXED ( 117410 2160 ) N ;
    - u_pfu/u_bank_i2/u_data/u_macro fakeram7_64x256 + FIXED ( 151460 56520 ) S ;
    - u_pfu/u_bank_i3/u_data/u_macro fakeram7_64x256 + FIXED ( 196710 56520 ) S ;
    - u_pfu/u_bank_d2/u_data/u_macro fakeram7_64x256 + FIXED ( 151460 7560 ) FN ;
    - u_pfu/u_bank_d3/u_data/u_macro fakeram7_64x256 + FIXED ( 196710 7560 ) FN ;
    - u_pfu/u_bank_i2/u_tag/u_macro fakeregfile_32x46 + FIXED ( 161460 92280 ) N ;
    - u_pfu/u_bank_i3/u_tag/u_macro fakeregfile_32x46 + FIXED ( 206710 92280 ) N ;
    - u_pfu/u_bank_d2/u_tag/u_macro fakeregfile_32x46 + FIXED ( 161460 2160 ) N ;
    - u_pfu/u_bank_d3/u_tag/u_macro fakeregfile_32x46 + FIXED ( 206710 2160 ) N ;
    - u_state_0/u_macro fakeregfile_64x64 + FIXED ( 42160 22160 ) FN ;
    - u_state_1/u_macro fakeregfile_64x64 + FIXED ( 42160 62160 ) FN ;
    - u_core/chain_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 4160 23760 ) N ;
    - u_core/chain_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 5510 23760 ) N ;
    - u_core/chain_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 6860 23760 ) N ;
    - u_core/chain_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 8210 23760 ) N ;
    - u_core/chain_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 9560 23760 ) N ;
    - u_core/chain_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 10910 23760 ) N ;
    - u_core/chain_flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 12260 23760 ) N ;
    - u_core/chain_flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 13610 23760 ) N ;
    - u_core/chain_flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 14960 23760 ) N ;
    - u_core/chain_flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 16310 23760 ) N ;
    - u_core/chain_flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 17660 23760 ) N ;
    - u_core/chain_flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 19010 23760 ) N ;
    - u_core/chain_flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 20360 23760 ) N ;
    - u_core/chain_flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 21710 23760 ) N ;
    - u_core/chain_flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 23060 23760 ) N ;
    - u_core/chain_flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 24410 23760 ) N ;
    - u_core/chain_flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 25760 23760 ) N ;
    - u_core/chain_flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 27110 23760 ) N ;
    - u_apb/u_sync/u_first DFFHQNx1_ASAP7_75t_L + PLACED ( 4160 26460 ) N ;
    - input_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 4160 29160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 45 ;
    - leaf_valid + NET leaf_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 10000 111240 ) S ;
    - lookup0_valid + NET lookup0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 120000 111240 ) S ;
    - l1_fill_valid + NET l1_fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 180000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 100000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 101000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 102000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 104000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 113000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 104500 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 113500 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 105000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 114000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 105500 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 114500 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 106000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 115000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 106500 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 115500 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 107000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 116000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 107500 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 116500 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 108000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 117000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 108500 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 117500 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 109000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 118000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 109500 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 118500 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 110000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 119000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 110500 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 119500 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 111000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 120000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 111500 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 120500 0 ) N ;
    - node_return_in_valid + NET node_return_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 0 50000 ) E ;
    - node_return_out_valid + NET node_return_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 218160 50000 ) W ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 218160 90000 ) W ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 218160 91000 ) W ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 140 )
        + PLACED ( 218160 92000 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 4160 ) ( 216000 4160 )
      NEW M6 288 + SHAPE STRIPE ( 2160 14960 ) ( 216000 14960 )
      NEW M6 288 + SHAPE STRIPE ( 2160 25760 ) ( 216000 25760 )
      NEW M6 288 + SHAPE STRIPE ( 2160 36560 ) ( 216000 36560 )
      NEW M6 288 + SHAPE STRIPE ( 2160 47360 ) ( 216000 47360 )
      NEW M6 288 + SHAPE STRIPE ( 2160 58160 ) ( 216000 58160 )
      NEW M6 288 + SHAPE STRIPE ( 2160 68960 ) ( 216000 68960 )
      NEW M6 288 + SHAPE STRIPE ( 2160 79760 ) ( 216000 79760 )
      NEW M6 288 + SHAPE STRIPE ( 2160 90560 ) ( 216000 90560 )
      NEW M6 288 + SHAPE STRIPE ( 2160 101360 ) ( 216000 101360 )
      NEW M7 544 + SHAPE STRIPE ( 5160 2160 ) ( 5160 109080 )
      NEW M7 544 + SHAPE STRIPE ( 15960 2160 ) ( 15960 109080 )
      NEW M7 544 + SHAPE STRIPE ( 26760 2160 ) ( 26760 109080 )
      NEW M7 544 + SHAPE STRIPE ( 37560 2160 ) ( 37560 109080 )
      NEW M7 544 + SHAPE STRIPE ( 48360 2160 ) ( 48360 109080 )
      NEW M7 544 + SHAPE STRIPE ( 59160 2160 ) ( 59160 109080 )
      NEW M7 544 + SHAPE STRIPE ( 69960 2160 ) ( 69960 109080 )
      NEW M7 544 + SHAPE STRIPE ( 80760 2160 ) ( 80760 109080 )
      NEW M7 544 + SHAPE STRIPE ( 91560 2160 ) ( 91560 109080 )
      NEW M7 544 + SHAPE STRIPE ( 102360 2160 ) ( 102360 109080 )
      NEW M7 544 + SHAPE STRIPE ( 113160 2160 ) ( 113160 109080 )
      NEW M7 544 + SHAPE STRIPE ( 123960 2160 ) ( 123960 109080 )
      NEW M7 544 + SHAPE STRIPE ( 134760 2160 ) ( 134760 109080 )
      NEW M7 544 + SHAPE STRIPE ( 145560 2160 ) ( 145560 109080 )
      NEW M7 544 + SHAPE STRIPE ( 156360 2160 ) ( 156360 109080 )
      NEW M7 544 + SHAPE STRIPE ( 167160 2160 ) ( 167160 109080 )
      NEW M7 544 + SHAPE STRIPE ( 177960 2160 ) ( 177960 109080 )
      NEW M7 544 + SHAPE STRIPE ( 188760 2160 ) ( 188760 109080 )
      NEW M7 544 + SHAPE STRIPE ( 199560 2160 ) ( 199560 109080 )
      NEW M7 544 + SHAPE STRIPE ( 210360 2160 ) ( 210360 109080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 9560 ) ( 216000 9560 )
      NEW M6 288 + SHAPE STRIPE ( 2160 20360 ) ( 216000 20360 )
      NEW M6 288 + SHAPE STRIPE ( 2160 31160 ) ( 216000 31160 )
      NEW M6 288 + SHAPE STRIPE ( 2160 41960 ) ( 216000 41960 )
      NEW M6 288 + SHAPE STRIPE ( 2160 52760 ) ( 216000 52760 )
      NEW M6 288 + SHAPE STRIPE ( 2160 63560 ) ( 216000 63560 )
      NEW M6 288 + SHAPE STRIPE ( 2160 74360 ) ( 216000 74360 )
      NEW M6 288 + SHAPE STRIPE ( 2160 85160 ) ( 216000 85160 )
      NEW M6 288 + SHAPE STRIPE ( 2160 95960 ) ( 216000 95960 )
      NEW M6 288 + SHAPE STRIPE ( 2160 106760 ) ( 216000 106760 )
      NEW M7 544 + SHAPE STRIPE ( 10560 2160 ) ( 10560 109080 )
      NEW M7 544 + SHAPE STRIPE ( 21360 2160 ) ( 21360 109080 )
      NEW M7 544 + SHAPE STRIPE ( 32160 2160 ) ( 32160 109080 )
      NEW M7 544 + SHAPE STRIPE ( 42960 2160 ) ( 42960 109080 )
      NEW M7 544 + SHAPE STRIPE ( 53760 2160 ) ( 53760 109080 )
      NEW M7 544 + SHAPE STRIPE ( 64560 2160 ) ( 64560 109080 )
      NEW M7 544 + SHAPE STRIPE ( 75360 2160 ) ( 75360 109080 )
      NEW M7 544 + SHAPE STRIPE ( 86160 2160 ) ( 86160 109080 )
      NEW M7 544 + SHAPE STRIPE ( 96960 2160 ) ( 96960 109080 )
      NEW M7 544 + SHAPE STRIPE ( 107760 2160 ) ( 107760 109080 )
      NEW M7 544 + SHAPE STRIPE ( 118560 2160 ) ( 118560 109080 )
      NEW M7 544 + SHAPE STRIPE ( 129360 2160 ) ( 129360 109080 )
      NEW M7 544 + SHAPE STRIPE ( 140160 2160 ) ( 140160 109080 )
      NEW M7 544 + SHAPE STRIPE ( 150960 2160 ) ( 150960 109080 )
      NEW M7 544 + SHAPE STRIPE ( 161760 2160 ) ( 161760 109080 )
      NEW M7 544 + SHAPE STRIPE ( 172560 2160 ) ( 172560 109080 )
      NEW M7 544 + SHAPE STRIPE ( 183360 2160 ) ( 183360 109080 )
      NEW M7 544 + SHAPE STRIPE ( 194160 2160 ) ( 194160 109080 )
      NEW M7 544 + SHAPE STRIPE ( 204960 2160 ) ( 204960 109080 ) ;
END SPECIALNETS
NETS 38 ;
    - clk ( PIN clk ) ( u_core/chain_flop_0 CLK ) ( u_core/chain_flop_1 CLK ) ( u_core/chain_flop_2 CLK ) ( u_core/chain_flop_3 CLK ) ( u_core/chain_flop_4 CLK ) ( u_core/chain_flop_5 CLK ) ( u_core/chain_flop_6 CLK ) ( u_core/chain_flop_7 CLK ) ( u_core/chain_flop_8 CLK ) ( u_core/chain_flop_9 CLK ) ( u_core/chain_flop_10 CLK ) ( u_core/chain_flop_11 CLK ) ( u_core/chain_flop_12 CLK ) ( u_core/chain_flop_13 CLK ) ( u_core/chain_flop_14 CLK ) ( u_core/chain_flop_16 CLK ) ( u_core/chain_flop_17 CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_core/chain_flop_15 CLK ) ( u_apb/u_sync/u_first CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_core/chain_flop_0 SE ) ( u_core/chain_flop_1 SE ) ( u_core/chain_flop_2 SE ) ( u_core/chain_flop_3 SE ) ( u_core/chain_flop_4 SE ) ( u_core/chain_flop_5 SE ) ( u_core/chain_flop_6 SE ) ( u_core/chain_flop_7 SE ) ( u_core/chain_flop_8 SE ) ( u_core/chain_flop_9 SE ) ( u_core/chain_flop_10 SE ) ( u_core/chain_flop_11 SE ) ( u_core/chain_flop_12 SE ) ( u_core/chain_flop_13 SE ) ( u_core/chain_flop_14 SE ) ( u_core/chain_flop_15 SE ) ( u_core/chain_flop_16 SE ) ( u_core/chain_flop_17 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core/chain_flop_0 SI ) + USE SIGNAL ;
    - chain_link_16 ( u_core/chain_flop_0 QN ) ( u_core/chain_flop_16 SI ) + USE SIGNAL ;
    - chain_link_17 ( u_core/chain_flop_16 QN ) ( u_core/chain_flop_17 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core/chain_flop_17 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core/chain_flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_core/chain_flop_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core/chain_flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_core/chain_flop_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core/chain_flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_core/chain_flop_3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_core/chain_flop_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_core/chain_flop_4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_core/chain_flop_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_core/chain_flop_5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_core/chain_flop_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_core/chain_flop_6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_core/chain_flop_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_core/chain_flop_7 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_core/chain_flop_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_core/chain_flop_8 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_core/chain_flop_9 SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_core/chain_flop_9 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_core/chain_flop_10 SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_core/chain_flop_10 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_core/chain_flop_11 SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_core/chain_flop_11 QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_core/chain_flop_12 SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_core/chain_flop_12 QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_core/chain_flop_13 SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_core/chain_flop_13 QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_core/chain_flop_14 SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_core/chain_flop_14 QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_core/chain_flop_15 SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_core/chain_flop_15 QN ) + USE SIGNAL ;
    - leaf_valid ( PIN leaf_valid ) ( input_buffer_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
