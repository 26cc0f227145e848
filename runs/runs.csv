level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
gre_tile,trial_place,4_place,98.4,0,,,,1665.2,ef313f7
gre_gather,trial_place,4_place,215.8,0,,,,4253.2,ef313f7
giau_gre,trial_place,4_place,-1302.1,-1081945,,,,2837.4,ef313f7
giau_gre,eco-trial-base,6_1_grt trial,,,,0,,,worktree
giau_gre,eco-trial-eco,6_1_grt trial,,,,0,,,worktree
gre_tile,tile-1,5_cts,48.0,0,-1.5,,,1816,worktree
gre_tile,tile-1,6_1_grt,7.0,0,11.5,0,,1857,worktree
gre_tile,tile-1,6_route,,,,0,0,1857,worktree
gre_tile,tile-1,6_final,16.7,0,7.4,0,0,1857,worktree
gre_gather,gather-2,5_cts,84.5,0,7.0,,,5086,worktree
gre_gather,gather-3,5_cts,21.5,0,3.6,,,4821,worktree
gre_gather,gather-4,5_cts,67.4,0,3.6,,,4852,worktree
gre_gather,gather-4,6_1_grt,56.4,0,6.0,0,,,worktree
gre_tile,tile-2,5_cts,43.9,0,-6.9,,,,worktree
gre_tile,tile-2,6_1_grt,5.7,0,10.2,0,,,worktree
gre_tile,tile-2,6_route,,,,0,0,1778,worktree
gre_tile,tile-2,6_final,-7.7,-7.7,5.7,0,0,1778,worktree
gre_gather,gather-5,5_cts,25.3,0,8.0,,,4839,worktree
gre_gather,gather-5,6_1_grt,17.9,0,7.6,0,,4851,worktree
giau_gre,top-1,5_cts,21.6,0,-4.8,,,3526,worktree
giau_gre,top-1,6_1_grt,-26.6,-50.0,10.0,0,,3717,worktree
gre_tile,tile-3,6_1_grt,5.7,0,7.1,0,,,worktree
gre_tile,tile-3,6_final,-18.2,-18.2,5.9,0,0,1720,worktree
gre_tile,tile-3,signoff,-25.5,-31.4,7.1,0,0,1720,worktree
gre_gather,gather-5,6_route,,,,0,1,4851,worktree
gre_tile,pass1,6_1_grt,28.8,0,7.8,0,,,de01817
gre_tile,pass1,signoff,58.5,0,6.9,0,0,1703.9,de01817
gre_gather,pass1,6_1_grt,42.6,0,4.3,0,,,de01817
gre_gather,pass1,signoff,68.0,0,5.7,0,1,4745.0,de01817
giau_gre,pass1-eco-trial-base,6_1_grt trial,,,,0,,,de01817
giau_gre,pass1-eco-trial-eco,6_1_grt trial,,,,0,,,de01817
gre_gather,pass2,6_1_grt,40.3,0,7.6,0,,,2e66a0f
gre_gather,pass2,signoff,70.6,0,5.3,0,0,4748.9,2e66a0f
giau_gre,pass2,6_1_grt,-17.7,-17.7,25.1,0,,,2e66a0f
giau_gre,pass2,6_eco,13.4,0,16.7,,0,,2e66a0f
giau_gre,pass2,signoff,50.7,0,16.7,0,0,3794.9,2e66a0f
giau_gre,pass3-slew,6_eco,13.4,0,16.7,,0,,f24278d
giau_gre,pass3-slew,signoff,50.7,0,16.7,0,0,3794.9,f24278d
giau_gre,pass3-dr11-lvt,6_1_grt,34.3,0,25.0,0,,,attempts/clock_trim_lvt.patch
giau_gre,pass3-dr11-lvt,6_eco,13.6,0,12.8,,0,,attempts/clock_trim_lvt.patch
giau_gre,pass3-head,6_1_grt,-8.3,-8.3,25.1,0,,,b5b1da8
giau_gre,pass3-head,6_eco,12.1,0,17.4,,0,,b5b1da8
giau_gre,clean-c511d71,signoff,21.0,0,15.6,0,0,3874.8,c511d71
giau_gre,pass4-balance,6_1_grt,-20.4,-25.3,25.1,0,,,1c1e5a9
giau_gre,pass4-balance,6_eco,13.7,0,19.3,,0,,1c1e5a9
giau_gre,pass4-balance,signoff,27.2,0,19.3,0,0,3897.1,1c1e5a9
giau_gre,pass5-first,6_1_grt,15.5,0,18.0,0,,,6c789f8
giau_gre,pass5-reach,6_1_grt,-18.6,-18.6,25.0,0,,,8664955
giau_gre,pass5-reach,6_eco,25.6,0,12.8,,0,,8664955
giau_gre,pass5-reach,signoff,31.0,0,12.8,0,0,3870.3,8664955
giau_gre,pass5-feedthrough,6_eco,39.7,0,12.8,,0,,39d71c1
giau_gre,pass5-feedthrough,signoff,34.3,0,12.8,0,0,3870.3,39d71c1
gre_tile,clean-211591a,signoff,58.5,0,6.9,0,0,1703.9,211591a
gre_gather,clean-211591a,signoff,70.6,0,5.3,0,0,4748.9,211591a
giau_gre,clean-211591a,signoff,34.3,0,12.8,0,0,3870.3,211591a
giau_gre,eco-first,eco,-1467.3,,14.4,0,1,,5415baf
giau_gre,eco-band-guides,eco,-117.6,-1080.3,12.8,0,20,,worktree
giau_gre,trial-clock-trunk,6_1_grt,16.5,0,16.7,0,,,d5f1abf
gre_tile,clean-d45ab08,signoff,58.5,0,6.9,0,0,1703.9,d45ab08
gre_gather,clean-d45ab08,signoff,70.6,0,5.3,0,0,4748.9,d45ab08
giau_gre,clean-d45ab08,5_cts,85.1,0,12.9,,,,d45ab08
giau_gre,clean-d45ab08,6_1_grt,2.8,0,19.1,0,,,d45ab08
giau_gre,clean-d45ab08,6_eco,24.7,0,-13.1,0,0,,d45ab08
giau_gre,trunk-out-5f043a2,6_1_grt,28.8,0,14.7,0,,,5f043a2
giau_gre,trunk-out-5f043a2,6_eco,66.4,0,1.3,0,0,,5f043a2
giau_gre,trunk-out-5f043a2,signoff,66.5,0,1.3,0,0,3735.1,5f043a2
gre_tile,pass7-0fbf09e,signoff,58.5,0,6.9,0,0,1703.9,0fbf09e
gre_gather,pass7-0fbf09e,signoff,70.6,0,5.3,0,0,4748.9,0fbf09e
giau_gre,pass7-0fbf09e,signoff,66.5,0,1.3,0,0,3735.1,0fbf09e
gre_tile,clean-0d0a56f,signoff,58.5,0,6.9,0,0,1703.9,0d0a56f
gre_gather,clean-0d0a56f,signoff,70.6,0,5.3,0,0,4748.9,0d0a56f
giau_gre,clean-0d0a56f,signoff,66.5,0,1.3,0,0,3735.1,0d0a56f
giau_gre,port-buffer-573,6_1_grt,12.0,0,12.2,0,,,clock_port_buffer.patch
giau_gre,port-buffer-573,6_eco,45.2,0,-2.1,0,0,,clock_port_buffer.patch
giau_gre,port-buffer-586,6_1_grt,23.7,0,25.0,0,,,clock_port_buffer.patch
giau_gre_eco,eco2,eco,-76.5,,1.1,,385,,worktree
giau_gre_eco,eco4,eco,-638.4,,-0.1,0,38,,6586cef
giau_gre_eco,eco5a,eco route round 0 (stopped),,,,0,1814,,f04a22d
giau_gre_eco,eco5b,eco route round 0 (stopped),,,,0,776,,f04a22d
giau_gre_eco,eco6b,eco route round 0 (stopped),,,,0,611,,f71a1b2
giau_gre_eco,eco7,eco route round 0 (stopped),,,,0,1103,,8d41670
giau_gre_eco,eco6,eco round 0,25.8,0,1.7,0,29,,f71a1b2
giau_gre_eco,eco8,eco round 0,25.8,0,1.2,0,2,,9712576
giau_gre_eco,eco9,eco,27.9,0,1.2,0,14,,27f7730
giau_gre_eco,eco10,eco route round 0,,,,0,28,,a59887a
giau_gre_eco,eco11,eco,27.7,0,1.2,0,8,,44a5def
giau_gre_eco,eco12,eco route round 0 (stopped DRT-1231),,,,0,5660,,942e747
giau_gre_eco,eco13,eco route round 1 (stopped in round 2),,,,0,4,,942e747
giau_gre_eco,eco14,eco (rounds 0-1 of 942e747 then resumed),26.3,0,1.1,0,0,,2b2f418
giau_gre_eco,eco15,eco rounds 0-1 (byte for byte eco14; stopped after the cell shift),,,,0,4,,fc5a09f
gre_tile,chain-out,6_eco (PARTITION_LATENCY=0),63.6,0,8.9,0,0,,d372370
gre_gather,chain-out,6_eco (PARTITION_LATENCY=0),72.6,0,2.8,0,0,,d372370
giau_gre,chain-out,5_cts,72.1,0,10.1,,,,d372370
giau_gre,chain-out,6_1_grt before repair (stopped after the balance),10.5,0,-15.4,0,,,d372370
gre_tile,clean-d372370,signoff,58.5,0,6.9,0,0,1703.9,d372370
gre_gather,clean-d372370,signoff,70.6,0,5.3,0,0,4748.9,d372370
giau_gre,clean-d372370,signoff (run by the recipe's command after make's cut),66.4,0,1.3,0,0,3735.1,d372370
giau_gre_eco,clean-d372370,eco (whole run; 6_final.def as eco14),26.3,0,1.1,0,0,,d372370
gre_tile,clean-d42a369,signoff (make signoff; 6_final.def as recorded),58.5,0,6.9,0,0,1703.9,d42a369
gre_gather,clean-d42a369,signoff (make signoff; 6_final.def as recorded),70.6,0,5.3,0,0,4748.9,d42a369
giau_gre,clean-d42a369,signoff (make signoff; 6_final.def as recorded),66.4,0,1.3,0,0,3735.1,d42a369
giau_gre_eco,clean-d42a369,eco (whole run in make signoff; 6_final.def as eco14),26.3,0,1.1,0,0,,d42a369
giau_gre_eco,clean-d42a369,signoff (make signoff),28.8,0,1.1,0,0,3876.6,d42a369
gre_tile,mended-fc1ab6c,signoff (6_final.def as recorded; SIGNOFF PASS),58.5,0,6.9,0,0,1703.9,fc1ab6c
gre_gather,mended-fc1ab6c,signoff (SIGNOFF FAIL: electrical; slew 335 ps on net2701),71.7,0,3.8,0,0,4774.5,fc1ab6c
giau_gre,mended-fc1ab6c,6_1_grt (stopped: GRT-0116 after the clock balance),-59.5,-1739.1,-46.5,,,,fc1ab6c
gre_gather,mended-7bc19cc,signoff (SIGNOFF PASS; 6_final.def ab93ea1c),75.2,0,4.9,0,0,4774.8,a86b1c6
giau_gre,mended-162ecb2,6_1_grt,27.5,0,24.4,0,,,162ecb2
giau_gre,mended-162ecb2,6_final,58.4,0,18.2,0,0,,162ecb2
giau_gre,mended-162ecb2,signoff (SIGNOFF FAIL: structure and rtl settings),88.0,0,18.2,0,0,3803.5,a86b1c6
giau_gre,mended-162ecb2,signoff (SIGNOFF PASS; 6_final.def e5547fc3),88.0,0,18.2,0,0,3803.5,e8b0275
giau_gre,mended-162ecb2,flat timing (FAIL: clk insertion 597.1 ps at SS),58.5,0,5.9,,,,e8b0275
giau_gre_eco,eco-keep-r_data67,revision round 0 (72 markers in a fresh check),,,,,72,,ac512ee
giau_gre_eco,eco-keep-r_data67,revision round 2 (6_final.def 3717d7db; W outputs fail setup),-295.4,-6432.0,9.1,,0,,ac512ee
giau_gre,partition-late-balance,6_1_grt (balance ends at 594.8 ps on the estimate),24.7,0,16.3,0,,,b6d795d
giau_gre,partition-late-balance,6_final (6_final.def ddb0d9cc),94.6,0,15.3,,0,,b6d795d
giau_gre,partition-late-balance,flat timing (PASS: clk insertion 592.3 ps at SS; skew 86.2 SS / 92.9 FF),58.5,0,5.9,,,,b6d795d
giau_gre_eco,eco17-longfirst,revision round 0 (long nets first for every freed net; stopped after 7 of 20 iterations),,,,,1643,,3087776
giau_gre_eco,eco17-hidden,revision round 0 (REVISION_SEE_HELD=0 at 4 threads; stopped after 10 of 20 iterations),,,,,1020,,3087776
giau_gre_eco,eco17-repair,revision round 0 (56 detoured nets routed again on M2 and up; stopped after 11 of 20 iterations),,,,,540,,eb3d658
giau_gre_eco,eco17-control,revision one round (REVISION_DETOUR=1000 REVISION_ROUNDS=1 at 6 threads; W outputs fail setup; 60 nets over 3x span),-418.4,-9137.2,-4.7,,39,,eb3d658
giau_gre_eco,eco17-repair-m4,revision round 0 (56 detoured nets routed again on M4 and up; stopped after 14 of 20 iterations),,,,,274,,0a3fd1e
