stage,level,mode,WNS,TNS,hold,overflow,DRC,area,commit
synth,mseg_tile,func,2,,,,,1392.8,bd44164
detail_place,mseg_tile,func,45.4,0.0,-65.8,,,1598,bd44164
detail_place,mseg_tile,shift,9045.4,0.0,-65.8,,,1598,bd44164
