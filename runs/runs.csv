run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
lp-1,lane_pair,global placement,0.000,0.000,-0.038,-,-,591396,49334,fcf7b6f
lp-1,lane_pair,detailed placement,0.000,0.000,-0.054,0%,-,595446,49857,fcf7b6f
top-a,driggs_tsc,global placement,-1.360,-8.150,-0.035,-,-,139772,8019,none
top-a,driggs_tsc,detailed placement,0.000,0.000,-0.054,0%,-,140616,8072,none
top-b,driggs_tsc,global placement,-3.080,-20.310,-0.538,-,-,-,-,none
top-b,driggs_tsc,detailed placement,-0.480,-8.030,-0.529,3%,-,-,-,none
top-c,driggs_tsc,global placement,-8.772,-91.982,-,-,-,-,-,none
top-c,driggs_tsc,detailed placement,-6.388,-363.241,-,3%,-,-,-,none
top-d,driggs_tsc,global placement,-17.124,-1004.449,-0.606,-,-,-,-,none
top-d,driggs_tsc,detailed placement,-5.038,-89.858,-0.601,3%,-,-,-,none
top-e,driggs_tsc,global placement,-9.314,-,-0.477,-,-,-,-,none
top-e,driggs_tsc,detailed placement,-4.004,-,-0.491,13%,-,-,-,none
top-f,driggs_tsc,global placement,0.000,0.000,-0.102,-,-,142824,8217,fcf7b6f
top-f,driggs_tsc,detailed placement,-0.401,-12.439,-0.110,0%,-,143793,8294,fcf7b6f
lp-2,lane_pair,global placement,0.000,0.000,0.018,-,-,644791,49934,7e453be
lp-2,lane_pair,detailed placement,0.000,0.000,0.017,0%,-,649223,50489,7e453be
lp-2,lane_pair,clock tree,0.000,0.000,0.100,-,-,-,-,7e453be
lp-2,lane_pair,global route,0.000,0.000,-,0%,-,-,-,7e453be
lp-2,lane_pair,detailed route,0.000,0.000,0.058,-,0,656962,50995,7e453be
lp-3,lane_pair,global placement,0.000,0.000,0.027,-,-,655831,49780,7449898
lp-3,lane_pair,detailed placement,0.000,0.000,0.027,0%,-,657958,50001,7449898
lp-3,lane_pair,clock tree,0.000,0.000,0.100,-,-,-,-,7449898
lp-3,lane_pair,global route,0.000,0.000,-,0%,-,-,-,7449898
lp-3,lane_pair,detailed route,0.000,0.000,0.050,-,0,669216,50770,7449898
top-g,driggs_tsc,clock tree,-,-,-5.257,-,-,-,-,none
top-h,driggs_tsc,global route,-,-,-,0.2%,-,-,-,none
top-h,driggs_tsc,detailed route,-0.130,-0.183,0.030,-,0,259251,16539,none
top-i,driggs_tsc,global route,-,-,-,0.2%,-,-,-,none
top-j,driggs_tsc,detailed route,0.000,0.000,0.050,-,0,244851,15278,26ccff7
top-j,driggs_tsc,sign-off timing,-2.022,-,0.054,-,-,-,-,26ccff7
top-k,driggs_tsc,global placement,-5.391,-1448.884,-0.012,-,-,174373,8552,bfc2260
top-k,driggs_tsc,detailed placement,-1.984,-85.714,-0.009,0%,-,179096,8778,bfc2260
top-k,driggs_tsc,clock tree,0.000,0.000,0.100,-,-,233854,13599,bfc2260
top-k,driggs_tsc,global route,-,-,-,0%,-,-,-,bfc2260
top-k,driggs_tsc,detailed route,0.000,0.000,0.020,-,0,244106,14733,bfc2260
top-k,driggs_tsc,sign-off timing,0.000,0.000,0.075,-,-,-,-,bfc2260
top-k,driggs_tsc,sign-off,0.000,0.000,0.075,-,0,244110,14733,bfc2260
lp-4,lane_pair,detailed route,0.000,0.000,0.070,0%,0,654579,51112,9847238
lp-4,lane_pair,sign-off,0.000,0.000,0.054,-,0,654579,51112,9847238
top-l,driggs_tsc,detailed route,0.000,0.000,0.040,0%,0,210757,11771,a572024
top-l,driggs_tsc,sign-off,0.000,0.000,0.024,-,0,210757,11771,b55e512
lp-eco-1,lane_pair,ECO,0.000,0.000,0.068,-,0,669615,51239,3825c30
lp-eco-1,lane_pair,sign-off,0.000,0.000,0.068,-,0,669615,51239,3825c30
top-eco-1,driggs_tsc,ECO,0.000,0.000,0.074,-,0,242814,15157,3825c30
top-eco-1,driggs_tsc,sign-off,0.000,0.000,0.074,-,0,242814,15157,3825c30
lp-eco-2,lane_pair,sign-off,0.000,0.000,0.089,-,0,664007,50601,2e9839e
top-eco-2,driggs_tsc,sign-off,0.000,0.000,0.084,-,0,215600,12788,2e9839e
lp-eco-3,lane_pair,sign-off,0.000,0.000,0.081,-,0,664254,50626,7324371
top-eco-3,driggs_tsc,sign-off,0.000,0.000,0.086,-,0,214123,12591,7324371
top-eco-4,driggs_tsc,sign-off,0.000,0.000,0.086,-,0,214139,12592,c4d4ec2
lp-eco-4,lane_pair,sign-off,0.000,0.000,0.079,-,0,664148,50612,b4ed6c9
top-eco-5,driggs_tsc,sign-off,0.000,0.000,0.091,-,0,213638,12539,b4ed6c9
top-eco-6,driggs_tsc,sign-off,0.000,0.000,0.091,-,0,213638,12539,834c9fb
lp-4,lane_pair,timing on Liberty 0.1.4,-0.099,-0.281,-0.054,-,-,654579,51112,cd8cf54
top-l,driggs_tsc,timing on Liberty 0.1.4,0.000,0.000,-0.093,-,-,210757,11771,cd8cf54
lp-eco-4,lane_pair,timing on Liberty 0.1.4,-0.179,-2.546,-0.021,-,-,664148,50612,abfc7df
top-eco-6,driggs_tsc,timing on Liberty 0.1.4,-0.098,-1.405,-0.050,-,-,213638,12539,abfc7df
lp-eco-5,lane_pair,sign-off,0.000,0.000,0.040,-,0,667737,50899,abfc7df
top-eco-7,driggs_tsc,sign-off,0.000,0.000,0.032,-,0,218480,13033,abfc7df
lp-eco-6,lane_pair,sign-off,0.000,0.000,0.032,-,0,664442,50510,5a8abbf
top-eco-8,driggs_tsc,sign-off,0.000,0.000,0.031,-,0,217011,12663,5a8abbf
top-rb-1,driggs_tsc_b,sign-off,0.000,0.000,-0.247,-,0,256362,15803,none
top-rb-2,driggs_tsc_b,sign-off,-0.261,-0.336,0.001,-,0,245953,15284,none
top-rb-3,driggs_tsc_b,sign-off timing,-0.272,-0.364,-0.012,-,-,247158,14607,none
top-rb-4,driggs_tsc_b,sign-off timing,-0.085,-0.085,-,-,-,258737,15556,none
top-rb-5,driggs_tsc_b,sign-off timing,0.000,0.000,0.071,-,-,254920,15325,none
top-rb-6,driggs_tsc_b,sign-off,0.000,0.000,0.087,-,0,256536,15377,fcf9a9c
lp-eco-7,lane_pair,sign-off,0.000,0.000,0.032,-,0,661548,50517,a15df02
top-eco-9,driggs_tsc,sign-off,0.000,0.000,0.034,-,0,215863,12546,a15df02
top-rb-7,driggs_tsc_b,sign-off,0.000,0.000,0.073,-,0,264737,16238,a15df02
lp-eco-8,lane_pair,sign-off,0.000,0.000,0.032,-,0,661548,50517,6c6b806
top-eco-10,driggs_tsc,sign-off,0.000,0.000,0.032,-,0,220691,12885,6c6b806
top-rb-8,driggs_tsc_b,sign-off,0.000,0.000,0.003,-,0,267074,15998,6c6b806
lp-eco-9,lane_pair,sign-off,0.000,0.000,0.032,-,0,661548,50517,2912ffe
top-eco-11,driggs_tsc,sign-off,0.000,0.000,0.032,-,0,220691,12885,2912ffe
top-rb-9,driggs_tsc_b,sign-off,0.000,0.000,0.003,-,0,267074,15998,2912ffe
