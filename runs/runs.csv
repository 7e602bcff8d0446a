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
