# Bad input for scripts/count_cells.py, given as both the placed and the
# final partition: one macro of 24, two of four instances in SLVT and a core
# that its cells hardly fill.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gbs_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - u_tail.g_tail\[0\].u_tail_bank.u_macro fakeregfile_64x64 + FIXED ( 2000 4000 ) N ;
    - u_tail.stage3_valid SDFHx1_ASAP7_75t_SL + PLACED ( 20000 4320 ) N ;
    - u_tail.hold_buffer BUFx2_ASAP7_75t_SL + PLACED ( 24000 4320 ) N ;
    - u_queue.count_inverter INVx2_ASAP7_75t_L + PLACED ( 26000 4320 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 30000 4320 ) N ;
END COMPONENTS
END DESIGN
