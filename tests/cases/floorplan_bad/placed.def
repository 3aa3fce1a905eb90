# ============================================================================
# placed.def
# Floorplan with a mirrored macro and a misplaced pin
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 99900 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3704 BY 370 STEP 54 270 ;
COMPONENTS 2 ;
- gen_bank\[0\].u_bank.u_sram_last.u_macro fakeregfile_128x64 + FIXED ( 2000 58300 ) FS + HALO 1000 1000 1000 1000 ;
- gen_bank\[0\].u_bank.u_sram_context.u_macro fakeregfile_128x64 + FIXED ( 20360 58300 ) N + HALO 1000 1000 1000 1000 ;
END COMPONENTS
PINS 2 ;
- lk_valid[0] + NET lk_valid[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 0 ) N ;
- ew_valid[0] + NET ew_valid[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 99900 ) N ;
END PINS
END DESIGN
