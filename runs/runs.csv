run,date,commit-or-worktree,stage reached,WNS,TNS,hold,overflow,DRC count,area,cells
01-first-placement,2026-12-19,worktree,detailed placement,-0.534,-134.346,-0.293,,,503694,30367
02-scan-enable-multicycle,2026-12-19,worktree,detailed placement,-0.285,-0.836,-20.803,,,501582,30282
03-placement,2026-12-19,worktree,detailed placement,0.159,0.000,-0.286,,,502906,30560
04-clock-tree,2026-12-19,worktree,global routing (stopped),0.058,0.000,0.027,1161,,604914,33971
05-back-gap-blockage,2026-12-20,worktree,global routing,-0.037,-0.037,0.051,0,,607252,34088
07-first-signoff,2026-12-20,worktree (rtl0),GDS and sign-off,-1.088,-2.917,-1.617,0,0,607427,34120
08-extraction-margins,2026-12-20,worktree,GDS and timing sign-off,0.134,0.000,-1.746,0,0,618763,34674
09-clock-power,2026-12-20,worktree,clock tree,0.022,0.000,0.059,,,561471,34121
10-freeze-signoff,2026-12-20,ca56f5a,sign-off (whole run),-0.101,-0.327,-0.074,0,0,631457,35447
11-clock-power-routed,2026-12-20,2e31dc9,GDS and timing sign-off,-0.587,-4.513,,0,,,
12-make-signoff,2026-12-20,6ead5c5,make signoff (whole run),-0.587,-4.513,0.093,0,0,567459,34523
13-review-fixes-eco,2026-12-20,bf44497,make signoff (whole run; eco variant),0.221,0.000,0.071,0,0,608708,37311
15-final-signoff,2026-12-20,b7ca30d,make signoff (whole run; eco variant),-0.263,-0.515,0.049,0,0,608940,37292
17-flow-timing-agreement,2026-12-20,36946a9+954b4b1,GDS and timing sign-off (slack and clocks only),0.330,0.000,-0.018,0,,611649,37497
18-closure-run,2026-12-20,d92431b,make signoff (whole run; eco variant),0.284,0.000,0.084,0,0,621746,38459
19-eco-antenna-fanout,2026-12-20,f6f0e65,post-route repair (stopped),0.295,0.000,0.085,0,,,
20-signed-off,2026-12-20,799ad0e,make signoff (whole run; eco variant; SIGNOFF PASS),0.295,0.000,0.085,0,0,620913,38390
21-shared-ties,2026-12-20,e957dcb,global route,0.045,,0.067,0,,587857,33787
22-scan-order,2026-12-20,615e3b6,routed base variant (sign-off slack and clocks only),0.305,0.000,0.089,0,0,,36694
23-ir-chip-feed,2026-12-20,ccaf3b6,sign-off power and ir on run 20's database,,,,,,,
24-gate-levels-ties,2026-12-20,cffbd59,make signoff (whole run; eco variant; SIGNOFF PASS),0.166,0.000,0.077,0,0,581259,33385
25-merged-capacitance-miss,2026-12-20,af15385,make signoff (whole run; eco variant; SIGNOFF FAIL electrical),0.282,0.000,0.048,0,0,554736,31776
26-release-1-1,2026-12-20,6d6d492,make signoff (whole run; eco variant; SIGNOFF PASS),0.282,0.000,0.046,0,0,554747,31778
27-spare-net-names,2026-12-20,c0024a4,make signoff (whole run; eco variant; SIGNOFF FAIL rtl structure crossings equiv power ir gatesim parasitics),0.369,0.000,0.077,0,0,565512,32475
28-release-1-2,2026-12-20,dac5c69,make signoff (whole run; eco variant; SIGNOFF PASS),0.369,0.000,0.077,0,0,565512,32475
30-fanout-miss,2026-12-20,54f70c3,make signoff (whole run; meco variant on rebuilt release 1.2; SIGNOFF FAIL electrical),0.369,0.000,0.077,0,0,565512,32475
31-release-1-3,2026-12-20,0b480c4,make signoff (whole run; meco variant on rebuilt release 1.2; SIGNOFF PASS),0.369,0.000,0.077,0,0,565512,32475
32-l12-floorplan,2026-12-21,worktree,detailed placement (12-line part; trial cores and the freeze core; one routed trial),0.208,0.000,-0.292,0,,399135,22129
33-l12-clock-and-pins,2026-12-21,worktree,routed (12-line part; clock trials and review fixes),0.170,0.000,0.042,0,0,434549,24367
34-l12-first-signoff,2026-12-21,d218589,make signoff (12-line part; eco variant; SIGNOFF PASS; cell breakdown failed),0.170,0.000,0.042,0,0,434549,24367
35-l12-release-1-0,2026-12-21,3a0edc2,make signoff (12-line part; eco variant; SIGNOFF PASS),0.170,0.000,0.042,0,0,434549,24367
36-l16-releases-rebuilt,2026-12-21,95f6cc8,make release-1.2 and release-1.3 (GDS digests equal) and signoff of the 16-line sources on release 1.3 (SIGNOFF PASS),0.369,0.000,0.077,0,0,565512,32475
37-f160-trials,2026-12-21,worktree,clock tree (160 MHz grade; two placements and two trees; figures of the second placement),-0.210,-0.210,-0.284,0,,527437,30178
38-f160-routed-trial,2026-12-21,worktree,routed (160 MHz grade; variant base routed and extracted; variant skew to global route),-0.303,-1.089,0.083,0,0,,
39-f160-first-signoff,2026-12-21,a50121c,make signoff (160 MHz grade; eco variant; SIGNOFF FAIL on clocks; pins differ from release 1.3),0.051,0.000,0.065,0,0,575346,33184
40-f160-tie-distance,2026-12-21,9fff424,make signoff stopped after detailed placement (tie net 106.8 um),,,,,,,
41-f160-release-1-0,2026-12-21,22ac7f1,make signoff (160 MHz grade; eco variant; SIGNOFF PASS; every project check passed),0.065,0.000,0.061,0,0,575856,33217
42-releases-beside-f160,2026-12-21,a50121c to 3b970e3,make release-1.3 and release-l12-1.0 (GDS digests equal) and signoff of the 16-line sources on release 1.3 (SIGNOFF PASS),0.369,0.000,0.077,0,0,565512,32475
43-path-classes-and-extra-rules,2026-12-21,22ac7f1 (read again),make path-classes and signoff --only drc with the extra rules on run 41's build (no layout made),0.065,,,,0,,
44-f160-rebuild-differs,2026-12-21,e694ede,make signoff stopped in sign-off (GDS digest differs from release 1.0; cause: rebuffer chains removed in memory-address order),0.096,,0.068,,,,
45-shift-views,2026-12-21,22ac7f1 (read again),make views check-views with shift-mode Liberty on run 41's build (no layout made),,,,,,,
46-f160-rebuilds-repeat,2026-12-21,7cd2b1f,make signoff ended by a machine restart in sign-off (27 checks passed; GDS digest 218ac261 as run 47's),0.103,0.000,0.065,,,,
47-f160-rebuilds-repeat,2026-12-21,7cd2b1f,make place final eco (GDS digest 218ac261 as run 46's),0.103,0.000,0.065,,,,
48-f160-release-1-1,2026-12-21,da68f5e,make signoff (160 MHz grade; eco variant; SIGNOFF PASS; every project check passed; GDS digest 218ac261 as runs 46 and 47),0.103,0.000,0.060,0,0,575724,33214
49-releases-beside-f160-1-1,2026-12-21,7cd6b87 (releases from 0b480c4 and 3a0edc2),make release-1.3 and release-l12-1.0 (GDS digests equal) and signoff of the 16-line sources on release 1.3 (SIGNOFF PASS),0.369,0.000,0.077,0,0,565512,32475
50-reset-clear-trials,2026-12-22,worktree,clock tree (160 MHz grade; reset clears timed in the flow; figures of the last trial's tree on the flow's estimate),-0.498,-3.132,,,,,
51-release-1-4,2026-12-22,e2c74d7,make signoff (16-line part; eco variant; SIGNOFF PASS; every project check passed),0.230,0.000,0.059,0,0,578552,33333
51-l12-release-1-1,2026-12-22,e2c74d7,make signoff (12-line part; eco variant; SIGNOFF PASS; reset clear check passed on a rerun after its script was mended),0.349,0.000,0.028,0,0,442431,24835
51-f160-release-1-2,2026-12-22,e2c74d7,make signoff (160 MHz grade; eco variant; SIGNOFF PASS; every project check passed; built again from the start after the spare step was mended),0.098,0.000,0.052,0,0,590469,34160
52-function-checks,2026-12-22,5f6b523,signoff --only lock design bench coverage mutants (all three parts; PASS; coverage 100%),,,,,,,
53-releases-rebuilt,2026-12-22,4ed5246,make place final eco and check-release (all three parts; GDS digests equal run 51's),0.098,0.000,0.028,0,,,
55-releases-judged,2026-12-22,e363fe0 (run 51's layouts),signoff --release on each part (SIGNOFF PASS; record 20 of 20),0.098,0.000,0.028,0,0,,
58-release-1-5,2026-12-22,797059f,make signoff (16-line part; eco variant; 28 passed; failed design on 13 bench runs; project checks not run),0.310,0.000,0.040,0,,,
58-l12-release-1-2,2026-12-22,797059f,make signoff (12-line part; 28 passed; failed design on 13 bench runs; path-classes script stopped on the macro count),0.301,0.000,0.115,0,,,
58-f160-release-1-3,2026-12-22,797059f,make signoff (160 MHz grade; eco round 1 met setup +0.066; sign-off stopped unfinished),0.066,0.000,0.053,,,,
59-release-1-5,2026-12-22,cf5f2c3 (flow at d363688),make signoff (16-line part; SIGNOFF PASS 29; project check_ties failed by 1.5 um),0.257,0.000,0.081,0,0,,
59-l12-release-1-2,2026-12-22,cf5f2c3 (flow at d363688),make signoff (12-line part; SIGNOFF FAIL parasitics on one net; quarter load 40.4%),0.412,0.000,0.102,0,0,,
59-f160-release-1-3,2026-12-22,cf5f2c3,make signoff (160 MHz grade; SIGNOFF FAIL slack after three ECO rounds),-0.245,,0.085,0,0,,
60-release-1-5,2026-12-23,5da45dc,make signoff (16-line part; SIGNOFF FAIL slack -0.034 ns at u_port.stall; every project check passed),-0.034,,0.074,0,0,598643,34798
60-l12-release-1-2,2026-12-23,5da45dc,make signoff (12-line part; SIGNOFF PASS 29; quarter load 40.2% against 40%),0.358,0.000,0.033,0,0,,25978
60-f160-release-1-3,2026-12-23,5da45dc,make signoff (160 MHz grade; SIGNOFF PASS 29; every project check and the pin comparison passed; release 1.3),0.159,0.000,0.079,0,0,,35940
61-release-1-6,2026-12-23,91b8400 (testbench of d6977d4 from the 16-line part's sign-off on),make signoff (16-line part; SIGNOFF FAIL: nothing under its pending slack row; every project check passed),0.388,0.000,0.094,0,0,599100,34867
61-l12-release-1-3,2026-12-23,91b8400,make signoff (12-line part; SIGNOFF PASS 29 with the bench lines of 91b8400; quarter load 39.5%; every project check passed),0.449,0.000,0.074,0,0,456585,25914
61-f160-release-1-4,2026-12-23,91b8400 (testbench of d6977d4),make signoff (160 MHz grade; SIGNOFF PASS 29; every project check and the pin comparison passed),0.239,0.000,0.101,0,0,613804,35888
62-release-1-6,2026-12-23,b318256,make signoff (16-line part; SIGNOFF PASS 29; every project check and the pin comparison passed; release 1.6),0.388,0.000,0.094,0,0,599100,34867
62-l12-release-1-3,2026-12-23,b318256,make signoff (12-line part; SIGNOFF PASS 29; every project check passed; quarter load 39.5%; release 1.3),0.449,0.000,0.074,0,0,456585,25914
62-f160-release-1-4,2026-12-23,b318256,make signoff (160 MHz grade; SIGNOFF PASS 29; every project check and the pin comparison passed; release 1.4),0.239,0.000,0.101,0,0,613804,35888
63,2026-12-26,8b95f87,make signoff stopped: 12-line part at the clock tree (offer_target 0.330 ns late with no delay cell behind its gate); the other parts were stopped with it,,,,,,,
64-release-1-7,2026-12-26,d63143f,make signoff (16-line part; SIGNOFF PASS 29; every project check and the pin comparison passed),0.370,0.000,0.050,0,0,598868,34904
64-l12-release-1-4,2026-12-26,d63143f,make signoff (12-line part; SIGNOFF PASS 29; every project check passed; quarter load 39.7%),0.228,0.000,0.056,0,0,459506,26219
64-f160-release-1-5,2026-12-26,d63143f,make signoff stopped in the ECO stage (RSZ-0074 in round 3; round 1 at setup +0.153 hold +0.021); with 8ca6104's ECO in the same tree: SIGNOFF PASS 29 and every project check (bench of a1592c5),0.153,0.000,0.019,0,0,615298,36022
65-release-1-7,2026-12-26,8ca6104,make signoff (16-line part; SIGNOFF PASS 29; every project check and the pin comparison passed; release 1.7),0.370,0.000,0.050,0,0,598868,34904
65-l12-release-1-4,2026-12-26,8ca6104,make signoff (12-line part; SIGNOFF PASS 29; every project check passed; quarter load 39.7%; release 1.4),0.228,0.000,0.056,0,0,459506,26219
65-f160-release-1-5,2026-12-26,8ca6104,make signoff (160 MHz grade; SIGNOFF PASS 29; every project check and the pin comparison passed; release 1.5),0.153,0.000,0.019,0,0,615298,36022
