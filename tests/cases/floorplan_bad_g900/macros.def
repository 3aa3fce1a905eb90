# ============================================================================
# macros.def
# Macro places that the grade must keep
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 99900 ) ;
COMPONENTS 3 ;
- gen_bank\[0\].u_bank.u_sram_last.u_macro fakeregfile_128x64 + FIXED ( 2160 58300 ) N ;
- gen_bank\[0\].u_bank.u_sram_context.u_macro fakeregfile_128x64 + FIXED ( 20360 58300 ) FN ;
- gen_bank\[1\].u_bank.u_sram_last.u_macro fakeregfile_128x64 + FIXED ( 40000 58300 ) N ;
END COMPONENTS
END DESIGN
