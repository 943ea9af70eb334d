# Bad input for scripts/count_cells.py, given as both the placed and the
# final top: a square die, three partition copies, one macro of 18 and half
# of the cells in SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gbs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 7 ;
    - u_partition_0 gbs_partition + FIXED ( 60000 170000 ) N ;
    - u_partition_1 gbs_partition + FIXED ( 180000 170000 ) N ;
    - u_partition_2 gbs_partition + FIXED ( 60000 50000 ) FS ;
    - u_desc_table.g_macro\[0\].u_table.u_macro fakeram_256x64 + FIXED ( 282000 200000 ) N ;
    - u_ingress.ready_q SDFHx1_ASAP7_75t_SL + PLACED ( 20000 100000 ) N ;
    - u_merge.valid_buffer BUFx2_ASAP7_75t_L + PLACED ( 290000 100000 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 20000 100270 ) N ;
END COMPONENTS
END DESIGN
