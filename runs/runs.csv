run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,note
01_stub_flow,placed,-16.5,-16.5,28.7,0.099,not routed,7820,stub RTL with the real ports and nine macros; first pass of every stage
02_grid_pitch,placed,-16.5,-16.5,28.7,0.099,not routed,7820,stub; M5/M6 straps at 5.4 um and M7 at 10.8 um; static drop 3.53% to 0.78%
03_first_full_rtl,placed,24.2,0.0,22.0,0.099,not routed,13505,full RTL; core 216.00 x 187.38 um; core chains of 855 flops over the 800 limit
05_first_route,signoff,69.9,0.0,9.7,not recorded,0,13944,RTL 0b00f25; first routed layout and whole sign-off; netlist name clash stopped the logic checks; two SRAM clocks 16 ps late
06_schedule_signoff,signoff,133.7,0.0,12.9,1 track on 1 edge,0,13928,RTL 875ed46; SRAM group at 105 ps; whole sign-off recorded; layout checks and project checks pass; bench and configuration entries open
09_bench_and_mutants,bench,n/a,n/a,n/a,n/a,n/a,n/a,RTL b8c48cd; ten bench runs pass in the sign-off's build at 752 Mpixel/s; mutants 22 of 30 over all modules and 17 of 20 in control
10_clock_trim_signoff,signoff,131.7,0.0,11.0,1 track on 1 edge,0,13963,RTL b8c48cd; macro clocks trimmed on the routed design; whole sign-off with the bench: 22 passed; mutants and two crossing entries open
11_final_signoff,signoff,131.7,0.0,11.0,1 track on 1 edge,0,13963,"layout of run 10; cases c055a3e; whole sign-off OPEN: 29 passed, only mutants open (24 of 30)"
12_signoff_pass,signoff,131.7,0.0,11.0,1 track on 1 edge,0,13963,layout of run 10; tests d0bc884 (slots case and rx release check); whole sign-off PASS: 30 passed; mutants 27 of 30 and 19 of 20
13_release_signoff,signoff,131.7,0.0,11.0,1 track on 1 edge,0,13963,layout of run 10; tests 5a05335 (ppi reset first-frame check); release sign-off PASS: 30 passed; mutants 27 of 30 and 20 of 20; seed 2 draw 24 of 30 and 14 of 20
14_release_signoff,signoff,131.7,0.0,11.0,1 track on 1 edge,0,13963,layout of run 10; tests b3933df (step case; codec at 16 fragments; restart at 1023 pixels; lock and IRQ checks); release sign-off PASS: 30 passed; mutants 27 of 30 and 20 of 20; seed 2 draw 26 of 30 and 16 of 20
15_frozen_outline_rebuild,signoff,131.7,0.0,11.0,1 track on 1 edge,0,13963,commit d0e71f5 from a clean checkout; outline fixed at 216.00 x 187.92 um; final DEF equal to run 10's; whole sign-off PASS: 30 passed; die area goal passes (42354 um2)
16_release_1_0,signoff,131.7,0.0,11.0,1 track on 1 edge,0,13963,release 1.0: commit 4610ba3 from a clean checkout with the release bars; SIGNOFF PASS 30 passed; project checks and mutant proofs pass; views built and checked; mutants 28 of 30 and 20 of 20; seed 2 draw 28 of 30 and 17 of 20
17_grade_frozen_rtl,signoff slack,43.3,0.0,10.1,13 tracks on 13 edges,0,13895,speed grade avtp_vdec_1ghz: frozen RTL at 1.000 ns; no endpoint under +10 ps after the tree; release 1.0's 130 endpoints under 186.5 ps keep +63.8 ps or more; own pin placement failed the abstract check (269 differences)
18_grade_signoff,signoff,48.7,0.0,9.7,13 tracks on 13 edges,0,13879,speed grade with release 1.0's pins (commit 790564a); whole sign-off PASS without the release bars: 29 passed; project checks and abstract check pass; mutants 28 of 30 and 19 of 20
19_release_1_1,signoff,48.7,0.0,9.7,13 tracks on 13 edges,0,13879,release 1.1: commit f1d28bb from a clean checkout; release 1.0 rebuilt byte for byte and SIGNOFF PASS with the release bars (30 passed); speed grade avtp_vdec_1ghz SIGNOFF PASS with the release bars (30 passed); project checks pass for both; grade figures in this row
21_first_gated_run,cts,not timed,not timed,not timed,not routed,not routed,13039,release 1.2 first gated run: 781 inferred gates (16 bits) with the stock tree; base group 315.4 to 343.3 ps at the tree stage against release 1.1's 284.4 to 303.0
22_gate_branches,signoff slack,69.7,0.0,-4.2,12 tracks on 12 edges,0,13252,gate branches joined at a root buffer beside the port with pads; sign-off base group 271.3 to 338.6 ps (skew 67.3); hold in shift -4.2 ps at FF on four scan inputs
23_gate_bank_width,signoff power,127.7,0.0,20.1,not recorded,0,13459,least bank width from the power check at 850 MHz: 13.08/13.13/13.47/13.30/15.22 mW of standard-cell power for 2/4/8/16/32 bits; 4 bits taken (flow slack and area of the 4-bit run)
24_release_1_2,signoff,152.4,0.0,19.2,8 tracks on 8 edges,0,13212,release 1.2 at 850 MHz: see runs/24; standard-cell power 13.12 mW (release 1.1: 26.11); 1 GHz grade figure checks only: setup +86.3 ps hold +18.4 ps power 15.03 mW
25_release_1_2_views,signoff,152.4,0.0,19.2,8 tracks on 8 edges,0,13212,release 1.2 rebuilt from commit b3032c8 (hand-off SDC generator corrected); final DEFs of both grades equal run 24's; SIGNOFF PASS at both grades; view checks 12 of 12 at both grades (run 24: 10 and 8)
26_view_rehearsal,views,152.4,0.0,19.2,8 tracks on 8 edges,0,13212,release 1.2 views (run 25) in a top of 277 flip-flops at the handed-over latency: every slack positive flat and through the model at both grades; the model reads ppi_tx_ready_hs hold up to 18.9 ps better than flat (inputs that switch together)
27_scan_hop_diagnosis,analysis,152.4,0.0,19.2,8 tracks on 8 edges,0,13212,release 1.2's scan hops by class (make scan-hops) at FF and SS in both modes: 2267 hops between branches hold 3551 of 9067 hop buffers (850 MHz) and lose 13 ps to the derates at FF
28_scan_order_trial,signoff slack and power,155.5,0.0,9.8,17 tracks on 17 edges,0,12643,chains ordered by branch with 53 lockup latches and 54 spare clusters; 1517 hold buffers (0.95%); 643 on scan hops; standard-cell power 13.15 mW; 1 GHz: setup +59.4 ps hold +9.9 ps 2525 hold buffers (1.60%) 672 on hops power 15.01 mW overflow 29 on 29
29_release_1_3,signoff,155.5,0.0,9.8,17 tracks on 17 edges,0,12643,release 1.3 at 850 MHz (commit c51285e; layout equal at d9ea08e): SIGNOFF PASS 30 passed; 1517 hold buffers (0.95%) 643 on scan hops; 53 lockup latches; 864 spare cells in 54 clusters; standard-cell power 13.15 mW; 1 GHz at d9ea08e: SIGNOFF PASS; setup +59.4 ps hold +9.9 ps 2525 hold buffers (1.60%) 672 on hops power 15.01 mW; views checked and rehearsed at both grades
30_release_1_4_eco,signoff,155.5,0.0,9.8,not reported (incremental global route of the touched nets),0,12643,release 1.4 metal-only ECO from spares at both grades (commits a271cd7 to 17aa41a): 24 spares and 4 moved D pins a grade; cells added/removed/resized/moved 0; nets rerouted 57 (850 MHz) and 53 (1 GHz); every check but power and drop passed at the first whole sign-off (workload run misnamed; fixed and passed apart); 1 GHz setup +59.4 ps hold +9.9 ps; power 13.15 and 15.01 mW
31_release_1_4,signoff,155.5,0.0,9.8,not reported (incremental global route of the touched nets),0,12643,release 1.4 in one clean clone (commits 248d27c and 17aa41a) with the release bars: SIGNOFF PASS at avtp_vdec (30 passed) avtp_vdec_eco1 (31 passed) avtp_vdec_1ghz (30 passed) and avtp_vdec_1ghz_eco1 (31 passed); every project check passed; ECO final DEFs equal run 30's; ECO views 12 of 12 checks and rehearsal pass at both grades; 1 GHz setup +59.4 ps hold +9.9 ps; memory peak 46.4 GB with both runs side by side
32_release_1_5_first_layouts,signoff (stopped after electrical),135.1,0.0,13.9,4 tracks on 4 edges,0,12639,first layouts of the mended RTL (0d7ccba): every check that ran passed but electrical; 850 MHz: slew 325 ps at the SI of chain 7's first flop after the shift ECO took its scan input buffer to BUFx2; 1 GHz: core_rst_n lost its port buffers in the tree stage; both fixed in b647d8b
33_release_1_5_signoff,signoff,142.8,0.0,13.4,4 tracks on 4 edges,0,12640,release 1.5 at both grades from a clean clone of b647d8b (release bars): every check passed but record (figures not yet recorded) and lock (no locked limits beside the clone); every project check passed; 1386 hold buffers (0.88%) 608 on scan hops; 54 lockup latches; power 13.25 mW; 1 GHz: setup +53.4 ps hold +12.3 ps 1363 hold buffers (0.87%) 634 on hops power 14.87 mW overflow 7 on 7; mutant 12 (rx_answered stuck at 1) survives at both grades and is caught by unit tests
34_release_1_5,signoff,142.8,0.0,13.4,4 tracks on 4 edges,0,12640,release 1.5 in one clean clone of fb3b796 (tag v1.5) with the release bars: SIGNOFF PASS avtp_vdec (30 passed) and avtp_vdec_1ghz (30 passed) with record 16 of 16; every project check passed; final DEFs equal run 33's (55713f64... and c53d085a...); 74 and 78 minutes side by side; 1 GHz setup +53.4 ps hold +12.3 ps
