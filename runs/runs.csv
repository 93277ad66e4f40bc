run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice-r1,route,25.2,0,10.0,not recorded,7,not measured
slice-r2,route,31.3,0,10.0,8,0,3778
slice-r4,final,33.3,0,14.4,11,0,3963
slice-r6,final,27.4,0,13.1,not measured,0,3758
slice-r7,final,53.2,0,12.2,not measured,0,not measured
tile-r1,place,not measured,not measured,not measured,not measured,not measured,4564
tile-r2,place,-483.3,-9107,not measured,not measured,not measured,4778
tile-r3,place,-6.8,-6.8,not measured,not measured,not measured,4699
tile-r4,place,-219.2,-11638,not measured,not measured,not measured,5343
tile-r5,place,21.3,0,not measured,not measured,not measured,5183
tile-r6,place,-1.9,-1.9,not measured,not measured,not measured,5299
tile-r7,cts,-216.1,not measured,-238.3,not measured,not measured,not measured
tile-r8,cts,3.6,0,10.0,not measured,not measured,not measured
tile-r9,final,60.8,0,9.2,2,0,5366
tile-r10,place,17.5,0,not measured,not measured,not measured,5309
tile-r11,final,68.1,0,7.5,3,0,5514
slice-r8,final,35.0,0,12.8,not measured,0,3408
slice-r9,final,26.8,0,13.0,not measured,0,3438
slice-r10,final,26.4,0,13.9,4,0,3405
tile-r6b,place,-2.9,-2.9,not measured,not measured,not measured,5301
slice-r11,final,26.4,0,13.9,not measured,0,3405
slice-r12,final,50.1,0,12.2,5,0,3424
slice-r13,final,28.6,0,13.4,6,0,3386
slice-r14,final,28.6,0,13.4,6,0,3386
tile-r12,cts,-317.5,not measured,10.0,not measured,not measured,not measured
tile-r13,final,54.9,0,8.7,3,0,5581
tile-r14,final,91.1,0,9.2,3,0,not measured
tile-r15,final,67.1,0,10.4,3,0,5501
tile-r16,final,67.1,0,10.4,3,0,5501
tile-r17,final,77.8,0,8.7,1,0,5500
slice-r18,final,26.3,0,9.3,4,0,3466
tile-r18,final,64.1,0,8.9,0,0,not measured
slice-r19,final,27.9,0,18.3,9,0,3485
tile-r19,final,51.0,0,9.8,0,0,not measured
tile-r20,final,50.6,0,17.8,0,0,6259
release-r3-slice,final,27.9,0,18.3,0,0,not measured
release-r3-tile,final,50.6,0,17.8,0,0,6259
release-r3-slice-b0,eco,27.9,0,18.3,0,0,not measured
release-r3-tile-b0,eco,47.5,0,17.3,0,0,not measured
compact-r1,grt,not measured,not measured,not measured,190,not measured,not measured
compact-r2,final,44.7,0,14.4,0,0,6369
compact-r3,grt,not measured,not measured,not measured,1553,not measured,not measured
compact-r4,final,not measured,not measured,not measured,0,0,6256
compact-r5,final,not measured,not measured,not measured,0,0,not measured
compact-r6,final,35.5,0,14.4,0,0,6069
compact-r7,cts,not measured,not measured,not measured,not measured,not measured,not measured
compact-r9,final,not measured,not measured,not measured,0,0,5879
compact-r10,final,not measured,not measured,not measured,0,0,5843
compact-r11,final,60.4,0,17.0,0,0,5843
release-r4-slice,final,27.9,0,18.3,0,0,3485
release-r4-tile,final,50.6,0,17.8,0,0,not measured
release-r4-slice-b0,eco,27.9,0,18.3,0,0,not measured
release-r4-tile-b0,eco,47.5,0,17.3,0,0,not measured
release-r4-compact,final,60.4,0,17.0,0,0,5843
slice-1g-r1,final,32.1,0,17.4,8,0,3423.2
slice-1g-r2,final,30.2,0,18.6,not measured,not measured,3372.0
slice-1g-r3,final,45.7,0,17.8,not measured,not measured,3384.5
slice-1g-r4,final,17.8,0,18.4,not measured,not measured,3502.7
slice-1g-r5,final,16.5,0,17.9,7,0,3399.3
slice-1g-r6,final,61.6,0,19.4,5,0,3417.9
slice-1g-r7,final,55.7,0,16.9,4,0,3527.3
slice-1g-r8,final,61.4,0,14.4,3,0,3393.4
tile-1g-r1,tree,-70.1,-1369.6,15.0,not measured,not measured,not measured
tile-1g-r2,tree,-70.7,-1355.6,14.1,not measured,not measured,not measured
tile-1g-r3,final,-15.0,-82.0,7.3,0,0,not measured
tile-1g-r4,final,7.8,0,16.2,0,0,5589.5
tile-1g-r5,final,27.7,0,16.1,0,0,not measured
tile-1g-r6,final,20.4,0,11.0,0,0,5616.1
tile-1g-r7,final,9.1,0,3.4,0,0,5629.9
tile-1g-r8,final,not measured,not measured,not measured,0,0,not measured
tile-1g-r11,final,-45.0,-96.0,17.6,0,0,not measured
tile-1g-r12,eco,not measured,not measured,not measured,0,0,not measured
tile-1g-r13,final,26.0,0,17.6,0,0,not measured
tile-1g-r14,final,10.2,0,17.6,0,0,5734.1
tile-1g-r15,final,36.6,0,12.4,0,0,5600.3
tile-1g-r16,final,29.1,0,12.7,0,0,5599.2
tile-1g-r17,final,63.2,0,12.5,1,0,5618.6
release-r5-tile-1ghz,final,10.2,0,17.6,0,0,5734.1
release-r6-tile-1ghz,final,29.1,0,12.7,0,0,5599.2
release-r7-slice-1ghz,final,61.4,0,14.4,3,0,3393.4
release-r7-tile-1ghz,final,63.2,0,12.5,1,0,5618.6
b0-compact-r1,eco,37.9,0,15.3,not recorded,0,5843
b0-1g-slice-r1,eco,0.3,0,15.0,not recorded,0,3393.4
b0-1g-slice-r2,eco,61.4,0,14.4,not recorded,0,3393.4
b0-1g-tile-r1,eco,42.0,0,2.2,not recorded,0,5618.6
b0-1g-tile-r2,eco,63.6,0,12.5,not recorded,0,5618.6
release-r8-tile-compact-b0,eco,37.9,0,15.3,not recorded,0,5843
release-r8-slice-1ghz-b0,eco,61.4,0,14.4,not recorded,0,3393.4
release-r8-tile-1ghz-b0,eco,63.6,0,12.5,not recorded,0,5618.6
c0-slice-r1,final,8.9,0,11.4,not recorded,0,not measured
c0-slice-r2,final,28.1,0,11.5,not recorded,0,not measured
c0-slice-r3,final,31.6,0,11.3,not recorded,0,3326.2
c0-tile-r1,final,15.8,0,-14.1,not recorded,0,not measured
c0-tile-r2,final,16.3,0,15.1,not recorded,0,not measured
c0-tile-r4,eco,84.9,0,12.2,not recorded,0,5326.7
c0-tile-r5,eco,70.7,0,12.8,not recorded,0,5309.7
release-r9-slice-c0,final,31.6,0,11.3,not recorded,0,3326.2
release-r9-tile-c0,eco,70.7,0,12.8,not recorded,0,5309.7
release-r10-slice-c0,final,31.6,0,11.3,not recorded,0,3326.2
release-r10-tile-c0,eco,70.7,0,12.8,not recorded,0,5309.7
b0-compact-r2,eco,38.4,0,17.0,not recorded,0,5843
