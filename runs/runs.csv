level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
gre_tile,trial_place,4_place,98.4,0,,,,1665.2,ef313f7
gre_gather,trial_place,4_place,215.8,0,,,,4253.2,ef313f7
giau_gre,trial_place,4_place,-1302.1,-1081945,,,,2837.4,ef313f7
