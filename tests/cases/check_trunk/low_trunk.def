VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 7 ;
    - clkbuf_root BUFx12_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - clkbuf_leaf_west BUFx4_ASAP7_75t_R + PLACED ( 10000 20250 ) N ;
    - clkbuf_leaf_east BUFx4_ASAP7_75t_R + PLACED ( 40000 20250 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 30240 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 30240 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 35000 30240 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK
      + ROUTED M7 ( 20000 24 ) ( * 2200 ) ;
    - clknet_root ( clkbuf_root Y ) ( clkbuf_leaf_west A ) ( clkbuf_leaf_east A ) + USE CLOCK
      + ROUTED M6 ( 20100 2200 ) ( * 4000 )
      NEW M4 ( 20100 4000 ) ( * 20300 )
      NEW M3 ( 10100 20300 ) ( 40100 * ) ;
    - clknet_west ( clkbuf_leaf_west Y ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED M3 ( 5100 20400 ) ( 15100 * )
      NEW M2 ( 5100 20400 ) ( * 30300 )
      NEW M2 ( 15100 20400 ) ( * 30300 ) ;
END NETS
END DESIGN
