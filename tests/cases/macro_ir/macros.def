VERSION 5.8 ;
DESIGN macro_ir_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_ram0 fakeram7_256x256 + FIXED ( 0 0 ) N ;
    - u_ram1 fakeram_256x128 + FIXED ( 100000 0 ) N ;
    - u_ram2 fakeram7_256x32 + FIXED ( 0 100000 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
END COMPONENTS
END DESIGN
