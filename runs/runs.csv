stage,level,mode,WNS,TNS,hold,overflow,DRC,area,commit
synth,mseg_tile,func,2,,,,,1392.8,bd44164
detail_place,mseg_tile,func,45.4,0.0,-65.8,,,1598,bd44164
detail_place,mseg_tile,shift,9045.4,0.0,-65.8,,,1598,bd44164
synth,mseg,func,8,,,,,6229.6,1cddcd3
detail_place,mseg,func,45.6,0.0,43.5,,,39258,44633fc
detail_place,mseg,shift,249.9,0.0,43.5,,,39258,44633fc
