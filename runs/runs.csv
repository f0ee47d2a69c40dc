run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
taps6-place,ics_path,670213f+TAPS6,place,1.029,0,,,,206349,13187,first placement at TAPS 6 (synthesis 11847 cells)
taps12-place,ics_path,670213f,place,0.835,0,,,,367431,23774,first placement at TAPS 12 (synthesis 21488 cells)
place-a48d0b2,ics_path,a48d0b2,place,1.023,0,,,,206349,13212,CI clone; utilization 52.0% at floorplan and 54.3% placed; side 749.28 um
place-a48d0b2,ics_top,a48d0b2,place,0.694,0,,,,,22485,CI clone; partitions by placed views; die 2409.12 x 1606.08 um
flat-place-a48d0b2,flat,a48d0b2,place,0.695,0,,,,,75333,four partitions and the top linked flat; crossbar +1.116 ns
ics_path-1,ics_path,83dea0c,final,1.163,0,0.115,0,0,264064,14624,first pass to GDS with timing and layout sign-off only; the SRAM early-clock buffer shared its net's name and failed parasitics power and ir
ics_path-2,ics_path,0768ed0,signoff,1.163,0,0.115,0,0,264064,14624,first whole sign-off; FAIL on mutants (67% from the bench) and record (no row); layout timing and decks pass; ECO added 230 hold buffers
ics_path-3,ics_path,2619edc,signoff,1.163,0,0.094,0,0,262453,14402,ECO pads hold misses only (8 cells); FAIL on record alone with mutants open; IR 0.143% fed at the top's TopMetal2 crossings
ics_top-1,ics_top,f3460fa,route,-0.543,-1.281,0.136,0,0,,24335,scratch route trials; the partition's global-route cuts overflowed by 8535 and the kit's TopMetal1 pitch left 1151 router markers; both cleared
ics_top-2,ics_top,0274e8a,final,-0.673,-3.679,0.101,0,0,,24049,first pass to GDS; solver paths across the residual SRAMs lost 0.7 ns in detailed routing and the ECO gained nothing; sign-off stopped when the partition was rebuilt
ics_top-3,ics_top,e7b3e50,signoff,0.588,0,0.094,0,0,405364,24413,first whole sign-off; FAIL on structure crossings levels and record with mutants open; flat clock 2.402 ns insertion and 0.609 ns skew
release-1,ics_path,3cb55a8,signoff,1.163,0,0.094,0,0,262453,14402,clean clone; make signoff; OPEN with recorded figures (mutants 23/30); IR 0.14%; EM fails on an assumed derating
release-1,ics_top,3cb55a8,signoff,0.588,0,0.094,0,0,405364,24413,clean clone; make signoff; flat +0.588 setup +0.089 hold; insertion 2.402 skew 0.609; IR 0.76%; mutants 24/30
em-1-path,ics_path,e1a488e+trial,ir,,,,0,0,,,strap pitch 33.6 um a rail; fed at the top's TopVia2 arrays over u_path_01; IR 0.08%; EM 77.0% PASS; not committed because trial D failed
em-1-top-a,ics_top,e1a488e+trial,ir,,,,0,0,,,middle straps 4.8 um at 33.6 um and two margin pairs; EM FAIL 129.8% (21 items); full-width rows under u_path_11 at 119%
em-1-top-b,ics_top,e1a488e+trial,ir,,,,0,0,,,A with stubs under the south partitions and a VSS TopMetal2 strap; EM FAIL 147.8% (16 items) at the clock root; 122 Metal1 rows over 37 uA against 423
em-1-top-c,ics_top,e1a488e+trial,route,,,,419,,,,middle straps 2.4 um at 16.8 um; TopMetal1 resources 13192 against 31464; stopped at global route
em-1-top-d,ics_top,e1a488e+trial,route,,,,0,497,,,committed top grid with the 33.6 um partition; 297 TopMetal1 shorts between signal nets; stopped after detailed route
em-1-feed,ics_path,770ec88,ir,,,,,,,,committed layouts fed at the top's TopVia2 arrays over u_path_01; IR 0.13% VDD 0.14% VSS; EM 106.9% FAIL as before
release-2,ics_path,9f37f7b,signoff,1.163,0,0.094,0,0,262453,14402,clean clone; make signoff; OPEN (28 passed; mutants open); IR 0.144% fed at the top's TopVia2 arrays
release-2,ics_top,9f37f7b,signoff,0.588,0,0.094,0,0,405364,24413,clean clone; make signoff; OPEN (29 passed; mutants and levels open); all own checks pass but electromigration
release-3,ics_path,25f5f22,signoff,1.163,0,0.094,0,0,262453,14402,clean clone; make signoff and make handoff; OPEN (28 passed; mutants open)
release-3,ics_top,25f5f22,signoff,0.588,0,0.094,0,0,405364,24413,clean clone; make signoff and make handoff; OPEN (29 passed; mutants and levels open)
em-2-d,ics_top,d5e0637+trial,route,,,,0,497,,,33.6 um partition with the committed flow; trial D of em-1 repeated; global route left its tracks (20.1% of the wire off them); 297 TopMetal1 shorts over the middle-column SRAMs
em-2-e1,ics_top,d5e0637+trial,route,,,,0,0,,,33.6 um abstract with the 67.2 um partition's timing views; top netlist as at 67.2 um; routes clean
em-2-e2,ics_top,d5e0637+trial,route,,,,0,497,,,67.2 um abstract with the 33.6 um partition's timing views; same netlist and markers as em-2-d; the abstract is not the cause
em-2-k,ics_top,d5e0637+trial,route,,,,0,0,,,scratch; em-2-d placement with the global route kept on its tracks; detailed route ends with no violation and 0.1% of the wire off the tracks
em-2-a,ics_top,d5e0637+trial,grt,,,,6,,,,scratch; em-2-k with TopMetal1 capacity cut by 5 to 30% (4 at 40%); overflow at the SRAMs' pin edges; stopped at global route
em-2-t,ics_top,d5e0637+trial,route,,,,0,227,,,scratch; seven TopMetal1 tracks in each 33.6 um strap period in step with the straps; 146 TopMetal1 shorts; not taken
em-2-f1,ics_top,6908be1+trial,signoff,-0.461,-0.461,0.072,0,0,,24353,global route on the tracks through the whole flow with the 33.6 um partition; routing PASS; slack FAIL on one path lengthened 1.1 ns by detailed routing; the ECO setup repair changed nothing
em-2-r,ics_top,6908be1+trial,route,-0.730,,,0,0,,,scratch; em-2-f1 with the late paths' nets routed first in detailed routing; 10 ends late (em-2-f1 -0.628 ns there); not taken
em-2-q,ics_top,6908be1+trial,eco,0.216,0,,0,0,,,scratch; em-2-f1 with the router's own routed repair in place of the ECO; closes but needs a command outside OpenROAD; not taken
em-2-l,ics_top,6908be1+trial,eco,0.467,0,,0,0,,24653,scratch; em-2-f1 with the ECO locking only the unchanged cells and only around legalization; 172 cells resized
em-2,ics_path,ae32481,ir,0.964,0,0.096,0,0,,14345,signoff power ir routing slack; straps at 33.6 um a rail; IR 0.076% VDD 0.073% VSS fed at 154 and 176 points; EM 77.0% PASS
em-2,ics_top,ae32481,signoff,0.734,0,0.097,0,0,,24511,signoff routing and slack only; global route on the tracks and the new ECO lock; 0 router markers; 0.1% of the wire off the tracks
em-3-1,ics_top,d5e0637+trial,ir,0.209,0,0.102,0,0,,25904,trees and tap roots of buf_8 at most; margin strap pairs; column-end straps; EM 10 items worst 153.6% FAIL
em-3-2,ics_top,d5e0637+trial,ir,0.359,0,0.103,0,0,,,middle-column straps at 33.6 um; EM 4 items worst 135.4% FAIL (flip-flops in unfed south rows)
em-3-3,ics_top,d5e0637+trial,ir,0.456,0,0.105,0,0,,,soft blockages over the rows beside the partitions; EM 8 items worst 138.9% FAIL (abutting latency pads)
em-3-4,ics_top,d5e0637+trial,ir,-0.390,-4.636,0.102,0,0,,24856,latency pads two rows apart; EM 2 items worst 104.6% FAIL; ECO resized nothing
em-3-5,ics_top,d5e0637+trial,ir,0.506,0,0.101,0,0,,,ECO locks only unchanged cells; second ECO round; EM 3 items worst 112.8% FAIL
em-3-6,ics_top,d5e0637+trial,final,0.508,0,0.109,0,0,,,trees of buf_4 at most; insertion 4.927 ns over 4.6; not judged
em-3-7,ics_top,1ea0c5e,ir,0.503,0,0.100,0,0,,,global route on the tracks; EM 5 items worst 120.0% FAIL (neighbouring tree buf_8)
em-3-8,ics_top,1ea0c5e+trial,route,,,,0,0,,,tree buf_8 kept off shared rails; detailed route left 1 antenna violation; stopped
em-3-9,ics_top,6ea431d+trial,ir,0.502,0,0.102,0,0,,,trial 8 with the 33.6 um partition; EM PASS worst 96.8%; partition EM PASS 77.0%
mutants-1,ics_top,ac581f4,mutants,,,,,,,,bench mutants and coverage only; 26 of 30 caught (15 of 20 in control); lines 99.1% and branches 97.8%; PASS with the empty pending row removed
mutants-1,ics_path,ac581f4,mutants,,,,,,,,bench mutants and coverage only; 24 of 30 caught (16 of 20 in control); OPEN on its pending row
em-3-9full,ics_top,8da4fbe+trial,signoff,0.098,0,0.098,0,0,,,whole sign-off of trial 9 with the partitions' current; EM 5 items worst 131.6% FAIL; clocks FAIL 155 ps slew on 2 pins
em-3-10,ics_top,8da4fbe+trial,ir,0.094,0,0.103,0,0,,,clock leaves of at most 80 um; levels power ir with the partitions' current; EM 6 items worst 120.4% FAIL; skew 0.646 ns
em-3-11,ics_top,8da4fbe+trial,ir,0.154,0,0.102,0,0,,,TopMetal2 crossings 16 um at 67.2 um; EM 1 item 103.9% FAIL; partition EM 76.5% PASS
em-3-12,ics_top,4612ef0,ir,0.164,0,0.103,0,0,,,TopMetal2 crossings 20 um at 67.2 um; EM PASS worst 99.9%
em-2-signoff,ics_path,ae32481,signoff,0.964,0,0.096,0,0,262128,14345,make signoff on the em-2 build; FAIL on record alone (setup recorded as 1.163) with mutants open; drc lvs antenna pass; IR 0.076%; EM 77.0% PASS
em-2-signoff,ics_top,ae32481,signoff,0.734,0,0.097,0,0,405691,24511,make signoff on the em-2 build; FAIL on levels and record (setup recorded as 0.588) with mutants open; flat +0.733 setup +0.056 hold; IR 0.69%; EM FAIL 182.6% (31 items) in the lowest full-width rows
release-4,ics_path,4612ef0,signoff,0.964,0,0.096,0,0,262128,14345,clean clone; make signoff reports handoff; OPEN (28 passed; mutants open 24 of 30); EM 76.5% PASS; IR 0.075%
release-4,ics_top,4612ef0,signoff,0.175,0,0.093,0,0,433469,26822,clean clone; make signoff reports handoff; OPEN (29 passed; levels open); EM 99.9% PASS; IR 0.789%; both levels 1.077% at 1.25x; --release at 6897c96 FAIL on mutants and levels alone
release-5,ics_path,a5a2d44,signoff,0.964,0,0.096,0,0,262128,14345,clean clone; make signoff reports handoff; PASS (29 passed); EM 78.0% PASS; IR 0.084%; --release PASS
release-5,ics_top,a5a2d44,signoff,0.175,0,0.093,0,0,433469,26822,clean clone; make signoff reports handoff; PASS (30 passed); flat +0.174 setup +0.093 hold; IR 0.814%; both levels 1.118% at 1.25x; EM FAIL 100.6% (1 item); --release PASS
em-4-m,ics_top,daf53c1,signoff,0.499,0,0.101,164,0,,25206,trial M in a clean clone; six cuts a level; PASS both levels; EM 81.3% PASS; trunk check FAIL (rule given up on 81 um in global route); reverted
em-4-p4,ics_top,daf53c1+trial,final,0.527,0,,16,0,,25630,six cuts with two-cut areas on the trunk's path; no rule given up; trunk PASS; EM FAIL 131.7% (108 items) on the south margin rail
em-4-p5,ics_top,daf53c1+trial,final,0.700,0,,11,0,,26721,P4 with the column area above the south margin; trunk PASS; EM FAIL 145.7% (15 items) on new cells
em-4-p7,ics_top,daf53c1+trial,route,-1.574,,,1,,,,two-cut areas in the strips beside the lowest SRAM only; repair at global route did not converge in eight rounds; stopped
decks-1,ics_top,a5a2d44,gds,,,,,,,,stricter antenna reading 0 markers; density: minimum densities only (99 markers) left to the chip's fill
decks-1,ics_path,a5a2d44,gds,,,,,,,,stricter antenna reading 0 markers; density: minimum densities only (8 markers) left to the chip's fill
em-4-mx,ics_top,daf53c1+trial,final,0.505,0,,164,0,,25205,trial M with the trunk and H nets routed first and length-bounded by the router's own setting; six clock nets still gave up their rule; trunk FAIL
release-6,ics_path,3ac8d0e,signoff,0.964,0,0.096,0,0,262128,14345,clean clone; make signoff reports handoff and the kit deck checks; PASS (29 passed); same layout and figures as release-5; --release PASS; strict antenna 0 markers; density minimums left to fill
release-6,ics_top,3ac8d0e,signoff,0.175,0,0.093,0,0,433469,26822,clean clone; same GDS checksum as release 1.0; PASS (30 passed); EM FAIL 100.6% (1 item) as release-5; --release PASS; strict antenna 0 markers; density minimums left to fill
em-4-p8,ics_top,daf53c1+trial,route,-0.822,,,1,,,,P6 with later repair rounds taken back unless they raise the worst slack; best of eight rounds -0.822; stopped
em-4-x,ics_top,a5a2d44+trial,final,-0.004,-0.005,,0,0,,26335,TopMetal2 crossings of 10 um at 33.6 um; placement and global route unchanged; EM FAIL 100.2% (1 item); final setup short by 0.004
em-5,ics_top,a77fdb3,signoff,,,,,,,,check-em on the release-6 runs; solve with the kit's abstracts equals the drop run's currents; each supply pin as its rail: PASS 92.2% (south margin VSS rail); drop run's own currents 100.6% recorded; partition 54.0% (78.0% recorded)
release-7,ics_path,a77fdb3,signoff,0.964,0,0.096,0,0,262128,14345,clean clone; make signoff and reports; PASS (29 passed); same layout and figures as release-6; EM PASS 54.0% with each supply pin as its rail
release-7,ics_top,a77fdb3,signoff,0.175,0,0.093,0,0,433469,26822,clean clone; make signoff 0 steps failed; same GDS checksum as release 1.0; PASS (30 passed); EM PASS 92.2% with each supply pin as its rail (100.6% on the drop run's currents recorded; tool item em-top)
eco-rx-clip-1-t1,ics_top_rx_clip,8fab034 (earlier scripts),final,-0.208,-0.208,0.106,,0,,26870,receive clip ECO; cells at the centre of what they join; whole design routed; 48 cells added; 577 nets changed; flow report
eco-rx-clip-1-t2,ics_top_rx_clip,8fab034 (earlier scripts),final,-1.159,-1.549,0.105,,0,,26878,repair on placement estimates (8 buffers); whole design routed; 750 nets changed; flow report
eco-rx-clip-1-t3,ics_top_rx_clip,8fab034 (earlier scripts),final,-3.229,-4.024,0.104,,0,,26878,touched nets routed with the rest held; 174 nets changed; set path unbuffered; flow report
eco-rx-clip-1-t4,ics_top_rx_clip,8fab034 (earlier scripts),final,-0.761,-0.977,0.102,,0,,26910,400 um wire bound and setup repair (40 buffers); touched nets routed; 282 nets; 88 cells added; flow report
eco-rx-clip-1-t5,ics_top_rx_clip,8fab034,final,-5.912,-155.499,0.103,,0,,26912,status cells gathered; 42 buffers; touched nets routed; 254 nets; crossing nets detoured; 90 cells added; flow report
eco-rx-clip-1-t6,ics_top_rx_clip,8fab034 (route step of t1),final,0.226,0,0.105,,0,,26912,as t5 with the whole design routed; 1071 nets changed; 90 cells added; two nets at 0.30 and 0.32 pF; flow report
eco-rx-clip-1-t7,ics_top_rx_clip,d96d74b,signoff,0.174,0,0.093,,0,434510,26901,registers at their port registers; spans clear of Metal1/Metal2 wires; repair shifts undone; 79 cells added; 262 release 1.0 nets and 79 new routed again; sign-off passed all but the bench's reset run
release-8,ics_path,89b9df0,signoff,0.964,0,0.096,0,0,262128,14345,clean clone; make signoff of three configurations 0 steps failed; PASS (29 passed); same layout and figures as release-7; --release PASS at 59a0e53
release-8,ics_top,89b9df0,signoff,0.175,0,0.093,0,0,433469,26822,clean clone; same GDS checksum as release 1.0; PASS (30 passed); EM PASS 92.2% (100.6% on the drop run's currents recorded; tool item em-top); --release PASS at 59a0e53
release-8,ics_top_rx_clip,89b9df0,signoff,0.174,0,0.093,0,0,434511,26901,clean clone; ECO on the release 1.0 top (79 cells added, 0 moved, 340 nets routed again); PASS (31 passed; goals and frozen pass); EM PASS 92.2% (100.7% recorded); IR 1.119% at 1.25x; --release PASS (32 passed) at 59a0e53; strict antenna 0 markers; density minimums left to fill
spares-1-t1,ics_top,working tree after 05bca0a,grt,,,,0,,,,first spare stage; groups legalized where packed; rows sampled by list order; north port registers left out of reach
spares-1-t2,ics_top,working tree after 05bca0a,grt,0.631,0,0.299,587,,,,rows sampled by height; pclk groups at the APB port registers; overflow at the west channel mouth
spares-1-t3,ics_top,working tree after 05bca0a,grt,0.428,0,0.320,288,,,,no group at the channels' margin ends; still at the west mouth
spares-1-t4,ics_top,working tree after 05bca0a,cts,,,,,,,,groups fixed through incremental placement; a trunk buffer stood on a fixed group and legalization stopped
spares-1-t5,ics_top,working tree after 05bca0a,grt,-0.086,-0.086,0.302,2,,,,groups freed after incremental placement; two tracks over at the west mouth
spares-1-t6,ics_top,working tree after 05bca0a,grt,-0.701,,0.340,120,,,,margin rows at the mouths at 50% density; port cells spread farther; dropped
spares-1-t7,ics_top,9d5d0cd,final,0.642,0,0.055,0,0,,26171,no group within 100 um of a mouth in the margins; sign-off timing; flat skew 0.882 ns (fail); south-row groups slid apart
spares-1-t8,ics_top,working tree after 9d5d0cd,grt,0.836,0,0.261,4,,,,groups fixed throughout; each SRAM padded on its own (150 pads); partition SRAM advance 0.25 ns
spares-1-t9,ics_top,working tree after 9d5d0cd,grt,-1.357,-1.357,0.350,2,,,,one SRAM group again; top SRAM early 0.2 ns
spares-1-t10,ics_top,working tree after 9d5d0cd,grt,-1.357,-1.357,0.350,2,,,,global router allowed 150 rounds; stalled at 6 tracks and ended at 2
spares-1-t11,ics_top,8e738f3,final,0.593,0,0.087,0,0,434023,26752,groups fixed only in the south rows; sign-off timing; flat skew 0.541 ns; spare check passes
spares-1-t11,ics_path,8e738f3,final,0.985,0,0.098,0,0,263990,14036,partition SRAM advance 0.25 ns; 21 groups; sign-off timing
release-9-cc55698,ics_path,cc55698,signoff,0.985,0,0.098,0,0,263990,14036,clean clone; make signoff 0 steps failed; PASS (29 passed); 294 spare cells (13742 without); EM 81.2% (91.4% on drop-run currents); same GDS and DEF as the working build of 8e738f3
release-9-cc55698,ics_top,cc55698,signoff,0.593,0,0.087,0,0,434023,26752,superseded: the top pins had moved from their release 1.0 places; clean clone; PASS (30 passed); skew 0.541 ns insertion 3.520 ns; 966 spare cells (25786 without); EM 84.6% (106.0% recorded; tool item em-top); IR 1.067% at 1.25x; spare check and self-test pass
spares-1-t12,ics_top,173a99f,final,0.476,0,0.089,0,0,,26385,top pins held at their release 1.0 places; sign-off timing; skew 0.533 ns insertion 3.643 ns; one spare flop sized up by repair
spares-1-t13,ics_top,working tree after 173a99f,grt,,,,2,,,,spare flops dont_touch after the tree; the partition changed and the top overflowed at global route; dropped
eco-out-range-1-t1,ics_top_out_range,0ddb333 (earlier gate list),final,0.458,0,0.102,,0,,26385,range flags from spares; sets as NAND2 of the load net; 93 nets routed (59 touched); load net driver slowed; flow report
eco-out-range-1-t2,ics_top_out_range,0ddb333 (earlier gate list),final,0.499,0,0.102,,0,,26385,load net through an inverter and buffer; 98 nets routed; four pins without a free Via1 site; flow report
eco-out-range-1-t3,ics_top_out_range,0ddb333,final,0.489,0,0.102,,0,,26385,range tests of 017 and 019 as OAI21 with NAND2; 61 nets in one pass; sign-off slew 2.89 ns at spare_018_aoi21/A2; flow report
eco-out-range-1-t4,ics_top_out_range,c6b2696,signoff,0.469,0,0.089,,0,,26385,buffer after 019's OAI21; 72 nets routed; sign-off logic timing layout passed (try-or-4); 0 cells added moved resized; nets_rerouted 69
release-10-87e28bb,ics_top_out_range,87e28bb,signoff,0.469,0,0.089,,0,429793,26385,clean clone; SIGNOFF PASS (31 passed); make signoff 2 steps failed: floorplan and scan shift of the ECO top had no chain list; not the release
release-10,ics_path,a329f0a,signoff,0.985,0,0.098,,0,263990,14036,clean clone; release 2.0 partition to the bit; PASS (29 passed); release bars PASS (30 passed)
release-10,ics_top,a329f0a,signoff,0.476,0,0.089,,0,429793,26385,clean clone; release 2.0 top to the bit; PASS (30 passed); release bars PASS (31 passed)
release-10,ics_top_out_range,a329f0a,signoff,0.469,0,0.089,,0,429793,26385,release 2.1 metal-only ECO; make signoff 0 steps failed; PASS (31 passed); release bars PASS (32 passed); 0 cells added removed resized moved; nets_rerouted 69; flat +0.482/+0.006; EM 89.6%; IR 1.134%; 29 spare and revision cells used
reset-views-1-t1,ics_top,ea14734,final,0.505,0,0.101,0,0,,27503,release 3.0 RTL on the release 2.0 flow; sign-off logic layout timing passed (x-top1); EM 108.7% on the south rows' VSS rail (without partition current)
reset-views-1-t2,ics_top,working tree after 2185ebc,final,0.477,0,0.101,0,0,,27709,tree buf_8 far from every strap pulled to the nearest; EM 116.4% at the middle column's east edge
reset-views-1-t3,ics_top,working tree after 2185ebc,final,0.518,0,0.102,0,0,,28007,pulled past the strap; legalization put one back on a shared rail; EM 125.1%
reset-views-1-t4,ics_top,working tree after 2185ebc,final,0.437,0,0.102,0,0,,28363,legalized before the spread; EM 88.0% with partitions; second ECO added 1592 buffers; over the 28000 cell limit
reset-views-1-t5,ics_top,1974f94,final,0.493,0,0.102,0,0,,26771,second ECO only on real setup misses; EM 84.0% with partitions (133.07 mW)
release-11-a2138f6,ics_top,a2138f6,signoff,0.553,0,0.105,0,0,431390,26771,clean clone; make signoff 2 steps failed: mutants 25 of 30 (top 10 no longer caught) and BIST on the netlists (settings monitor); not the release
release-11,ics_path,c2f5401,signoff,0.985,0,0.098,0,0,263990,14036,clean clone; release 2.0 partition to the bit; PASS (29 passed); release bars PASS (30 passed)
release-11,ics_top,c2f5401,signoff,0.553,0,0.105,0,0,431390,26771,release 3.0 new top; make signoff 0 steps failed; PASS (30 passed); release bars PASS (31 passed); flat +0.553/+0.098; EM 84.0%; IR 0.992%; handoff-check FAIL 10.9 ps
release-12,ics_path,58657c3,signoff,0.985,0,0.098,0,0,263990,14036,clean clone; release 2.0 partition to the bit; PASS (29 passed); release bars PASS (30 passed)
release-12,ics_top,58657c3,signoff,0.553,0,0.105,0,0,431390,26771,release 3.0.1: supply bus rails 6 um apart; make signoff 0 steps failed; PASS (30 passed); release bars PASS (31 passed); wide-line space 0 markers (6 on release 3.0); IR 0.993%; EM 84.0%; handoff-check FAIL 10.9 ps
