VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 400000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_tile0 mce_tile + FIXED ( 0 300000 ) N ;
- u_tile1 mce_tile + FIXED ( 109998 300000 ) FN ;
- u_tile2 mce_tile + FIXED ( 219996 300000 ) N ;
- u_tile3 mce_tile + FIXED ( 339994 300000 ) FN ;
- u_tile4 mce_tile + FIXED ( 400000 200000 ) N ;
- u_tile5 mce_tile + FIXED ( 400000 100000 ) FS ;
- u_tile6 mce_tile + FIXED ( 400000 0 ) N ;
- u_tile7 mce_tile + FIXED ( 290000 0 ) N ;
- u_bank0 fakeram7_64x256 + FIXED ( 295000 150000 ) N ;
- u_bank1 fakeram7_64x256 + FIXED ( 320000 120000 ) N ;
END COMPONENTS
END DESIGN
