# ============================================================================
# placed.def
# Grade floorplan with a moved, a mirrored and a renamed macro
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 99900 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3704 BY 370 STEP 54 270 ;
COMPONENTS 3 ;
- gen_bank\[0\].u_bank.u_sram_last.u_macro fakeregfile_128x64 + FIXED ( 2000 58300 ) N + HALO 1000 1000 1000 1000 ;
- gen_bank\[0\].u_bank.u_sram_context.u_macro fakeregfile_128x64 + FIXED ( 20360 58300 ) N + HALO 1000 1000 1000 1000 ;
- gen_bank\[0\].u_bank.u_sram_meta.u_macro fakeregfile_128x64 + FIXED ( 40000 58300 ) N + HALO 1000 1000 1000 1000 ;
END COMPONENTS
END DESIGN
