stage,level,mode,WNS,TNS,hold,overflow,DRC,area,commit
synth,mseg_tile,func,2,,,,,1392.8,bd44164
detail_place,mseg_tile,func,45.4,0.0,-65.8,,,1598,bd44164
detail_place,mseg_tile,shift,9045.4,0.0,-65.8,,,1598,bd44164
synth,mseg,func,8,,,,,6229.6,1cddcd3
detail_place,mseg,func,45.6,0.0,43.5,,,39258,44633fc
detail_place,mseg,shift,249.9,0.0,43.5,,,39258,44633fc
cts,mseg_tile,func,0.3,0.0,-32.2,,,1727,13fddb5
cts,mseg_tile,shift,4128.1,0.0,-32.2,,,1727,13fddb5
global_route,mseg_tile,func,0.6,0.0,6.8,0,,1741,13fddb5
global_route,mseg_tile,shift,4142.7,0.0,6.8,0,,1741,13fddb5
final,mseg_tile,func,0.5,0.0,4.7,0,0,1741,13fddb5
final,mseg_tile,shift,4150.6,0.0,4.7,0,0,1741,13fddb5
signoff,mseg_tile,func,4.3,0.0,2.7,,0,1723.9,13fddb5
signoff,mseg_tile,shift,4176.7,0.0,2.7,,0,1723.9,13fddb5
cts,mseg,func,-23.9,,11.3,,,,68d3fda
global_route,mseg,func,21.4,,12.9,0,,,68d3fda
final,mseg,func,35.9,0.0,9.4,0,0,39466,68d3fda
final,mseg,shift,435.0,0.0,9.4,0,0,39466,68d3fda
signoff,mseg,func,42.3,0.0,9.3,,0,7567.4,68d3fda
signoff,mseg,shift,439.7,0.0,9.3,,0,7567.4,68d3fda
cts,mseg,func,-13.8,-24.2,10.1,,,39439,6ba68e2
cts,mseg,shift,181.8,0.0,10.1,,,39439,6ba68e2
global_route,mseg,func,35.0,0.0,16.0,0,,39526,6ba68e2
global_route,mseg,shift,326.2,0.0,16.0,0,,39526,6ba68e2
final,mseg,func,43.4,0.0,5.4,0,0,39526,6ba68e2
final,mseg,shift,474.1,0.0,5.4,0,0,39526,6ba68e2
signoff,mseg,func,44.0,0.0,5.7,,0,7626.9,6ba68e2
signoff,mseg,shift,484.4,0.0,5.7,,0,7626.9,6ba68e2
detail_place,mseg,func,24.4,0.0,,,,,02881f4
cts,mseg,func,-54.1,-613.8,10.3,,,,02881f4
cts,mseg,shift,192.3,0.0,10.3,,,,02881f4
global_route,mseg,func,-1.9,-1.9,14.1,0,,,02881f4
global_route,mseg,shift,305.2,0.0,14.1,0,,,02881f4
final,mseg,func,21.2,0.0,4.5,0,0,39523,02881f4
final,mseg,shift,473.1,0.0,4.5,0,0,39523,02881f4
signoff,mseg_tile,func,4.3,0.0,2.7,,0,1723.9,02881f4
signoff,mseg_tile,shift,4176.7,0.0,2.7,,0,1723.9,02881f4
signoff,mseg,func,29.4,0.0,4.5,,0,7623.7,02881f4
signoff,mseg,shift,487.4,0.0,4.5,,0,7623.7,02881f4
synth,mseg,func,0,,,,,6205.3,a92c46f
frame_time,mseg,func,,,,,,,9333ae4
signoff,mseg_tile,func,4.3,0.0,2.7,,0,1723.9,72bcb3c
signoff,mseg_tile,shift,4176.7,0.0,2.7,,0,1723.9,72bcb3c
signoff,mseg,func,31.2,0.0,10.5,,0,7656.7,72bcb3c
signoff,mseg,shift,490.9,0.0,10.5,,0,7656.7,72bcb3c
signoff,mseg_tile,func,4.3,0.0,2.7,,0,1723.9,c296259
signoff,mseg_tile,shift,4176.7,0.0,2.7,,0,1723.9,c296259
signoff,mseg,func,31.2,0.0,10.5,,0,7656.7,c296259
signoff,mseg,shift,490.9,0.0,10.5,,0,7656.7,c296259
eco,mseg_eco1,func,31.2,0.0,9.6,0,0,7663.3,7c0a5f8
eco,mseg_eco1,shift,490.7,0.0,9.6,0,0,7663.3,7c0a5f8
signoff,mseg_tile,func,4.3,0.0,2.7,,0,1723.9,db937fd
signoff,mseg,func,31.2,0.0,10.5,,0,7656.7,db937fd
signoff,mseg_eco1,func,31.2,0.0,9.6,,0,7663.3,db937fd
signoff,mseg_eco1,shift,490.7,0.0,9.6,,0,7663.3,db937fd
signoff,mseg_tile,func,4.4,0.0,6.6,,0,1671.3,b2965c9
final,mseg,func,52.5,0.0,10.3,0,0,7331.9,0d77a52
signoff,mseg_tile,func,4.4,0.0,6.6,,0,1671.3,0d77a52
signoff,mseg,func,44.7,0.0,9.9,,0,7331.9,0d77a52
signoff,mseg,shift,486.4,0.0,9.9,,0,7331.9,0d77a52
signoff,mseg_tile,func,4.4,0.0,6.6,,0,1671.3,0d77a52
signoff,mseg,func,44.7,0.0,9.9,,0,7331.9,0d77a52
eco,mseg_eco2,func,5.2,0.0,13.5,,0,8180.4,53c260d
eco,mseg_eco2,shift,433.7,0.0,13.5,,0,8180.4,53c260d
signoff,mseg_eco2,func,5.1,0.0,12.9,,,8180.4,53c260d
signoff,mseg_eco2,shift,433.4,0.0,12.9,,,8180.4,53c260d
eco,mseg_eco2,func,18.0,0.0,13.5,,0,8180.4,81cf12e
eco,mseg_eco2,shift,433.7,0.0,13.5,,0,8180.4,81cf12e
signoff,mseg_eco2,func,18.4,0.0,13.6,,,8180.4,81cf12e
signoff,mseg_eco2,shift,433.4,0.0,13.6,,,8180.4,81cf12e
final,mseg,func,44.4,0.0,12.3,0,0,8240.8,c7e340d
signoff,mseg,func,53.5,0.0,5.7,,,8240.8,c7e340d
signoff,mseg,shift,429.6,0.0,5.7,,,8240.8,c7e340d
final,mseg,func,45.5,0.0,8.8,0,0,8268.2,00d835f
signoff,mseg,func,51.8,0.0,11.1,,,8268.2,00d835f
signoff,mseg,shift,439.4,0.0,11.1,,,8268.2,00d835f
final,mseg_compact,func,31.5,0.0,9.6,0,0,8937.2,a720d3e
signoff,mseg_compact,func,34.1,0.0,10.7,,,8937.2,a720d3e
signoff,mseg_compact,shift,369.7,0.0,10.7,,,8937.2,a720d3e
final,mseg_compact,func,22.8,0.0,13.6,0,0,8978.6,5346b0b
signoff,mseg_compact,func,22.2,0.0,13.4,,,8978.6,5346b0b
signoff,mseg_compact,shift,355.5,0.0,13.4,,,8978.6,5346b0b
final,mseg,func,44.4,0.0,12.3,0,0,,c7e340d
final,mseg,shift,428.1,0.0,12.3,0,0,,c7e340d
final,mseg,func,56.8,0.0,10.4,0,0,,a6c2eb2
final,mseg,shift,424.2,0.0,10.4,0,0,,a6c2eb2
final,mseg,func,59.6,0.0,12.4,0,0,,c7d5ace
final,mseg_compact,func,12.7,0.0,10.4,0,0,,c7d5ace
signoff,mseg,func,63.8,0.0,12.1,,,,c7d5ace
signoff,mseg_compact,func,6.8,0.0,10.3,,,,c7d5ace
final,mseg,func,60.6,0.0,9.6,0,0,,cae01cf
final,mseg,shift,421.5,0.0,9.6,0,0,,cae01cf
final,mseg_compact,func,23.2,0.0,10.9,0,0,,cae01cf
final,mseg_compact,shift,395.8,0.0,10.9,0,0,,cae01cf
