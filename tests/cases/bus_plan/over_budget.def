VERSION 5.8 ;
DESIGN over_budget ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 80000 ) ;
NETS 3 ;
    - control_0 ( u_axi.threshold\[0\]$_SDFFE_PP0P_ QN ) ( repeater_0 A )
      + ROUTED M6 ( 1000 40000 ) ( 100000 * ) ;
    - control_1 ( repeater_0 Y ) ( repeater_1 A )
      + ROUTED M6 ( 100000 40000 ) ( 200000 * ) ;
    - control_2 ( repeater_1 Y ) ( u_sampler.allowance\[3\]$_SDFF_PP0_ D )
      + ROUTED M6 ( 200000 40000 ) ( 210000 * ) ;
END NETS
END DESIGN
