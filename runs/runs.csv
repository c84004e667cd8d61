run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,cells
pdn-m8,89649cb,pdn (stopped),,,,,,,
full-1,89649cb,place (check failed),,,,,,9467.8,67110
full-2,616ee20,place (check failed),-151.6,-6236.3,-7.0,,,7681.0,49336
full-3,1e22e7f+,place,-129.0,-13829.0,-7.0,,,7735.2,50113
full-4,acd3d4a+,place,0.0,0.0,-6.9,,,7791.7,48907
route-1,616ee20+,cts,-143.4,-1374.3,0.0,,,8835.9,61232
route-1,616ee20+,global_route,-99.9,-2008.8,0.0,0,,9047.2,62269
cts-1,1e22e7f,cts (stopped),,,,,,,
route-1,616ee20+,route (first pass),,,,,16560,9047.2,62269
route-2,4c9e640,cts,0.0,0.0,0.0,,,8842.5,59426
route-2,4c9e640,global_route,0.0,0.0,0.0,0,,9045.9,60364
route-2,4c9e640,route,0.0,0.0,0.0,,2,9045.9,60364
route-2,4c9e640,final,0.0,0.0,0.0,,,9045.9,60364
route-3,3f26ae0,place,-9.0,-79.9,0.0,,,7828.3,49231
route-3,3f26ae0,cts,0.0,0.0,0.0,,,8397.3,53143
route-3,3f26ae0,global_route,0.0,0.0,0.0,0,,8478.5,53501
clean-1,50a8d69,place,0.0,0.0,0.0,,,7931.1,49209
clean-1,50a8d69,cts,0.0,0.0,0.0,,,8540.7,53658
clean-1,50a8d69,global_route,0.0,0.0,0.0,0,,8644.5,54311
clean-1,50a8d69,route,0.0,0.0,0.0,,0,8644.5,54311
clean-1,50a8d69,final,0.0,0.0,-3.6,,,8644.5,54311
clean-2,af4f42f,eco_func,0.0,0.0,0.0,,,8645.9,54318
clean-2,af4f42f,eco_shift,0.0,0.0,0.0,,,8646.1,54321
clean-2,af4f42f,eco_route,0.0,0.0,0.0,,0,8646.1,54321
clean-2,af4f42f,final,0.0,0.0,-2.4,,,8646.1,54321
clean-3,f996773,place,0.0,0.0,0.0,,,8074.8,49928
clean-3,f996773,cts,0.0,0.0,0.0,,,8624.3,53535
clean-3,f996773,global_route,0.0,0.0,0.0,0,,8646.9,53822
clean-3,f996773,route,0.0,0.0,0.0,,0,8646.9,53822
clean-3,f996773,eco_func,0.0,0.0,0.0,,,8651.5,53835
clean-3,f996773,eco_shift,0.0,0.0,0.0,,,8658.7,53933
clean-3,f996773,eco_route,0.0,0.0,0.0,,0,8658.7,53933
clean-3,f996773,final,0.0,0.0,0.0,,,8658.7,53933
clean-4,7a668cd,place,0.0,0.0,0.0,,,8074.8,49928
clean-4,7a668cd,cts,0.0,0.0,0.0,,,8619.2,53475
clean-4,7a668cd,global_route,0.0,0.0,0.0,0,,8638.7,53719
clean-4,7a668cd,route,0.0,0.0,0.0,,0,8638.7,53719
clean-4,7a668cd,eco_func,0.0,0.0,0.0,,,8641.2,53727
clean-4,7a668cd,eco_shift,0.0,0.0,0.0,,,8641.9,53736
clean-4,7a668cd,eco_route,0.0,0.0,0.0,,0,8641.9,53736
clean-4,7a668cd,final,0.0,0.0,0.0,,,8641.9,53736
eco-4,79e8856,eco_shift,0.0,0.0,0.0,,,8645.4,53784
eco-4,79e8856,eco_route,0.0,0.0,0.0,,0,8645.4,53784
eco-4,79e8856,final,0.0,0.0,0.0,,,8645.4,53784
cts-exchange,7a668cd,cts (feed rounds only),,,,,,,
clean-5,f6f3df9,place,0.0,0.0,0.0,,,8074.8,49928
clean-5,f6f3df9,cts,0.0,0.0,0.0,,,8619.2,53475
clean-5,f6f3df9,global_route,0.0,0.0,0.0,0,,8638.7,53719
clean-5,f6f3df9,route,0.0,0.0,0.0,,0,8638.7,53719
clean-5,f6f3df9,eco_func,0.0,0.0,0.0,,,8671.7,53819
clean-5,f6f3df9,eco_shift,0.0,0.0,0.0,,,8679.3,53922
clean-5,f6f3df9,eco_route,0.0,0.0,0.0,,0,8679.3,53922
clean-5,f6f3df9,final,0.0,0.0,0.0,,,8679.3,53922
release-1,7d4e1d8,place,0.0,0.0,0.0,,,8074.8,49928
release-1,7d4e1d8,cts,0.0,0.0,0.0,,,8619.2,53475
release-1,7d4e1d8,global_route,0.0,0.0,0.0,0,,8638.7,53719
release-1,7d4e1d8,route,0.0,0.0,0.0,,0,8638.7,53719
release-1,7d4e1d8,eco_func,0.0,0.0,0.0,,,8671.7,53819
release-1,7d4e1d8,eco_shift,0.0,0.0,0.0,,,8679.3,53922
release-1,7d4e1d8,eco_route,0.0,0.0,0.0,,0,8679.3,53922
release-1,7d4e1d8,final,0.0,0.0,0.0,,,8679.3,53922
power-base,7d4e1d8,place,0.0,0.0,0.0,,,8074.8,49928
power-base,7d4e1d8,cts,0.0,0.0,0.0,,,8619.2,53475
power-base,7d4e1d8,global_route,0.0,0.0,0.0,0,,8638.7,53719
power-base,7d4e1d8,route,0.0,0.0,0.0,,0,8638.7,53719
power-base,7d4e1d8,final,0.0,0.0,0.0,,,8638.7,53719
power-1,f79908f,place,-37.7,-362.7,0.0,,,7704.1,47391
power-1,f79908f,cts,0.0,0.0,0.0,,,8111.0,51348
power-1,f79908f,global_route,0.0,0.0,0.0,0,,8130.7,51579
power-1,f79908f,route,0.0,0.0,0.0,,0,8130.7,51579
power-1,a318efe,final,0.0,0.0,0.0,,,8130.7,51579
power-2,e5520cc,route,0.0,0.0,0.0,,0,8146.6,51763
power-2,e5520cc,eco_route,-20.7,-86.5,0.0,,0,8232.5,52604
power-2,e5520cc,final,-23.8,-193.6,8.0,,0,8232.5,52604
power-3,b52759b,route,0.0,0.0,0.0,,0,8146.6,51763
power-3,b52759b,eco_route,-20.7,-86.5,0.0,,0,8232.5,52604
power-3,7a83aed,final,10.5,0.0,9.2,,0,8232.5,52604
power-4,9bde75c,eco_route,-24.0,-43.4,0.0,,0,8233.5,52608
power-4,9bde75c,final,10.5,0.0,9.3,,0,8233.5,52608
outline-1,fea82c1,place,0.0,0.0,0.0,,,7701.7,47382
outline-1,fea82c1,cts,0.0,0.0,0.0,,,8109.8,51285
outline-1,fea82c1,global_route,0.0,0.0,0.0,0,,8148.8,51777
outline-1,fea82c1,route,0.0,0.0,0.0,,0,8148.8,51777
outline-2,b526a4e,place,0.0,0.0,0.0,,,7700.2,47364
outline-2,b526a4e,cts,0.0,0.0,0.0,,,8134.8,51706
outline-2,b526a4e,global_route,0.0,0.0,0.0,0,,8165.3,52062
outline-2,b526a4e,route,0.0,0.0,0.0,,0,8165.3,52062
outline-3,f9f9a50,place,0.0,0.0,0.0,,,7713.5,47540
outline-3,f9f9a50,cts,0.0,0.0,0.0,,,8117.4,51495
outline-3,f9f9a50,global_route,0.0,0.0,0.0,0,,8137.4,51738
outline-3,f9f9a50,route,0.0,0.0,0.0,,0,8137.4,51738
outline-3,f9f9a50,final,0.0,0.0,0.0,,,8209.5,52391
release-11,e505ec8,place,0.0,0.0,0.0,,,7713.5,47540
release-11,e505ec8,cts,0.0,0.0,0.0,,,8117.4,51495
release-11,e505ec8,global_route,0.0,0.0,0.0,0,,8137.4,51738
release-11,e505ec8,route,0.0,0.0,0.0,,0,8137.4,51738
release-11,e505ec8,final,0.0,0.0,0.0,,,8209.5,52391
