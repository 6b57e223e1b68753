VERSION 5.8 ;
DESIGN primula ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 358560 179280 ) ;
REGIONS 1 ;
    - bank_0 ( 17800 1104 ) ( 26800 43104 ) ( 1080 43104 ) ( 43520 84954 ) ;
END REGIONS
COMPONENTS 2 ;
    - g_bank\[0\].u_bank.u_ram_hi.u_macro fakeram_256x64 + FIXED ( 26800 1104 ) N ;
    - g_bank\[0\].u_bank.u_ram_lo.u_macro fakeram_256x64 + FIXED ( 1080 1104 ) FN ;
END COMPONENTS
BLOCKAGES 1 ;
    - LAYER M1 RECT ( 125496 80676 ) ( 155496 110676 ) ;
END BLOCKAGES
END DESIGN
