# =============================================================================
# topmetal1_wire.def         Pad, bond pad and one signal on TopMetal1
# =============================================================================

# The input a comes in through a bond pad abutted on its pad cell, as in the
# chip. Net n1 climbs from u_buf0 to TopMetal1 and runs there to u_buf1,
# where Metal3 would have served.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grackler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;

COMPONENTS 4 ;
    - IO_BOND_u_pad_a bondpad_70x70 + FIXED ( 105000 0 ) N ;
    - u_pad_a sg13g2_IOPadIn + FIXED ( 100000 70000 ) N ;
    - u_buf0 sg13g2_buf_1 + PLACED ( 139200 272160 ) N ;
    - u_buf1 sg13g2_buf_1 + PLACED ( 240000 272160 ) N ;
END COMPONENTS

PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 140000 35000 ) N ;
END PINS

SPECIALNETS 1 ;
    - a ( PIN a ) ( IO_BOND_u_pad_a pad ) ( u_pad_a pad ) + USE SIGNAL ;
END SPECIALNETS

NETS 2 ;
    - a_core ( u_pad_a p2c ) ( u_buf0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 139975 249000 ) ( * 274260 ) ( 139600 * )
      NEW Metal1 ( 139600 274260 ) Via1_XY ;
    - n1 ( u_buf0 X ) ( u_buf1 A ) + USE SIGNAL
      + ROUTED Metal1 ( 140500 274260 ) Via1_XY
      NEW Metal2 ( 140500 274260 ) Via2_XY
      NEW Metal3 ( 140500 274260 ) Via3_XY
      NEW Metal4 ( 140500 274260 ) Via4_XY
      NEW Metal5 ( 140500 274260 ) TopVia1EWNS
      NEW TopMetal1 ( 140500 274260 ) ( 240480 * ) TopVia1EWNS
      NEW Metal5 ( 240480 274260 ) Via4_XY
      NEW Metal4 ( 240480 274260 ) Via3_XY
      NEW Metal3 ( 240480 274260 ) Via2_XY
      NEW Metal2 ( 240480 274260 ) Via1_XY ;
END NETS

END DESIGN
