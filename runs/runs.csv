run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
ipt_bank_place_1,0fad97d,place,-34.8,-674.6,,,,2650
ipt_bank_cts_1,0fad97d,cts,-150.0,-2006.6,-15.6,,,
ipt_bank_cts_2,0fad97d,cts,-350.3,,,,,
ipt_bank_cts_3,0fad97d,cts,-132.7,-1294.3,0.7,,,
ipt_bank_place_2,0fad97d,place,-13.6,-19.2,,,,2780
ipt_bank_cts_4,0fad97d,cts,-72.1,-1898.9,-7.2,,,
ipt_bank_grt_1,0fad97d,grt,,,,2703,,
ipt_bank_grt_2,61cfbfb,grt,-92.0,-436.6,-4.2,0,,2823
bled_ipt_place_0,13772c9,place,-409.2,-232519.8,,16,,89239
bled_ipt_place_1,61cfbfb,place,-9.2,-65.4,,203,,89624
ipt_bank_route_1,61cfbfb,route,-111.9,-627.1,-0.4,0,14,2763
ipt_bank_route_2,61cfbfb,final,-134.1,-368.2,-12.8,0,0,2795
ipt_bank_signoff_1,61cfbfb,signoff,-145.8,,-7.0,0,0,2795
bled_ipt_cts_1,ac12833,cts,-68.4,-63049.2,15.0,2017,,
bled_ipt_place_2,2baed03,place,-4.9,-24.8,,438,,96942
ipt_bank_route_3,2baed03,final,-25.1,-79.2,1.1,0,0,2844
ipt_bank_signoff_2,2baed03,signoff,-25.1,,5.5,0,0,2844
bled_ipt_cts_2,8693598,grt,0.35,,15.0,5,,
ipt_bank_route_4,9d9da36,final,-42.9,-3223.6,6.4,0,0,2879
ipt_bank_signoff_3,9d9da36,signoff,-20.9,,-1.4,0,0,2879
bled_ipt_grt_1_run6,0238529,grt,-134.8,,15.0,15,,
bled_ipt_grt_1_run7a,0238529,grt,0.09,,15.0,14,,
bled_ipt_grt_1_run7b,0238529,grt,0.20,,15.0,17,,
bled_ipt_grt_1_run8,4e030c9,grt,0.22,0.0,15.0,0,,96971
ipt_bank_eco_1,9d9da36,final,-16.4,,4.0,0,0,
bled_ipt_route_1,4e030c9,route,,,,0,53489,
bled_ipt_route_2,3238643,route,-163.3,,15.0,0,2417,96995
ipt_bank_eco_2,e38ee2f,final,-11.4,-32.5,-0.26,0,0,2881.6
bled_ipt_route_3,0ee8288,route,,,,0,1790,
ipt_bank_signoff_5,e2dbbdc,signoff,-11.4,-32.5,-0.26,0,0,2882
bled_ipt_route_4,e2dbbdc,final,,,,0,2589,6613
bled_ipt_signoff_2,e2dbbdc,signoff,-116.3,-3883,5.6,0,2589,6613
bled_ipt_place_3,0e16a62,place,,,,,,
bled_ipt_grt_2,0e16a62,grt,-65.8,-73.1,15.0,0,,
bled_ipt_route_5,0e16a62,route,,,,0,16,
bled_ipt_route_6,aed1189,final,-80.1,-184.8,15.0,0,0,
bled_ipt_signoff_3,aed1189,signoff,-74.6,-11850,-0.30,0,0,
ipt_bank_cts_5,e2a496e,cts,-13.6,-212.3,12.5,,,
ipt_bank_route_5,e2a496e,final,-28.0,-546.2,9.8,0,0,
ipt_bank_eco_3,e2a496e,final,9.5,0.0,11.0,0,0,2839
ipt_bank_signoff_6,e2a496e,signoff,9.9,0.0,11.0,0,0,2839
ipt_bank_eco_4,e2a496e,route,,,,0,35,
ipt_bank_route_6,03feeb9,final,-20.0,-123.4,7.9,0,0,
ipt_bank_eco_5,03feeb9,final,-7.8,-15.5,11.3,0,0,
ipt_bank_eco_6,648cd44,final,8.3,0.0,12.3,0,0,2824
ipt_bank_signoff_7,648cd44,signoff,1.2,0.0,9.1,0,0,2824
bled_ipt_eco_1,c5557a8,final,-69.6,-1327.2,-15.0,0,0,
bled_ipt_signoff_4,c5557a8,signoff,-51.2,-1044,-15.0,0,0,7364
bled_ipt_eco_2,7c0d17a,final,-36.7,-430.9,-21.1,0,0,
bled_ipt_eco_3,df0fd39,final,-16.5,,13.1,0,0,
bled_ipt_signoff_6,df0fd39,signoff,-17.2,-42.7,13.1,0,0,7415
bled_ipt_eco_4,aaccdea,final,5.3,0.0,8.5,0,0,
bled_ipt_signoff_7,aaccdea,signoff,2.2,0.0,8.5,0,0,7416
bled_ipt_signoff_8,aaccdea,signoff,2.2,0.0,8.5,0,0,7416
ipt_bank_eco_7,d5742a8,final,12.6,0.0,6.4,0,0,
bled_ipt_onepass_1,d71b5b1,place,-14.3,,,,,
bled_ipt_onepass_1,d71b5b1,grt,,,,0,,
bled_ipt_onepass_1,d71b5b1,route,-82.7,-3561.8,-16.8,0,0,
bled_ipt_onepass_1,d71b5b1,eco,-48.9,-675.7,-40.3,0,0,
bled_ipt_onepass_2,d71b5b1,grt,,,,0,,
bled_ipt_onepass_2,d71b5b1,grt_report,-42.8,-149.1,6.0,,,
bled_ipt_onepass_3,b70f2c1,grt_report,-84.6,-371.3,6.6,0,,
bled_ipt_onepass_4,17823f2,grt_report,-0.3,-0.3,6.8,0,,
ipt_bank_clean_1,10b99ea,signoff,12.6,0.0,6.2,0,0,2823
bled_ipt_onepass_4,17823f2,route,-48.6,-1668.9,-6.3,0,0,
bled_ipt_onepass_4,4dc7ff3,eco,-33.0,-197.2,-30.7,0,0,
bled_ipt_onepass_7,11eb2a1,grt,,,,10,,
bled_ipt_onepass_8,11eb2a1,grt_report,-60.9,-415.1,5.0,0,,
bled_ipt_onepass_9,05f4235,eco,-38.3,-241.1,-0.9,0,0,
bled_ipt_onepass_10,dfc5241,eco,-12.4,-70.4,-0.1,0,0,
bled_ipt_onepass_10,dfc5241,eco2,9.6,0.0,-2.5,0,0,
ipt_bank_clean_2,5f6eb3b,signoff,12.6,0.0,6.2,0,0,2823
bled_ipt_clean_2,5f6eb3b,eco,-0.1,-0.1,-0.2,0,0,
bled_ipt_clean_2,5f6eb3b,eco2,10.5,0.0,10.7,0,0,
bled_ipt_clean_2,5f6eb3b,signoff,10.5,0.0,10.0,0,0,7427
ipt_bank_release_1_0,5c23d44,signoff,12.6,0.0,6.2,0,0,2823
bled_ipt_release_1_0,5c23d44,eco,-0.1,-0.1,-0.2,0,0,
bled_ipt_release_1_0,5c23d44,eco2,10.5,0.0,10.7,0,0,
bled_ipt_release_1_0,5c23d44,signoff,10.5,0.0,10.0,0,0,7427
ipt_bank_mends,f853cd1,signoff,12.7,0.0,4.0,0,0,2830
bled_ipt_mends_1,f853cd1,floorplan,,,,,,
bled_ipt_mends_2,5f0006b,grt,-22.5,-26.3,10.0,0,,
ipt_bank_mends_3,3777c55,signoff,12.7,0.0,4.0,0,0,2830
bled_ipt_mends_3,3777c55,grt,-22.5,-26.3,10.0,0,,
bled_ipt_mends_3,3777c55,eco,2.3,0.0,-14.4,0,0,
bled_ipt_mends_3,3777c55,eco2,9.8,0.0,9.1,0,0,
bled_ipt_mends_3,3777c55,signoff,9.8,0.0,6.1,0,0,7991
