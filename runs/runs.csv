run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
part-place-1,clu_part,placed,-2.167,-7387.6,-0.457,,,
part-place-2,clu_part,placed,-2.228,-3918.0,-0.409,,,
part-place-3,clu_part,placed,-5.176,-4941.4,-0.409,,,
part-place-4,clu_part,placed,-1.338,-5230.6,-0.409,,,
part-place-5,clu_part,placed,-1.906,-9002.5,-0.397,,,
part-place-6,clu_part,placed,-1.865,-8891.6,-0.411,,,1819909
synth-part-w16,clu_part,synth,-1.116,,,,,1525518
synth-part-w4,clu_part,synth,-1.125,,,,,1344236
part-place-7,clu_part,placed,0.253,0.0,-0.418,,,1782023
part-place-8,clu_part,placed,0.219,0.0,-0.430,,,1584698
part-place-9,clu_part,placed,0.237,0.0,-0.374,,,1578489
top-place-1,clu_top,global route,-4.969,-221.4,-0.111,115305,,
top-place-2,clu_top,global route,-2.665,-44.9,-0.656,94958,,735300
top-place-3,clu_top,floorplan,,,,,,
top-place-4,clu_top,global route,-2.923,-10.5,-0.642,23045,,729383
part-route-1,clu_part,routed,0.759,0.0,0.044,4,0,1717523
part-route-2,clu_part,routed,0.594,0.0,0.052,1,0,1713295
top-place-5,clu_top,global route,-2.697,-10.1,-0.640,21239,,
top-place-6,clu_top,global route,-4.099,-15.4,-0.656,0,,715247
signoff-part-1,clu_part,sign-off,0.441,0.0,0.044,,0,1713295
signoff-part-2,clu_part,sign-off,0.441,0.0,0.044,,0,1713295
top-place-7,clu_top,global route,0.192,0.0,-0.651,0,,715057
top-route-1,clu_top,routed,0.370,0.0,0.078,0,0,754574
part-route-3,clu_part,routed,0.583,0.0,0.038,26,0,
top-route-2,clu_top,routed,0.461,0.0,0.062,3,0,12343000
signoff-top-1,clu_top,sign-off,0.505,0.0,0.079,,646,754574
top-route-3,clu_top,routed,0.421,0.0,0.044,0,0,752413
top-route-4,clu_top,routed,0.422,0.0,0.068,1,0,752007
signoff-part-3,clu_part,sign-off,0.349,0.0,0.027,,0,1502600
signoff-top-2,clu_top,sign-off,0.343,0.0,0.050,,0,752007
top-route-5,clu_top,routed,0.302,0.0,0.058,1,0,
eco-1,clu_part,eco,0.583,0.0,0.062,,0,
eco-1,clu_top,eco,0.422,0.0,0.068,,0,
signoff-part-4,clu_part,sign-off,0.349,0.0,0.045,,0,1502615
signoff-top-3,clu_top,sign-off,0.166,0.0,0.051,,0,471675
signoff-part-5,clu_part,sign-off,0.133,0.0,0.061,,0,1489414
signoff-top-4,clu_top,sign-off,0.146,0.0,0.055,,0,470643
area-4,clu_part,placed,0.337,0.0,-0.408,,,1298738
signoff-part-6,clu_part,sign-off,0.238,0.0,0.058,,0,1349522
signoff-top-5,clu_top,sign-off,0.404,0.0,0.088,,0,506490
part-place-10,clu_part,placed,0.136,0.0,-0.421,196685,,1699894
part-place-11,clu_part,placed,0.384,0.0,-0.410,92,,1646126
part-place-11,clu_part,clock tree,0.478,0.0,0.052,,,1695021
part-place-11,clu_part,routed,0.163,0.0,0.065,75,0,
part-place-12,clu_part,clock tree,0.281,0.0,0.050,,,1698108
part-place-13,clu_part,clock tree,0.475,0.0,0.051,,,1699631
area-6,clu_part,routed,0.114,0.0,0.057,76,0,1305516
signoff-part-7,clu_part,sign-off,0.328,0.0,0.039,,0,862925
signoff-top-6,clu_top,sign-off,0.431,0.0,0.060,,0,505407
eco-link-mask-1,clu_part,ECO routed,0.163,0.0,0.059,,0,
eco-link-mask-1,clu_top,ECO routed,0.431,0.0,0.061,,0,
eco-link-mask-2,clu_part,ECO sign-off,0.242,0.0,0.043,,0,874089
metal-fix-1,clu_part,metal routed,0.241,0.0,0.059,,0,
metal-fix-1,clu_top,metal routed,0.431,0.0,0.061,,0,
metal-fix-1,clu_part,metal sign-off,0.242,0.0,0.043,,0,874089
metal-fix-1,clu_top,metal sign-off,0.431,0.0,0.060,,0,506089
make-signoff-8,clu_part,global route,,,,2,,
make-signoff-8,clu_part,routed,0.201,0.0,0.057,,0,
make-signoff-8,clu_part,sign-off,0.201,0.0,0.057,,0,878961
make-signoff-8,clu_top,global route,,,,211,,
make-signoff-8,clu_top,routed,0.489,0.0,0.061,,0,
make-signoff-8,clu_top,sign-off,0.490,0.0,0.061,,0,510826
make-signoff-9a,clu_top,sign-off,0.156,0.0,0.074,,1,
make-signoff-9,clu_part,global route,,,,2,,
make-signoff-9,clu_part,routed,0.201,0.0,0.057,,0,
make-signoff-9,clu_part,sign-off,0.201,0.0,0.057,,0,878961
make-signoff-9,clu_top,global route,,,,187,,
make-signoff-9,clu_top,routed,0.232,0.0,0.060,,0,
make-signoff-9,clu_top,sign-off,0.232,0.0,0.060,,0,509211
