VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tarweed_rf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 155520 136080 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2840 BY 1 STEP 54 0 ;
ROW ROW_495 asap7sc7p5t 1080 134730 FS DO 2840 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - u_col0.g_bank\[0\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 14796 66000 ) N ;
    - u_col0.g_bank\[1\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 23156 66000 ) FN ;
    - u_col0.g_bank\[2\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 14796 32400 ) N ;
    - u_col0.g_bank\[3\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 23156 32400 ) FN ;
    - u_col1.g_bank\[0\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 51138 66000 ) N ;
    - u_col1.g_bank\[1\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 59498 66000 ) FN ;
    - u_col1.g_bank\[2\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 51138 32400 ) N ;
    - u_col1.g_bank\[3\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 59498 32400 ) FN ;
    - u_col2.g_bank\[0\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 87480 66000 ) N ;
    - u_col2.g_bank\[1\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 95840 66000 ) FN ;
    - u_col2.g_bank\[2\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 87480 32400 ) N ;
    - u_col2.g_bank\[3\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 95840 32400 ) FN ;
    - u_col3.g_bank\[0\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 123822 66000 ) N ;
    - u_col3.g_bank\[1\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 132182 66000 ) FN ;
    - u_col3.g_bank\[2\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 123822 32400 ) N ;
    - u_col3.g_bank\[3\].u_macro.u_ram fakeregfile_128x64 + FIXED ( 132182 32400 ) FN ;
    - u_core_reset_sync.meta$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L + PLACED ( 76000 129600 ) N ;
    - u_core_reset_sync.stable$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L + PLACED ( 77000 129600 ) N ;
    - u_ring_reset_sync.meta$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L + PLACED ( 78000 129600 ) N ;
    - u_ring_reset_sync.stable$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L + PLACED ( 79000 129600 ) N ;
    - u_ring_node.last_read\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 80000 129600 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 77772 136038 ) N ;
    - issue_valid + NET issue_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 79884 136038 ) N ;
    - operand_valid + NET operand_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 153324 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 76428 136038 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 34380 ) N ;
    - wb_valid + NET wb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 155478 99468 ) N ;
END PINS
END DESIGN
