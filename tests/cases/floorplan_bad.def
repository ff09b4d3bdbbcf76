# =============================================================================
# floorplan_bad.def : one fault of each kind for the floorplan check
# =============================================================================
#
# Faults: few cells (utilization), a buffer in the keep-out, vin_de on the east
# edge, u_grid_1 mirrored, the middle macro row 10 um low (lower channel), a
# plain flip-flop (scan), and vout_de on met5 with its net routed there (layers).

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yucamane_irc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2210760 1381760 ) ;

COMPONENTS 11 ;
    - u_grid_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 950460 ) FN ;
    - u_grid_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763600 950460 ) FS ;
    - u_acc_a_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 471260 ) FN ;
    - u_grid_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763600 471260 ) FS ;
    - u_grid_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1517540 471260 ) FS ;
    - u_acc_a_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 12060 ) S ;
    - u_acc_b_lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763600 12060 ) FS ;
    - u_acc_b_hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1517540 12060 ) FS ;
    - keepout_buffer sky130_fd_sc_hd__buf_4 + PLACED ( 2100000 1300000 ) N ;
    - plain_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 720000 450000 ) N ;
    - video_buffer sky130_fd_sc_hd__buf_4 + PLACED ( 2150000 900000 ) N ;
END COMPONENTS

PINS 2 ;
    - vin_de + NET vin_de + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 2210610 910000 ) N ;
    - vout_de + NET vout_de + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 2209960 900000 ) N ;
END PINS

NETS 1 ;
    - vout_de ( PIN vout_de ) ( video_buffer X )
      + ROUTED met5 ( 2150000 900000 ) ( 2209960 * ) ;
END NETS

END DESIGN
