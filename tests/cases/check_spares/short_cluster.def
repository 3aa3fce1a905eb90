# ============================================================================
# short_cluster.def
# Two spare clusters with four faults
# ============================================================================

# Cluster 1 has no XOR2, so u_east is about 29 um from the only one.
# spare_1_nor2_1 B is left off the tie net, and spare_0_nand2_0 drives u_load.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 5400 ) ;
COMPONENTS 28 ;
    - spare_0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - spare_0_inv_1 INVx2_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - spare_0_buf BUFx4_ASAP7_75t_L + PLACED ( 4536 1080 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 4536 1350 ) FS ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 4914 1080 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 4860 1350 ) FS ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 5238 1080 ) N ;
    - spare_0_and2 AND2x2_ASAP7_75t_L + PLACED ( 5184 1350 ) FS ;
    - spare_0_or2 OR2x2_ASAP7_75t_L + PLACED ( 5562 1080 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 5508 1350 ) FS ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 5886 1080 ) N ;
    - spare_0_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 6048 1350 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 6426 1080 ) N ;
    - spare_1_inv_0 INVx2_ASAP7_75t_L + PLACED ( 29970 1080 ) N ;
    - spare_1_inv_1 INVx2_ASAP7_75t_L + PLACED ( 29970 1350 ) FS ;
    - spare_1_buf BUFx4_ASAP7_75t_L + PLACED ( 30186 1080 ) N ;
    - spare_1_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 30186 1350 ) FS ;
    - spare_1_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 30564 1080 ) N ;
    - spare_1_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 30510 1350 ) FS ;
    - spare_1_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 30888 1080 ) N ;
    - spare_1_and2 AND2x2_ASAP7_75t_L + PLACED ( 30834 1350 ) FS ;
    - spare_1_or2 OR2x2_ASAP7_75t_L + PLACED ( 31212 1080 ) N ;
    - spare_1_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 31158 1350 ) FS ;
    - spare_1_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 31536 1080 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 31698 1350 ) FS ;
    - u_west INVx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - u_load NAND2x1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
    - u_east INVx1_ASAP7_75t_L + PLACED ( 35100 1620 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_buf A )
      ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B )
      ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B )
      ( spare_0_and2 A ) ( spare_0_and2 B ) ( spare_0_or2 A ) ( spare_0_or2 B )
      ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 )
      ( spare_0_oai22 A1 ) ( spare_0_oai22 A2 ) ( spare_0_oai22 B1 ) ( spare_0_oai22 B2 )
      ( spare_0_xor2 A ) ( spare_0_xor2 B ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) ( spare_1_buf A )
      ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B )
      ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B ) ( spare_1_nor2_1 A )
      ( spare_1_and2 A ) ( spare_1_and2 B ) ( spare_1_or2 A ) ( spare_1_or2 B )
      ( spare_1_aoi22 A1 ) ( spare_1_aoi22 A2 ) ( spare_1_aoi22 B1 ) ( spare_1_aoi22 B2 )
      ( spare_1_oai22 A1 ) ( spare_1_oai22 A2 ) ( spare_1_oai22 B1 ) ( spare_1_oai22 B2 ) + USE SIGNAL ;
    - load_in ( spare_0_nand2_0 Y ) ( u_load A ) + USE SIGNAL ;
END NETS
END DESIGN
