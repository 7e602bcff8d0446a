run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
shard-place-01,udr_shard,placed,201.5,0.0,-6.9,0,not run,1700.5,11029
shard-place-02,udr_shard,placed,123.6,0.0,-6.9,5,not run,1709.0,10888
shard-place-03,udr_shard,placed,159.9,0.0,-6.9,0,not run,1715.9,11017
top-place-01,udr_shim,placed,-2992.7,-376322.6,-6.0,0,not run,5007.8,31814
top-place-02,udr_shim,placed,-686.4,-40801.0,-6.2,201,not run,5115.3,30056
top-place-03,udr_shim,placed,-641.0,-40443.4,-6.3,176,not run,5117.3,30056
top-place-04,udr_shim,placed,-302.3,-4400.6,-6.3,1,not run,5087.5,32006
top-place-05,udr_shim,placed,-354.4,-3457.9,-6.2,0,not run,5561.4,31835
top-place-06,udr_shim,placed,-369.3,-1109.9,20.1,0,not run,5391.4,31986
shard-place-04,udr_shard,placed,110.9,0.0,-6.8,93,not run,1682.2,10384
top-place-07,udr_shim,placed,-158.8,-1337.2,16.2,0,not run,4759.7,25201
shard-place-05,udr_shard,placed,109.3,0.0,-6.8,0,not run,1702.8,11128
top-place-08,udr_shim,placed,-138.9,-902.0,18.2,0,not run,4768.8,25328
shard-route-01,udr_shard,clock tree,99.2,0.0,-57.1,not run,not run,1755.4,11348
shard-route-01,udr_shard,global route,79.6,0.0,2.6,3785,not run,not run,not run
shard-route-01,udr_shard,routed,114.0,0.0,10.3,3785,0,1849.4,not run
shard-route-02,udr_shard,global route,92.9,0.0,13.4,1041,not run,1850.9,12478
shard-route-02,udr_shard,routed,127.1,0.0,9.3,1041,0,1850.9,12478
shard-route-02,udr_shard,signoff,130.5,0.0,0.9,1041,0,1850.9,12478
shard-route-03,udr_shard,clock tree,99.1,0.0,-54.9,not run,not run,1755.4,11349
shard-route-03,udr_shard,tree repair,70.2,0.0,15.0,not run,not run,1809.6,12159
shard-route-03,udr_shard,global route,26.8,0.0,13.4,1513,not run,1861.9,12788
shard-route-03,udr_shard,routed,64.3,0.0,13.3,1513,0,1862.5,12791
shard-route-03,udr_shard,signoff,71.4,0.0,4.2,1513,0,1862.5,12791
shard-route-04a,udr_shard,placed,93.9,0.0,-7.0,0,not run,1699.4,10974
shard-route-04a,udr_shard,clock tree,72.7,0.0,-58.9,not run,not run,1749.9,11182
shard-route-04a,udr_shard,tree repair,82.2,0.0,30.1,not run,not run,1939.0,13854
shard-route-04a,udr_shard,global route,114.0,0.0,35.0,836,not run,1988.2,14440
shard-route-04a,udr_shard,routed,126.2,0.0,35.0,836,0,2041.4,15168
top-route-01,udr_shim,global route,-153.5,-1494.7,-3.9,35560,not run,7145.5,50282
top-route-02,udr_shim,global route,-335.0,-4832.6,4.6,5474,not run,5187.6,34501
top-route-03,udr_shim,global route,-268.0,-2450.4,10.5,5377,not run,5258.0,34578
top-route-04,udr_shim,routed,111.6,0.0,9.9,0,33,4845.9,28880
top-route-05,udr_shim,routed,95.9,0.0,11.6,0,0,4717.7,28999
top-route-06,udr_shim,routed,3.1,0.0,0.1,0,0,4715.1,28953
top-route-07,udr_shim,routed,131.3,0.0,11.1,0,0,4696.0,28824
shard-route-04a,udr_shard,signoff,132.2,0.0,34.2,836,0,2041.4,15168
top-route-08,udr_shim,routed,63.1,0.0,10.9,0,0,5155.6,34087
top-route-09,udr_shim,routed,59.4,0.0,9.3,0,0,5070.4,33185
top-route-10,udr_shim,routed,2.6,0.0,10.0,0,2,4847.9,30049
top-route-11,udr_shim,routed,60.7,0.0,10.8,0,1,4773.0,28847
top-route-12,udr_shim,routed,2.3,0.0,10.5,0,2,4689.0,28389
top-route-13,udr_shim,routed,60.7,0.0,10.8,0,1,4773.0,28847
shard-route-04,udr_shard,clock tree,72.7,0.0,-58.9,not run,not run,1749.9,11182
shard-route-04,udr_shard,tree repair,82.1,0.0,25.0,not run,not run,1901.4,13539
shard-route-04,udr_shard,global route,92.3,0.0,25.0,861,not run,1944.9,13812
shard-route-04,udr_shard,routed,97.3,0.0,26.2,861,0,1993.3,14475
shard-route-04,udr_shard,signoff,102.2,0.0,25.1,861,0,1993.3,14475
top-signoff-01,udr_shim,signoff,-9.8,-9.8,10.9,0,1,4773.0,28847
top-route-14,udr_shim,routed,-344.9,-14663.8,10.6,not run,not run,5700.2,34184
top-route-15,udr_shim,routed,75.4,0.0,11.7,0,0,4546.8,26539
top-route-15,udr_shim,signoff (partial),78.8,0.0,10.9,0,0,4546.8,26539
top-route-16,udr_shim,routed,52.7,0.0,9.9,0,0,4615.8,27223
top-route-16,udr_shim,signoff (partial),57.8,0.0,10.5,0,0,4615.8,27223
top-route-17,udr_shim,global route,48.3,0.0,11.0,0,not run,4576.3,27250
top-route-17,udr_shim,routed,47.0,0.0,9.6,0,0,4576.3,27250
top-route-17,udr_shim,signoff (partial),56.2,0.0,10.3,0,0,4576.3,27250
top-route-18,udr_shim,routed,38.3,0.0,9.6,0,0,4532.0,26732
top-route-18,udr_shim,signoff (partial),49.1,0.0,10.7,0,0,4532.0,26732
top-route-19,udr_shim,routed,16.9,0.0,9.8,0,0,4581.5,27069
top-route-19,udr_shim,signoff (partial),20.8,0.0,10.7,0,0,4581.5,27069
shard-route-05,udr_shard,routed,91.0,0.0,26.2,840,0,1974.8,14502
shard-route-05,udr_shard,signoff,98.1,0.0,24.7,840,0,1974.8,14502
shard-route-06,udr_shard,routed,84.0,0.0,26.1,840,41,not run,not run
shard-route-07,udr_shard,routed,92.9,0.0,26.2,840,0,not run,not run
top-route-20,udr_shim,routed,12.4,0.0,9.7,0,0,4616.8,27437
top-route-21,udr_shim,routed,14.5,0.0,8.8,0,0,4616.8,27437
top-route-21,udr_shim,signoff (partial),19.0,0.0,10.4,0,0,4616.8,27437
release-01,udr_shard,signoff,90.7,0.0,25.1,840,0,1975.5,14512
release-01,udr_shim,signoff,19.0,0.0,10.4,0,0,4616.8,27437
shard-route-08,udr_shard,global route,44.4,0.0,25.0,44,not run,not run,not run
shard-route-09,udr_shard,global route,62.1,0.0,25.0,39,not run,not run,not run
shard-route-10,udr_shard,global route,44.3,0.0,25.0,36,not run,not run,not run
shard-route-11,udr_shard,global route,51.9,0.0,-0.2,18,not run,not run,not run
shard-route-12,udr_shard,global route,73.6,0.0,25.0,5,not run,not run,not run
shard-route-13,udr_shard,global route,56.3,0.0,25.0,6,not run,not run,not run
shard-route-13,udr_shard,routed,127.4,0.0,26.2,6,0,not run,not run
top-route-22,udr_shim,global route,30.9,0.0,8.9,0,not run,4552.2,26992
top-route-22,udr_shim,routed,29.6,0.0,11.3,0,0,not run,not run
eco-01,udr_shard,signoff (partial),120.6,0.0,25.4,not run,0,1961.0,14480
eco-01,udr_shim,signoff (partial),26.3,0.0,11.2,not run,0,4552.2,26992
eco-shard-01,udr_shard,eco routed,14.6,0.0,27.2,25,0,2180.7,15338
eco-shard-01,udr_shard,signoff (partial),29.6,0.0,26.5,25,0,2180.7,15338
eco-top-01,udr_shim,eco routed,10.7,0.0,14.2,0,0,4746.2,27318
eco-top-01,udr_shim,signoff (partial),16.4,0.0,13.6,0,0,4746.2,27318
eco-shard-02,udr_shard,eco routed,39.3,0.0,26.4,25,0,2182.2,15361
eco-shard-02,udr_shard,signoff (partial),39.5,0.0,25.5,25,0,2182.2,15361
eco-top-02,udr_shim,eco routed,7.7,0.0,14.1,0,0,4752.1,27420
eco-top-02,udr_shim,signoff (partial),7.6,0.0,14.1,0,0,4752.1,27420
top-route-23,udr_shim,signoff (partial),25.7,0.0,10.6,0,not run,not run,not run
eco-top-03,udr_shim,frozen signoff (partial),22.5,0.0,10.7,not run,0,4603.7,27245
eco-top-03,udr_shim,eco routed,9.1,0.0,14.0,0,0,4799.9,27627
eco-top-03,udr_shim,signoff (partial),13.6,0.0,12.2,0,0,4799.9,27627
freeze-01,udr_shard,signoff,131.5,0.0,25.0,6,0,1961.0,14480
freeze-01,udr_shim,signoff,25.7,0.0,10.6,0,0,4603.7,27245
eco-03,udr_shard,signoff (record missing),39.5,0.0,25.5,not run,0,2182.2,15361
eco-03,udr_shim,signoff (record missing),13.6,0.0,12.2,not run,0,4799.9,27627
release-1.0,udr_shard,signoff,131.5,0.0,25.0,6,0,1961.0,14480
release-1.0,udr_shim,signoff,25.7,0.0,10.6,0,0,4603.7,27245
release-1.0,udr_shard,signoff (ECO),39.5,0.0,25.5,not run,0,2182.2,15361
release-1.0,udr_shim,signoff (ECO),13.6,0.0,12.2,not run,0,4799.9,27627
grade900-measure,udr_shard,timing only (ECO build at 1111 ps),-25.5,-67.7,25.5,not run,not run,2182.2,15361
grade900-measure,udr_shim,timing only (ECO build at 1111 ps),-51.4,-4995.0,12.2,not run,not run,4799.9,27627
grade900-eco,udr_shard,timing only (grade),7.5,0.0,8.9,not run,not run,1967.1,11952
grade900-eco,udr_shim,timing only (grade),6.4,0.0,10.1,not run,not run,4722.0,26519
release-1.1,udr_shard,signoff,131.5,0.0,25.0,6,0,1961.0,14480
release-1.1,udr_shim,signoff,25.7,0.0,10.6,0,0,4603.7,27245
release-1.1,udr_shard,signoff (ECO),39.5,0.0,25.5,not run,0,2182.2,15361
release-1.1,udr_shim,signoff (ECO),13.6,0.0,12.2,not run,0,4799.9,27627
release-1.1,udr_shard,signoff (900 MHz grade),7.5,0.0,8.9,not run,0,1967.1,11952
release-1.1,udr_shim,signoff (900 MHz grade),6.4,0.0,10.1,not run,0,4722.0,26519
release-1.2,udr_shard,signoff,131.5,0.0,25.0,6,0,1961.0,14480
release-1.2,udr_shim,signoff,25.7,0.0,10.6,not run,0,4603.7,27245
release-1.2,udr_shard,signoff (ECO),39.5,0.0,25.5,not run,0,2182.2,15361
release-1.2,udr_shim,signoff (ECO),13.6,0.0,12.2,not run,0,4799.9,27627
release-1.2,udr_shard,signoff (revision A),7.2,0.0,8.9,not run,0,2003.4,12332
release-1.2,udr_shim,signoff (revision A),6.0,0.0,10.0,not run,0,4800.7,27338
release-1.2,udr_shard,signoff (revision B),6.3,0.0,8.9,not run,0,2003.4,12332
release-1.2,udr_shim,signoff (revision B),6.0,0.0,11.0,not run,0,4800.7,27338
revision-c,udr_shard,held route (1_patch to 3_finish),5.2,0.0,13.8,not run,0,2003.4,12332
revision-c,udr_shim,held route (1_patch to 3_finish),6.0,0.0,12.9,not run,0,4800.7,27338
revision-c,udr_shard,signoff (revision C),5.1,0.0,9.3,not run,0,2003.4,12332
revision-c,udr_shim,signoff (revision C),6.0,0.0,11.0,not run,0,4800.7,27338
release-1.3,udr_shard,signoff,131.5,0.0,25.0,6,0,1961.0,14480
release-1.3,udr_shim,signoff,25.7,0.0,10.6,not run,0,4603.7,27245
release-1.3,udr_shard,signoff (ECO),39.5,0.0,25.5,not run,0,2182.2,15361
release-1.3,udr_shim,signoff (ECO),13.6,0.0,12.2,not run,0,4799.9,27627
release-1.3,udr_shard,signoff (revision A),7.2,0.0,8.9,not run,0,2003.4,12332
release-1.3,udr_shim,signoff (revision A),6.0,0.0,10.0,not run,0,4800.7,27338
release-1.3,udr_shard,signoff (revision B),6.3,0.0,8.9,not run,0,2003.4,12332
release-1.3,udr_shim,signoff (revision B),6.0,0.0,11.0,not run,0,4800.7,27338
release-1.3,udr_shard,signoff (revision C),5.1,0.0,9.3,not run,0,2003.4,12332
release-1.3,udr_shim,signoff (revision C),6.0,0.0,11.0,not run,0,4800.7,27338
revd-04,udr_shard,grade (flow),6.4,0.0,14.0,not run,not run,2081.2,13186
revd-04,udr_shim,grade (flow),9.8,0.0,14.2,not run,not run,4758.5,26679
revd-05,udr_shard,signoff (revision D),5.7,0.0,14.0,not run,0,2081.2,13186
revd-06,udr_shim,signoff (revision D),5.4,0.0,13.6,not run,0,4755.0,26691
revd-07,udr_shard,signoff (revision D; clean checkout),5.7,0.0,14.0,not run,0,2081.2,13186
revd-07,udr_shim,signoff (revision D; clean checkout),5.4,0.0,13.6,not run,0,4755.0,26691
reve-01,udr_shard,signoff (revision E; constant marks; gatesim failed),5.5,0.0,12.0,not run,0,2103.6,13600
reve-01,udr_shim,signoff (revision E; constant marks; levels failed),8.7,0.0,14.3,not run,0,4796.5,27443
reve-02,udr_shard,signoff (revision E; clean checkout),4.7,0.0,14.0,not run,0,2094.1,13280
reve-02,udr_shim,signoff (revision E; clean checkout),7.1,0.0,14.1,not run,0,4778.9,27063
