run,stage,frame,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,synth,256,-20.7,-92.3,,,,14339.4,27636,first synthesis of the RTL; ideal clocks; area from Liberty with the macros; 4.4 % SLVT
002,floorplan,256,,,,,,,,the 64x256 column did not fit the height of 133.9 um with 10 um view channels
003,place,256,100.2,0.0,19.8,3,,,,first placement; view channels 7 um and busy maps abutted; overflow in global-route cells
004,place,256,94.5,0.0,21.3,,,4067.9,29448,later RTL with 27896 cells at synthesis; cells and area without taps and macros; 2.6 % SLVT
