VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fba ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244512 154440 ) ;
COMPONENTS 8 ;
- u_match.u_ref.u_macro fakeram_256x64 + FIXED ( 62208 90180 ) N ;
- u_match.u_win0.u_macro fakeram_256x128 + FIXED ( 62208 2160 ) N ;
- u_match.u_win1.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) S ;
- u_pyr.u_line.u_macro fakeram7_64x256 + FIXED ( 90936 102640 ) N ;
- u_warp.u_tile00.u_macro fakeram_256x128 + FIXED ( 131436 2160 ) FN ;
- u_warp.u_tile01.u_macro fakeram_256x128 + FIXED ( 168156 2160 ) N ;
- u_warp.u_tile10.u_macro fakeram_256x128 + FIXED ( 188892 2160 ) FN ;
- u_warp.u_tile11.u_macro fakeram_256x128 + FIXED ( 225612 2160 ) N ;
END COMPONENTS
PINS 2 ;
- m_axi_araddr[0] + NET m_axi_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -24 -12 ) ( 24 12 )
    + PLACED ( 0 120000 ) E ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -24 -12 ) ( 24 12 )
    + PLACED ( 0 77220 ) E ;
END PINS
NETS 0 ;
END NETS
END DESIGN
