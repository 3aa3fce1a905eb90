# ============================================================================
# floorplan.def
# Grade floorplan 0.27 points above the ceiling of 52.5%
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61776 103410 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1144 BY 383 STEP 54 270 ;
COMPONENTS 12 ;
- gen_bank\[0\].u_bank.u_sram_last.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
- gen_bank\[0\].u_bank.u_sram_context.u_macro fakeregfile_128x64 + FIXED ( 5000 0 ) N ;
- gen_bank\[0\].u_bank.u_sram_meta.u_macro fakeregfile_128x64 + FIXED ( 10000 0 ) N ;
- gen_bank\[1\].u_bank.u_sram_last.u_macro fakeregfile_128x64 + FIXED ( 15000 0 ) N ;
- gen_bank\[1\].u_bank.u_sram_context.u_macro fakeregfile_128x64 + FIXED ( 20000 0 ) N ;
- gen_bank\[1\].u_bank.u_sram_meta.u_macro fakeregfile_128x64 + FIXED ( 25000 0 ) N ;
- gen_bank\[2\].u_bank.u_sram_last.u_macro fakeregfile_128x64 + FIXED ( 30000 40000 ) N ;
- gen_bank\[2\].u_bank.u_sram_context.u_macro fakeregfile_128x64 + FIXED ( 35000 40000 ) N ;
- gen_bank\[2\].u_bank.u_sram_meta.u_macro fakeregfile_128x64 + FIXED ( 40000 40000 ) N ;
- gen_bank\[3\].u_bank.u_sram_last.u_macro fakeregfile_128x64 + FIXED ( 45000 40000 ) N ;
- gen_bank\[3\].u_bank.u_sram_context.u_macro fakeregfile_128x64 + FIXED ( 50000 40000 ) N ;
- gen_bank\[3\].u_bank.u_sram_meta.u_macro fakeregfile_128x64 + FIXED ( 55000 40000 ) N ;
END COMPONENTS
END DESIGN
