run,rtl,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01,unrecorded,synthesis,func,,,,,,19875.7,93245
01,unrecorded,placed,func,-69.9,-1165.5,-7.3,0.0998,,21972,
01,unrecorded,placed,shift,3415.8,0.0,-7.3,0.0998,,21972,
02a,unrecorded,synthesis,func,,,,,,19213.5,87374
02a,unrecorded,placed,func,-32.3,-369.5,-6.7,0.0991,,21256,
02b,unrecorded,placed,func,-34.0,-153.4,-7.2,0.0991,,21281,
03,7d8dae6e7613,synthesis,func,,,,,,19350.8,88037
03,7d8dae6e7613,placed,func,-21.2,-55.6,-9.4,0.0994,,21366,
03,7d8dae6e7613,placed,shift,3473.6,0.0,-9.4,0.0994,,21366,
04,67b578389097,synthesis,func,,,,,,19217.9,85336
04a,67b578389097,placed,func,-73.2,-1337.1,-8.2,0.0991,,21263,
04a,67b578389097,placed,shift,3479.2,0.0,-8.2,0.0991,,21263,
04b,67b578389097,placed and setup repaired,func,70.8,0.0,-8.2,0.0991,,,
04b,67b578389097,placed and setup repaired,shift,3374.0,0.0,-8.2,0.0991,,,
05,2f525ea4c045,synthesis,func,,,,,,19201.2,84937
05,2f525ea4c045,placed,func,-9.5,-20.5,,0.0993,,,
05,2f525ea4c045,placed and setup repaired,func,44.3,0.0,-2.4,0.0993,,21258,
05,2f525ea4c045,placed and setup repaired,shift,3411.0,0.0,-2.4,0.0993,,21258,
06,243cbb1e2dc1,routed with column B as placed,func,,,,30,1063,22228,
06,243cbb1e2dc1,routed and extracted,func,42.4,0.0,8.3,35,0,22194,
06,243cbb1e2dc1,routed and extracted,shift,3612.1,0.0,8.3,35,0,22194,
06,243cbb1e2dc1,sign-off slack,func,58.0,0.0,7.6,,,,
07,01d2b8c72be5,synthesis,func,,,,,,21405.7,102331
07,01d2b8c72be5,placed and setup repaired,func,46.8,0.0,,0.0998,,23762,
07,01d2b8c72be5,clock tree and repair,func,34.5,0.0,10.0,,,23674,
07,01d2b8c72be5,routed and extracted,func,19.5,0.0,-3.5,33,0,24619,
07,01d2b8c72be5,after the change stage,func,19.5,0.0,4.0,33,0,24619,121123
07,01d2b8c72be5,after the change stage,shift,3685.5,0.0,4.0,33,0,24619,121123
08,01d2b8c72be5,sign-off whole run SS,func,34.4,0.0,18.5,,0,24455.5,121123
08,01d2b8c72be5,sign-off whole run FF,func,376.2,0.0,5.7,,0,24455.5,121123
08,01d2b8c72be5,sign-off whole run SS,shift,3701.6,0.0,18.5,,0,24455.5,121123
10,263ada4,synthesis,func,,,,,,21405.7,102331
10,263ada4,placed and setup repaired,func,46.7,0.0,-10.3,,,,
10,263ada4,clock tree and repair,func,28.1,0.0,9.6,,,,
10,263ada4,routed and extracted,func,21.6,0.0,5.1,38,0,24596,
10,263ada4,after the change stage,shift,3673.0,0.0,5.1,38,0,24596,
11,c583b73,sign-off whole run SS,func,33.6,0.0,17.6,,0,24596,121073
11,c583b73,sign-off whole run FF,func,397.4,0.0,1.3,,0,24596,121073
11,c583b73,sign-off whole run SS,shift,3690.6,0.0,17.6,,0,24596,121073
12a,43f5a2f,routed and extracted,func,17.3,0.0,5.1,41,803,,
12b,43f5a2f,placed and setup repaired,func,52.2,0.0,-8.4,,,,
12b,43f5a2f,clock tree and repair,func,24.7,0.0,10.0,,,,
12b,43f5a2f,routed and extracted,func,28.3,0.0,6.9,30,0,24516,
12c,43f5a2f,after the change stage,func,28.3,0.0,10.8,30,0,24537,
13,feb743b,synthesis,func,,,,,,22037.9,108526
13,feb743b,placed and setup repaired,func,54.9,0.0,-9.8,,,,
13,feb743b,clock tree and repair,func,27.9,0.0,9.8,,,,
13,feb743b,routed and extracted,func,24.0,0.0,2.5,16,0,,
13,feb743b,after the change stage,func,24.0,0.0,10.8,16,0,25137,
13,2629db0,sign-off whole run SS,func,38.5,0.0,24.9,16,0,25137,127096
13,2629db0,sign-off whole run FF,func,402.6,0.0,8.4,16,0,25137,127096
13,2629db0,sign-off whole run SS,shift,3449.8,0.0,24.9,16,0,25137,127096
14,fb0d8f9,sign-off whole run SS,func,38.5,0.0,24.9,16,0,25137,127096
14,fb0d8f9,sign-off whole run FF,func,402.6,0.0,8.4,16,0,25137,127096
14,fb0d8f9,sign-off whole run SS,shift,3449.8,0.0,24.9,16,0,25137,127096
15,fb0d8f9,sign-off release run SS,func,38.5,0.0,24.9,16,0,25137,127096
15,fb0d8f9,sign-off release run FF,func,402.6,0.0,8.4,16,0,25137,127096
spare_cells,feb743b,placed and setup repaired,func,37.5,0.0,-9.7,,,,
spare_cells,feb743b,clock tree and repair,func,20.0,0.0,10.0,,,,
spare_cells,feb743b,routed and extracted,func,19.6,0.0,0.3,8,0,,
spare_cells,feb743b,after the change stage,func,22.4,0.0,11.0,8,0,25289,128166
spare_cells,6c0d5a0,sign-off slack check SS,func,32.2,0.0,24.8,8,0,,
spare_cells,6c0d5a0,sign-off slack check FF,func,403.3,0.0,7.5,8,0,,
spare_cells,6c0d5a0,sign-off slack check SS,shift,3443.0,0.0,24.8,8,0,,
17,4eff786,after the change stage,func,23.3,0.0,11.0,9,0,,126199
18,1a1ebdc,after the change stage,func,16.2,0.0,11.0,,0,,127237
19,b2cac19,after the change stage,func,14.7,0.0,10.8,67,0,,129817
20,5ffa840,placed and setup repaired,func,36.1,0.0,-9.0,,,,
20,5ffa840,clock tree and repair,func,20.4,0.0,10.0,,,,
20,5ffa840,routed and extracted,func,21.0,0.0,-4.1,41,0,,
20,5ffa840,after the change stage,func,21.0,0.0,11.0,41,0,,
20,5ffa840,sign-off groups SS,func,31.7,0.0,21.4,41,0,,129113
20,5ffa840,sign-off groups FF,func,407.0,0.0,6.1,41,0,,129113
20,5ffa840,sign-off groups SS,shift,3497.1,0.0,21.4,41,0,,129113
21,b55eda3,placed and setup repaired,func,36.1,0.0,-9.0,,,,
21,b55eda3,clock tree and repair,func,21.7,0.0,10.0,,,,
21,b55eda3,routed and extracted,func,18.3,0.0,2.3,56,0,,
21,b55eda3,after the change stage,func,20.3,0.0,11.0,56,0,,
22,fc6798b,own checks after make signoff,func,,,,,,,129120
23,fc6798b,sign-off release run SS,func,30.8,0.0,23.1,56,0,,129120
23,fc6798b,sign-off release run FF,func,406.7,0.0,7.9,56,0,,129120
23,fc6798b,sign-off release run SS,shift,3478.0,0.0,23.1,56,0,,129120
24,e674f85,make signoff with the release run SS,func,30.8,0.0,23.1,56,0,,129120
24,e674f85,make signoff with the release run FF,func,406.7,0.0,7.9,56,0,,129120
24,e674f85,make signoff with the release run SS,shift,3478.0,0.0,23.1,56,0,,129120
25,8630e2a,synthesis,func,,,,,,22150.9,109473
25,8630e2a,placed and setup repaired,func,31.8,0.0,-9.3,,,,
25,8630e2a,clock tree and repair,func,21.0,0.0,10.0,,,,
25,8630e2a,routed and extracted,func,21.1,0.0,-0.7,41,0,,
25,8630e2a,after the change stage,func,21.1,0.0,10.6,41,0,,
25,d5441f3,placed and setup repaired,func,31.8,0.0,-9.3,,,,
25,d5441f3,clock tree and repair,func,20.8,0.0,9.4,,,,
25,d5441f3,routed and extracted,func,21.9,0.0,-0.0,22,0,,
25,d5441f3,after the change stage,func,21.9,0.0,10.8,22,0,,
25,d5441f3,make signoff with the release run SS,func,31.2,0.0,25.0,22,0,,129663
25,d5441f3,make signoff with the release run FF,func,402.6,0.0,7.4,22,0,,129663
25,d5441f3,make signoff with the release run SS,shift,3475.1,0.0,25.0,22,0,,129663
